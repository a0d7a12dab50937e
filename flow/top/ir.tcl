source [file dirname [info script]]/setup.tcl

# TYPICAL CORNER
# Power and drop are judged at the typical corner, whose supply is 0.7 V
read_db [require_file $top_build/3_pdn.odb]
suppress_message STA 1212
foreach vt {R L SL} {
  foreach lib [cell_libs TT $vt] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_liberty [require_file $slice_views/rop_slice_TT.lib]
read_sdc_strict $::env(SDC)
set_top_rc
set supply 0.7

set block [ord::get_db_block]

# POWER
# Each slice at 2.75 W/mm2, its eight banks included, which is the slice's own func power at
# sign-off (50.4 mW). At the plan's 2 W/mm2 the estimate read a quarter under sign-off's drop.
# Each top SRAM is at its active power, and its own Liberty power comes on top, which overstates
# it a little.
set slice_density 2.75e-6
set sram_power 3.0e-3
set dbu [$block getDbUnitsPerMicron]
set set_power 0.0
set taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rop_slice"} {
    set area [expr {[[$inst getBBox] getDX] * double([[$inst getBBox] getDY]) / ($dbu * $dbu)}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_density * $area}]
    set set_power [expr {$set_power + $slice_density * $area}]
  } elseif {[string match fakeram* $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
    set set_power [expr {$set_power + $sram_power}]
  } elseif {[string match TAPCELL* $master]} {
    lappend taps $inst
  }
}

# The top's cells have no place yet. Their power, from the power session, is spread evenly over
# the tap cells, which stand every 25 um in every row outside the slices.
set channel [open [require_file $top_build/reports/ir_cell_power.txt]]
set power_line [read $channel]
close $channel
if {![regexp {power ([0-9.eE+-]+) W} $power_line -> cell_power]} {
  utl::error FLW 454 "no power in $top_build/reports/ir_cell_power.txt"
}
foreach tap $taps {
  set_pdnsim_inst_power -inst [$tap getName] -power [expr {$cell_power / [llength $taps]}]
}
utl::info FLW 450 "slices and SRAMs [format %.1f [expr {1000 * $set_power}]] mW, top cells [format %.1f [expr {1000 * $cell_power}]] mW"

# DROP
# Each bump pin on M9 is a source, so every bump is fed over its pad
set share 2.0
set report [open $top_build/reports/ir_floorplan.rpt w]
puts $report "power: slices and SRAMs [format %.1f [expr {1000 * $set_power}]] mW, top cells [format %.1f [expr {1000 * $cell_power}]] mW"
set failed {}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  utl::teeStringBegin
  analyze_power_grid -net $net -voltage_file $top_build/reports/ir_$net.csv
  set output [utl::teeStringEnd]
  if {![regexp {Average IR drop\s*:\s*([0-9.]+e[+-][0-9]+)\s*V} $output -> average] ||
      ![regexp {Worstcase IR drop\s*:\s*([0-9.]+e[+-][0-9]+)\s*V} $output -> drop] || $drop <= 0.0} {
    utl::error FLW 451 "no finite drop in the report of $net:\n[string trim $output]"
  }
  set percent [expr {100.0 * $drop / $supply}]
  puts $report "$net worst drop [format %.2f [expr {1000 * $drop}]] mV, [format %.2f $percent]% of $supply V, share $share%"
  if {$percent > $share} {
    lappend failed $net
  }
}
close $report
if {[llength $failed]} {
  utl::error FLW 452 "drop over the top's share of $share% on [join $failed {, }]"
}
