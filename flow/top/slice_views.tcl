set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CORNER)
set views $::env(SLICE_VIEWS)

if {![file exists $::env(SLICE_DB)]} {
  error "missing input: $::env(SLICE_DB)"
}
read_db $::env(SLICE_DB)

# LIBERTY FOR THIS CORNER ONLY
# With several corners loaded, every view gets the slow clock-to-output
# The same cell Liberty as the flow's, which leaves out the kit's later FF views
set ::env(MACROS) fakeram7_128x64
source [file dirname [info script]]/../common/platform.tcl
foreach vt {R L SL} {
  foreach lib [cell_libs $corner $vt] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Driving cells would be counted into every arc of the model, so this SDC has none
read_sdc [file dirname [info script]]/slice_views.sdc
if {$::env(SLICE_CLOCK) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Extracted where the slice is routed, else estimated from its placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $views/rop_slice_$corner.spef
  read_spef $views/rop_slice_$corner.spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name rop_slice_$corner -cell_name rop_slice $views/rop_slice_$corner.lib

# A slice without its tree has no insertion delay to give. The model's clock tree path arcs would
# come from the unbuffered clock net, and the top's tree builder would balance against them, so
# they are taken out. The clk pin would carry that whole net, about 1 pF, where the routed slice
# has one root buffer, so it gets the input capacitance of a BUFx12.
if {$::env(SLICE_CLOCK) eq "ideal"} {
  set channel [open $views/rop_slice_$corner.lib]
  set text [read $channel]
  close $channel
  set lines [split $text "\n"]
  set kept {}
  set count 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] eq "      timing() \{" && [string match *_clock_tree_path* [lindex $lines [expr {$i + 2}]]]} {
      while {[lindex $lines $i] ne "      \}"} {
        incr i
      }
      incr count
      continue
    }
    lappend kept [lindex $lines $i]
  }
  if {$count != 2} {
    error "found $count clock tree path arcs in the $corner view, 2 expected"
  }
  set text [join $kept "\n"]
  set buffer_cap [get_property [get_lib_pins */BUFx12_ASAP7_75t_R/A] capacitance]
  if {![regsub {(pin\("clk"\) \{\s*direction : input;\s*clock : true;\s*capacitance : )[0-9.]+;} $text "\\1[format %.4f $buffer_cap];" text]} {
    error "no clk pin capacitance in the $corner view"
  }
  set channel [open $views/rop_slice_$corner.lib w]
  puts -nonewline $channel $text
  close $channel
}

# INPUT SLEW LIMIT
# The model carries no slew limit, so a long top net into a slice pin passed the top's repair and
# sign-off unseen. Each input pin gets the kit's default max transition, which the slice's own
# flow holds inside.
set max_transition 320
set channel [open $views/rop_slice_$corner.lib]
set text [read $channel]
close $channel
set count [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $max_transition;" text]
if {$count < 100} {
  error "only $count input pins found in the $corner view"
}
set channel [open $views/rop_slice_$corner.lib w]
puts -nonewline $channel $text
close $channel
utl::info FLW 480 "$count input pins of the $corner view limited to $max_transition ps"

# INSERTION DELAY
# The mean clock arrival at the slice's flops, midway between early and late, for the top's
# tree. The model's clock tree path arcs give only the extremes.
sta::worst_slack_cmd max
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match *DFF* [get_property [get_cells -of_objects $pin] ref_name]] &&
      ![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} continue
  set total [expr {$total + ([$early arrival] + [$late arrival]) / 2.0}]
  incr count
}
set channel [open $views/rop_slice_$corner.insertion w]
puts $channel "[format %.2f [expr {1e12 * $total / $count}]] ps mean clock arrival at $count flops, $::env(SLICE_CLOCK) clock"
close $channel

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rop_slice.lef
}
