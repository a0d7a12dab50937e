source [file dirname [info script]]/../common/openroad.tcl

set top_build $build_dir
set slice_views $::env(SLICE_VIEWS)

# Stop on a missing input, so that no stage runs on what an earlier run left behind
proc require_file {path} {
  if {![file exists $path]} {
    utl::error FLW 401 "missing input: $path"
  }
  return $path
}

# The slice's abstract and its timing model at the slow corner
proc read_slice_lef {} {
  global slice_views
  read_lef [require_file $slice_views/rop_slice.lef]
}

proc read_slice_lib {} {
  global slice_views
  read_liberty [require_file $slice_views/rop_slice_SS.lib]
}

proc load_top_stage {database} {
  load_stage [require_file $database]
  read_slice_lib
}

proc set_top_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  # The kit gives M8 and M9 no resistance; 0.01 is the value sign-off takes
  set_layer_rc -layer M8 -resistance 1.0E-02 -capacitance 1.0E-01
  set_layer_rc -layer M9 -resistance 1.0E-02 -capacitance 1.0E-01
}

# Until the chains are stitched every SI pin is open and every scan output is tied low or driven
# by a slice, so those endpoints carry no path yet. The slices' scan inputs take only the chain
# pins, which func leaves untimed. The scan enable pins
# (SE of the scan flops and clock gates, scan_en of the slices) hang on scan_en alone, which
# both sign-off modes hold and the flow does not time. Every other finding stops the run.
proc check_constrained_before_stitch {} {
  set findings {}
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set output [string trim [utl::teeStringEnd]]
  foreach line [split $output "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} continue
    if {[string match */SI $name] || [string match */SE $name] || [string match */scan_en $name] ||
        [string match {scan_out\[*\]} $name] || [string match {u_slice[0-3]/scan_in\[*\]} $name]} continue
    lappend findings $line
  }
  utl::teeStringBegin
  check_setup -verbose -no_clock -no_input_delay -no_output_delay -loops -multiple_clock -generated_clocks
  set output [string trim [utl::teeStringEnd]]
  if {$output ne ""} {
    lappend findings $output
  }
  if {[llength $findings]} {
    utl::error FLW 402 "check_setup is not clean:\n[join [lrange $findings 0 40] \n]"
  }
}

# Both corners that the flow repairs, each with the slice's view of its own corner
proc load_top_corners {database} {
  global macro_libs slice_views
  suppress_message STA 1212
  define_corners SS FF
  foreach corner {SS FF} {
    foreach vt {R L SL} {
      foreach lib [cell_libs $corner $vt] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner [require_file $slice_views/rop_slice_$corner.lib]
  }
  read_db [require_file $database]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A flop's clock group is the source of its clock: phase gate k, or the APB clock mux. Power
# clock gates and buffers are passed through.
proc clock_group {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {[regexp {g_phase\\?\[(\d)\\?\]\.u_gate} $name -> phase]} {
      return phase$phase
    }
    if {[string match *u_apb_clock_mux* $name]} {
      return apb
    }
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 460 "cannot tell the clock of [$flop getName]"
}

# Late arrival of the clock's rising edge at a pin in ps, the slow corner's where both are loaded
proc late_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    utl::error FLW 470 "no clock arrival at $pin"
  }
  return [expr {[$path arrival] * 1e12}]
}

# The slice's clock insertion delay at one corner in ps, as its views recorded it, and whether
# they were written with the clock propagated or ideal
proc slice_insertion {corner} {
  global slice_views
  set channel [open [require_file $slice_views/rop_slice_$corner.insertion]]
  set line [read $channel]
  close $channel
  if {![regexp {^([-0-9.]+) ps .*, (propagated|ideal) clock} $line -> insertion kind]} {
    utl::error FLW 475 "no insertion delay in $slice_views/rop_slice_$corner.insertion"
  }
  return [list $insertion $kind]
}

