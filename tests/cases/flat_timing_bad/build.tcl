set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set here [file dirname [info script]]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*] {
  read_liberty $lib
}
if {$level eq "rop_top"} {
  read_lef $here/slice.lef
}
read_verilog $here/[expr {$level eq "rop_top" ? "top.v" : "slice.v"}]
link_design $level

# Sixty-four hold buffers between scan_en and everything it drives in the top. The buffers and
# their nets are named apart, because a net named like an instance makes SPEF nodes ambiguous.
if {$level eq "rop_top"} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  set net [$block findNet scan_en]
  set loads [$net getITerms]
  foreach load $loads {
    $load disconnect
  }
  for {set index 0} {$index < 64} {incr index} {
    set buffer [odb::dbInst_create $block $master scan_en_buffer$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_en_delay$index]
    [$buffer findITerm Y] connect $net
  }
  foreach load $loads {
    $load connect $net
  }
}

# Placed, unrouted, the slices in a row
initialize_floorplan -die_area {0 0 30 30} -core_area {2 2 28 28} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
if {$level eq "rop_top"} {
  foreach index {0 1 2 3} {
    place_inst -name u_slice$index -location [list [expr {3 + 6.48 * $index}] 20] -status FIRM
  }
}
global_placement -skip_io -density 0.3
detailed_placement
write_db $::env(BAD_ODB)
