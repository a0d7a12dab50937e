Top run 34: launch clocks, split clock nets, gate clock buffers and a touch-up ECO
=================================================================================

Top run 34 is the top's flow from the trim ECO on (``make gds-top
THREADS=8`` at 4195432), on top run 33's databases up to its first ECO and
shift list (slice run 22's final views). It changes the trim
(``flow/top/trim.tcl``) and adds a stage after it:

- 1d: a register or SRAM that launches a setup miss at SS may also take the
  net above its own leaf (its leaf buffer's input, a stub of at most 40 um),
  not only another leaf of its gating. 7 registers moved, 42 to 57 ps earlier
  at SS by the estimate. The tag SRAM did not: its own inputs have 28.1 ps of
  setup, and the net above its leaf is 76.8 ps earlier.
- 1e: a clock net whose slowest register clock pin reads over 66 ps at SS (on
  run 33's final layout every pin at 59.9 ps or more at TT read 67.9 ps or
  more at SS) has its registers split in two along their longer side; the far
  half takes a copy of the net's buffer at its centre, and a buffer that
  drives registers alone moves to the centre of the half it keeps. 10 nets
  were split, 2 buffers moved.
- 1f: a clock gate whose enable misses setup at SS takes a BUFx4 at its clock
  pin where the paths out of its registers keep 10 ps of setup, the paths into
  them keep hold at or above zero and the enable keeps its hold. 7 gates: the
  entry gates of the combiner's slices 1 to 3, the entry gates of
  ``g_mshr[0]`` and ``g_mshr[2]`` and the response gates of
  ``g_response[0]`` and ``g_response[1]``.
- ``flow/top/touch.tcl`` (stage ``9_2_touch``): the trim chooses these edits
  on parasitics extracted before them, so its own repair sees the changed
  clock nets without wire. On the trim's extracted layout hold read -7.7 ps
  at FF (TNS -581.7 ps, 426 endpoints). The touch-up stage reads the trim's
  extracted parasitics and repairs hold at FF, then setup by sizing alone,
  then hold again, with only the touched nets routed again, and no clock
  edit. The final stage (threshold swap) now reads it.

Its layout picture is ``rop_top_run34.png``.

Stage figures (func, setup at SS, hold at FF, flow reports)
----------------------------------------------------------

Run 33's figures up to the first ECO stand (the same databases).

=============================== ========= ========= ======== ========== ============
Stage                           Setup ps  TNS ps    Hold ps  Hold cells Clock slew ps
=============================== ========= ========= ======== ========== ============
first ECO (trim_before report) -53.4     -5,040.2  +1.5     4.29%      83.3
trim (extracted)                -27.6     -111.0    -7.7     4.51%      87.1
touch-up, before its route      -6.6      -13.2     +5.0     5.19%      87.1
touch-up (extracted)            -14.4     -21.0     +4.0     5.19%      87.1
final (threshold swap)          -6.7      -6.7      +4.0     5.19%      87.1
=============================== ========= ========= ======== ========== ============

The clock slew column is the flow's worst clock pin at SS, an SRAM's clock
pin (``g_data_sram[0]``) from the trim on; sign-off judges clock slew at TT.
Stage times (``logs/*.time``, 8 threads): trim 979 s, touch-up 851 s, final
165 s. The touch-up stage's setup repair stopped once with RSZ-0074 on
``u_combiner.fifo_empty[3]`` (a net whose global route reaches 1 of its 3
pins) and went on with what it had repaired (FLW-0620).

Probes on the final layout
--------------------------

Two OpenROAD sessions on ``9_final.odb`` with the touch-up stage's
parasitics, one corner each (probe scripts outside the repository, not
sign-off):

- Clock slew at TT: 9 register clock pins over 60 ps (run 33: 26), worst
  74.7 ps at ``u_steering.g_lane[3].a_data_n[33]`` (run 33: 74.2 ps). Split
  nets whose registers lie in a line still read over 60 ps: lane 3's
  ``a_clk`` leaves and the combiner's ``out_clk`` net ``clknet_2_2_0``.
- Port registers at SS: 245 of 675 outside 50 ps of the mean (835.3 ps), all
  of them the combiner's output registers (184 ``l2w_data``, 32
  ``l2w_strb``, 27 ``l2w_addr``, ``l2w_type``, ``l2w_last``), worst
  ``l2w_strb[5]`` at +74.5 ps. On run 33 the flow read 107 to 113 outside,
  worst 65 to 67 ps: the copies of the ``out_clk`` buffers that 1e added hang
  on the net above and come later, and the whole output register tree with
  them.

Sign-off
--------

The whole sign-off in ``make signoff`` at 4195432 (``build/signoff/rop_top``,
4,178 s; ``runs/release.rst``):

.. code-block:: text

   SIGNOFF FAIL rop_top (not signed off): 26 passed; failed: record; open: slack, clocks
   setup/func/SS: -0.006707 ns, u_combiner.g_slice[0].count to u_combiner.g_slice[0].g_entry[0].u_entry_gate.u_icg/ENA; 1 of 17887 endpoints miss
   port_skew/func/SS/clk: 0.074461 ns (at most 0.05), l2w_strb[5]$_DFF_P_/CLK at 0.9098, mean 0.8353; 245 of 675 port registers over
   port_skew/func/TT/clk: 0.055003 ns, l2w_strb[5]$_DFF_P_/CLK at 0.6468, mean 0.5918; 19 of 675 over
   slew/func/TT: 74.7 ps (at most 60), u_steering.g_lane[3].a_data_n[33]$_DFF_P_/CLK; 4 of 8129 pins over
   record: cell_area_um2, hold_slack_ns, setup_slack_ns, wire_length_um differ from the recorded figures (run 25's)

Hold passes in func and shift at SS, TT and FF (worst +1.8 ps in shift at
FF, +4.0 ps in func at FF); electrical, DRC, LVS, IR (1.178%) and power
(232.11 mW) pass. Against run 33: setup -6.7 ps (-15.7), clock slew 4 pins
over (26) at 74.7 ps (74.2), port skew worse, 74.5 ps at SS (64.7) and
55.0 ps at TT (51.6).

What this run decided
---------------------

- The launch moves and the gate buffers take setup at SS from -15.7 ps (run
  33) to -6.7 ps in the flow, at one endpoint.
- Clock edits chosen on the trim's parasitics need a repair on extracted
  parasitics after them; the touch-up stage does that, and hold buffers rose
  from 4.29% to 5.19% of the top's own cell area (under 8%).
- Splitting a clock net helps where its registers cluster on both sides of
  its buffer, not where they stand in a line; and on the output registers'
  tree it costs port skew. The next trial leaves the ``out_clk`` tree out of
  1e.
