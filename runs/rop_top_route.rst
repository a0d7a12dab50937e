Top: detailed route and ECO
===========================

Top run 16 is the detailed route of run 15's database (flow 85fa0a9 for the
stage scripts; the database is that of top run 15, flow d789415, on the RTL
of the freeze, 97e65a9), ``make route-top THREADS=10``. Top run 17 is the ECO
round on it, ``make eco-top THREADS=10``, the first stage that reads the
slice's final views (written from the slice's final layout of slice run 12),
as sign-off does.

Detailed route (top run 16)
---------------------------

Signals on M2 to M7, the clock on M4 to M7. The router cleared the layout in
eight passes, 47.5 minutes of routing and 54.7 minutes for the stage with pin
access and fill, at a peak of 14.2 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18810.
   [INFO DRT-0199]   Number of violations = 3276.
   [INFO DRT-0199]   Number of violations = 2390.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 2775575 filler instances.
   8_route 3282.01 s 14161176 kB

The kit's technology LEF has no antenna rules, so the antenna check finds
nothing by construction.

Timing of the routed top (top run 16)
-------------------------------------

The ECO stage's first step reads the routed database with parasitics
extracted in a session of its own (``flow/top/extract.tcl``) and the slice's
final views, and reports it before any change
(``reports/eco_before.rpt``, flow constraints, SS and FF loaded together):

.. code-block:: text

   setup WNS -64.3 ps, TNS -4712.5 ps
   hold WNS -45.0 ps, TNS -2092.4 ps
   clk at the top's registers: mean 992.1 ps, 856.3 to 1129.7 ps, 7878 pins
   clock at u_slice0/clk: 588.6 ps
   clock at u_slice1/clk: 593.3 ps
   clock at u_slice2/clk: 568.1 ps
   clock at u_slice3/clk: 547.7 ps
   worst clock pin slew: 181.4 ps at u_combiner.g_slice[0].entry_addr[19]$_DFF_P_/CLK
   top's own cells: 38152, area 6309.9 um2, hold buffers 504.2 um2 (7.99%), SLVT 2.26% of cells

The top's registers' clock arrivals spread over 273 ps at SS, which is where
the hold misses come from: the worst (-40 to -50 ps at FF) are shift-register
pairs in the combiner whose capture flop's clock comes 100 ps and more after
its launch flop's.

ECO round (top run 17)
----------------------

``make eco-top`` repaired on those parasitics: slew at a 10% margin (628
slew and 8 capacitance findings, 556 buffers in 601 nets), setup (from 273
endpoints to one, -17.2 ps at a clock gate enable of the combiner) and hold
at FF at a 5 ps margin (525 endpoints, 333 hold buffers, -0.7 ps left at
``u_meta_cache.md_rsp_data_q[5]``). Only new and resized cells were
legalized; 2,445 nets were touched and 1,403 wires destroyed.

The first router run stopped in its third pass on DRT-1231 (no access point at
``u_combiner.g_slice[0].g_entry[0].data_n[50]$_DFF_P_/D`` and
``data_n[69]$_DFF_P_/SE``). The stage now destroys those pins' nets' wires as
well and runs the router again when it stops so. The second full run stopped
on the same message at ``u_core_regs.decomp_count[20]$_SDFF_PN0_/SE``, the
loop destroyed that net's wire, and the router ran again from its first pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22220.
   [INFO DRT-0199]   Number of violations = 1583.
   [INFO DRT-0199]   Number of violations = 1211.
   [INFO DRT-0199]   Number of violations = 661.
   [INFO DRT-0199]   Number of violations = 650.
   ... 650 in every pass to the 64th
   [ERROR FLW-0493] 650 violations after the ECO's detailed routing, see reports/eco_drc.rpt
   9_eco 5228.64 s 17529156 kB

The first pass rerouted nearly the whole top (22,220 violations against
18,810 in the first pass of the detailed route), since the touched nets lie in
most of the router's windows. Of the 650 left, 259 are shorts, 175
end-of-line keep-outs, 128 cut spacings (V5 most), 57 metal spacings and 31
end-of-line spacings; 390 are on M2, and nearly all lie in the spine between
x = 220 and 340 um, y = 80 and 150 um, where the 889 new buffers went into the
densest part of the top. The stage stands in the Makefile (``make eco-top``)
but the GDS and sign-off take run 16's database.

The slice's ECO round (``make eco-slice``) found 7 slew nets and 429 hold
endpoints under the 5 ps margin on its final parasitics, inserted 429 hold
buffers and touched 861 nets. At 4 threads its router's first pass took 100
minutes and left 1,074 violations; it was stopped in its second pass (962
violations at 60%) so that the top's sign-off run could have the cores.

GDS
---

``make gds-top`` streams run 16's DEF with the slice's final GDS of slice run
12 in 96 s. ``runs/rop_top_route.png`` is the picture of the routed top
(``make build/rop_top/reports/route.png``).

``make check-floorplan CHECK_LEVELS=rop_top ROP_TOP_ODB=build/rop_top/8_route.odb``
passed 17 of 17 on the routed database: the 2:1 die, the slices' row and
channels, the south edge's crossbar order, pin sides, signal wires up to M7 and
8 chains of 1,014 to 1,015 flops (0.10%). ``make check-cells`` passed at both
levels on the final databases (the top's hold buffers 7.99% of its cell area,
4,946 cells; SLVT 2.26%).
