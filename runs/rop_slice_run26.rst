Slice run 26: hold cells made smaller on the ECO's extracted wires
==================================================================

Slice run 26 continues slice run 24 (RTL of b14c600, flow of 3299038) from
its ECO database with the hold stage of cf27f41 and the GDS writer of
903a6aa: ``make final-slice THREADS=12``, 2026-12-25. Every stage up to and
including the ECO (``7_2_eco.odb``) is run 24's, kept by its unchanged key;
the hold stage, the final stage, GDS, reports and picture follow.
``SIGNOFF PASS rop_slice`` (29 passed; ``signoff run signoff/rop_slice.toml
-j 3 --out build/signoff/rop_slice_early``, 2,048 s to its last check,
beside the top's build), and again inside ``make signoff THREADS=12
SIGNOFF_JOBS=8 SIGNOFF_RECORD=1`` at dacfc30 (28 passed, the record check
writing ``runs/signoff.csv``; 960 s, ``build/signoff/rop_slice``), with the
same figures.

.. image:: rop_slice_run26.png

The final layout (``reports/route.png``, drawn by ``flow/common/picture.py``
from ``8_final.odb``).

Stage figures
-------------

=================================== ========= ======== ========= ============
Stage                               Setup ps  TNS ps   Hold ps   Hold cells
=================================== ========= ======== ========= ============
ECO, routed and extracted           -11.7     -122.3   -18.8     8.14%
setup sizing and hold cell recovery +6.7      0        -18.8     7.08%
hold stage (before route)           +6.7      0        +12.8     7.09%
final (two corners a session)       +4.8      0        +12.3     7.09%
final, one corner a session         +2.2      0        +12.3     \-
sign-off                            +2.2      0        +12.3     \-
=================================== ========= ======== ========= ============

Setup is at SS and hold at FF, in the flow's own readings
(``reports/hold_before.txt``, ``hold_recovered.txt``, ``hold_repaired.txt``,
``vt_after.txt``, ``final.txt``). The hold stage now reads the parasitics ahead
of the constraints, so its ECO reading (-11.7 ps) counts the port budgets from
the routed mean clock arrival, as sign-off does; run 25's stage read -2.8 ps
on the same database. Hold cells are ``make check-cells``'s figure, which now
counts the stage's own ``slice_hold_<N>`` delay cells too.

- Cause of run 25's 8.14%: the global route repairs hold with a 20 ps
  margin on estimated wires, almost wholly with HB4 delay cells (6,779 of
  6,785). On the ECO's extracted wires, the worst path through each of them
  read 52 ps of hold at FF at the median (``hold_rows`` of a probe session on
  ``7_2_eco.odb``), so most of them had 30 ps or more to spare.
- The hold stage now makes each such cell smaller, the most slack first,
  down to the smallest delay cell that keeps 20 ps of hold at FF through it,
  setup through it at SS of 10 ps or its old value, and the slew at its loads
  under 150 ps at SS, and stops at 7.0% of the cell area
  (``reports/hold_recovery.txt``): 2,270 cells, 96.8 um2, HB4 to HB1 2,153,
  to HB2 63, to HB3 54. The stage divides by the cell area from before the
  recovery, so its 7.00% is 7.08% of the area after it; left as it is, since
  a change reruns the stage. The setup sizing before it and the smaller cells
  together took setup from -11.7 to +6.7 ps.
- The stage's delay cells went in at the same 12 endpoints as in run 25
  (``reports/hold_cells.txt``): HB4 at ``g_bank[6]``'s ``wd_in[48]`` and
  ``wd_in[16]``, HB3 at bank 7's, HB2 at ``u_control.mode[1]_reg/SI``, HB1
  at ``rsp_steps[7]_reg/D`` and ``rsp_color[15]_reg/D`` (twice).
- Its detailed route of the 4,532 touched nets took 56 min 37 s at 12
  threads (2,695 violations after the first pass, 0 in the fifth, peak 25.7
  GB); the stage took 3,711 s.
- The final stage's threshold swap left SLVT at 64 of 56,487 cells
  (0.11%). The clock slew is that of run 25: 50.7 ps at TT
  (``u_table.block[354]_reg``), 57.5 at SS and 48.0 at FF.
- ``wr_data[220]_reg/D`` reads 293.9 ps of slew at SS against the flow's own
  290 ps limit (the kit's is 320 ps); it read 293.6 ps already after the hold
  stage's sizing and recovery (``hold_recovered.txt``), and no recovered
  cell drives it, since each keeps its loads under 150 ps. Whether run 25
  had it was not read. Not repaired; sign-off's data slew check passes.
- ``make check-cells CELLS_LEVELS=rop_slice`` passes: 6,793 hold cells, 596.1
  um2, 7.09% of the cell area.

The first sign-off's check lines are in ``rop_slice_run26_signoff.txt`` (its
notes left out). Both mutation runs left one mutant alive, the same as run
25's (``rop_clock_gate.sv`` line 9, a slot gate's clock inverted), and read
96.7%; in control they read 95.0% and 100%. The GDS writer of 903a6aa
writes no time stamps: streaming ``8_final.def`` a second time gave a file
identical to ``8_final.gds`` byte for byte, so a fresh checkout that writes
the GDS again leaves the judged file as it was.
