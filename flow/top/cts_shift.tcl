source [file dirname [info script]]/setup.tcl

load_top_corners $top_build/6_2_cts.odb
set_top_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]

# SHIFT HOLD
# The flow's constraints drop hold between the core and APB clocks, which are asynchronous in
# functional operation. In shift both run on phase 0, the APB flops behind the clock mux, so
# those paths and the chain links between the two groups are repaired here.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict constraints/rop_top_shift.sdc
shift_scan_enable_free
set_propagated_clock [all_clocks]
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
check_supplies
report_top_stage cts_shift shift_top
write_db $top_build/6_cts.odb
