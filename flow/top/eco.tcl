source [file dirname [info script]]/setup.tcl

# ECO ON THE ROUTED TOP
# One round on extracted parasitics: hold repair at FF, then slew and setup repair at SS with the
# flow's constraints, then only the touched nets are routed again and the rows filled anew.
load_top_corners $top_build/8_route.odb
# Wire estimates for the nets that the repair makes, which the extraction does not cover
set_top_rc

# The port budgets count from the register nearest the mean clock arrival. The parasitics are
# read before the constraints, so that this register is chosen on the routed clocks as sign-off
# chooses it. Read afterwards, they left the budgets of run 26 counting from a register 10 to
# 14 ps later than sign-off's. The second read covers the constraints' loads.
foreach corner {SS FF} {
  read_spef -corner $corner $top_build/8_route.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $top_build/8_route.spef
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
report_top_stage eco_before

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

# Fill goes first, so that new cells find room; it comes back after routing
remove_fillers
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
# Hold goes first, while every net still has extracted parasitics. The nets that slew and setup
# repair create have none, so a long wire split by a buffer looks 100 ps faster than it routes.
# On run 26 that showed a hold miss of -86 ps at FF on md_rsp_data[41] (sign-off: +50 ps), and
# the two delay cells put there took its setup from +123 to -136 ps once routed.
global_route -start_incremental
set_dont_use $dont_use_cells
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -setup_margin 30 -max_buffer_percent 5
set_dont_use $hold_cells
# The hold cells' nets have no global route yet, and the resizer stops on such a net
# (RSZ-0074, top run 29): route them before the setup repair
global_route -end_incremental -allow_congestion
global_route -start_incremental
# No slew repair here: on top run 30 repair_design stopped with RSZ-0074 at net17950, whose
# global route reached 1 of its 15 pins, both with and without the placement estimate. Slew
# keeps its 20% margin from global route. The setup repair can meet the same net, so a stop
# there is reported and the ECO goes on with what was repaired. Buffer removal is left out: on
# top run 36 its slew estimate crashed the session (signal 11 in Resizer::stitchTrees, from
# UnbufferMove) in the first pass over 428 endpoints.
if {[catch {repair_timing -setup -setup_margin 20 -skip_buffer_removal} message]} {
  utl::warn FLW 498 "setup repair stopped: $message"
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

# The router can stop with DRT-1231 on a pin beside new cells that has lost its access point,
# on a net that the repair did not touch (the first run of this stage stopped in its third
# pass on data_n[50]/D and data_n[69]/SE of the combiner's entry 0). Those nets' wires go as
# well and the router runs again, at most three times.
proc destroy_pin_net {block pin_name} {
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 495 "no instance for pin $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 496 "wire of [expr {$net eq "NULL" ? "no net" : [$net getName]}] destroyed for $pin_name"
}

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
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 492 "[dict size $touched] nets touched, $destroyed wires destroyed"
global_route -end_incremental -allow_congestion -congestion_report_file $top_build/reports/eco_congestion.rpt

# DETAILED ROUTE
set attempt 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $top_build/reports/eco_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {![llength $pins] || [incr attempt] > 3} {
    utl::error FLW 497 "detailed routing failed: $message"
  }
  foreach {-> pin} $pins {
    destroy_pin_net $block $pin
  }
}
set violations [drt::detailed_route_num_drvs]

# The router's passes can stall on a few markers: top run 38's first ECO ended its sixtieth pass
# with 7 shorts on M2 and M3 among AO222x2 muxes packed below slice 1, and routing the nets named
# in them again gave the same 7. Every cell within 1 um of a marker is legalized again with a
# site of padding on each side and every other cell locked, and the nets of those cells are routed
# again, twice at most. On that database it moved 20 of 89 cells, and 241 nets routed clean.
proc drc_markers {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers {}
  foreach {-> x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    lappend markers [list $x0 $y0 $x1 $y1]
  }
  return $markers
}
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
  set markers [drc_markers $top_build/reports/eco_drc.rpt]
  if {[llength $markers] != $violations} {
    utl::error FLW 489 "read [llength $markers] markers in reports/eco_drc.rpt for $violations violations"
  }
  global_route -start_incremental
  set near {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    foreach marker $markers {
      lassign $marker x0 y0 x1 y1
      if {[$box xMax] >= ($x0 - 1.0) * $dbu && [$box xMin] <= ($x1 + 1.0) * $dbu &&
          [$box yMax] >= ($y0 - 1.0) * $dbu && [$box yMin] <= ($y1 + 1.0) * $dbu} {
        dict set near [$inst getName] [$inst getLocation]
        break
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $near [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set padded [get_cells [lmap name [dict keys $near] {string map {\\ {}} $name}]]
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $padded -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  set nets {}
  dict for {name location} $near {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne $location} {
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 499 "$violations violations: $moved of [dict size $near] cells around them moved, [dict size $nets] nets routed again"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $top_build/reports/eco_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
}
check_antennas -report_file $top_build/reports/eco_antenna.rpt

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies

# OUTPUTS
# The database and DEF are written before any extraction, which would drop the router's patches
write_db $top_build/9_eco.odb
write_def $top_build/9_eco.def
write_verilog $top_build/9_eco.v
if {$violations > 0} {
  utl::error FLW 493 "$violations violations after the ECO's detailed routing, see reports/eco_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 494 "unrouted nets are left"
}
