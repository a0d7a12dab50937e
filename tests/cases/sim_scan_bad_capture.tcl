# Expect the capture check to fail: scan_en reaches every load through a flop on clk, so the slice
# sees each change one edge late and shifts through the capture period. rst_n starts the flop at 1.
source [file join [file dirname [info script]] sim_scan_lib.tcl]

set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
set late [odb::dbNet_create $block sim_scan_bad_late]
set loads [$enable getITerms]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $late
}

set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] sim_scan_bad_inverter]
set retime [odb::dbInst_create $block [$db findMaster DFFASRHQNx1_ASAP7_75t_R] sim_scan_bad_retime]
set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] sim_scan_bad_tie]
set inverted [odb::dbNet_create $block sim_scan_bad_inverted]
set high [odb::dbNet_create $block sim_scan_bad_high]
[$inverter findITerm A] connect $enable
[$inverter findITerm Y] connect $inverted
[$tie findITerm H] connect $high
[$retime findITerm D] connect $inverted
[$retime findITerm CLK] connect [[$block findBTerm clk] getNet]
[$retime findITerm RESETN] connect [[$block findBTerm rst_n] getNet]
[$retime findITerm SETN] connect $high
[$retime findITerm QN] connect $late
puts "sim_scan_bad_capture: [llength $loads] loads of scan_en moved behind [$retime getName] on clk"
write_verilog $::env(BAD_NETLIST)
