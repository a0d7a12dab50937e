source [file dirname [info script]]/setup.tcl

# SHIFT HOLD ON THE ROUTED TOP
# The trim ECO's list of hold misses in shift: the routed database with its extracted parasitics
# at SS alone, read with the shift constraints as sign-off reads them, in a session of its own.
# With several corners loaded, the phase clocks' latency would mix them. Each endpoint whose hold
# slack at SS is under the margin is written with its slack, for the trim stage to delay where
# the functional setup slack allows.
set margin 8.0
suppress_message STA 1212
foreach vt {R L SL} {
  foreach lib [cell_libs SS $vt] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_liberty [require_file $slice_views/rop_slice_SS.lib]
read_db [require_file $top_build/$::env(TRIM_FROM).odb]
read_spef [require_file $top_build/$::env(TRIM_FROM).spef]
set ::clock_tree_built 1
read_sdc_strict constraints/rop_top_shift.sdc
shift_scan_enable_free
set_propagated_clock [all_clocks]
read_spef $top_build/$::env(TRIM_FROM).spef

# The tree builder's copies of the phase 0 gate must carry shift_top, or the registers behind them
# would be timed on clk and the list would hold paths that sign-off does not see. The constraints
# must find as many copies as the tree stage made.
set made [string trim [read [open [require_file $top_build/reports/phase0_copies.txt]]]]
if {$::phase0_copy_count != $made} {
  utl::error FLW 563 "the shift constraints found $::phase0_copy_count copies of the phase 0 gate, the tree stage made $made"
}
set copies 0
foreach pin [lrange $::phase0_outputs 1 end] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"shift_top" ni $clocks} {
    utl::error FLW 560 "[get_full_name $pin] does not carry shift_top: $clocks"
  }
  incr copies
}
utl::info FLW 561 "$copies copies of the phase 0 gate carry shift_top"

set channel [open $top_build/reports/trim_shift_hold.txt w]
puts $channel "# endpoint, hold slack at SS in ps, startpoint, launch and capture clock (trim_shift.tcl)"
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin] {
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  puts $channel [format "%s %.2f %s %s %s" $end $slack $start \
    [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}]]
  incr count
}
close $channel
utl::info FLW 562 "$count shift endpoints under $margin ps of hold slack at SS"