# Timing, clock and area figures of a stage into reports/NAME.rpt, with the arrivals of CLOCK
proc report_top_stage {name {clock clk}} {
  global top_build
  set block [ord::get_db_block]
  set lines {}
  lappend lines "setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
  lappend lines "hold WNS [format %.1f [sta::worst_slack -min]] ps, TNS [format %.1f [sta::total_negative_slack -min]] ps"

  # Clock tree
  set worst_slew 0.0
  set worst_slew_pin ""
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $worst_slew} {
      set worst_slew [get_property $pin slew_max]
      set worst_slew_pin [get_full_name $pin]
    }
  }
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_name [get_full_name $pin]
    if {[string match u_clock_reset.* $pin_name] || [get_property [get_cells -of_objects $pin] ref_name] ne $::scan_flop_cell} continue
    if {![catch {clock_arrival $pin_name $clock} arrival]} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend lines [format "$clock at the top's registers: mean %.1f ps, %.1f to %.1f ps, %d pins" $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  for {set n 0} {$n < 4} {incr n} {
    lappend lines [format "clock at u_slice$n/clk: %.1f ps" [late_arrival u_slice$n/clk]]
  }
  lappend lines [format "worst clock pin slew: %.1f ps at %s" $worst_slew $worst_slew_pin]

  # Cells
  set area 0.0
  set hold_area 0.0
  set count 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $cell] || [string match FILLER* $cell] || [string match DECAP* $cell]} continue
    set cell_area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
    set area [expr {$area + $cell_area}]
    incr count
    if {[string match *_ASAP7_75t_SL $cell]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  lappend lines [format "top's own cells: %d, area %.1f um2, hold buffers %.1f um2 (%.2f%%), SLVT %.2f%% of cells" \
    $count $area $hold_area [expr {100.0 * $hold_area / $area}] [expr {100.0 * $slvt / $count}]]

  set channel [open $top_build/reports/$name.rpt w]
  puts $channel [join $lines "\n"]
  utl::teeStringBegin
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
  puts $channel [utl::teeStringEnd]
  close $channel
  foreach line $lines {
    utl::info FLW 480 $line
  }
}

# Late arrival of one clock's rising edge at a pin in ps, from the paths that the timer keeps there
proc clock_arrival {pin clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 3] eq $clock && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    utl::error FLW 478 "$clock does not reach $pin"
  }
  return [expr {$latest * 1e12}]
}

# A functional port's buffer, the buffers and the inverter (an output takes QN) behind it, and its
# pin register, or nothing where the port has no register of its own. Scan, clock and reset pins
# are exempt.
proc single_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  return [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : "NULL"}]
}
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
}
proc pin_register_cells {bterm} {
  global scan_flop_cell
  set name [$bterm getName]
  if {[string match scan_* $name] || $name in {clk rst_n pclk presetn}} {
    return {}
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    return {}
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    return {}
  }
  set cells [list $buffer]
  set cell $buffer
  while {[llength $cells] < 6} {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set cell [single_driver [[$cell findITerm A] getNet]]
    } else {
      set cell [single_load [[$cell findITerm Y] getNet]]
    }
    if {$cell eq "NULL"} {
      return {}
    }
    lappend cells $cell
    if {[[$cell getMaster] getName] eq $scan_flop_cell} {
      return $cells
    }
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      return {}
    }
  }
  return {}
}

# SCAN ENABLE IN THE FLOW'S SHIFT SESSIONS
# The shift constraints hold scan_en at 1, as sign-off's shift mode does. OpenSTA then passes no
# rising edge through a clock gate whose SE is held at 1, so every register behind one is
# untimed in the flow's own sessions, though sign-off times it: on top run 35 the shift list saw
# nothing under 8 ps at SS, while sign-off read -38.2 ps at SS from
# u_input_stage.g_entry[0].data_n[9] (behind such a gate) into u_apb_regs.state[0]/SI. The flow's
# shift sessions therefore leave scan_en free after the constraints are read. Its own paths into
# the SE pins get no hold buffers, as in the functional repair: it changes only with whole
# tester cycles to settle, and sign-off times it held.
proc shift_scan_enable_free {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}
