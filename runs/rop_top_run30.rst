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
