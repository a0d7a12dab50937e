Slice run 22: slew margin and a slew pass after the hold repair
===============================================================

Slice run 21 failed sign-off only on two pins at 329.2 ps of slew at SS
(``_51676_/B`` and ``_41427_/B`` on ``read_block[1]``), which the repair at
global route had left under 320 ps on estimated parasitics. Slice run 22
(803e2b9, ``make final-slice THREADS=12`` from a clean build folder) makes two
changes:

- The flow SDC sets a 290 ps max transition on the design, under the kit's
  320 ps, so every repair keeps a margin against the extracted wires. The
  sign-off SDCs keep the kit's limit.
- Global route repairs slew and capacitance once more after its second hold
  pass. The first try of this run had no such pass, and the reroutes after
  the hold pass left ``wr_data[168]_reg/D`` at 458.6 ps at SS (one AND2
  driving 37.8 fF of wire, ``reports/global_route_summary.txt``). That try
  was stopped in its detailed route and restarted from global route. The
  added pass found 4 nets and left none.

Stage figures
-------------

========================= ========= ======== ========= ==========
Stage                     Setup ps  TNS ps   Hold ps   Area um2
========================= ========= ======== ========= ==========
placement                 +46.2     0        +8.7      9,879
clock tree and repair     +24.2     0        +2.4      10,709
global route              -1.7      -4.6     +8.0      10,882
final (extracted)         +15.0     0        +0.9      \-
========================= ========= ======== ========= ==========

Setup is at SS and hold at FF, the final figures one corner a session. The
final stage's worst clock slew is 50.1 ps at TT (57.9 ps at SS), and the
worst data slew 298.6 ps at SS (``_66347_/A``), under the kit's 320 ps. Hold
buffers are 5.45% of cell area. Detailed routing took 4,773 s at 12 threads
(violations by pass: 19,212, 2,885, 2,161, 46, 6, 6, 0; peak 22.4 GB).

Sign-off
--------

The first whole run (``build/signoff_slice22``, ``-j 4 --record``) passed
every check but ``electrical``, which failed only because the two pending
slew rows had nothing under them, and it wrote this run's figures to
``runs/signoff.csv``. The rows were removed and the run repeated.

The repeated run (``build/signoff_slice22b``, ``-j 3``, 1,576 s to its
last check) passes. Its summary lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  lvs          7 of 7 items passed, 128 s
   PASS  macros       7 of 7 items passed, 206 s
   PASS  crossings    2 of 2 items passed, 625 s
   PASS  parasitics   3 of 3 items passed, 639 s
   PASS  electrical   13 of 13 items passed, 639 s
   PASS  slack        36 of 36 items passed, 640 s
   PASS  corners      11 of 11 items passed, 640 s
   PASS  equiv        6 of 6 items passed, 672 s
   PASS  bench        15 of 15 items passed, 808 s
   PASS  power        3 of 3 items passed, 878 s
   PASS  coverage     3 of 3 items passed, 933 s
   PASS  routing      6 of 6 items passed, 1032 s
   PASS  ir           2 of 2 items passed, 1108 s
   PASS  exceptions   3 of 3 items passed, 1186 s
   PASS  constrained  19 of 19 items passed, 1186 s
   PASS  clocks       10 of 10 items passed, 1186 s
   PASS  sdc          20 of 20 items passed, 1187 s
   PASS  gatesim      24 of 24 items passed, 1576 s
   PASS  rtl          6 of 6 items passed, 1603 s
   PASS  drc          3 of 3 items passed, 1604 s
   PASS  mutants      2 of 2 items passed, 1839 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its notes, which the tool prints and which pass: the DRC deck ran on 40 of
the die's 196 windows, and 19,883 markers lie in 13 rules that stock blocks
break too and are not judged; the bench passed through the level above; the
RTL comparison holds only with ``scan_en`` at 0; three mutants survive
(``rop_clock_gate.sv`` line 9, ``rop_meta_request.sv`` line 55,
``rop_open_table.sv`` line 237) within the check's bar, and no test was
added for them in this run, so they stand as known weaknesses of the bench. Hold is +0.9 ps at
FF, the thinnest margin of the run, so the top's flat timing can still find
slice hold misses there.

The layout picture of the final database is ``rop_slice_run22.png``.

The top's DRC run on top run 30 found 1,879 M4.W.3 markers at this grid's
M4-M5 via arrays on the banks' M4 pins inside the slices
(``rop_top_run30``). This run's DRC, and a second draw of 40 windows
(``--only drc --seed 2 --out build/signoff_slice22_drc2``, pass), find none,
with the banks taken as black boxes of their LEF pins.
