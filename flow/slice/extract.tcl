source [file dirname [info script]]/../common/openroad.tcl

# Parasitics of a routed stage (7_route by default, EXTRACT_STAGE otherwise) for the ECO stage
# that follows it. The session writes no database, since extraction drops the router's patches.
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "7_route"}]
load_stage $build_dir/$stage.odb
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
