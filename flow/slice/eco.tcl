source [file dirname [info script]]/../common/openroad.tcl

# ECO ON THE ROUTED SLICE
# One round on extracted parasitics: slew repair at SS, hold repair at FF, then only the
# touched nets are routed again. Slice run 21's sign-off found two pins over the 320 ps slew
# limit at SS (_51676_/B and _41427_/B, 329.2 ps, on read_block[1]), which the repair at global
# route had left under it on estimated parasitics; hold there was +5.2 ps at FF.
# It also splits register clock leaves whose slew is over the goal, and sizes cells for setup.
# Slice run 23's final layout read -11.9 ps of setup at SS (u_table.g_slot[17].u_payload_gate
# enable), -8.3 ps of hold at FF and 83.1 ps of clock slew at TT on leaves of the slots' block
# registers (12 to 14 registers on one BUFx16f), against 60 ps, in its final stage's reports.
# Hold is repaired to 10 ps at FF, since a path inside a slice read 4 to 6 ps less hold in the
# top's clock context than in the slice alone (flat timing on top run 34).
load_stage_corners $build_dir/7_route.odb {SS FF}
# Wire values for the nets that the repair makes or moves, as in the global route
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_route.spef
}
set_routing_layers -signal M2-M6 -clock M4-M6
# The same adjustments as the global route, so that new guides follow the same budget
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M6 0.15

report_into eco_before.txt {
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

# What each net connects and where each cell stands, to find the nets that the repair touches
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
proc cell_signature {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_signature $net]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_signature $inst]
}

# REPAIR
global_route -start_incremental
set_dont_use [concat $dont_use_cells *_ASAP7_75t_R]
repair_design -slew_margin 10

# CLOCK SLEW
# Register leaves still over the goal on extracted parasitics are split again (clock_split.tcl)
source [file dirname [info script]]/clock_split.tcl
split_register_leaves 58.0 eco_clock_split

# SETUP
# Sizing and threshold alone, so that no new wire looks faster than it will route
if {[catch {repair_timing -setup -setup_margin 5 -skip_buffering} message]} {
  utl::warn FLW 717 "setup repair stopped: $message"
}
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
  BUFx2_ASAP7_75t_R}
unset_dont_use $hold_cells
set_false_path -hold -from [get_ports scan_en]
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 4
set_dont_use $hold_cells
unset_path_exceptions -hold -from [get_ports scan_en]
# The repair's own figures, on the parasitics extracted before it and estimates for new wires
report_into eco_repair.txt {
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

# Only new and resized cells move: every other cell is locked while the placer legalizes
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $cells_before $name] eq [cell_signature $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved go
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_signature $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 711 "net $name is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 712 "[dict size $touched] nets touched, $destroyed wires destroyed"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 713 "$violations violations after the ECO's detailed routing, see reports/eco_drc.rpt"
}
check_antennas -report_file $build_dir/reports/eco_antennas.txt
if {![design_is_routed]} {
  utl::error FLW 714 "unrouted nets are left"
}
global_connect
check_supplies
check_scan $scan_flop_cell
report_cell_mix eco_cells.txt
write_db $build_dir/7_2_eco.odb
