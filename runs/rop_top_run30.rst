Top run 30: shift clocks at the phase gates, ECO on the routed top, final stage
===============================================================================

Top run 30 is the top's flow from its floorplan on slice run 22's final views
(``make gds-top THREADS=10``), with two findings of this run fixed on the way
and the ECO stage made to run to its end. Its layout picture is
``rop_top_run30.png``.

Shift clocks
------------

A trial of the flow to the clock tree on the slice views from slice run 22's
global route (a scratch build beside the real one) traced the 1,001 FLW-0478
lines of top run 29's shift pass and its hold miss at ``md_req_addr[23]``:

- The tree builder clones clock gates whose registers lie apart. It cloned
  the phase 0 gate twice (``clone_1_`` and ``clone_2_`` with 64 and 29 sinks)
  and the input stage's pin gate once. The shift SDC defined ``shift_top`` on
  the gate's own output only, so the registers behind the clones were timed
  on ``clk`` in shift (setup -2,080.7 ps, hold -87.5 ps at ``md_req_addr[23]``).
  The shift SDC now defines ``shift_top`` on every copy's output too. Two
  other fixes were tried and dropped: a dont-touch on the phase gates stops
  the builder (ODB-0370), and merging the clones back after the tree hung
  their trees on a long wire from the gate (the slices came out 102 to 198 ps
  early after balancing).
- With ``scan_en`` held at its port, OpenSTA passes no rising edge through a
  clock gate, so the registers behind the combiner's gates have no shift
  clock in the flow (FLW-0478). Holding ``scan_en`` at the scan flops' SE
  pins instead gave 8,114 registers a shift clock, but left the flops' D hold
  checks active, and the first try of this run put 1,115 delay cells on
  functional paths (func setup -1,058.5 ps at global route before repair).
  That try was stopped at global route and the pass went back to the port
  constant.

ECO
---

The ECO stage stopped twice with RSZ-0074 at ``net17950``, whose global
route reached 1 of its 15 pins: in ``repair_design`` after the hold cells'
nets were routed, and again with the repair's parasitics estimated from
placement. The stage now repairs hold, routes the new nets globally and
repairs setup, with no slew repair (slew keeps its margin from global route).
The setup repair met the same kind of net (``_01848_``) and stopped; the stage
reports that as FLW-0498 and goes on. It touched 134 nets, and its detailed
route ended with no violation (6, 1, 1, 0 by pass).

Stage figures (func, setup at SS, hold at FF)
---------------------------------------------

=============================== ========= ========= ======== ========== ============
Stage                           Setup ps  TNS ps    Hold ps  Hold cells Clock slew ps
=============================== ========= ========= ======== ========== ============
placement                       -19.0     -298.4    \-       \-         \-
clock tree and repair           -98.7     -282.5    +10.0    3.86%      104.4
shift pass (shift clocks)       -119.1    -373.9    +10.1    5.11%      104.4
global route after repair       -91.6     -202.4    +10.0    4.23%      114.3
detailed route (extracted)      -104.8    -4,608.8  -0.9     4.23%      130.8
ECO and final (extracted)       -88.0     -243.0    +5.2     4.25%      130.8
=============================== ========= ========= ======== ========== ============

Clock slew is the worst clock pin at SS. After the ECO the top's register
arrivals run from 665.4 to 855.4 ps (mean 784.7 ps), and the slices' clock
pins from 456.3 to 556.1 ps, with 329.1 ps of insertion inside the slice.
The final stage swapped 221 cells to SLVT; 7 endpoints still fail at SS.

The worst path after the final stage is the phase ring into the phase 1
gate's enable (``u_clock_reset.ring[1]`` to ``g_phase[1].u_gate.u_icg/ENA``,
-88.0 ps): the ring flop is a sink of the tree at 995.5 ps, while the gate's
clock pin is near the root at 176.1 ps. The ring flops need a clock taken
near the root, as the gates have. That is not done yet.

