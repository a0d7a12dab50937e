# Routing of a scripted ECO on a routed database (the top's trim, touch-up and shift hold
# stages, the slice's hold stage): a snapshot of cells and nets
# before the edits, then legalization of the new and changed cells alone, and a new route of the
# nets whose pins changed or moved. The same steps as the first ECO stage's.

proc eco_net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
proc eco_cell_signature {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_snapshot {} {
  global eco_nets_before eco_cells_before
  set block [ord::get_db_block]
  set eco_nets_before {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set eco_nets_before [$net getName] [eco_net_signature $net]
  }
  set eco_cells_before {}
  foreach inst [$block getInsts] {
    dict set eco_cells_before [$inst getName] [eco_cell_signature $inst]
  }
}

# Only new and resized cells move: every other cell is locked while the placer legalizes
proc eco_legalize {} {
  global eco_cells_before
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [dict get $eco_cells_before $name] eq [eco_cell_signature $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The wires of every net whose pins changed or moved go, and those nets are routed again
proc eco_route {report_prefix} {
  global eco_nets_before eco_cells_before build_dir
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_cells_before $name] && [dict get $eco_cells_before $name] eq [eco_cell_signature $inst]} continue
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
    if {![dict exists $eco_nets_before $name] || [dict get $eco_nets_before $name] ne [eco_net_signature $net]} {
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
  utl::info FLW 592 "[dict size $touched] nets touched, $destroyed wires destroyed"
  global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/${report_prefix}_congestion.rpt

  # The router can stop with DRT-1231 on a pin beside new cells that has lost its access point;
  # that pin's net is routed again as well, at most three times
  set attempt 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build_dir/reports/${report_prefix}_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $pins] || [incr attempt] > 3} {
      utl::error FLW 597 "detailed routing failed: $message"
    }
    foreach {-> pin_name} $pins {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 595 "no instance for pin $pin_name"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::info FLW 596 "wire of [expr {$net eq "NULL" ? "no net" : [$net getName]}] destroyed for $pin_name"
    }
  }
  return [drt::detailed_route_num_drvs]
}
