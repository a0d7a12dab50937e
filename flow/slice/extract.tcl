source [file dirname [info script]]/../common/openroad.tcl

# Parasitics of the routed slice for the ECO stage. The session writes no database, since
# extraction drops the router's patches.
load_stage $build_dir/7_route.odb
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/7_route.spef
