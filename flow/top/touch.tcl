source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/eco_route.tcl

# TOUCH-UP ECO ON THE TRIMMED TOP
# The trim ECO chooses its clock edits (registers on other leaves, split leaves, buffers at clock
# gates) on parasitics extracted before them, so that a changed clock net has no wire in the
# trim's own timing, and its hold and setup repair see those clocks as they are not. On the trim of
# top run 34 (flow/top/trim.tcl with clock gate buffers) the extracted layout read -20.0 ps of
# hold at FF (TNS -596.5 ps) where the trim's repair had left none. This stage reads the trim's
# extracted parasitics and repairs hold at FF, then setup at SS by sizing alone, then hold again,
# with only the touched nets routed again. It makes no clock edit.
load_top_corners $top_build/9_1_trim.odb
set_top_rc
foreach corner {SS FF} {
  read_spef -corner $corner $top_build/9_1_trim.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $top_build/9_1_trim.spef
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
report_top_stage touch_before

remove_fillers
eco_snapshot
global_route -start_incremental

# REPAIR
# Hold first, while every net has extracted parasitics; setup by sizing and threshold alone, so
# that no new wire looks faster than it will route; then hold again for what the sizing took
set_dont_use $dont_use_cells
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 2
set_dont_use $hold_cells
global_route -end_incremental -allow_congestion
global_route -start_incremental
# Buffer removal and cloning are left out as well: they change nets whose extracted wires stay,
# and on top run 36 buffer removal's slew estimate crashed the session (signal 11 in
# Resizer::stitchTrees, from UnbufferMove)
if {[catch {repair_timing -setup -setup_margin 5 -skip_buffering -skip_buffer_removal -skip_gate_cloning} message]} {
  utl::warn FLW 620 "setup repair stopped: $message"
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -setup_margin 5 -max_buffer_percent 2
set_dont_use $hold_cells
report_top_stage touch_repaired

# ROUTING
eco_legalize
set violations [eco_route touch]
check_antennas -report_file $top_build/reports/touch_antenna.rpt

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies

# OUTPUTS
# The database and DEF are written before any extraction, which would drop the router's patches
write_db $top_build/9_2_touch.odb
write_def $top_build/9_2_touch.def
write_verilog $top_build/9_2_touch.v
if {$violations > 0} {
  utl::error FLW 621 "$violations violations after the touch-up ECO's detailed routing, see reports/touch_drc.rpt"
}
if {![[ord::get_db_block] designIsRouted 0]} {
  utl::error FLW 622 "unrouted nets are left"
}
