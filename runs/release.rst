Release run: make signoff at 4195432
====================================

One ``make signoff THREADS=8`` from a clean checkout of 4195432 (a fresh
clone, its ``build`` a link to the build folder that holds the kept stages),
started 14:48 and ended 16:27 (1 hour 39 minutes; the summary's
times below). The slice's stages and the top's up to its final stage were
kept by their content keys; the steps that depend on files' dates (the
extractions, the GDS streams, the final reports and the slice views) ran
again and gave views whose sha256 equals the kept ones. Sign-off of both
levels ran beside the project's own checks.

.. code-block:: text

   PASS slice_build (94 s)
   PASS top_build (335 s)
   PASS ir_floorplan (121 s)
   PASS handoff (171 s)
   PASS pin_order (2 s)
   PASS signoff_rop_slice (886 s)
   FAIL signoff_rop_top (4178 s), see build/signoff_all/signoff_rop_top.log
   PASS check_floorplan (55 s)
   PASS check_cells (21 s)
   PASS sim_reset4 (8 s)
   PASS sim_scan (1625 s)
   FAIL flat_timing (707 s), see build/signoff_all/flat_timing.log
   PASS sim_workload (1291 s)
   PASS ir_shift (1511 s)
   SIGNOFF PASS rop_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL rop_top (not signed off): 26 passed; failed: record; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults
   2 failed

The top's open items are rows of ``signoff/pending`` (setup -6.7 ps at SS,
port-register skew 74.5 ps at SS and 55.0 ps at TT, clock slew 74.7 ps at
TT); ``record`` fails because the recorded figures it compares with are
still top run 25's (cell area, setup, hold, wire length), and was not
brought up to date. Flat timing fails in shift on its reading of the
constraints (pending row ``flat-timing``). ``make ir-floorplan`` on the
build's own floorplan now reads 1.17% VDD and 0.78% VSS against 2.0%, so its
pending row is removed. Figures of each step are in ``doc/results.rst``,
the README and the record of top run 34.
