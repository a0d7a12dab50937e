# SLEW MARGIN
# The flow repairs to 290 ps, under the kit's 320 ps, for this flow only: on top run 30 twelve
# nets that passed the repair on estimated parasitics reached up to 388.8 ps at SS on the
# extracted final layout. The sign-off SDC keeps the kit's limit.
set_max_transition 290 [current_design]

# SCAN CONTROLS
# Held at 0, scan_mode would hold every phase gate's enable at 1, and OpenSTA passes no rising
# edge through such a gate, so no register would be timed. The flow leaves scan_mode and scan_en
# free, so that the shift paths through SI are timed and repaired too. They are free before the
# functional constraints measure the mean clock arrival, which would otherwise see only the
# phase ring.
set flow_scan_free 1
source [file join [file dirname [info script]] rop_top_func.sdc]
set_input_delay {*}$core -max 500 [get_ports {scan_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_mode scan_en}]

# Both sign-off modes hold scan_mode and scan_en (0 in func, 1 in shift), so no path starts at
# either there. Timed here, they would turn the scan enable tree and the synchronizers' bypass
# into single-cycle paths of the core clock.
set_false_path -from [get_ports {scan_mode scan_en}]

# APB CLOCK MUX
# With scan_mode free the mux passes both pclk and the phase 0 clock. A clock at its output,
# derived from pclk, replaces both there, so the APB registers keep one clock. The crossings
# get the functional bounds against it.
create_generated_clock -name apb_clock -combinational -source [get_ports pclk] [get_pins u_clock_reset.u_apb_clock_mux/Y]
set_clock_uncertainty -setup 30 [get_clocks apb_clock]
set_clock_uncertainty -hold 10 [get_clocks apb_clock]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks apb_clock] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks apb_clock]
set_false_path -hold -from [get_clocks apb_clock] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clock]

# RESET BYPASS
# With scan_mode free the reset pins also reach the registers through the synchronizers'
# bypass, a path that only the shift mode times, with 3 ns left of its 5 ns period after the
# pins' 2 ns. The flow gives it that bound, and the synchronizers keep the functional one.
set_max_delay -ignore_clock_latency 3000 -from [get_ports {rst_n presetn}] -to [all_registers -data_pins]
