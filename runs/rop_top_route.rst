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

Whole sign-off run on the final layout
--------------------------------------

``signoff run signoff/rop_top.toml --out build/signoff_top_final -j 10
--record`` on run 16's database and GDS, with the slice's final views and GDS
of slice run 12, started at commit 10b5e5d. The run is slow at this size (the
placement check alone took 55 minutes with 2.8 million fill cells); these are
its results as far as it had come when this record was written:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 124 s
   PASS  design       14 of 14 items passed, 143 s
   PASS  structure    7 of 7 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  bench        16 of 16 items passed, 308 s
   PASS  coverage     3 of 3 items passed, 397 s
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      24 of 24 items passed, 618 s
   PASS  rtl          6 of 6 items passed, 635 s
   PASS  mutants      2 of 2 items passed, 1103 s
   PASS  placement    4 of 4 items passed, 3278 s
   FAIL  parasitics   0 of 4 items passed, 3710 s
           fail SS: 32 of 40140 loaded nets have no or partial parasitics (unrouted or open?): scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 27 more
   FAIL  electrical   1 of 14 items passed, 3712 s
           fail slew/func/SS: 713 pins over; worst output460/Y 0.511 ns (at most 0.32), output445/Y 0.4941 ns (at most 0.32)
           fail capacitance/func/SS: 4 pins over; worst _26362_/Y 27.05 fF (at most 23.04), _26364_/Y 25.08 fF (at most 23.04)
           fail slew/func/TT: 67 pins over; worst u_steering.g_lane[3].a_data_n[16]$_DFF_P_/D 0.4396 ns (at most 0.32)
   FAIL  slack        37 of 46 items passed, 3717 s
           fail setup/func/SS: -0.064318 ns (at least 0), u_meta_cache.g_response[3].data_n[10]$_DFF_P_/QN to u_slice3/meta_rsp_data[10]; 317 of 17886 endpoints miss, by 4.7 ns in all
           fail hold/func/SS: -0.044998 ns (at least 0), u_input_stage.pin_data[0][116]$_DFF_P_/QN to u_input_stage.g_entry[0].data_n[116]$_DFF_P_/D; 119 of 17881 endpoints miss, by 2.027 ns in all
           fail hold/func/FF: -0.044504 ns (at least 0), u_combiner.g_slice[0].pin_data[140]$_DFF_P_/QN to u_combiner.g_slice[0].g_entry[0].data_n[140]$_DFF_P_/SI; 308 of 17881 endpoints miss, by 2.092 ns in all
           fail setup/shift/SS: -0.041047 ns (at least 0), cfg_clear_color[25]$_SDFF_PN0_/QN to u_slice0/cfg_clear_color[25]; 1 of 17952 endpoints miss, by 0.04105 ns in all
           fail hold/shift/SS: -0.10821 ns (at least 0), scan_in[0] to acc_ack$_SDFFE_PN0P_/SI; 99 of 17952 endpoints miss, by 1.916 ns in all
   FAIL  corners      11 of 12 items passed, 3720 s
   PASS  grid         7 of 7 items passed, 5269 s

Later in the same run:

.. code-block:: text

   OPEN  power        0 of 1 items passed, 5640 s
           error run: the parasitics do not fit the layout (instance scan_in\[0\]_buffer:A not found)
   OPEN  ir           0 of 1 items passed, 5640 s
   FAIL  exceptions   3 of 4 items passed, 7004 s
   FAIL  clocks       8 of 14 items passed, 7005 s
           fail port_skew/func/SS/clk: 0.12768 ns (at most 0.05), u_input_stage.pin_data[0][5]$_DFF_P_/CLK at 0.8045, mean 0.9322; 198 of 675 port registers over
           fail slew/func/TT: 162.34 ps (at most 60), u_combiner.g_slice[0].entry_addr[19]$_DFF_P_/CLK; 45 of 8129 pins over
   FAIL  constrained  19 of 20 items passed, 7006 s
   FAIL  sdc          21 of 22 items passed, 7013 s

   FAIL  lvs          6 of 8 items passed, 7549 s
           fail shorts: 1 shorts: VDD to net17238 to net17434 to net17453

Exceptions, constrained and sdc failed only on their stale pending rows. The
LVS short joins VDD to three signal nets in a layout where the router
reported no violation; it was not looked into. The
corners check failed only on its stale pending row (nothing fails under
it), which is gone now. Each failing item is a row in ``signoff/pending``; the
checks the run had not reached stay there as ``run`` rows. The 32 nets
without parasitics are the top's scan port nets, whose port buffers the
stitching names ``scan_in[k]_buffer`` and ``scan_out[k]_buffer``; the flow's
own ECO session read of its SPEF also missed nets of those names (STA-1650).
