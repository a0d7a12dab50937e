source [file dirname [info script]]/setup.tcl

read_kit
read_slice_lef

# SLICE ABSTRACT
# Only M7 may cross a slice, so the abstract must block M1 to M6 over the whole slice
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster rop_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
foreach layer {M1 M2 M3 M4 M5 M6} {
  set covered {}
  foreach obstruction [$slice_master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq $layer} {
      lappend covered [expr {[$obstruction getDX] * double([$obstruction getDY])}]
    }
  }
  set fraction [expr {[tcl::mathop::+ 0 {*}$covered] / ([$slice_master getWidth] * double([$slice_master getHeight]))}]
  if {$fraction < 0.95} {
    utl::error FLW 410 "slice abstract blocks only [format %.0f [expr {100 * $fraction}]]% of $layer"
  }
}

read_slice_lib
read_verilog [require_file $top_build/1_synth.v]
link_design rop_top
set block [ord::get_db_block]

# DIE AND CORE
# Macro corners sit on a 0.27 um grid, the row height and five site widths
set grid 0.27
proc snap {value} {
  global grid
  return [expr {round($value / $grid) * $grid}]
}
set channel [expr {floor(10.0 / $grid) * $grid}]
set edge_margin [snap 6.0]
set core_margin [snap 1.08]
set die_height [expr {ceil((4 * $slice_width + 3 * $channel + 2 * $edge_margin) / 2.0 / $grid) * $grid}]
set die_width [expr {2 * $die_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# SLICES
# One row along the north edge, west to east by instance number. The slices' x stays on a grid of
# 0.432 um, common to the sites and the M3 and M5 tracks, so that their pins lie on the top's
# tracks: 0.036 um off them, the router found no access to some M5 pins.
set slice_grid 0.432
set slice_y [snap [expr {$die_height - $edge_margin - $slice_height}]]
set x [expr {round(($die_width - 4 * $slice_width - 3 * $channel) / 2.0 / $slice_grid) * $slice_grid}]
set slice_pitch [expr {floor(($slice_width + 10.0) / $slice_grid) * $slice_grid}]
for {set n 0} {$n < 4} {incr n} {
  set inst [$block findInst u_slice$n]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "rop_slice"} {
    utl::error FLW 411 "no slice instance u_slice$n"
  }
  place_macro -macro_name u_slice$n -location [list $x $slice_y] -orientation R0 -exact
  set x [expr {$x + $slice_pitch}]
}

# SRAMS
# The cache's SRAMs stand in one row along the bottom of the spine, so that the wide buses
# between the slices' pins and the spine's middle cross above them on M2 to M6. Stacked in the
# spine's middle they walled off M2 and M4 for 86 um of its height, and the global route detoured
# clock leaf nets there ninefold. West to east: way 0 mirrored and the tags face the cache's
# logic between them, and way 1 faces the tags' back across a gap for its pins.
set data_srams [lsort [lmap i [$block getInsts] {expr {[[$i getMaster] getName] eq "fakeram_256x64" ? [$i getName] : [continue]}}]]
set tag_srams [lmap i [$block getInsts] {expr {[[$i getMaster] getName] eq "fakeram7_256x34" ? [$i getName] : [continue]}}]
if {[llength $data_srams] != 2 || [llength $tag_srams] != 1} {
  utl::error FLW 412 "expected two data SRAMs and one tag SRAM, found [concat $data_srams $tag_srams]"
}
lassign $data_srams way0 way1
set tags [lindex $tag_srams 0]
set srams [list $way0 $tags $way1]
proc macro_size {name} {
  global block dbu
  set master [[$block findInst $name] getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [macro_size $way0] way_width way_height
lassign [macro_size $tags] tag_width tag_height
set cache_width 24.0
set pin_gap 8.64
set sram_y [snap [expr {$core_margin + 4.32}]]
if {$sram_y + max($way_height, $tag_height) > $slice_y - 40.0} {
  utl::error FLW 414 "the SRAMs leave under 40 um of the spine below the slices"
}
set row_width [expr {2 * $way_width + $cache_width + $tag_width + $pin_gap}]
set west_x [snap [expr {$die_width / 2.0 - $row_width / 2.0}]]
set tag_x [snap [expr {$west_x + $way_width + $cache_width}]]
set east_x [snap [expr {$tag_x + $tag_width + $pin_gap}]]
place_macro -macro_name $way0 -location [list $west_x $sram_y] -orientation MY
place_macro -macro_name $tags -location [list $tag_x $sram_y] -orientation R0
place_macro -macro_name $way1 -location [list $east_x $sram_y] -orientation R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# SOUTH PINS
# The order of the export and memory crossbar below, west to east, bits ascending
set south_order {
  md_rsp_valid md_rsp_data[63:0]
  frag1_valid frag1_ready frag1_data[127:0]
  l2w_data[127:0] l2w_strb[15:0]
  l2w_valid l2w_last l2w_type l2w_addr[31:0] l2w_credit
  clk rst_n
  l2w_data[255:128] l2w_strb[31:16]
  frag0_valid frag0_ready frag0_data[127:0]
  md_req_valid md_req_ready md_req_addr[31:0]
}

# NORTH PINS
# The top's own scan pins, APB with its clock and reset, over the middle channel
set middle_order {
  scan_mode scan_en scan_in[7:0] scan_out[7:0]
  pclk presetn
  apb_psel apb_penable apb_pwrite apb_paddr[11:0] apb_pwdata[31:0]
  apb_prdata[31:0] apb_pready apb_pslverr
}

# Each name is one port, or a bus range written high to low and placed low bit first
proc expand_ports {order} {
  set names {}
  foreach item $order {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> base high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $item
    }
  }
  foreach name $names {
    if {[llength [get_ports -quiet $name]] != 1} {
      utl::error FLW 413 "pin list names $name, which is not a port of rop_top"
    }
  }
  return $names
}

# Pins go on M5 tracks, evenly spread between two x coordinates
set pin_size {0.024 0.3}
proc place_edge_pins {names x_start x_end y} {
  global pin_size
  set count [llength $names]
  set step [expr {$count > 1 ? ($x_end - $x_start) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set x [expr {0.012 + round(($x_start + $index * $step - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

set south_pins [expand_ports $south_order]
set corner_keepout 5.0
place_edge_pins $south_pins $corner_keepout [expr {$die_width - $corner_keepout}] [expr {[lindex $pin_size 1] / 2.0}]

set north_y [expr {$die_height - [lindex $pin_size 1] / 2.0}]
set middle_pins [expand_ports $middle_order]
set middle_span [expr {0.48 * ([llength $middle_pins] - 1)}]
place_edge_pins $middle_pins [expr {($die_width - $middle_span) / 2.0}] [expr {($die_width + $middle_span) / 2.0}] $north_y

for {set n 0} {$n < 4} {incr n} {
  set low [expr {8 + 16 * $n}]
  set high [expr {$low + 15}]
  set scan_pins [expand_ports [list "scan_in\[$high:$low\]" "scan_out\[$high:$low\]"]]
  set box [[$block findInst u_slice$n] getBBox]
  set center [expr {([$box xMin] + [$box getDX] / 2.0) / $dbu}]
  set span [expr {0.96 * ([llength $scan_pins] - 1)}]
  place_edge_pins $scan_pins [expr {$center - $span / 2.0}] [expr {$center + $span / 2.0}] $north_y
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# REPORT
set report [open $top_build/reports/floorplan.rpt w]
puts $report "die [format %.2f $die_width] x [format %.2f $die_height] um, core [format %.2f [expr {$die_width - 2 * $core_margin}]] x [format %.2f [expr {$die_height - 2 * $core_margin}]] um"
puts $report "slice [format %.3f $slice_width] x [format %.3f $slice_height] um, channel [format %.2f $channel] um, edge margin [format %.2f $edge_margin] um"

for {set n 1} {$n < 4} {incr n} {
  set west [[[$block findInst u_slice[expr {$n - 1}]] getBBox] xMax]
  set east [[[$block findInst u_slice$n] getBBox] xMin]
  puts $report "channel u_slice[expr {$n - 1}] to u_slice$n: [format %.2f [expr {($east - $west) / double($dbu)}]] um"
}

foreach name $srams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $report "$name [[$inst getMaster] getName] at ([format %.2f [expr {[$box xMin] / double($dbu)}]], [format %.2f [expr {[$box yMin] / double($dbu)}]]) [$inst getOrient]"
}

# PORTS
# Every port must have a place, so a port that no list names stops the run
set unplaced {}
set south_placed {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || !([[lindex $bpins 0] getPlacementStatus] in {PLACED FIRM LOCKED COVER})} {
    lappend unplaced [$bterm getName]
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  if {[$box yMin] == 0} {
    lappend south_placed [list [$box xMin] [$bterm getName]]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 415 "ports without a place: [lrange $unplaced 0 9]"
}
set south_as_placed [lmap pair [lsort -integer -index 0 $south_placed] {lindex $pair 1}]
puts $report "south pins west to east: [llength $south_as_placed]"
close $report

set pin_file [open $top_build/reports/south_pins.txt w]
puts $pin_file [join $south_as_placed "\n"]
close $pin_file

write_db $top_build/2_floorplan.odb
