source [file dirname [info script]]/setup.tcl

# SETUP BY THRESHOLD SWAP
# Cells on failing setup paths at SS take the SLVT flavour of the same cell, whose layout has the
# same outline and pins, so the routing stands and only the GDS changes. A cell is swapped only
# where its outputs keep HOLD_GUARD of hold slack at every corner loaded, and SLVT stays under
# SLVT_CAP of the top's cells (the bar is 25%).
set hold_guard 15.0
set slvt_cap 0.10
set rounds 8

load_top_corners $top_build/9_3_shift.odb

# Parasitics ahead of the constraints, so that the port budgets count from the routed mean clock
# arrival as in sign-off, and again after them for the constraints' loads
foreach corner {SS FF} {
  read_spef -corner $corner $top_build/9_3_shift.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $top_build/9_3_shift.spef
}
report_top_stage vt_before

set block [ord::get_db_block]

# SWAP
set db [ord::get_db]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
utl::info FLW 540 "$slvt SLVT of $cells core cells before the swap"

proc output_hold_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set swapped 0
set refused_hold 0
set capped 0
for {set round 0} {$round < $rounds && !$capped} {incr round} {
  # The cells are gathered before any swap, since a swap invalidates the paths found
  set paths [find_timing_paths -path_delay max -corner SS -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max 0]
  set endpoints [llength $paths]
  if {!$endpoints} break
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      dict set candidates [get_full_name [get_cells -of_objects [get_property $point pin]]] 1
    }
  }
  unset paths
  set swaps {}
  foreach inst_name [dict keys $candidates] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match HB* $name] ||
        ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
    set new_master [$db findMaster ${stem}SL]
    if {$new_master eq "NULL" || [$new_master getWidth] != [$master getWidth] ||
        [$new_master getHeight] != [$master getHeight]} continue
    if {[output_hold_slack $inst_name] < $hold_guard} {
      incr refused_hold
      continue
    }
    lappend swaps $inst $new_master
  }
  set changed 0
  foreach {inst new_master} $swaps {
    if {$slvt + 1 > $slvt_cap * $cells} {
      utl::warn FLW 541 "SLVT cap of [expr {$slvt_cap * 100}]% reached"
      set capped 1
      break
    }
    $inst swapMaster $new_master
    incr slvt
    incr swapped
    incr changed
  }
  utl::info FLW 542 "round $round: $endpoints failing endpoints at SS, WNS [format %.1f [sta::worst_slack -max]] ps after $changed cells swapped"
  if {!$changed} break
}
utl::info FLW 543 "$swapped cells swapped to SLVT, $refused_hold refused for hold, $slvt SLVT of $cells"
report_top_stage vt_after

# OUTPUTS
write_db $top_build/9_final.odb
write_def $top_build/9_final.def
write_verilog $top_build/9_final.v
