source [file dirname [info script]]/../common/openroad.tcl

load_stage $build_dir/5_2_scan_chains.odb
read_sdc_strict $::env(SDC)
source $kit_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use [concat $dont_use_cells *_ASAP7_75t_R *_ASAP7_75t_SL]

# SCAN ENABLE TREE
# Placement's repair would chain scan_en through buffers in series. The tree starts at the port
# buffer, which stays.
source [file dirname [info script]]/../common/fanout_tree.tcl
set scan_enable_port [[ord::get_db_block] findBTerm scan_en]
set port_loads [[$scan_enable_port getNet] getITerms]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  utl::error FLW 142 "scan_en has no port buffer of its own"
}
set scan_enable_root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
build_fanout_tree [$scan_enable_root getName] BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L 20 scan_en_tree

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION AND SETUP REPAIR
# Setup is repaired on the legal placement, so that it is within 5% of the
# period before the clock tree is built.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_macros 8
check_pins
check_scan $scan_flop_cell
check_constrained

# REPORTS
estimate_parasitics -placement
report_into place_summary.txt {
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_into place_setup_paths.txt {
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay max -group_path_count 50 -format end
}
report_into place_hold_paths.txt {
  report_checks -path_delay min -group_path_count 5 -digits 1
}

# Cells by threshold voltage, ties and taps left out
set vt_counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
report_into place_vt.txt {
  set total [tcl::mathop::+ {*}[dict values $vt_counts]]
  dict for {vt count} $vt_counts {
    puts [format "%-4s %7d %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $total}]]
  }
}

write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
