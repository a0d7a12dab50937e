source [file dirname [info script]]/../common/openroad.tcl

load_stage $build_dir/7_route.odb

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
