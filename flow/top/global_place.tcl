source [file dirname [info script]]/setup.tcl

load_top_stage $top_build/4_scan.odb
read_sdc_strict $::env(SDC)
check_constrained_before_stitch
set_top_rc
set_routing_layers -signal M2-M7 -clock M4-M7

# CELL CHOICES
# Repair buffers and resized logic stay LVT and flops RVT; SLVT is kept for timing repair after
# the clock tree
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]

# NETLIST CLEANUP
remove_buffers
buffer_ports -inputs -outputs
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# GLOBAL PLACEMENT
# The spine holds few cells for its area, but at a target density of 0.60 the placer packed its
# middle, where the steering, the cache and the combiner meet, and global routing overflowed
# there (26,653 after the tree). A lower target and routability-driven spreading give that
# logic more room (a trial at 0.45 cut the overflow before the tree from 19,200 to 5,468).
global_placement -timing_driven -routability_driven -density 0.35

write_db $top_build/5_1_global_place.odb
