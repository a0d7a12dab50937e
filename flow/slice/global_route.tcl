source [file dirname [info script]]/../common/openroad.tcl

load_stage_corners $build_dir/6_cts.odb {SS FF}
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)

# GLOBAL ROUTE
# Signals on M2 to M6, the slice's limit, the clock on M4 to M6.
set_routing_layers -signal M2-M6 -clock M4-M6
# More of M2 and M3 is held back than the kit's flat 0.25, so that the global router lifts wires
# to M4 and M5 and leaves the lower layers to pin access. At 0.25 the first detailed routing
# pass left 22,374 violations, most of them on M2 (end-of-line keep-out and shorts).
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M6 0.15
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt \
  -verbose

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# CLOCK SLEW
# Register leaves are split here, ahead of the hold repair that counts their clocks
# (clock_split.tcl). The goal at SS is 50 ps: on slice run 23 the worst pins read 6% less at TT
# than at SS, and the rest stands for the routes' difference from this estimate. The placement's
# estimate read 26.3 ps at SS at u_table.block[468]_reg/CLK on run 23, where sign-off read 83.1 ps
# at TT; this estimate from the global routes read up to 126.8 ps on such leaves.
source [file dirname [info script]]/clock_split.tcl
global_route -start_incremental
split_register_leaves 50.0 clock_split
# The splits edit the database directly, so the estimator starts again from the placement
estimate_parasitics -placement
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_split.rpt
estimate_parasitics -global_routing
set_dont_use [concat $dont_use_cells *_ASAP7_75t_R]
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
# As after the tree: delay cells for hold, none on scan_en.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
  BUFx2_ASAP7_75t_R}
unset_dont_use $hold_cells
set_false_path -hold -from [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 25
set_dont_use $hold_cells
unset_path_exceptions -hold -from [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

# HOLD ON THE NEW ROUTES
# Legalizing the hold buffers moves flops, and their rerouted clock leaves cost
# some scan paths up to 9 ps, so hold is repaired again here. On slice run 23 a margin of
# 9 ps left +4.4 ps here, -8.3 ps in the final stage's extracted reading at FF and -3.0 ps
# at sign-off (scan_in into a slot's scan input), and flat timing at the top reads such
# paths 3 to 6 ps worse than the slice alone. The 20 ps margin covers both.
estimate_parasitics -global_routing
unset_dont_use $hold_cells
set_false_path -hold -from [get_ports scan_en]
repair_timing -hold -hold_margin 20 -max_buffer_percent 25
set_dont_use $hold_cells
unset_path_exceptions -hold -from [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_hold.rpt

# SLEW ON THE NEW ROUTES
# On slice run 22 the routes after the hold pass left wr_data[168]_reg/D at 458.6 ps at SS,
# one AND2 driving 37.8 fF of wire, so slew and capacitance are repaired once more.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_slew.rpt

# SETUP AFTER THE HOLD BUFFERS
# On slice run 23 the hold and slew passes above took setup from the first repair's result to
# -27.0 ps at SS (TNS -306.3 ps), and the final layout kept -11.9 ps at a slot's payload gate
# enable. Setup is repaired once more without removing buffers, so that the hold buffers stay.
estimate_parasitics -global_routing
report_worst_slack -max
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_setup.rpt
check_placement -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check finds nothing
# to repair. It still runs, so that a kit with rules would be caught.
check_antennas -report_file $build_dir/reports/global_route_antennas.txt

# CHECKS
global_connect
check_supplies
check_scan $scan_flop_cell
check_constrained

# REPORTS
estimate_parasitics -global_routing
report_into global_route_summary.txt {
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_clock_skew -setup
  report_clock_skew -hold
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_into global_route_paths.txt {
  report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1
  report_checks -path_delay max -scenes SS -group_path_count 50 -format end
}
report_cell_mix global_route_cells.txt

write_db $build_dir/7_1_global_route.odb
