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
if {![file exists $build_dir/7_2_eco.spef]} {
  utl::error FLW 730 "missing input: $build_dir/7_2_eco.spef"
}
# The parasitics are read ahead of the constraints as well as after, so that the port budgets count
# from the routed mean clock arrival, as in sign-off and the final stage
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_2_eco.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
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

# HOLD CELL RECOVERY
# The global route repairs hold with a 20 ps margin on estimated wires, and does so almost wholly
# with HB4 delay cells, 6,779 of slice run 25's 6,785 hold cells at about 45 ps each at FF. On the
# ECO's extracted wires the paths through them read 52 ps of hold slack at FF at the median, and
# the hold cells made 8.14% of the cell area. Here each such cell, the most slack first, takes the
# smallest delay cell of the same pins that leaves every path through it recover_margin of hold at
# FF, the global route's own margin, now read on extracted wires; setup through it at SS may not
# fall under recover_setup unless it was under already, and no pin that it drives may pass
# recover_slew at SS. It stops once the hold cells are under recover_target percent of the cell
# area, so that fewer nets are routed again. A smaller delay cell has the same pins and so keeps
# its extracted wires in this session. In a trial on slice run 24's ECO database, taking every cell
# it could, 6,244 cells went smaller (3,696 to HB1) and the share fell to 5.45%.
set recover_margin 20.0
set recover_setup 10.0
set recover_slew 150.0
set recover_target 7.0
set recover_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
proc load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
set logic_area 0.0
set hold_area 0.0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [master_area $master]
  set logic_area [expr {$logic_area + $area}]
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set hold_area [expr {$hold_area + $area}]
  if {[lsearch $recover_cells [$master getName]] <= 0} continue
  set slack [get_property [get_pins [$inst getName]/Y] slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack < $recover_margin + 5.0} continue
  lappend candidates [list [$inst getName] $slack]
}
if {$logic_area <= 0.0} {
  utl::error FLW 736 "no logic cells found"
}
set recover_log [open $build_dir/reports/hold_recovery.txt w]
puts $recover_log [format "# Hold cell recovery (flow/slice/hold.tcl): hold cells %.1f um2 of %.1f um2 (%.2f%%), %d with %.0f ps of hold or more" \
  $hold_area $logic_area [expr {100.0 * $hold_area / $logic_area}] [llength $candidates] [expr {$recover_margin + 5.0}]]
set recovered 0
set saved 0.0
set swaps {}
foreach entry [lsort -real -decreasing -index 1 $candidates] {
  if {100.0 * ($hold_area - $saved) / $logic_area < $recover_target} break
  lassign $entry name slack
  set inst [get_cells $name]
  set output [get_pins $name/Y]
  set net [get_nets -of_objects $output]
  set db_inst [$block findInst $name]
  set old [[$db_inst getMaster] getName]
  set setup_before [get_property $output slack_max]
  set kept $old
  foreach cell [lrange $recover_cells 0 [expr {[lsearch $recover_cells $old] - 1}]] {
    replace_cell $inst $cell
    set hold [get_property $output slack_min]
    set setup [get_property $output slack_max]
    if {$hold >= $recover_margin && ($setup >= $recover_setup || $setup >= $setup_before) &&
        [load_slew $net] <= $recover_slew} {
      set kept $cell
      break
    }
  }
  if {$kept eq $old} {
    replace_cell $inst $old
    continue
  }
  incr recovered
  set saved [expr {$saved + [master_area [[ord::get_db] findMaster $old]] - [master_area [[ord::get_db] findMaster $kept]]}]
  dict incr swaps "$old to $kept"
  puts $recover_log [format "%s %s %s %.1f %.1f" $name $old $kept $slack [get_property $output slack_min]]
}
set recover_text [format "%d hold cells made smaller, %.1f um2 saved, hold cells now %.2f%% of the cell area (%s)" \
  $recovered $saved [expr {100.0 * ($hold_area - $saved) / $logic_area}] [join [lmap {k v} $swaps {format "%s: %d" $k $v}] ", "]]
puts $recover_log "# $recover_text"
close $recover_log
utl::info FLW 737 $recover_text
report_into hold_recovered.txt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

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
