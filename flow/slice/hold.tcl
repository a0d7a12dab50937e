source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../common/eco_route.tcl

# HOLD ON THE SLICE AFTER ITS ECO
# The ECO stage repairs on the parasitics extracted before it. Its slew repair buffers some nets,
# whose extracted wires then still describe the whole old net, so its hold repair read those
# drivers as slower than they are. On slice run 24 it read +1.1 ps of hold at FF after the repair,
# and the final layout read -18.8 ps at FF into g_bank[6]'s data input wd_in[48]: the slew repair
# had moved three of the four loads of u_tile_buffer.t2_color[16]_reg behind a new buffer, and the
# register's output went from 16.0 fF and 68.8 ps to 1.1 fF and 35.2 ps.
# This stage reads the ECO's own routed wires, extracted in a session of their own, and mends each
# endpoint under the margin with a delay cell at the endpoint's pin, so that every net it touches
# keeps its extracted wire up to that pin and only the short new net is unextracted. The margin
# leaves the 4 to 6 ps that a path inside a slice loses in the top's clock context (flat timing on
# top run 34). A delay cell goes in only where the endpoint's setup slack at SS covers three times
# the need (a delay cell is 2.5 to 3 times slower at SS than at FF), else the endpoint is listed.
# Setup is sized first, with no buffering, so that no net changes its loads.
set margin 10.0
set rounds 4
load_stage_corners $build_dir/7_2_eco.odb {SS FF}
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
if {![file exists $build_dir/7_2_eco.spef]} {
  utl::error FLW 730 "missing input: $build_dir/7_2_eco.spef"
}
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_2_eco.spef
}
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M6 0.15

report_into hold_before.txt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 20 -format end
}

eco_snapshot
global_route -start_incremental

# SETUP
# Sizing and threshold alone: no buffer is made, removed or cloned
set_dont_use [concat $dont_use_cells *_ASAP7_75t_R]
if {[catch {repair_timing -setup -setup_margin 5 -skip_buffering -skip_buffer_removal -skip_gate_cloning} message]} {
  utl::warn FLW 731 "setup repair stopped: $message"
}
set_dont_use $dont_use_cells

# HOLD
set hold_log [open $build_dir/reports/hold_cells.txt w]
puts $hold_log "# Delay cells of the slice's hold stage (flow/slice/hold.tcl), margin $margin ps at FF"
proc hold_note {text} {
  global hold_log
  puts $hold_log $text
  utl::info FLW 732 $text
}
proc pin_slack {pin min_max} {
  set slack [get_property $pin [expr {$min_max eq "min" ? "slack_min" : "slack_max"}]]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e6
  }
  return $slack
}
# Delay cells by their rough delay at FF, in ps, with a light load (the kit's FF views)
set delay_cells {{HB1xp67_ASAP7_75t_R 12} {HB2xp67_ASAP7_75t_R 18} {HB3xp67_ASAP7_75t_R 25}
  {HB4xp67_ASAP7_75t_R 32}}
set inserted 0
set left {}
for {set round 1} {$round <= $rounds} {incr round} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max [expr {$margin - 0.05}]] {
    lappend misses [list [get_property $path endpoint] [get_property $path slack]]
  }
  if {![llength $misses]} break
  hold_note "round $round: [llength $misses] endpoints under $margin ps"
  set left {}
  foreach miss $misses {
    lassign $miss pin slack
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      hold_note [format "%s (%.1f ps): an output port, left" $name $slack]
      lappend left $name
      continue
    }
    set need [expr {$margin - $slack}]
    set setup [pin_slack $pin max]
    if {$setup < 3.0 * $need + 5.0} {
      hold_note [format "%s (%.1f ps): setup slack %.1f ps at SS, no delay cell" $name $slack $setup]
      lappend left $name
      continue
    }
    set cell [lindex $delay_cells end 0]
    foreach entry $delay_cells {
      if {[lindex $entry 1] >= $need} {
        set cell [lindex $entry 0]
        break
      }
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      utl::error FLW 733 "no location for $name"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slice_hold_$inserted -net_name slice_hold_net_$inserted
    incr inserted
    hold_note [format "%s (%.1f ps, setup %.1f ps at SS): %s" $name $slack $setup $cell]
  }
}
hold_note "$inserted delay cells; [llength $left] endpoints left under the margin"
close $hold_log
report_into hold_repaired.txt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay min -group_path_count 10 -format end
}
# HOLD_DRY stops here, with the decisions in the log and nothing written
if {[info exists ::env(HOLD_DRY)]} {
  exit
}

# ROUTING
eco_legalize
set violations [eco_route hold]
check_antennas -report_file $build_dir/reports/hold_antennas.txt
global_connect
check_supplies
check_scan $scan_flop_cell
report_cell_mix hold_stage_cells.txt
write_db $build_dir/7_3_hold.odb
if {$violations > 0} {
  utl::error FLW 734 "$violations violations after the hold stage's detailed routing, see reports/hold_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 735 "unrouted nets are left"
}