Stage times (``logs/*.time``, 10 threads): clock tree 155 s, its repair 254
s, shift pass 64 s, global route 380 s, detailed route 1,273 s, ECO 839 s,
final 452 s.

Sign-off
--------

The top's sign-off was run in two parts beside each other rather than as one
whole run, to fit the session: ``signoff run signoff/rop_top.toml --only
timing -j 8 --out build/signoff_top30_timing`` (1,914 s) and ``--only
layout,decks -j 6 --out build/signoff_top30_layout``. Neither is a sign-off
run. The timing part's summary lines, without the ``remove the row`` lines
of the pending rows that nothing fails any more (hold in both modes at every
corner, capacitance, port skew at TT and FF, and the abstract row):

.. code-block:: text

   FAIL  electrical   7 of 19 items passed, 1168 s
           fail slew/func/SS: 15 pins over; worst clone_2_u_clock_reset.g_phase[0].u_gate.u_icg/SE 1.773 ns (at most 0.32), clone_1_u_clock_reset.g_phase[0].u_gate.u_icg/SE 1.219 ns (at most 0.32)
           fail slew/func/TT: 5 pins over; worst clone_2_u_clock_reset.g_phase[0].u_gate.u_icg/SE 1.774 ns (at most 0.32), clone_1_u_clock_reset.g_phase[0].u_gate.u_icg/SE 1.219 ns (at most 0.32)
           fail slew/func/FF: 3 pins over; worst clone_2_u_clock_reset.g_phase[0].u_gate.u_icg/SE 1.776 ns (at most 0.32), clone_1_u_clock_reset.g_phase[0].u_gate.u_icg/SE 1.221 ns (at most 0.32)
           fail slew/shift/SS: 15 pins over; worst clone_2_u_clock_reset.g_phase[0].u_gate.u_icg/SE 1.773 ns (at most 0.32), clone_1_u_clock_reset.g_phase[0].u_gate.u_icg/SE 1.219 ns (at most 0.32)
           fail slew/shift/TT: 5 pins over; worst clone_2_u_clock_reset.g_phase[0].u_gate.u_icg/SE 1.774 ns (at most 0.32), clone_1_u_clock_reset.g_phase[0].u_gate.u_icg/SE 1.219 ns (at most 0.32)
           fail slew/shift/FF: 3 pins over; worst clone_2_u_clock_reset.g_phase[0].u_gate.u_icg/SE 1.776 ns (at most 0.32), clone_1_u_clock_reset.g_phase[0].u_gate.u_icg/SE 1.221 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 1170 s
   FAIL  slack        43 of 51 items passed, 1170 s
           fail setup/shift/SS: -0.087959 ns (at least 0), u_clock_reset.ring[1]$_DFF_PN0_/QN to u_clock_reset.g_phase[1].u_gate.u_icg/ENA; 4 of 17955 endpoints miss, by 0.1858 ns in all
           fail setup/func/SS: -0.029621 ns (at least 0), u_combiner.owner[0]$_SDFFE_PN0P_/QN to u_combiner.g_slice[2].g_entry[0].u_entry_gate.u_icg/ENA; 3 of 17887 endpoints miss, by 0.05722 ns in all
   PASS  corners      11 of 11 items passed, 1170 s
   FAIL  clocks       10 of 15 items passed, 1913 s
           fail port_skew/func/SS/clk: 0.063566 ns (at most 0.05), md_req_addr[17]$_DFFE_PP_/CLK at 0.7999, mean 0.7363; 164 of 675 port registers over
           fail slew/func/TT: 120.38 ps (at most 60), u_steering.g_lane[3].a_data_n[12]$_DFF_P_/CLK; 31 of 8129 pins over
           fail slew/shift/TT: 120.38 ps (at most 60), u_steering.g_lane[3].a_data_n[12]$_DFF_P_/CLK; 31 of 8129 pins over
   PASS  constrained  19 of 19 items passed, 1913 s
   PASS  exceptions   3 of 3 items passed, 1913 s
   PASS  sdc          21 of 21 items passed, 1914 s

Hold passes at SS, TT and FF in func and shift, where top run 25 missed by
-44.8 ps. Setup in func is the known path from the round robin's owner into
an entry gate's enable (-43.2 ps on run 25); setup in shift is the phase
ring into a phase gate's enable. The slew pins are the SE pins of the two
copies of the phase 0 gate, which the tree builder placed at the south
corners, about 400 um from the one TIELO at (292.4, 158.0) um whose net
ties the SE pins of the gate and of both copies (4 loads). The layout part's
lines so far, where ``macros`` and ``ir`` fail only on pending rows that
nothing fails any more (the abstract row and the drop rows of run 25):

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 640 s
   PASS  grid         7 of 7 items passed, 729 s
   PASS  lvs          7 of 7 items passed, 1111 s
   PASS  power        4 of 4 items passed, 1412 s
   FAIL  macros       15 of 16 items passed, 1413 s
   FAIL  ir           2 of 4 items passed, 2012 s
   PASS  routing      6 of 6 items passed, 2055 s
   FAIL  drc          3 of 5 items passed, 3171 s
           fail rule/M4.W.3: 1879 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (283.96, 190.67) in rop_top, (283.55, 190.67) in rop_top, (282.30, 191.05) in rop_top and 1876 more; stock blocks have none
   SIGNOFF FAIL rop_top (not signed off): 5 passed; failed: macros, ir, drc; not applicable: antenna; not run: ...

IR drop passes: 1.175% VDD and 1.178% VSS at the tag SRAM against the top's
2.0% (2.912% and 2.008% on run 25). The rail via rule of run 25
(V1.M1.EN.1) finds nothing. DRC finds 1,879 markers of one rule, M4.W.3, in
the 354 of 1,770 windows that the deck ran on, around (283, 191) um in the
channel between slices 1 and 2. That point is (132.76, 41.09) um inside
slice 1, at one of the slice grid's M4-M5 via arrays on a bank's M4 pins
(``VIA45_1_7_58_58``, 3,360 in a slice, read from ``8_final.def``). The
slice's own DRC finds no M4.W.3 in its run and in a second draw of 40
windows (``--only drc --seed 2``), where the bank is a black box taken as its
LEF pins; the top's run lists only the top's own SRAMs as black boxes. The
cause is not resolved. Power
on the workload is 232.18 mW.

Own checks on run 30's databases: ``make check-cells`` passes (hold buffers
4.25% of the top's cell area, SLVT 2.63%), ``make check-floorplan`` passes
(37 items), ``make pin-order`` passes. ``make sim-scan``, ``make
flat-timing`` and ``make ir-shift`` were not run on run 22 and run 30.
