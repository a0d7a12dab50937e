source [file dirname [info script]]/setup.tcl

load_top_stage $top_build/7_groute.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
detailed_route -output_drc $top_build/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $top_build/reports/route_antenna.rpt

# FILL
# Every row is filled and the taps stay. Fill has only rails, so it goes in after routing.
# Each row takes fill of its neighbours' threshold flavour, so all three are offered
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies

# OUTPUTS
# The database and DEF are written before any extraction, which would drop the router's patches
write_db $top_build/8_route.odb
write_def $top_build/8_route.def
write_verilog $top_build/8_route.v
if {$violations > 0} {
  utl::error FLW 490 "$violations violations after detailed routing, see reports/route_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 491 "unrouted nets are left"
}
