source [file dirname [info script]]/../common/openroad.tcl

load_stage $build_dir/7_3_hold.odb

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
