Slice run 23: the request-order and full-cover RTL, laid out whole
===================================================================

Slice run 23 is the slice's flow from an empty build folder on the RTL of
b14c600 (a drained block's beats wait until its close has left; a full
cover's hold and an answer write their slots in the same cycle) with the
flow files of 9f38158: ``make final-slice THREADS=12``, 01:25 to 03:32 on
2026-12-24, then ``signoff run signoff/rop_slice.toml --record -j 3``
(``build/signoff/rop_slice``, 2,185 s to its last check).

Stage figures
-------------

========================= ========= ======== ========= ==========
Stage                     Setup ps  TNS ps   Hold ps   Area um2
========================= ========= ======== ========= ==========
placement                 +7.0      0        +8.9      10,181
clock tree and repair     +9.5      0        -2.3      10,979
global route              -27.0     -306.3   +4.4      11,192
final (extracted)         -11.9     -11.9    -8.3      \-
========================= ========= ======== ========= ==========

Setup is at SS and hold at FF (``reports/*summary.txt``,
``reports/final_*.txt``). Slice run 22 read +46.2, +24.2, -1.7 and +15.0 ps
of setup at the same stages. Synthesis gave 48,671 cells (sign-off's count).
Detailed routing took 6,204 s at 12 threads (violations by pass: 19,885,
3,126, 2,528, 107, 19, 8, 7, 2, 2, 0; peak 23.8 GB). Hold buffers are 5.45%
of cell area.

What changed the layout
-----------------------

- The floorplan sized the core from the netlist's area at 53%, so the
  slot payload's second source grew the die to 137.808 x 138.240 um
  (19,051 um2), over the outline frozen at RTL freeze (135.216 x 136.080
  um). 20dea2a fixes the core at that outline (55.0% on this netlist at the
  floorplan stage); it has not been laid out further.
- The setup miss is the new enable of a slot's payload gate: ``cmd_hold``
  now reaches it in the cycle of an answer, through the control's mode
  register and the full-cover decision (``u_control.mode[2]_reg`` to
  ``u_table.g_slot[17].u_payload_gate.u_icg/ENA``, -11.9 ps, 3 endpoints).
- The clock slew misses are on 7 leaves of the slots' block registers, each
  a BUFx16f driving 12 to 14 registers spread along the table (83.1 ps at TT
  at ``u_table.block[468]_reg/CLK``, 24 pins over 60 ps, a probe of the
  final database at TT).

Sign-off
--------

``SIGNOFF FAIL rop_slice``: 25 passed; failed: slack, clocks, goals.

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 859 s
   FAIL  clocks       8 of 10 items passed, 1708 s
   FAIL  goals        0 of 1 items passed, 0 s

- setup/func/SS: -0.011878 ns, ``u_control.mode[2]_reg/QN`` to
  ``u_table.g_slot[17].u_payload_gate.u_icg/ENA``; 3 of 21014 endpoints.
- hold/func/FF and hold/shift/FF: -0.002969 ns, ``scan_in[2]`` to
  ``u_table.g_slot[30].written_value[21]_reg/SI``; 1 endpoint.
- slew/func/TT and slew/shift/TT: 83.128 ps (at most 60),
  ``u_table.block[468]_reg/CLK``; 24 of 10155 pins.
- die_area_um2: 19051 (at most 18401).

Every other check passes: bench (with the new directed phases), coverage
(lines 99.8%, branches 98.9%), mutants (96.7%, control 100%), equivalence,
gate simulation, electrical, DRC, LVS, IR (0.226% at 50.53 mW). The run
wrote its figures to ``runs/signoff.csv``.

ECO trial
---------

``flow/slice/eco.tcl`` (beside the chain, ``make eco-slice``) was extended
to split register clock leaves over 58 ps at SS, size cells for setup and
repair hold to 10 ps at FF, and tried on this run's routed database in a
scratch folder at 2 threads. Before its routing it read +6.5 ps of setup
at SS (4 cells resized), +8.9 ps of hold at FF (616 hold buffers) and split
9 leaves. Its detailed route was stopped after 67 minutes in its first
pass (80% of the die, 2,124 violations), to free the machine for the top's
sign-off, so its routed figures are not known and the stage stays outside
the chain.
