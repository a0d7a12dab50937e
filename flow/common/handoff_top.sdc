create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# scan_mode stays free, since held at 0 it would block clk at every phase gate and leave the model
# without clk arcs. The APB clock mux would then pass clk to the APB registers as well, so its clk
# input is cut, and those registers keep pclk alone as in functional operation.
set_disable_timing -from A1 -to Y [get_cells u_clock_reset.u_apb_clock_mux]
