source [file dirname [info script]]/setup.tcl

load_top_stage $top_build/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# BUMPS
# A 50 um lattice centred on the die, VDD and VSS alternating in both directions, so that a
# rail's nearest bumps stand 71 um apart
set bump_pitch 50.0
set pad_size 16.0
set columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

# TOP GRID
# Every 5 um a VDD strap and a VSS strap straddle a line through the bump lattice, so that
# M8 and M9 pass under every bump row and column and each 16 um pad lies over three straps of
# its rail. At 1.5 um and the deck's 1 um spacing for wide metal, each rail takes 30% of both
# layers. With 1.6 um straps every 10 um the M9 under the pads and the M8 around them took half
# of the drop at the slices' centres.
set mesh_pitch 5.0
set mesh_width 1.5
set mesh_spacing 1.0
set mesh_x_offset [expr {fmod($bump_x0 - $mesh_spacing / 2.0 - $mesh_width - $core_x, $mesh_pitch)}]
set mesh_y_offset [expr {fmod($bump_y0 - $mesh_spacing / 2.0 - $mesh_width - $core_y, $mesh_pitch)}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 pairs every 5.4 um in the spine, channels and margins. The slices' grid replaces them over
# the slices
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_y_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_x_offset
# Rail vias every 2.7 um rather than along the whole row, since the rails carry little current
# and a continuous array is millions of cuts to the IR solver. At 5.4 um the rail pieces between
# macros shorter than that took single-cut vias without M1 end enclosure, and the router used them
# on signal pins (V1.M1.EN.1 at sign-off). At 2.7 um every piece of 2.9 um or more gets two cuts.
set rail_via_pitch [expr {[info exists ::env(RAIL_VIA_PITCH)] ? $::env(RAIL_VIA_PITCH) : 2.7}]
add_pdn_connect -grid top -layers {M1 M2} -cut_pitch $rail_via_pitch
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's own cut pitches break the deck's via spacing on V6 and V8
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The drop analysis draws a slice's whole current at its centre line, from each M6 supply pin, so
# the M7 pairs are placed from the slice's own origin with a VDD and VSS pair 0.32 um either side
# of that line. On the core grid's pitch the nearest strap stood up to 3.3 um away, a different
# distance for each slice, and the current along the 0.288 um pins took a third of the drop.
define_pdn_grid -name slices -macro -cells rop_slice -voltage_domains CORE -starts_with POWER
set slice_width [expr {[[[ord::get_db] findMaster rop_slice] getWidth] / double($dbu)}]
set slice_pair_offset [expr {fmod($slice_width / 2.0 - 0.32, 5.4)}]
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset $slice_pair_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# SRAMS
define_pdn_grid -name srams -macro -cells $macro_names -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# RAIL VIAS
# A generated single-cut V1 via is a candidate for the router's pin access
set single_cut {}
foreach via [$block getVias] {
  if {![$via hasParams] || [[$via getBottomLayer] getName] ne "M1"} continue
  set params [$via getViaParams]
  if {[$params getNumCutRows] * [$params getNumCutCols] < 2} {
    lappend single_cut [$via getName]
  }
}
if {[llength $single_cut]} {
  utl::error FLW 420 "single-cut rail vias on V1: $single_cut"
}

# BUMP PINS
# Each bump is a pin of its rail on the M9 straps under its pad
proc m9_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}
set m9_layer [[ord::get_db_tech] findLayer M9]
set bump_count [dict create VDD 0 VSS 0]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  dict set m9 $net_name [m9_boxes $net]
}
set bump_file [open $top_build/reports/bumps.txt w]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$bump_x0 + $i * $bump_pitch}]
    set y [expr {$bump_y0 + $j * $bump_pitch}]
    set pad [list [expr {round(($x - $pad_size / 2) * $dbu)}] [expr {round(($y - $pad_size / 2) * $dbu)}] \
      [expr {round(($x + $pad_size / 2) * $dbu)}] [expr {round(($y + $pad_size / 2) * $dbu)}]]
    foreach box [dict get $m9 $net_name] {
      lassign $box x1 y1 x2 y2
      set lx [expr {max($x1, [lindex $pad 0])}]
      set ly [expr {max($y1, [lindex $pad 1])}]
      set ux [expr {min($x2, [lindex $pad 2])}]
      set uy [expr {min($y2, [lindex $pad 3])}]
      if {$lx < $ux && $ly < $uy} {
        set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
        odb::dbBox_create $bpin $m9_layer $lx $ly $ux $uy
        $bpin setPlacementStatus FIRM
      }
    }
    dict incr bump_count $net_name
    puts $bump_file "$net_name [format %.3f $x] [format %.3f $y] $pad_size"
  }
}
close $bump_file

# CHECKS
check_supplies
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
set report [open $top_build/reports/pdn.rpt w]
puts $report "bumps: $columns columns x $rows rows at $bump_pitch um, pad $pad_size um, VDD [dict get $bump_count VDD], VSS [dict get $bump_count VSS]"
puts $report "M8 and M9 straps: $mesh_width um, a VDD and VSS pair every $mesh_pitch um"
puts $report "M7 over the slices: a VDD and VSS pair every 5.4 um from the slice's centre line"
close $report

write_db $top_build/3_pdn.odb
