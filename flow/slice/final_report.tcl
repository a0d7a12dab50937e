source [file dirname [info script]]/../common/openroad.tcl

# One corner a session, from the extracted parasitics
set corner $::env(CORNER)
read_kit $corner
read_db $build_dir/8_final.odb
# Parasitics ahead of the constraints, so that the port budgets count from the routed mean clock
# arrival as in sign-off, and again after them for the constraints' loads. Read after them only,
# the budgets counted from a register chosen on unextracted clock nets: on slice run 25 the flow
# read +3.0 ps of setup at SS on the fragment inputs where sign-off read -4.9 ps.
read_spef $build_dir/8_final.spef
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
read_spef $build_dir/8_final.spef

report_into final_$corner.txt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_latency
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
}

# Worst transition at a clock pin of a register or bank
set clock_pins [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_128x64" *] -filter "name == clk"]]
set worst 0.0
set worst_pin ""
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
report_into final_${corner}_clock_slew.txt {
  puts [format "%s: worst clock pin slew %.1f ps at %s, %d pins" $corner $worst $worst_pin [llength $clock_pins]]
}
if {$corner eq "SS"} {
  report_design_area
  report_cell_mix final_cells.txt
}
