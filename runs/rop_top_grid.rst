Top: supply grid to a budget by segment
=======================================

Sign-off's static drop on the top's final layout (top run 25) was 2.912% on
VDD (20.4 mV, slice 3's centre at 509.112, 217.437 um) and 2.008% on VSS
(14.1 mV, slice 0) against the top's 2.0% share. The floorplan estimate
(``make ir-floorplan``) read 2.16% on the same floorplan.

Cause
-----

- The estimate gave each slice 2 W/mm2 (36.8 mW). Sign-off takes the slice's
  own functional power, 50.43 mW (2.75 W/mm2). With only that figure changed,
  the estimate on the old grid reads 20.70 mV (2.96%) on VDD and 14.20 mV
  (2.03%) on VSS, within 0.05% of sign-off.
- The analysis draws a slice's whole current at its centre line from each of
  its 25 M6 supply pins, so the worst node is a slice's centre. The slices'
  pitch (145.152 um) is no multiple of the M7 pitch (5.4 um), so the nearest
  M7 strap stood 2.1 to 3.3 um from that line, a different distance in each
  slice, and the current ran sideways along the 0.288 um M6 pins: about 8 mV
  of the 20.4.
- The rise of the estimate from 1.67% to 2.16% between two floorplans was not
  reproduced, because the first floorplan is gone. The sideways M6 drop alone
  differs by 3.8 to 9.7 mV between the four slices of the current floorplan,
  which covers the 3.4 mV rise, so the moved slices are the likely cause.

The segments were read from a solve of the network that the drop analysis
writes out (a scratch script outside the project, which reproduces the
analysis's totals to 0.03 mV), as the current-weighted voltage at each
level's vias inside slice 3.

Budget and result
-----------------

All in mV at the worst node (0.7 V supply; 14.0 mV is the top's 2.0%).

========================================== =========== ========= ========= =========
Segment                                    Run 25      Estimate  Budget    Estimate
                                           sign-off    before              after
========================================== =========== ========= ========= =========
M9 from the bumps                          6.06        6.17      3.50      2.87
M8 straps and V8                           3.23        3.32      2.10      1.35
M7 straps and V7 over the slices           3.05        3.04      2.45      2.13
V6 and the slice's M6 pins to its centre   8.04        8.15      2.45      1.81
total                                      20.37       20.67     10.50     8.16
total, % of 0.7 V                          2.91        2.95      1.50      1.17
========================================== =========== ========= ========= =========

VSS reads 5.47 mV (0.78%) after, against 2.03% before. The top's own cells
take the same 2.45 mV budget as the slice pin segment on top of M8 and M9:
the worst top cell in the new estimate (a tap cell at 500.09, 288.09 um) reads
5.5 mV, of which the mesh above gives 5.3.

Changes (``flow/top/pdn.tcl``, ``flow/top/ir.tcl``):

- M8 and M9: a VDD and VSS pair every 5 um at 1.5 um (was every 10 um at
  1.6 um), 1 um apart, so that each 16 um pad lies over three straps of its
  rail. Each rail takes 30% of both layers.
- Over the slices, a grid of the slices' own: M7 pairs (0.544 um, 0.096 um
  apart) every 5.4 um from the slice's origin, with a VDD and VSS strap 0.32 um
  either side of the slice's centre line, and M7 to M8 vias. M7 takes the same
  20% over the slices as before, and the top's M7 elsewhere is unchanged.
- The estimate takes the slices at 2.75 W/mm2.

The grid stage takes 155 s against 79 s under the same load. Not yet run on
the new grid: sign-off's drop, DRC and routing, the shift workload and current
density. The estimate was run on a copy of the current floorplan (scratch
folder), in the sessions pdn, ir_power (52 s) and ir (300 s).

Top run 27 built the chain with this grid through global route (the stock
tree). The grid stage passed its rail via check, and the global route ended
with no overflow on 1,170,553 um of wire, 0.9% more than top run 26 on the
old grid (1,160,341 um); M7 carries 1.73% against 1.62%. Before its repair the
top's registers arrived at 856.3 to 1,133.1 ps at SS with 203.9 ps of worst
clock slew, as in run 26 (the clock detours of ``rop_top_cts_balance``). Its
detailed route and sign-off's drop on the new grid have not been run.
After its repair at global route, run 27 reads -64.9 ps setup and -13.8 ps
hold, with hold buffers at 9.38% of the top's cell area, over the 8% bar: the
late routed clocks again set the hold repair.
