# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]

# Each phase gate passes one clk pulse in five: phase k rises on master edge 2k+1 and falls half
# a master period later. Phase 0 clocks the top and its SRAMs, phase N+1 slice N.
# The tree builder copies the phase 0 gate where its registers lie apart, naming each copy
# clone_<n>_u_clock_reset.g_phase[0].u_gate.u_icg, and shift_top is defined on every copy's
# output as well. The database keeps a copy's brackets as plain characters and a netlist read
# from Verilog escapes them, so no one pin pattern finds the copies in both. They are found by
# their names with the escapes taken out, and the number found is kept in phase0_copy_count for
# the flow and flat timing, which compare it with the number that the tree stage made.
set phase0_outputs [get_pins {u_clock_reset.g_phase\[0\].u_gate.u_icg/GCLK}]
set phase0_copy_count 0
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {[string match {clone_*_u_clock_reset.g_phase\[0\].u_gate.u_icg} $name]} {
    set phase0_outputs [concat $phase0_outputs [get_pins -of_objects $cell -filter "direction == output"]]
    incr phase0_copy_count
  }
}
create_generated_clock -name shift_top -source [get_ports clk] -edges {1 2 11} $phase0_outputs
create_generated_clock -name shift_s0 -source [get_ports clk] -edges {3 4 13} [get_pins {u_clock_reset.g_phase\[1\].u_gate.u_icg/GCLK}]
create_generated_clock -name shift_s1 -source [get_ports clk] -edges {5 6 15} [get_pins {u_clock_reset.g_phase\[2\].u_gate.u_icg/GCLK}]
create_generated_clock -name shift_s2 -source [get_ports clk] -edges {7 8 17} [get_pins {u_clock_reset.g_phase\[3\].u_gate.u_icg/GCLK}]
create_generated_clock -name shift_s3 -source [get_ports clk] -edges {9 10 19} [get_pins {u_clock_reset.g_phase\[4\].u_gate.u_icg/GCLK}]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan mode: the phase ring runs, the reset synchronizers are bypassed and the APB clock mux
# takes the phase 0 clock
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop takes SI and the power clock gates are held open
set_case_analysis 1 [get_ports scan_en]
# The APB clock is stopped in scan mode and its mux input is not selected
set_case_analysis 0 [get_ports pclk]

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
set top [at_mean_arrival shift_top]

# FUNCTIONAL PORTS
# The functional budgets, against the top's phase clock
set fragment_in [get_ports {frag0_valid frag0_data[*] frag1_valid frag1_data[*]}]
set_input_delay {*}$top -max 400 $fragment_in
set_input_delay {*}$top -min 0 $fragment_in
set_output_delay {*}$top -max 400 [get_ports {frag0_ready frag1_ready}]
set_output_delay {*}$top -min 0 [get_ports {frag0_ready frag1_ready}]

set metadata_in [get_ports {md_req_ready md_rsp_valid md_rsp_data[*]}]
set metadata_out [get_ports {md_req_valid md_req_addr[*]}]
set_input_delay {*}$top -max 500 $metadata_in
set_input_delay {*}$top -min 0 $metadata_in
set_output_delay {*}$top -max 500 $metadata_out
set_output_delay {*}$top -min 0 $metadata_out

set l2_out [get_ports {l2w_valid l2w_addr[*] l2w_type l2w_data[*] l2w_strb[*] l2w_last}]
set_input_delay {*}$top -max 550 [get_ports l2w_credit]
set_input_delay {*}$top -min 0 [get_ports l2w_credit]
set_output_delay {*}$top -max 550 $l2_out
set_output_delay {*}$top -min 0 $l2_out

set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
# In shift the APB flops take the 5 ns phase 0 clock. The tester's APB timing set keeps the
# functional share of the period, 4 ns of 10 ns, which is 2 ns of 5 ns.
set_input_delay {*}$top -max 2000 $apb_in
set_input_delay {*}$top -min 0 $apb_in
set_output_delay {*}$top -max 2000 $apb_out
set_output_delay {*}$top -min 0 $apb_out

# RESETS
# Both synchronizers are bypassed in scan mode, so the tester drives the resets like scan inputs.
set_input_delay {*}$top -max 2000 [get_ports {rst_n presetn}]
set_input_delay {*}$top -min 0 [get_ports {rst_n presetn}]
# rst_n reaches the reset registers of all five phase groups, so no one tester timing set can
# time it against every phase. The tester releases rst_n a number of clk cycles before the
# first shift edge (the test notes give it) and holds it high through shift, so in shift it
# is a constant. presetn reaches only phase 0 flops and stays timed.
set_case_analysis 1 [get_ports rst_n]

# SCAN
# Each group of chains is timed against its own phase clock
set top_scan [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$top -max 2000 $top_scan
set_input_delay {*}$top -min 0 $top_scan
set top_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$top -max 2000 $top_scan_out
set_output_delay {*}$top -min 0 $top_scan_out

for {set n 0} {$n < 4} {incr n} {
  set slice [at_mean_arrival shift_s$n]
  set scan_in {}
  set scan_out {}
  for {set bit [expr {8 + 16 * $n}]} {$bit < 24 + 16 * $n} {incr bit} {
    lappend scan_in "scan_in\[$bit\]"
    lappend scan_out "scan_out\[$bit\]"
  }
  set_input_delay {*}$slice -max 2000 [get_ports $scan_in]
  set_input_delay {*}$slice -min 0 [get_ports $scan_in]
  set_output_delay {*}$slice -max 2000 [get_ports $scan_out]
  set_output_delay {*}$slice -min 0 [get_ports $scan_out]
}
