source [file dirname [info script]]/../common/openroad.tcl

# SETUP BY THRESHOLD SWAP
# Cells on setup paths under the margin at SS take the SLVT flavour of the same cell, whose layout
# has the same outline and pins, so the routing stands. A cell is swapped only where its outputs
# keep HOLD_GUARD of hold slack at every corner loaded; hold cells are never swapped, and SLVT
# stays under SLVT_CAP of the slice's cells. The parasitics are read ahead of the constraints, so
# that the port budgets count from the routed mean clock arrival as in sign-off: slice run 25's
# hold stage read them after, and left the fragment inputs at +3.0 ps in its reading and -4.9 ps
# in sign-off's at SS (a_data[43]_reg/D), behind two hold cells each.
set setup_margin 3.0
set hold_guard 12.0
set slvt_cap 0.10
set rounds 8
load_stage_corners $build_dir/7_3_hold.odb {SS FF}
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_3_hold.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_3_hold.spef
}
report_into vt_before.txt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 10 -format end
}

set block [ord::get_db_block]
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
utl::info FLW 820 "$slvt SLVT of $cells core cells before the swap"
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
    -slack_max $setup_margin]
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
    if {[$master isBlock] || [string match HB* $name] || [string match *DFF* $name] ||
        [string match SDF* $name] || [string match ICG* $name] ||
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
      utl::warn FLW 821 "SLVT cap of [expr {$slvt_cap * 100}]% reached"
      set capped 1
      break
    }
    $inst swapMaster $new_master
    incr slvt
    incr swapped
    incr changed
  }
  utl::info FLW 822 "round $round: $endpoints endpoints under $setup_margin ps at SS, WNS [format %.1f [sta::worst_slack -max]] ps after $changed cells swapped"
  if {!$changed} break
}
utl::info FLW 823 "$swapped cells swapped to SLVT, $refused_hold refused for hold, $slvt SLVT of $cells"
report_into vt_after.txt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 10 -format end
}
if {[info exists ::env(SWAP_DRY)]} {
  exit
}

# BANK PIN VIAS
# The grid's M4-M5 vias on the banks' M4 pins take the pins' full 96 nm height, an even multiple of
# the M4 width that the deck forbids (M4.W.3). The banks have no layout, so at the top these pads
# stand alone in the GDS. Each gets a pad of 72 nm, inside the pin, with the same cuts. The router
# sees the banks as blockages, so this needs no new routing.
set block [ord::get_db_block]
set bank_via [$block findVia VIA45_1_7_58_58]
if {$bank_via eq "NULL"} {
  utl::error FLW 802 "no VIA45_1_7_58_58 in the grid"
}
set pad_via [odb::dbVia_create $block VIA45_1_7_58_58_M4H72]
foreach box [$bank_via getBoxes] {
  set layer [$box getTechLayer]
  if {[$layer getName] eq "M4"} {
    odb::dbBox_create $pad_via $layer [$box xMin] -36 [$box xMax] 36
  } else {
    odb::dbBox_create $pad_via $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set replaced 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] eq $bank_via} {
        lassign [$box getViaXY] x y
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $pad_via $x $y $shape
        incr replaced
      }
    }
  }
}
if {$replaced != 3360} {
  utl::error FLW 803 "$replaced bank pin vias replaced, 3360 expected"
}
utl::info FLW 804 "$replaced bank pin vias given a 72 nm M4 pad"

# FILL
# Every row is filled, as the deck requires. Fill has only rails, so it can
# go in after routing.
# Each row takes fill of its neighbours' threshold flavour, so all three are offered
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# CHECKS
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_macros 8
check_pins
check_scan $scan_flop_cell
if {![design_is_routed]} {
  utl::error FLW 801 "unrouted nets are left"
}

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog $build_dir/8_final.v
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/8_final.spef
