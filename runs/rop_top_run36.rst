Top run 36: the top on slice run 25, with the shift hold stage
==============================================================

Top run 36 is the top's flow from its floorplan to GDS on the views of slice
run 25, 2026-12-24. Synthesis was kept from top run 35 (same RTL and
scripts). ``make top THREADS=12`` ran the floorplan through detailed
routing (flow files of f94165a for those stages, the same as a685f50's) on
the views written from slice run 25's first final layout. Its ECO stage then
stopped with signal 11 inside the setup repair's buffer removal
(``Resizer::stitchTrees`` from ``UnbufferMove``, 428 endpoints). Meanwhile
the slice's final stage gained the threshold swap (939c353) and the views
were written again from the signed-off slice layout; they differ from the
first in the timing models (same abstract). The remaining stages, ECO,
shift list, trim, touch-up, shift hold, final, GDS and picture, ran with
the flow's commands by hand at 12 threads on the new views: the ECO with
the setup repair's buffer removal left out (d67c562), and the touch-up
likewise, after it stopped the same way (e09b4c6). So the stages through
detailed routing read the first views and the rest the signed-off ones;
``make top`` on the committed files would run every stage on the latter.
The die is 583.20 x 291.60 um (170,061 um2), the frozen outline.

.. image:: rop_top_run36.png

The final layout (``reports/final.png``).

Stage figures
-------------

The flow's own reports (``reports/*.rpt``), setup at SS and hold at FF:

============================== ========= ========== ========= ==============
Stage                          Setup ps  TNS ps     Hold ps   Clock slew ps
============================== ========= ========== ========= ==============
clock tree and repair          -1.6      -3.0       -11.2     96.7
global route                   -37.4     -52.8      +9.9      120.1
detailed route, ECO's reading  -46.8     -1,279.6   -4.3      98.0
trim, before                   -18.1     -299.8     +5.1      98.0
touch-up, before               -7.3      -13.6      -8.7      96.9
touch-up, repaired             +5.5      0          +5.2      96.9
final (shift hold extracted)   +0.8      0          +5.2      96.9
============================== ========= ========== ========= ==============

The clock slew column is the worst register clock pin at SS,
``u_combiner.g_slice[0].g_entry[0].strb_n[13]`` from the touch-up on; a
session of the flow at TT on the final layout read 90.1 ps there, 3 of
8,136 register clock pins over 60 ps.

- The ECO's setup repair stopped with RSZ-0074 (a net without a global
  route), as on earlier runs, after 16 hold cells; the trim and touch-up
  took setup from -18.1 to +5.5 ps.
- The trim moved 50 port registers to other leaves and delayed no clock
  gate; 35 port registers stayed over 50 ps from the mean (worst
  ``l2w_strb[29]``, 58.2 ps), in its reading over SS and FF.
- The shift hold stage read -5.46 ps of hold at FF in shift, inserted 24
  delay cells and read +5.18 ps before routing; its touched nets routed
  with no violation.
- The final stage's threshold swap found nothing under 0 ps at SS.
- Hold buffers: 4.44% of the top's own cell area (2,683 cells), ``make
  check-cells CELLS_LEVELS=rop_top`` passes.

Stage times (``logs/*.time``, 12 threads): global placement 292 s,
placement 106 s, clock tree 203 s, its repair 312 s, shift pass 134 s,
global route 518 s, detailed route 1,188 s, ECO 903 s, shift list 109 s,
trim 914 s, touch-up 1,022 s, shift hold 789 s, final 167 s, GDS 44 s.

Flat timing
-----------

``make flat-timing`` on slice run 25 and top run 36 (``build/checks/flat``,
936 s) fails:

- func: setup +0.8 ps at SS; hold +8.5 ps at SS and -1.0 ps at FF (3
  endpoints, TNS -2.4 ps) from ``u_slice1``'s ``meta_req_block`` registers
  into ``u_meta_cache.g_request[1].block_q[14]``, ``[15]`` and ``[3]``.
- shift: setup +43.7 ps at SS; hold +6.4 ps at SS and -6.4 ps at FF (5
  endpoints, TNS -25.0 ps) from the top's ``scan_in`` ports into the first
  scan inputs of the slices' chains, worst ``scan_in[63]`` into
  ``u_slice3``'s ``g_slot[15].written_value[16]``. The phase 0 gate's 2
  copies were found, as made. ``scan_en`` reaches its SE pins within
  1,079.1 ps at SS.
- Every hold miss in both modes is on a path across the slice boundary
  (the boundary reports' violators add up to each mode's TNS): no path
  inside a slice misses hold at FF in the top's clock context (top run 34
  read -4.2 ps there); the slice's hold stage keeps 10 ps.

Sign-off
--------

``signoff run signoff/rop_top.toml --record -j 10`` from 19:09
(``build/signoff/rop_top``), with this run's pending rows written from the
flow's readings before it started; 4,922 s to its last check.
``SIGNOFF OPEN rop_top`` (28 passed; open: clocks): setup +0.8 ps at SS,
hold +5.2 ps at FF (both modes), IR drop 1.178%, power 232.9 mW at TT,
levels and goals pass. The open items:

- port_skew/func/SS/clk: 52.3 ps against 50 ps, 21 of 675 port registers,
  worst ``l2w_strb[6]`` (924.4 ps against a mean of 872.1 ps); TT 40.0 ps
  and FF 33.8 ps pass;
- slew/func/TT and slew/shift/TT: 90.1 ps against 60 ps, 3 of 8,129 clock
  pins, worst ``u_combiner.g_slice[0].g_entry[0].strb_n[13]``.

The pending rows' text was then given sign-off's figures. The check lines
are in ``rop_top_run36_signoff.txt`` (notes left out). The mutation draw
left five mutants alive, the five of run 35 less none and more none: the
L2_CREDITS write during the tag sweep, one slice's clear_color reset,
drain credit bit 2, victim_valid stuck at 1, and the slots' age reset
(caught by the slice bench).

``make sim-scan-rop_top`` passes on the final netlists (72 chains of 634 to
1,015 flops, shift, capture and shift; 1,480 s in Icarus).
