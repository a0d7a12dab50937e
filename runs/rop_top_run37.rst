Top run 37: the whole top flow on slice run 25's views
=======================================================

Top run 37 is ``make top`` on the committed files from the floorplan to GDS,
on the views of slice run 25, the signed-off slice, 2026-12-24 and 25.
``make`` wrote the slice's views again from its final database (the FF view
came out byte for byte the same in a session of its own beforehand; the
abstract and SS view were compared after); synthesis was kept (same key).
The die is 583.20 x 291.60 um (170,061 um2), the frozen outline. The run
carries three changes of the flow and constraints:

- both top SDCs (e796117) give the slices' ``clk`` pins 25 ps of hold and
  55 ps of setup uncertainty, and the slices' models an early derate of
  0.89 in place of 0.95, since the models carry the slice's own paths
  without the 5% derate and have one clock-to-output arc a pin, taken from
  the late clock (the measurements behind the figures are in the SDCs);
- the trim's clock slew split (20b3fa4) takes registers that the tree hung
  on a net of the tree's upper levels, each with a copy of the net's buffer
  beside it;
- the trim gives late port registers that no leaf around them serves a
  BUFx4 leaf of their own on the net above their leaf (194e58e).

.. image:: rop_top_run37.png

The final layout (``reports/final.png``).

Two passes
----------

