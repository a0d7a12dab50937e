source [file dirname [info script]]/../common/openroad.tcl

load_stage $build_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The M1 rails are doubled on M2, as in the kit's own grid, and the M5 straps
# reach them through via stacks from M2. The M6 straps are the slice's supply
# pins, which the top reaches from M7.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# One more pair just inside each end of the rows beside the bank columns, whose
# rails otherwise run up to 3.7 um from the nearest via stack.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 92.0 -offset 19.24
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BANKS
# A bank draws about 4.8 mW (its Liberty power and the 2.0 mW added for IR)
# through 28 M4 bars a rail, 0.096 um wide. Its own M5 pairs of 0.408 um every
# 2.16 um keep every bar within about 1 um of a cut, and each wide strap takes
# many V5 cuts up to the M6 pins. The first pair stands 0.9 um in from the
# bank's west edge, so no strap lies over the pin column of an east bank.
# The halo is kept well under the 2.16 um placement halo. At 2.16 um the outer
# rails of the rows between two banks got no via stack in the bank columns, and
# their cells drew VSS along 20 um of M1 and M2 rail.
define_pdn_grid -name banks -macro -cells fakeram7_128x64 -halo {0.54 0.54 0.54 0.54} \
  -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.408 -spacing 0.096 -pitch 2.16 -offset 1.1
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# CHECKS
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/3_pdn.odb
