Slice run 25: hold stage on the ECO's own extracted wires
=========================================================

Slice run 25 continues slice run 24 (RTL of b14c600, flow of 3299038) from
its ECO database: ``make final-slice THREADS=14`` with the hold stage of
f94165a, then ``make final-slice THREADS=4`` with the final stage's
threshold swap of 939c353, 2026-12-24. Every stage up to and including the
ECO (``7_2_eco.odb``) is run 24's, kept by its unchanged key; the ECO's
routed database is extracted, the hold stage runs on it, and the final
stage, GDS, reports and picture follow. ``SIGNOFF PASS rop_slice`` (28
passed; ``signoff run signoff/rop_slice.toml --record -j 3``, 2,192 s to its
last check, ``build/signoff/rop_slice``).

.. image:: rop_slice_run25.png

The final layout (``reports/route.png``, drawn by ``flow/common/picture.py``
from ``8_final.odb``).

Stage figures
-------------

=============================== ========= ======== ========= ============
Stage                           Setup ps  TNS ps   Hold ps   Hold buffers
=============================== ========= ======== ========= ============
ECO, routed and extracted       -2.8      -4.5     -18.8     8.14%
hold stage (before route)       +5.6      0        +10.0     \-
final, first (extracted)        +3.0      0        +8.8      8.14%
final, threshold swap           +3.1      0        +12.4     8.14%
sign-off                        +3.1      0        +12.4     \-
=============================== ========= ======== ========= ============

Setup is at SS and hold at FF, in the flow's own readings
(``reports/hold_before.txt``, ``hold_repaired.txt``, ``final.txt``) and in
sign-off's (``setup_slack_ns`` and ``hold_slack_ns`` in
``runs/signoff.csv``). The first final report read the constraints before
the parasitics; the second reads them after as well as before.

- Cause of run 24's hold miss, read in a session at FF on ``7_route`` and
  ``8_final`` with their extracted parasitics: the ECO's slew repair put a
  buffer behind ``u_tile_buffer.t2_color[16]_reg`` for three of its four
  loads. The register's output net kept its extracted wire in the ECO's
  session, so the repair still saw 16.0 fF there and 68.8 ps of
  clock-to-output; routed, it is 1.1 fF and 35.2 ps. The ECO's hold repair
  therefore read +1.1 ps where the layout had -18.8 ps into
  ``g_bank[6]``'s ``wd_in[48]``. The ECO's 4% buffer cap was not the cause.
- The hold stage read the ECO's own routed wires (``7_2_eco.spef``): -18.8
  ps hold at FF and -2.8 ps setup at SS, the same as run 24's final
  reports. Setup sizing swapped 14 cells to a faster threshold. 13 delay
  cells went in at 12 endpoints in two rounds (``reports/hold_cells.txt``):
  HB4 at ``g_bank[6]``'s ``wd_in[48]`` and ``wd_in[16]``, HB3 at bank 7's,
  HB2 at ``u_control.mode[1]_reg/SI``, HB1 at seven register inputs between
  +1.4 and +9.9 ps, and a second HB1 at ``rsp_color[15]_reg/D``.
- Its detailed route of the touched nets took 50 minutes 23 s at 14
  threads (633 violations after the first pass, 0 in the fifth); the stage
  took 3,266 s.
- The final layout's worst register clock pin reads 50.7 ps at TT
  (``u_table.block[354]_reg``), 57.5 at SS and 48.0 at FF
  (``final_*_clock_slew.txt``); the design area is 11,451 um2 at 66%.
- Sign-off on the first final layout (``signoff run ... --record -j 3``)
  failed on setup: -4.9 ps at SS on 17 fragment-input endpoints (TNS -37.5
  ps, ``frag_a_data[43]`` to ``a_data[43]_reg/D`` worst, behind two HB4 hold
  cells), where the final report read +3.0 ps. The port budgets count from
  a register at the mean clock arrival, chosen when the constraints are
  read; the flow's sessions read them before the parasitics. With the
  parasitics read first, the same database read -4.92 ps and TNS -37.52 ps
  in the flow, as in sign-off. Its other figures: hold +12.4 ps, and the
  stale pending rows for clock slew, hold and the outline. That run's
  figures were not kept in ``runs/signoff.csv``.
- The final stage of 939c353 swapped 54 cells on the 27 endpoints under 3 ps
  at SS to SLVT of the same outline in one round (-4.75 to +3.29 ps in its
  reading, no cell refused for hold; SLVT 88 of 56,491 cells, 0.16%).
- The hold stage itself still reads the constraints before the parasitics,
  so its margin on port paths counts from the other reference register.
  Internal paths are not affected. Not changed, since that reruns the stage.
- ``make sim-scan-rop_slice`` passes on the final netlist (16 chains of 634
  to 635 flops, shift, capture and shift, 180 s). ``make check-cells
  CELLS_LEVELS=rop_slice`` fails on hold buffers: 6,785 cells, 692.3 um2,
  8.14% of the cell area against 8.0%; the other four items pass. The
  global route's 20 ps hold margin (3299038) put them there (8.06% at global
  route); the hold stage added 13 cells.
The sign-off's check lines are in ``rop_slice_run25_signoff.txt`` (its notes left out).
