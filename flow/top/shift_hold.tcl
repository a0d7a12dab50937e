source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/eco_route.tcl

# SHIFT HOLD ON THE TOUCHED-UP TOP
# The last ECO round, for hold in shift. The repairs after the tree read the flow's constraints,
# in which the APB registers take a clock derived from pclk: in shift they take the phase 0 clock
# through the APB clock mux, and the chains run through them. The trim's list of shift misses is
# made before its own clock edits. On top run 35 no stage saw the scan path from
# u_input_stage.g_entry[0].data_n[9] into u_apb_regs.state[0] (a register driving the scan input
# directly), and sign-off read -38.2, -52.9 and -60.9 ps of hold in shift at SS, TT and FF. A
# clock at the mux output derived from clk, tried in the flow's constraints, got a latency mixed
# from both corners (-437 ps at FF against sign-off's -60.9). So this stage reads the touched-up
# layout at FF alone, with its extracted parasitics and the shift constraints as sign-off reads
# them (one corner, so the phase clocks' latency is that corner's), repairs hold in shift with
# delay cells, and routes only the touched nets again. FF binds: a delay cell adds more at SS and
# TT than at FF. Shift setup is guarded at FF only; its paths have a 5 ns period.
set margin 5.0
suppress_message STA 1212
foreach vt {R L SL} {
  foreach lib [cell_libs FF $vt] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_liberty [require_file $slice_views/rop_slice_FF.lib]
read_db [require_file $top_build/9_2_touch.odb]
set_top_rc
read_spef [require_file $top_build/9_2_touch.spef]
set ::clock_tree_built 1
read_sdc_strict constraints/rop_top_shift.sdc
shift_scan_enable_free
set_propagated_clock [all_clocks]
read_spef $top_build/9_2_touch.spef

# The copies of the phase 0 gate must carry shift_top, as in the trim's shift list
set made [string trim [read [open [require_file $top_build/reports/phase0_copies.txt]]]]
if {$::phase0_copy_count != $made} {
  utl::error FLW 640 "the shift constraints found $::phase0_copy_count copies of the phase 0 gate, the tree stage made $made"
}
foreach pin [lrange $::phase0_outputs 1 end] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"shift_top" ni $clocks} {
    utl::error FLW 641 "[get_full_name $pin] does not carry shift_top: $clocks"
  }
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
utl::teeStringBegin
report_checks -path_delay min -group_path_count 10 -format end
set before [utl::teeStringEnd]
set channel [open $top_build/reports/shift_hold_before.rpt w]
puts $channel $before
close $channel
report_worst_slack -min
report_worst_slack -max

remove_fillers
eco_snapshot
global_route -start_incremental

# REPAIR
set_dont_use $dont_use_cells
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $margin -setup_margin 20 -max_buffer_percent 1
set_dont_use $hold_cells
utl::teeStringBegin
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 10 -format end
set after [utl::teeStringEnd]
set channel [open $top_build/reports/shift_hold_repaired.rpt w]
puts $channel $after
close $channel

# ROUTING
eco_legalize
set violations [eco_route shift_hold]
check_antennas -report_file $top_build/reports/shift_hold_antenna.rpt

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies

# OUTPUTS
# The database and DEF are written before any extraction, which would drop the router's patches
write_db $top_build/9_3_shift.odb
write_def $top_build/9_3_shift.def
write_verilog $top_build/9_3_shift.v
if {$violations > 0} {
  utl::error FLW 642 "$violations violations after the shift hold ECO's detailed routing, see reports/shift_hold_drc.rpt"
}
if {![[ord::get_db_block] designIsRouted 0]} {
  utl::error FLW 643 "unrouted nets are left"
}
