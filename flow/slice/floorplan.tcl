source [file dirname [info script]]/../common/openroad.tcl

# NETLIST
read_kit
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc_strict $::env(SDC)
check_constrained

# CORE SIZE
# The outline is the one frozen at RTL freeze, 135.216 x 136.080 um, set from the first
# synthesis at about 53% of (cells + macros) (plan, section Slice). The core keeps it whatever
# the netlist's area, so the top's floorplan and the slice's abstract keep their size; the
# utilization that the netlist gives is reported below and held by the floorplan check. Its
# height is 61 steps of 2.16 um (8 rows, 45 M4 tracks), its width 303 steps of 0.432 um (8
# sites, 9 M5 tracks), so rows, tracks and macro pins line up from the die origin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set height_step 2.16
set width_step 0.432
set margin 2.16
set core_height [expr {61 * $height_step}]
set core_width [expr {303 * $width_step}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# M1 carries only cell pins and rails.
set_routing_layers -signal M2-M6 -clock M4-M6

# TILE BUFFER BANKS
# Banks 0 to 3 stand along the west edge (MY), 4 to 7 along the east edge (R0),
# bank number rising to the north, so every bank turns its M4 pins to the
# merge datapath between the columns. Each column spreads over the core height
# with bottom edges on the 2.16 um grid, and each bank keeps a 2.16 um halo.
set bank_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend bank_names [$inst getName]
  }
}
set bank_names [lsort -dictionary $bank_names]

set core [$block getCoreArea]
set bank_master [[$block findInst [lindex $bank_names 0]] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set slot_height [expr {[$core dy] / 4}]
set step [expr {round($height_step * $dbu)}]
set halo 2.16
set halo_dbu [expr {round($halo * $dbu)}]
set number 0
foreach name $bank_names {
  set inst [$block findInst $name]
  set row [expr {$number % 4}]
  set offset [expr {$row * $slot_height + ($slot_height - $bank_height) / 2}]
  set y [expr {[$core yMin] + round(double($offset) / $step) * $step}]
  if {$number < 4} {
    $inst setOrient MY
    $inst setLocation [$core xMin] $y
  } else {
    $inst setOrient R0
    $inst setLocation [expr {[$core xMax] - $bank_width}] $y
  }
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  incr number
}
check_macros 8

# TAPS
# Rows are cut along each bank's halo, so no cell lands in it.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Ports are read in netlist order, bus bits ascending.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^($pattern)" $name]} {
      lappend names $name
    }
  }
  set buses {}
  foreach name $names {
    regexp {^([^\[]+)} $name -> bus
    dict lappend buses $bus $name
  }
  set ordered {}
  dict for {bus bits} $buses {
    lappend ordered {*}[lsort -dictionary $bits]
  }
  return $ordered
}

proc place_on_track {name x edge} {
  global die_width die_height
  set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  set y [expr {$edge eq "south" ? 0.096 : $die_height - 0.096}]
  place_pin -pin_name $name -layer M5 -location [list $track $y] \
    -pin_size {0.024 0.192} -force_to_die_boundary
}

# South edge, west to east: fragments, metadata, clk at the middle, reset,
# configuration and status, write channel. Pins stand two M5 tracks apart and
# interfaces eight.
set pitch 0.096
set gap 0.384
set middle [expr {$die_width / 2}]
place_on_track clk $middle south

set x [expr {$middle - $pitch}]
foreach group [lreverse {frag_ meta_}] {
  foreach name [lreverse [ports_matching $group]] {
    set x [expr {$x - $pitch}]
    place_on_track $name $x south
  }
  set x [expr {$x - $gap}]
}

set x [expr {$middle + $pitch}]
foreach group {rst_n {cfg_|stat_} wr_} {
  foreach name [ports_matching $group] {
    set x [expr {$x + $pitch}]
    place_on_track $name $x south
  }
  set x [expr {$x + $gap}]
}

# North edge: scan_en in the middle, each chain's input beside its output,
# spread over the core width.
set scan_pins {}
foreach input [ports_matching scan_in] output [ports_matching scan_out] {
  lappend scan_pins $input $output
}
set half [expr {[llength $scan_pins] / 2}]
set scan_pins [concat [lrange $scan_pins 0 [expr {$half - 1}]] scan_en [lrange $scan_pins $half end]]
set spacing [expr {$core_width / [llength $scan_pins]}]
foreach name $scan_pins index [lsearch -all $scan_pins *] {
  place_on_track $name [expr {$margin + ($index + 0.5) * $spacing}] north
}

check_pins

# REPORT
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "die    %.3f x %.3f um" $die_width $die_height]
puts $report [format "core   %.3f x %.3f um" $core_width $core_height]
puts $report [format "cells  %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]
foreach name $bank_names {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $report [format "%-40s %-3s %8.3f %8.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report
puts [read [open $build_dir/reports/floorplan.txt]]

write_db $build_dir/2_floorplan.odb