The first pass ran ``make top THREADS=10`` from 22:02 (flow of 20b3fa4)
through GDS. Its trim also put late port registers straight onto the net
above their leaf (four a net, a stub of at most 20 um). Its final layout
read, in a session of the flow a corner at a time (the same reading that
gave sign-off's figures on top run 36 to 0.1 ps): clock slew 145.7 ps at TT
at ``l2w_addr[9]``, 14 register clock pins over 60 ps, every one of them so
moved, and setup -7.0 ps at SS from the tag SRAM into ``g_response[0]``'s
response gate. The trim was changed (194e58e: no register onto the net
above) and ``make top THREADS=12`` ran again from 00:11; by their keys only
the trim and the stages after it ran. The stages before the trim are the
first pass's.

Stage figures
-------------

The flow's own reports (``reports/*.rpt``), setup at SS and hold at FF:

============================== ========= ========== ========= ==============
Stage                          Setup ps  TNS ps     Hold ps   Clock slew ps
============================== ========= ========== ========= ==============
clock tree and repair          -1.6      -3.0       -11.2     96.7
shift pass (hold cells 5.79%)  \-        \-         +10.0     96.7
global route                   -24.0     -40.3      +10.0     120.1
detailed route, ECO's reading  -39.6     -2,170.7   -1.0      100.4
trim, before                   -8.8      -63.2      +5.7      100.4
touch-up, before               -6.7      -9.6       -8.0      67.9
touch-up, repaired             +5.0      0          +5.0      67.9
final (shift hold extracted)   +2.7      0          +5.0      67.9
============================== ========= ========== ========= ==============

The clock slew column is the worst clock pin at SS; from the touch-up on it
is the data SRAM's clock pin, and the worst register clock pin at TT reads
59.5 ps (``u_steering.g_lane[3].a_data_n[7]``, none over 60 ps).

- The trim split 9 clock nets, among them the strobe register
  ``u_combiner.g_slice[0].g_entry[0].strb_n[13]`` (95.5 ps at SS on a net
  of eleven leaf buffers), which took its own copy of the buffer. It gave
  138 port registers other clocks, 18 BUFx4 leaves for late ones among
  them, and read 2 port registers outside 50 ps after its repair.
- The touch-up inserted 33 hold cells, the shift hold stage 20, the final
  stage's threshold swap found nothing under 0 ps.
- Hold buffers: 5.51% of the top's own cell area (3,368 cells, 343.4 um2);
  ``make check-cells`` passes at the top (it fails at the slice, 8.14%).

Stage times (``logs/*.time``): global placement 304 s, placement 128 s,
clock tree 208 s, its repair 353 s, shift pass 143 s, global route 636 s,
detailed route 1,322 s, ECO 892 s, shift list 103 s (10 threads); trim
981 s, touch-up 866 s, shift hold 792 s, final 164 s, GDS 42 s (12 threads).

Port registers
--------------

The BUFx4 leaves did not serve. The trim estimated each new leaf at 25 ps at
SS behind the net above; routed, the registers on them came later than on
their old leaves. The session of the flow at SS on the final layout reads 96
of 675 port registers over 50 ps from the mean (867.5 ps), worst
``l2w_addr[22]`` at 66.8 ps, all of them L2 write registers of the
combiner's output gate or the input stage's ``pin_valid[0]`` and
``frag_ready``; TT reads 48.7 ps and FF 40.8 ps, both within. Top run 36
read 52.3 ps at 21 registers without these leaves. The trim's own reading
after its repair (2 outside) was taken before the new nets had wires.

Flat timing
-----------

``make flat-timing`` on slice run 25 and top run 37 (``build/checks/flat``,
about 18 minutes beside the sign-off run) passes in both modes:

- func: setup +2.7 ps at SS; hold +11.9 ps at SS and +5.0 ps at FF. Across
  the slice boundary at FF, hold +13.2 ps from the top into a slice
  (``u_slice2/b_data[106]``) and +16.1 ps from a slice into the top
  (``u_meta_cache.g_request[1].block_q[8]``), where top run 36 read -1.0
  ps.
- shift: setup +36.4 ps at SS; hold +11.2 ps at SS and +5.0 ps at FF; from
  the top into a slice +10.9 ps at FF (``u_slice3``'s
  ``g_slot[19].written_value[17]`` SI), where top run 36 read -6.4 ps from
  the ``scan_in`` ports. The phase 0 gate's 2 copies were found, as made.
  ``scan_en`` reaches its SE pins within 1,051.0 ps at SS against 1.5 ns.

Own checks
----------

Run beside the sign-off run on the final databases:

- ``make sim-scan-rop_top`` passes (72 chains of 634 to 1,015 flops, 46
  inverting, shift, capture and shift; 1,369 s in Icarus).
- ``make sim-workload`` passes: the bench's workload run on the final top
  netlist with four copies of slice run 25's netlist (Verilator, built in
  1,385 s at 3 threads, run in 35 s): 11,000 fragments in the 5,670-cycle
  window, 1.940 a cycle, ``BENCH PASS``.
- ``make ir-shift`` passes at 1.25 times each workload's own power (3
  threads): top func 1.464% (VDD) and 1.468% (VSS) against 2.5%, slice func
  0.252% against 0.5%, the levels added 1.468% against 3.0%.
- ``make check-floorplan`` (37 passed), ``make handoff`` (10 views of the
  top) and ``make pin-order`` pass.
- ``make check-cells``: the top passes (hold buffers 5.51%), the slice fails
  (8.14%, slice run 25's layout).

Sign-off
--------

``signoff run signoff/rop_top.toml --record -j 9`` from 01:15
(``build/signoff/rop_top``), with the pending row written beforehand from
the flow's sessions a corner at a time (which read sign-off's figures to
0.1 ps): ``SIGNOFF FAIL rop_top`` (27 passed; failed: levels; open:
clocks), 4,400 s to its last check. The check lines are in
``rop_top_run37_signoff.txt`` (notes left out).

- Passing: setup +2.7 ps at SS in func and +52.5 ps in shift; hold +11.9,
  +9.3 and +5.0 ps at SS, TT and FF in both modes (worst at FF
  ``l2w_addr[12]`` into ``l2w_addr[13]``'s SI); clock slew 59.5 ps at TT in
  both modes (0 of 8,129 pins over 60 ps; ``u_steering.g_lane[3]``); IR drop
  1.178% (VSS); DRC, LVS, routing, macros, crossings, the outline and
  throughput goals; mutants 90% and 85%.
- Open: ``port_skew/func/SS/clk`` 66.8 ps, 96 of 675 port registers
  (``l2w_addr[22]`` at 934.3 ps against a mean of 867.5 ps), as predicted;
  TT 48.7 ps and FF 40.8 ps pass.
- Failed: ``levels``: "no run of its own has judged this GDS" for
  ``rop_slice``. ``make top`` wrote the slice's GDS again at 00:05 from the
  same database, since its rule follows the date of ``stream.py``, which the
  fresh checkout had renewed; slice run 25's sign-off had judged the earlier
  file. ``signoff run signoff/rop_slice.toml --record -j 8`` then judged
  the new file: ``SIGNOFF PASS rop_slice``, 28 passed, the same figures as
  slice run 25's first sign-off (934 s). ``signoff run
  signoff/rop_top.toml --only levels`` (``build/signoff/rop_top_levels``)
  then passed; the top's whole run was not repeated.
  Since the slices' power counts only through that check, the power figure
  of this run (30.39 mW, the top's cells and SRAMs) leaves them out.

The mutation draw left six alive: the L2_CREDITS write during the tag sweep,
the core control's request synchronizer reset, drain credit bit 2 and the
slots' age reset, as on run 36; and two not drawn on run 36, the open
table's ``stage2_ok`` condition stuck at 1 (``rop_open_table.sv`` line 326)
and bit 2 of the metadata cache's sweep value stuck at 0
(``rop_meta_cache.sv`` line 811). None has a new test.
