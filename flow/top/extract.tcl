source [file dirname [info script]]/setup.tcl

# Parasitics of the routed top for its ECO stage. The session writes no database, since
# extraction drops the router's patches.
load_top_stage $top_build/8_route.odb
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $top_build/8_route.spef
