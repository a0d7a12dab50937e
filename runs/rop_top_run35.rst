Top run 35: the whole top on slice run 23
=========================================

Top run 35 is the top's flow from synthesis to GDS on the views of slice run
23, with the flow files of 9f38158: the shift SDC's search for the phase 0
gate's copies and the SRAM check derate in both SDCs. It ran as ``make top
THREADS=10`` from 03:34 to 05:32 on 2026-12-24 (the slice's three views
first, then every top stage; synthesis ran earlier, ``make synth-top``).
It is built on slice run 23, whose die (137.808 x 138.240 um) is over the
frozen outline, so the top's die is 593.46 x 296.73 um (176,098 um2)
against the outline's 583.20 x 291.60 um.

Stage figures
-------------

The flow's own reports (``reports/*.rpt``), setup at SS and hold at FF:

============================== ========= ========== ========= ==============
Stage                          Setup ps  TNS ps     Hold ps   Clock slew ps
============================== ========= ========== ========= ==============
placement                      -39.8     -5,838.2   \-        \-
clock tree and repair          -0.4      -0.5       -22.8     124.5
global route, before repair    -1,507.0  -122,225.1 -22.1     127.0
global route                   -15.5     -31.6      +9.5      127.0
detailed route (extracted)     -54.4     -2,260.2   -14.8     124.5
ECO (extracted)                -22.5     -1,405.7   +5.1      124.5
trim (extracted)               -5.3      -17.3      +5.2      119.4
touch-up, before routing       +6.2      0          +5.2      119.4
final (touch-up extracted)     +3.1      0          +5.2      119.4
============================== ========= ========== ========= ==============

The clock slew column is the worst register clock pin over the corners
loaded (SS), ``u_meta_cache.dirty[1][201]``; sign-off's limit is 60 ps at TT.
Hold buffers are 5.47% of the top's own cell area (37,952 cells). The tree
builder made 2 copies of the phase 0 gate (``reports/phase0_copies.txt``),
and the shift list stage found both carrying ``shift_top`` (FLW-0561) with
no shift endpoint under 8 ps of hold at SS (FLW-0562).

Stage times (``logs/*.time``, 10 threads): global placement 255 s,
placement 144 s, clock tree 248 s, its repair 287 s, shift pass 96 s, global
route 667 s, detailed route 1,388 s, ECO 1,043 s, shift list 126 s, trim
1,136 s, touch-up 952 s, final 179 s, GDS 49 s.

The trim (``reports/trim_edits.txt``) delayed no clock gate for setup: the
entry gates of combiner slices 1 to 3 and lane 3's ``a`` gate were refused
for the setup into the registers below them. After its repair 59 port
registers stood over 50 ps from the mean (worst 61.4 ps at
``u_meta_cache.md_rsp_data_q[21]``).

Sign-off
--------

``signoff run signoff/rop_top.toml --record -j 8`` from 05:32
(``build/signoff/rop_top``), with the pending rows of top run 34 still in
place at its start; those rows were then replaced by this run's. It
ended at 06:49 (4,594 s to its last check): ``SIGNOFF FAIL rop_top`` (25
passed; failed: slack, clocks, levels, goals). Its summary lines:

.. code-block:: text

   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  bench        16 of 16 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 181 s
   PASS  gatesim      24 of 24 items passed, 516 s
   PASS  grid         7 of 7 items passed, 744 s
   PASS  placement    4 of 4 items passed, 767 s
   PASS  rtl          6 of 6 items passed, 994 s
   PASS  mutants      2 of 2 items passed, 1284 s
   PASS  power        4 of 4 items passed, 1501 s
   PASS  lvs          7 of 7 items passed, 2182 s
   PASS  electrical   13 of 13 items passed, 2702 s
   PASS  parasitics   3 of 3 items passed, 2704 s
   FAIL  slack        42 of 46 items passed, 2705 s
   PASS  corners      11 of 11 items passed, 2705 s
   PASS  drc          3 of 3 items passed, 2941 s
   PASS  ir           2 of 2 items passed, 3236 s
   PASS  macros       15 of 15 items passed, 3818 s
   PASS  crossings    7 of 7 items passed, 3864 s
   PASS  exceptions   3 of 3 items passed, 4317 s
   FAIL  clocks       10 of 14 items passed, 4318 s
   PASS  constrained  19 of 19 items passed, 4318 s
   PASS  sdc          21 of 21 items passed, 4319 s
   PASS  routing      6 of 6 items passed, 4594 s
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  goals        1 of 2 items passed, 0 s

- hold/shift at SS, TT and FF: -0.038151, -0.052949 and -0.060869 ns,
  ``u_input_stage.g_entry[0].data_n[9]`` to ``u_apb_regs.state[0]/SI`` (2
  endpoints at FF). The flow's shift list (``9_1_shift``, on the ECO's
  database) found no shift endpoint under 8 ps at SS; the trim and
  touch-up repair hold only with the flow's constraints, where the path
  from ``clk`` into the APB clock is not timed for hold. Flat timing reads
  the same -60.9 ps.
- Setup passes in both modes; the row of top run 34 for it had nothing
  under it.
- port_skew/func/SS: 62.8 ps, 59 of 675 port registers, the metadata
  cache's read data registers early (801.4 ps against a mean of 864.2 ps).
- slew/func/TT and slew/shift/TT: 78.9 ps at
  ``u_meta_cache.dirty[1][201]``, 6 of 8,129 pins.
- goals: die_area_um2 1.761e+05 against at most 1.7006e+05, since the
  top's die follows the slice's.
- levels: the slice's own sign-off fails.

The run wrote its figures to ``runs/signoff.csv``.
