Top run 33: port registers against the mean of all registers, and the trim ECO
===============================================================================

Top run 33 is the top's flow from its clock tree (``make gds-top``; 8 threads
from the tree through the first ECO, 10 for the trim's first attempt), on
top run 31's placement and slice run 22's final views, with two changes of
b84967f:

- ``flow/top/cts_balance.tcl``: the port registers are those on the timed
  paths from the functional inputs and to the outputs (675 on ``clk``, the
  list of sign-off's audit) and they are balanced against the mean late
  arrival of all registers on ``clk``, no longer against their own mean.
- ``flow/top/trim_shift.tcl`` and ``flow/top/trim.tcl``: the trim ECO
  (stage ``9_1_trim``) between the first ECO and the final stage, tried on run
  31's database as run 32.

Its layout picture is ``rop_top_run33.png``.

Stage figures (func, setup at SS, hold at FF, flow reports)
----------------------------------------------------------

=============================== ========= ========= ======== ========== ============
Stage                           Setup ps  TNS ps    Hold ps  Hold cells Clock slew ps
=============================== ========= ========= ======== ========== ============
clock tree and repair           -26.2     -66.0     +9.7     3.04%      81.9
global route after repair       -16.3     -20.6     +10.0    4.20%      98.0
detailed route (extracted)      -56.1     -5,091.4  -10.5    4.20%      83.3
first ECO (extracted)           -53.4     -5,040.2  +1.5     4.20%      83.3
trim at 10 threads, final       -15.2     -47.2     -19.0    4.29%      83.8
trim at 4 threads, final        -15.7     -45.3     +4.0     \-         \-
=============================== ========= ========= ======== ========== ============

Stage times (``logs/*.time``): tree 197 s, its repair 295 s, shift pass 97 s,
global route 504 s, detailed route 1,403 s, first ECO 987 s, shift list 85 s,
trim 855 s, final 367 s.

The tree stage read the port registers at -53.3 to +102.6 ps about the mean
of all registers (957.3 ps, placement estimates, SS) and -47.3 to +55.6 ps
after two rounds that moved 41 leaves. Routed, the combiner's output
registers (``l2w_data``, ``l2w_strb``, ``l2w_addr``, 200 registers) still came
+49 to +67 ps after the mean at SS and +26 to +43 ps at FF; every other port
register lay within -40 to +17 ps at SS.

The trim
--------

- Shift hold: 35 endpoints listed under 8 ps at SS (worst
  ``u_core_control.clear_color[6]``, -16.7 ps), every copy of the phase 0 gate
  on ``shift_top``; a delay cell at each of them.
- Port registers: 66 registers moved to another leaf of their gating inside
  that leaf's extent; the flow's estimate went from 140 to 113 outside 50 ps.
  No clock gate could take an earlier clock: the output registers' setup
  (-7 ps and less at SS) and their hold to the ports refuse it.
- Slew: a buffer halfway along each wire over the flow's 290 ps.
- Hold and setup repair. The first attempt at 10 ps of hold margin (83
  endpoints) ended its detailed route with 100 violations after a DRT-1231
  retry and stopped (FLW-0593). At 5 ps it routed clean (10 threads), but its
  setup repair left way 0's SRAM input ``wd_in[3]`` at -19.0 ps of hold at FF
  in sign-off (``build/signoff_top33_timing``). The trim now repairs hold again
  after the setup repair. That version ran at 4 threads in a scratch folder
  (8 endpoints repaired after the setup repair), with its final stage and GDS
  (-15.7 ps setup and +4.0 ps hold in the flow); it is the layout judged
  below and in the picture. The build folder's own ``9_1_trim`` is the
  10-thread run before that change, so ``make gds-top`` reruns the trim.

Sign-off
--------

Two partial runs on that layout, ``-D stage=9_final_b``: ``--only timing -j 7
--out build/signoff_top33b_timing`` and ``--only layout,decks -j 4 --out
build/signoff_top33b_layout``. Not a whole run.

.. code-block:: text

   setup/func/SS: -0.015742 ns, u_meta_cache.u_tag_sram.u_macro/rd_out[23] to u_meta_cache.g_mshr[2].u_entry_gate.u_icg/ENA; 6 of 17887 endpoints miss
   port_skew/func/SS/clk: 0.064715 ns (at most 0.05), l2w_strb[5]$_DFF_P_/CLK at 0.8972, mean 0.8324; 126 of 675 port registers over
   port_skew/func/TT/clk: 0.051618 ns, l2w_last$_SDFFE_PN0P_/CLK at 0.642, mean 0.5904; 1 of 675 over
   slew/func/TT (clocks): 74.164 ps (at most 60), u_steering.g_lane[0].b_data_n[118]$_DFF_P_/CLK; 26 of 8129 pins over

Against run 31: hold passes in both modes at every corner (worst +1.8 ps;
shift was -17.4 ps at SS), data slew passes (was one pin at 411.5 ps), port
skew at FF passes, the worst port register at SS is 64.7 ps from the mean
(134.3 ps), at TT 51.6 ps (98.9 ps). Setup at SS is -15.7 ps (-12.9 ps) and
clock slew at TT 74.2 ps (71.2 ps). The layout part passes placement, LVS,
grid, routing, macros, IR (1.177%) and DRC. Its power figure, 30.20 mW, is
wrong: this worktree's build folder had no slice sign-off run, so each slice
counted with 0 mW (run 31: 232.21 mW with 50.47 mW a slice); IR is read as
1.177% against 1.178% on run 31.

Not run on this layout: a whole sign-off, ``make flat-timing`` (stopped to
free cores), ``make sim-scan``, ``make sim-workload``, ``make ir-shift``,
``make check-cells`` and ``make handoff``. Their figures in the documents are
still those of run 31.
