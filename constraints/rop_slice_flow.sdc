# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram views are typical only, so the banks take 10%. Their setup and
# hold times are only ever made longer, since a shorter one would help.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_128x64]

# BOUNDARY CELLS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SLEW MARGIN
# The flow repairs to 290 ps, under the kit's 320 ps, for this flow only: on slice run 21
# two pins on read_block[1] passed the repair at global route on estimated parasitics and
# reached 329.2 ps at SS on the extracted final layout. The sign-off SDC keeps the kit's limit.
set_max_transition 290 [current_design]

# MODE
# scan_en stays free in the flow, so that shift paths are timed and repaired
# together with the functional ones. Held high, it would stop OpenSTA at every
# clock gate and leave the registers behind them untimed.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RESET
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# FRAGMENT LANES
set fragment_in [get_ports {frag_a_valid frag_a_data* frag_b_valid frag_b_data*}]
set_input_delay {*}$outside -max 600 $fragment_in
set_input_delay {*}$outside -min 0 $fragment_in
set_output_delay {*}$outside -max 600 [get_ports frag_credit]
set_output_delay {*}$outside -min 0 [get_ports frag_credit]

# METADATA CHANNEL
set metadata_in [get_ports {meta_req_credit meta_rsp_*}]
set metadata_out [get_ports {meta_req_valid meta_req_close meta_req_slot* meta_req_block* meta_req_data*}]
set_input_delay {*}$outside -max 600 $metadata_in
set_input_delay {*}$outside -min 0 $metadata_in
set_output_delay {*}$outside -max 600 $metadata_out
set_output_delay {*}$outside -min 0 $metadata_out

# WRITE CHANNEL
set write_out [get_ports {wr_valid wr_addr* wr_data* wr_strb* wr_last}]
set_input_delay {*}$outside -max 600 [get_ports wr_credit]
set_input_delay {*}$outside -min 0 [get_ports wr_credit]
set_output_delay {*}$outside -max 600 $write_out
set_output_delay {*}$outside -min 0 $write_out

# CONFIGURATION AND STATUS
set_input_delay {*}$outside -max 600 [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]
set_output_delay {*}$outside -max 600 [get_ports stat_*]
set_output_delay {*}$outside -min 0 [get_ports stat_*]

# SCAN
# The tester times the chains in shift. At speed the scan pins get the
# ordinary boundary budget, except scan_en. It is held in both sign-off modes
# and changes only between shift and capture, with whole tester cycles to
# settle, so its tree to some 10,000 flops gets the full period here.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
