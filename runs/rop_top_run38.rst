Top run 38: the top on slice run 26's views, stopped in the ECO stage
=====================================================================

Top run 38 is the top's build inside ``make signoff THREADS=12 SIGNOFF_JOBS=8
SIGNOFF_RECORD=1`` (flow of 6b9c304, then of dacfc30 for the ECO stage),
with the ECO stage run once more at 88b9593, 2026-12-25, on the views that
``make`` wrote from slice run 26's final database. Synthesis, floorplan,
grid, scan and placement kept their keys (the floorplan ran again on the new
views and gave the same database); the tree stage and everything after it
ran anew. The ECO stage stopped each time with 7 routing violations, so the
top was neither finished nor judged, and ``make signoff`` judged the slice
alone.

Stage figures
-------------

============== ========= ========== ========= =====================================
Stage          Setup ps  TNS ps     Hold ps   Note
============== ========= ========== ========= =====================================
tree           -15.5     -64.7      +9.2      run 37: -1.6 ps
global route   -41.5     -43.3      +10.0     run 37: -24.0 ps
detailed route -55.7     -2,478.1   -8.2      run 37: -39.6 ps, -1.0 ps of hold
ECO            \-        \-         \-        7 violations after detailed routing
============== ========= ========== ========= =====================================

Setup is at SS and hold at FF, in the flow's readings (``top_build.log`` of
``make signoff``; ``reports/eco_before.rpt``).

- The slice's views changed with its hold cells (run 26), and the tree
  stage's balancing of the slices' clock pins came out differently: slice 3
  took +14.9 ps after balancing where run 37 had -15.8 ps
  (``FLW-0474``). Setup at the tree stage read -15.5 ps against run 37's
  -1.6 ps, and the gap stayed through detailed routing.
- The ECO's repair touched 155 nets. Its detailed route went from 1,020
  violations after the first pass to 7 in the fifth, and stayed at 7 to
  the sixtieth: six shorts on M2 and M3 between ``net20509`` and
  ``net20510`` (the select lines of the steering lanes' AO222x2 muxes, 39
  and 40 loads, buffered at placement) and their neighbours, and one M3
  spacing marker to VSS, all within 176 to 187 um in x and 128 to 147 um in
  y, in a field of 126 AO222x2 and 124 AOI21x1 cells below slice 1.
- The stage stopped on them (FLW-0493), and ``make`` deleted its database.
  The retry of dacfc30 (the wires of the 8 signal nets named in the markers
  destroyed and routed again, twice) gave the same 7 markers at the same
  places, and the stage stopped again after 1,867 s.
- A trial of the stage in a scratch folder, with every cell within half a
  micron of a marker that has a pin on the marker's nets moved by two sites
  and legalized with all other cells locked (14 cells, 53 nets routed
  again), also ended with the same 7 markers at the same places. Whether the
  legalization left those cells where they were moved was not read.
- A session of its own on that trial's stopped database (fill removed,
  global route started again) legalized every cell within 1 um of a marker
  again with a site of padding on each side and the rest locked: 20 of 89
  cells moved, 241 nets were routed again, and the detailed route ended
  with no marker (1,316, 101, 45, then 0 in its passes).
- The ECO stage of 88b9593 carries that repair in place of dacfc30's, and
  ``make gds-top build/rop_top/reports/final.png THREADS=12`` ran the stage
  again from 07:17. Inside the stage the first round moved 17 of the 89
  cells and routed the 241 nets again, and left 7 markers; the second round
  moved none, since the cells were legal with their padding, and the stage
  stopped again. The repair thus cleared the markers in a session of its own
  on the written database but not inside the stage, where the legalization
  came out differently. Not resolved; the top stages after the ECO did not
  run on slice run 26's views.

Surviving mutants of top run 37
-------------------------------

Top run 37's sign-off left six mutants alive at the top and one at the
slice. Each was applied by hand to a copy of the RTL in the exact form of
sign-off's mutated netlist and run through all twelve runs of the top bench
with a trace of every L2 beat, metadata request, accepted fragment and APB
completion, and counters of the cycles in which the mutated signal would
differ. A mutation run of its own at the top (``signoff run
signoff/rop_top.toml --only mutants``, 2026-12-25) and slice run 26's
sign-off read the same survivors. No test was added, since none of them changes
behaviour that the specification defines:

- ``rop_apb_regs.sv`` line 232 (``write_now`` stuck at 0): a write to
  ``L2_CREDITS`` no longer starts a transfer. Only the busy flag, which the
  specification leaves free, and a write in the window before the readys
  rise change; software writes the register before ``rst_n``, and no outcome
  is defined for that window.
- ``rop_core_control.sv`` line 206 (one ``slice_clear_color`` copy without
  reset): differs for one cycle between the core's first and second reset
  edges, which no slice samples. Traces identical.
- ``rop_drain.sv`` line 40 (credit count bit 2 stuck at 0): the count never
  exceeds 2. Equivalent.
- ``rop_open_table.sv`` line 326 (``victim_valid``): differs only when the
  victim tree is empty and slot 31 became evictable in the last three
  cycles; which slot is taken then is free in the specification, and no run
  reaches the case.
- ``rop_open_table.sv`` line 233 (age reset of slot 31): matters only after
  a slice reset of one edge, which the top never makes. The slice bench
  catches it.
- ``rop_meta_cache.sv`` line 811 (sweep set bit 2 stuck at 0): a flush sweep
  stalled by a full write-back buffer steps back and clears sets again (909
  to 948 cycles in the workload run). No data or trace changes, and flush
  time has no limit.
- ``rop_clock_gate.sv`` line 9 at the slice (slot 24's written-mask gate,
  clock inverted): the mask changes a cycle early and is read only after a
  cycle in which the slot takes no command. Equivalent at the ports.

The first mutant could be caught only if the specification defined the
outcome of an ``L2_CREDITS`` write between reset release and the readys;
that is a decision about the specification, not a test.

Trim dry run of 9cc424e
-----------------------

The trim's new step for late port registers (a faster threshold for their
clock buffers in place of BUFx4 leaves of their own) ran with ``TRIM_DRY=1``
on top run 37's ECO database and 9_eco parasitics, in a scratch folder, on
slice run 25's views. It swapped 16 clock buffers (13 to SLVT, about 21 ps
earlier at SS; 3 to LVT, about 13 ps), refused others where setup into a
register on the leaf fell under its 10 ps guard (``clkbuf_leaf_32``: +16.2
to -4.6 ps with SLVT, +2.9 ps with LVT), and estimated the worst port
register at 47.9 ps from the mean at SS (``l2w_strb[30]``), none outside 50
ps, where it read 60.3 ps and 31 outside before the trim. Nothing was
routed or extracted, so this is the trim's own estimate; top run 37's
BUFx4 leaves had been estimated at 51.0 ps and read 66.8 ps at sign-off.
