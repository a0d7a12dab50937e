set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc $::env(FLAT_SDC)
set parasitics $::env(FLAT_DIR)
set out $::env(FLAT_OUT)
set clocks $::env(FLAT_CLOCKS)
set slices $::env(FLAT_SLICES)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
sta::set_thread_count $::env(FLAT_THREADS)
set scene "$mode $corner"
set passed 0
set failed 0

proc result {ok item figure} {
  if {$ok} {
    incr ::passed
    puts "PASS $::scene: $item: $figure"
  } else {
    incr ::failed
    puts "FAIL $::scene: $item: $figure"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc stop {item message} {
  result 0 $item $message
  finish
}

proc need {path} {
  if {![file exists $path]} {
    stop inputs "missing $path"
  }
  return $path
}

proc ps {value} {
  return [format %.1f $value]
}

# The output of body, run in the caller's scope; an error in it stops the caller too
proc capture {body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# LIBERTY
# The kit's clock gates carry conditional fall arcs beside an unconditional arc. Once case
# analysis makes a condition true, OpenSTA drops the unconditional arc, so a gate whose enable
# is held passes no rising edge and its registers go untimed. The gates' arcs are read from a
# run-time copy without those conditions, which also times every fall at its worst.
file mkdir $out/lib
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  set libs [list asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
    asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
  foreach lib $libs {
    set lib [need $lib_dir/$lib]
    if {[string match *_SEQ_* $lib]} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      set cells [regexp -all {cell \(ICGx} $text]
      set count [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "[^"]*";\s*\n} $text {\1} text]
      if {$cells == 0 || $count != 2 * $cells} {
        stop inputs "[file tail $lib]: $count conditions removed from $cells clock gates, two each expected"
      }
      set lib $out/lib/[file tail $lib]
      set channel [open $lib w]
      puts -nonewline $channel $text
      close $channel
    }
    read_liberty $lib
  }
}
# The macros have one typical view, which serves both corners
foreach macro {fakeram7_128x64 fakeram7_256x34 fakeram_256x64} {
  read_liberty [need $lib_dir/$macro.lib]
}

# NETLISTS
read_verilog [need $parasitics/rop_slice.v]
read_verilog [need $parasitics/rop_top.v]
link_design rop_top
set found [get_cells -quiet $slices]
if {[llength $found] != [llength $slices]} {
  stop inputs "[llength $found] of the slices $slices in the top's netlist"
}
foreach slice $slices {
  if {[get_property [get_cells $slice] ref_name] ne "rop_slice"} {
    stop inputs "$slice is not a rop_slice"
  }
}

# PARASITICS
# The top's own nets end at the slices' pins; each slice copy takes the slice's SPEF.
read_spef [need $parasitics/rop_top.spef]
foreach slice $slices {
  read_spef -path $slice [need $parasitics/rop_slice.spef]
}
foreach level {rop_slice rop_top} {
  set channel [open [need $parasitics/$level.source]]
  puts "INFO $scene: parasitics of [string trim [read $channel]]"
  close $channel
}

# CONSTRAINTS
# With the tree built, the SDC takes its port budgets from the mean clock arrival and
# propagates the clocks, so it is read after the parasitics. Reading the SPEF a second time
# would add its capacitance again.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$clocks ne "ideal"} {
  stop inputs "FLAT_CLOCKS is '$clocks', not propagated or ideal"
}

# The top's port budgets count from the mean clock arrival at its own registers, as in its
# sign-off with the slices as macros. While the SDC is read, the register clock pins that it
# measures leave out those inside the slices.
need $sdc
rename ::sta::all_registers ::sta::top_all_registers
proc ::sta::all_registers {args} {
  set pins [top_all_registers {*}$args]
  if {"-clock_pins" ni $args} {
    return $pins
  }
  set inside "^([join $::slices |])/"
  return [lmap pin $pins {expr {[regexp $inside [get_full_name $pin]] ? [continue] : $pin}}]
}
set sdc_failed [catch {capture {read_sdc $sdc}} messages]
rename ::sta::all_registers {}
rename ::sta::top_all_registers ::sta::all_registers
set sdc_error $messages
set warnings [regexp -all -inline -line -nocase {^.*(?:warning|error|not found).*$} $messages]
if {$sdc_failed || [llength $warnings]} {
  stop constraints "$sdc does not read cleanly: [expr {$sdc_failed ? $sdc_error : [join $warnings {; }]}]"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "INFO $scene: clocks $clocks"

# PHASE 0 GATE COPIES
# The shift SDC defines shift_top on the phase 0 gate and on every copy that the tree builder made
# of it, and counts the copies it found in phase0_copy_count. A copy that it misses leaves its
# registers on clk, so the count must equal the number that the tree stage wrote,
# FLAT_PHASE0_COPIES (a file that holds the number).
if {$mode eq "shift"} {
  set copies_file [expr {[info exists ::env(FLAT_PHASE0_COPIES)] ? $::env(FLAT_PHASE0_COPIES) : ""}]
  if {$copies_file eq "" || ![file readable $copies_file]} {
    stop "phase 0 copies" "no count from the tree stage: '$copies_file'"
  }
  set channel [open $copies_file]
  set made [string trim [read $channel]]
  close $channel
  if {![string is integer -strict $made]} {
    stop "phase 0 copies" "$copies_file holds '$made', not a number"
  }
  if {![info exists ::phase0_copy_count]} {
    result 0 "phase 0 copies" "$sdc sets no phase0_copy_count, the tree stage made $made"
  } else {
    result [expr {$::phase0_copy_count == $made}] "phase 0 copies" \
      "$::phase0_copy_count found by the constraints, $made made by the tree stage"
  }
}

# The top's SDC derates only its own SRAMs. The banks inside the slices take the same 10% as
# in the slice's own constraints, because their view is typical only.
set banks [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_delay 0.90 $banks
set_timing_derate -late -cell_delay 1.10 $banks
set_timing_derate -late -cell_check 1.10 $banks

# COVERAGE
# The tree's dummy loads drive no net, so they need no parasitics
set annotation [capture {
  report_parasitic_annotation -report_unannotated
}]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  stop parasitics "unparsed annotation report: [string trim $annotation]"
}
set unannotated {}
set unloaded 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found [0-9]+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    stop parasitics "unparsed line of the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$section eq "unannotated" && (![llength $net] ||
      ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]] &&
      ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
if {[llength $unannotated] + $unloaded != $listed + $partial} {
  stop parasitics "[llength $unannotated] + $unloaded drivers read from an annotation report of [expr {$listed + $partial}]"
}
result [expr {![llength $unannotated]}] parasitics \
  "[llength $unannotated] loaded drivers unannotated or partly ([join [lrange $unannotated 0 4] {, }]), $unloaded without loads left out"

set unclocked [string trim [capture {
  check_setup -verbose -no_clock -loops -generated_clocks
}]]
result [expr {$unclocked eq ""}] "clocked registers" \
  [expr {$unclocked eq "" ? "every register has a clock" : [join [lrange [split $unclocked \n] 0 5] {; }]}]
set unconstrained [capture {
  check_setup -verbose -unconstrained_endpoints
}]
set unconstrained 0
regexp {There are ([0-9]+) unconstrained endpoints} $unconstrained -> unconstrained
puts "INFO $scene: $unconstrained unconstrained endpoints"

# SLACK
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    result 0 $check "no $check path timed"
    continue
  }
  result [expr {$worst >= 0}] $check "WNS [ps $worst] ps, TNS [ps $total] ps"
  puts "FIGURE ${check}_wns_${mode}_$corner [ps $worst]"
  puts "FIGURE ${check}_tns_${mode}_$corner [ps $total]"
}

