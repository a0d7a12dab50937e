# Shift with scan_en held high. Every check passes except the scan_en delay, which the chain of
# hold buffers in the top's database puts above the limit.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name slow_clk -period 10000 [get_ports slow_clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock clk 100 [get_ports {d scan_en}]
set_output_delay -clock clk 0 [get_ports q]
