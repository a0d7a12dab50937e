# Shift with scan_en held high. Every check passes except the scan_en delay, which the chain of
# hold buffers in the top's database puts above the limit, and the count of the phase 0 gate's
# copies: this netlist has none, and phase0_copies.txt says that the tree stage made one.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name slow_clk -period 10000 [get_ports slow_clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock clk 100 [get_ports {d scan_en}]
set_output_delay -clock clk 0 [get_ports q]

# The search of the top's shift constraints for the copies of the phase 0 gate
set phase0_copy_count 0
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {[string match {clone_*_u_clock_reset.g_phase\[0\].u_gate.u_icg} $name]} {
    incr phase0_copy_count
  }
}
