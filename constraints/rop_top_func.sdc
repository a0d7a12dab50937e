# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# The flow's own constraints read this file with flow_scan_free set and leave both controls free
if {![info exists flow_scan_free]} {
  # Functional operation: every phase gate is held open and the APB clock mux takes pclk
  set_case_analysis 0 [get_ports scan_mode]
  # Functional operation: scan flops take D and power clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
# Their setup and hold times take the 10% too, as the slice's banks do; they are only ever
# made longer, since a shorter one would help
set_timing_derate -cell_check -late 1.10 $sram_cells

# SLICE BOUNDARY
# The slices' timing models carry their own paths' delays without the derates above: a check at
# a slice's input counts the slice's clock tree and the path to its register at their nominal
# delay, where timing the two levels flat derates both (late clock and early data for hold, the
# reverse for setup). On slice run 25 and top run 36 a scan input read 14.9 ps less hold flat than
# the model gave (the slice's clock tree 222.2 ps and its data path 81.4 ps at FF, 5% of each), so
# the hold and setup uncertainty at the slices' clock pins take 15 and 25 ps more: 5% of the slice's
# mean clock insertion (185 ps at FF, 323 ps at SS) and of its input paths, rounded up. The slices
# are hardened blocks here; where they are read as modules, as in flat timing, the derates reach
# their cells and nothing is added.
# A model also has one clock-to-output arc a pin, from the late clock at the slice's registers, so
# it reads the early arrival too late: on the same layouts u_slice1's meta_req_block[14] left the
# slice at FF 236.8 ps after its clock pin through the model (249.3 ps before the 0.95 derate) and
# 223.7 ps flat, so the models' arcs take an early derate of 0.89 in place of 0.95.
set slice_blocks 0
foreach slice [get_cells {u_slice0 u_slice1 u_slice2 u_slice3}] {
  if {![get_property $slice is_hierarchical]} {
    set_clock_uncertainty -setup 55 [get_pins [get_full_name $slice]/clk]
    set_clock_uncertainty -hold 25 [get_pins [get_full_name $slice]/clk]
    incr slice_blocks
  }
}
if {$slice_blocks} {
  set_timing_derate -cell_delay -early 0.89 [get_lib_cells */rop_slice]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# FRAGMENT PORTS
set fragment_in [get_ports {frag0_valid frag0_data[*] frag1_valid frag1_data[*]}]
set_input_delay {*}$core -max 400 $fragment_in
set_input_delay {*}$core -min 0 $fragment_in
set_output_delay {*}$core -max 400 [get_ports {frag0_ready frag1_ready}]
set_output_delay {*}$core -min 0 [get_ports {frag0_ready frag1_ready}]

# METADATA READ CHANNEL
set metadata_in [get_ports {md_req_ready md_rsp_valid md_rsp_data[*]}]
set metadata_out [get_ports {md_req_valid md_req_addr[*]}]
set_input_delay {*}$core -max 500 $metadata_in
set_input_delay {*}$core -min 0 $metadata_in
set_output_delay {*}$core -max 500 $metadata_out
set_output_delay {*}$core -min 0 $metadata_out

# L2 WRITE CHANNEL
set l2_out [get_ports {l2w_valid l2w_addr[*] l2w_type l2w_data[*] l2w_strb[*] l2w_last}]
set_input_delay {*}$core -max 550 [get_ports l2w_credit]
set_input_delay {*}$core -min 0 [get_ports l2w_credit]
set_output_delay {*}$core -max 550 $l2_out
set_output_delay {*}$core -min 0 $l2_out

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# SCAN
# The chains shift only in the shift mode, which times these pins against the phase clocks. In
# functional operation scan_en is 0 and the tester holds the chain inputs, so neither end of a
# chain is timed here.
set_input_delay {*}$core -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# RESETS
# rst_n and presetn are asynchronous and each enters through a reset synchronizer, so only the
# raw edge is bounded, to one core clock period, and it has no hold check. The bound ignores
# clock latency, so the input delays count from the clock edges and not from the registers' mean
# arrival, which would take the whole tree's latency out of the bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
# The APB and core clocks are asynchronous, and every path between them ends in a two-stage
# synchronizer or in data held by a synchronized handshake. Each is bounded to one core clock
# period, less than the two core cycles that a handshake takes, and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