# SLICE BOUNDARY
# Worst paths into and out of each slice, clock pins aside
set into {}
set from {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set name [get_property $pin name]
    if {$name eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend into $pin
    } else {
      lappend from $pin
    }
  }
}
set report [open $out/boundary_${mode}_$corner.rpt w]
foreach {check side} {setup max hold min} {
  foreach {direction pins} [list "top to slice" $into "slice to top" $from] {
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      result 0 "$check $direction" "no path crosses the boundary"
      continue
    }
    set worst [lindex $ends 0]
    set slack [sta::time_sta_ui [$worst slack]]
    result [expr {$slack >= 0}] "$check $direction" \
      "worst slack [ps $slack] ps at [get_full_name [$worst pin]]"
  }
  set paths [capture {
    report_checks -path_delay $side -through [concat $into $from] -group_path_count 20 \
      -endpoint_path_count 1 -format end
    report_checks -path_delay $side -through [concat $into $from] -fields {slew cap fanout} -digits 1
  }]
  puts $report $paths
}
close $report
puts "INFO $scene: paths across the slice boundary in $out/boundary_${mode}_$corner.rpt"

set paths [capture {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1
}]
set channel [open $out/paths_${mode}_$corner.rpt w]
puts $channel $paths
close $channel

# SCAN_EN DELAY
# Latest delay from the port to every SE pin of a scan flop or clock gate, against the scan
# simulation's stand-in. The case analysis is lifted, and the port's own arrival is taken off each
# SE arrival, so that the input budget and the driving cell drop out. Only clock gates may have SE
# tied off (the phase gates), and those are counted.
if {$mode eq "shift"} {
  set port [get_ports -quiet scan_en]
  if {![llength $port]} {
    stop "scan_en delay" "no port scan_en"
  }
  set limit [expr {[info exists ::env(FLAT_SCAN_EN_LIMIT)] ? $::env(FLAT_SCAN_EN_LIMIT) : ""}]
  if {![string is double -strict $limit] || $limit <= 0} {
    stop "scan_en delay" "FLAT_SCAN_EN_LIMIT is '$limit', not a delay in ns"
  }
  set limit [sta::time_sta_ui [expr {$limit * 1e-9}]]
  unset_case_analysis $port
  sta::find_timing_cmd 0

  set reached 0
  set tied 0
  set missing {}
  set worst ""
  foreach pin [get_pins -hierarchical -quiet */SE] {
    set vertex [lindex [$pin vertices] 0]
    set delay ""
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$path eq "NULL"} continue
      set start [$path start_path]
      if {[get_full_name [$start pin]] ne "scan_en"} {
        set delay "from [get_full_name [$start pin]]"
        break
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - [$start arrival]}]]
      if {![string is double -strict $time] || abs($time) > 1e6} {
        set delay "arrival $time"
        break
      }
      if {$delay eq "" || $time > $delay} {
        set delay $time
      }
    }
    if {$delay eq "" && [sta::pin_sim_logic_value $pin] in {0 1} &&
        [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr tied
    } elseif {![string is double -strict $delay]} {
      lappend missing "[get_full_name $pin] [expr {$delay eq {} ? {no arrival} : $delay}]"
    } else {
      incr reached
      if {$worst eq "" || $delay > $worst} {
        set worst $delay
        set worst_pin $pin
      }
    }
  }
  if {$worst eq ""} {
    result 0 "scan_en delay" "no SE pin reached from scan_en, [llength $missing] without an arrival"
  } else {
    set figure "worst [ps $worst] ps at [get_full_name $worst_pin], limit [ps $limit] ps, $reached SE pins, $tied tied"
    if {[llength $missing]} {
      append figure ", [llength $missing] without an arrival from scan_en ([join [lrange $missing 0 2] {, }])"
    }
    result [expr {![llength $missing] && $worst < $limit}] "scan_en delay" $figure
    puts "FIGURE scan_en_delay_${mode}_$corner [ps $worst]"
    set paths [capture {
      report_checks -from $port -to $worst_pin -format full -fields {slew cap fanout} -digits 1
    }]
    set channel [open $out/scan_en_${mode}_$corner.rpt w]
    puts $channel $paths
    close $channel
    puts "INFO $scene: worst scan_en path in $out/scan_en_${mode}_$corner.rpt"
  }
}

finish
