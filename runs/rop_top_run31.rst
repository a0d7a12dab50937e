Top run 31: ring and owner clocks, tie cells, leaf splits, port registers, slice bank vias
=========================================================================================

Top run 31 is the top's flow from global placement (``make gds-top
THREADS=10``, commit 0e10a58) on the views of slice run 22, whose final stage
was run again at de520d7. Its layout picture is ``rop_top_run31.png``.

Causes and fixes
----------------

- DRC M4.W.3 (1,879 markers on run 30). The slice grid's M4-M5 vias on the
  banks' M4 pins took the pins' full height of 96 nm, an even multiple of the
  M4 width. The banks have no layout, so at the top these pads stand alone in
  the GDS, while the slice's own DRC takes each bank as a black box. The
  slice's final stage now gives those 3,360 vias a 72 nm pad inside the pin. A
  probe of the rule alone on the slice GDS found 6,720 edges on run 22's
  stream and none after. The slice's views did not change (the LEF and the
  three Liberty files are byte for byte the same), and its whole sign-off
  passed again (build/signoff_slice22c, then build/signoff_slice22d with the
  slice bench at 6b82dfc: SIGNOFF PASS rop_slice).
- Shift setup (-88.0 ps on run 30, the phase ring into a phase gate's
  enable). The ring's five registers now take phase gate 0's clock through a
  buffer of their own, at 447.5 ps at the tree stage, not as sinks of the
  register tree at about 995 ps.
- Func setup (-29.6 ps on run 30, ``u_combiner.owner[0]`` into an entry
  gate's enable). The owner and lock registers take the clock two buffers
  above their leaf (904.7 ps at the tree stage).
- Slew at the phase 0 gate copies' SE pins (1,773 ps on run 30). The tree
  builder copies a gate with its tie input, so one TIELO drove three SE pins
  about 400 um apart. ``repair_tie_fanout`` now runs after the tree (23 TIELO
  and 26 TIEHI cells). The flow's SDC also repairs slew to 290 ps.
- Clock slew (120.4 ps at TT on run 30). A leaf whose registers span more than
  50 um is split into pieces of at most 40 um, each driven by a copy of the
  leaf's buffer on the same net (11 leaves).
- Port registers. Each leaf's port registers that sit more than 15 ps ahead of
  the mean take a buffer of their own, in groups of at most 8 within 20 um.
  The tree stage read -68.7 to +40.0 ps about the mean before and -25.1 to
  +17.7 ps after (placement estimates, SS).

Stage figures (func, setup at SS, hold at FF, flow reports)
----------------------------------------------------------

=============================== ========= ========= ======== ========== ============
Stage                           Setup ps  TNS ps    Hold ps  Hold cells Clock slew ps
=============================== ========= ========= ======== ========== ============
clock tree and repair           -20.3     -174.8    -6.4     3.02%      81.9
global route after repair       -27.3     -83.8     +10.0    3.93%      89.5
detailed route (extracted)      -52.0     -3,691.5  -14.6    3.93%      81.3
ECO and final (extracted)       -12.9     -25.4     -1.2     4.05%      81.3
=============================== ========= ========= ======== ========== ============

Stage times (``logs/*.time``, 10 threads): global placement 255 s, placement 97 s, clock tree 184 s, its repair 294 s, shift pass 99 s, global route 537 s, detailed route 1,308 s, ECO 838 s, final 194 s, 65 minutes in all with extraction and GDS.

The final stage swapped 492 cells to SLVT (3.91% of the top's cells); 7
endpoints still fail at SS. The ECO's setup repair stopped again with
RSZ-0074 (net20720, FLW-0498).

Sign-off
--------

Two partial runs beside each other, not a whole run: ``--only timing -j 8
--out build/signoff_top31_timing`` (1,907 s) and ``--only layout,decks -j 6
--out build/signoff_top31_layout`` (2,916 s). The layout part passes every
check (placement, LVS, grid, power 232.21 mW, IR, macros, routing and DRC, on
354 of 1,770 windows); its only failure is the pending M4.W.3 row, which
nothing fails any more. The timing part:

.. code-block:: text

   setup/func/SS: -0.012862 ns, u_combiner.g_slice[3].count$_SDFF_PN0_/QN to u_combiner.g_slice[3].g_entry[0].u_entry_gate.u_icg/ENA; 7 of 17887 endpoints miss
   hold/func/FF: -0.000323 ns, l2w_credit to l2_credit_return$_SDFF_PN0_/D; 1 of 17882 endpoints miss
   hold/shift/SS: -0.017364 ns, cfg_hold_clear_color[6]$_SDFFE_PN0P_/QN to u_core_control.clear_color[6]$_SDFFE_PN0P_/D; 32 of 17955 endpoints miss
   port_skew/func/SS/clk: 0.13434 ns (at most 0.05), l2w_valid_q$_SDFF_PN0_/CLK at 0.9832, mean 0.8489; 126 of 675 port registers over
   port_skew/func/TT/clk: 0.098901 ns, l2w_valid_q at 0.7021, mean 0.6032; 2 of 675 over
   slew/func/TT (clocks): 71.243 ps (at most 60), u_steering.g_lane[0].b_data_n[118]$_DFF_P_/CLK; 21 of 8129 pins over
   slew/func/SS (data): 1 pins over; worst _30194_/B 0.4115 ns (at most 0.32)

Shift setup now passes, and so do the slew at the gate copies and DRC. Setup
in func is the same class of path as before, now from the slice FIFO's count
rather than the owner. Two things got worse. Hold in shift misses on the APB
registers into core registers (passed on run 30), paths that only shift times
on one clock and that the flow repairs only at the tree stage, on placement
estimates. Port skew at SS rose from 63.6 to 134.3 ps: the balancing at the
tree read the port registers on placement estimates, it missed registers that
also drive internal logic (``l2w_valid_q``), and the ungated register tree,
behind seven delay buffers, comes out later at SS than the gated input stage
once routed.

Other checks on these netlists
------------------------------

``make sim-scan`` passes at both levels on slice run 22 and top run 31: the
slice's 16 chains (634 to 635 flops, 146 s) and the top's 72 chains with all
four slices (634 to 1,015 flops, shift, capture and shift, 1,091 s).

ECO rounds on the routed database (tried, not landed)
-----------------------------------------------------

Two trials ran from run 31's routed database in a scratch worktree; neither
landed. The first split the ECO into three rounds, each on parasitics
extracted after the one before: a clock round that gave early port registers
a buffer of their own and moved the launching registers of failing gate
enables one level up the tree (666 port registers read 890.7 to 972.8 ps at
SS in the flow, mean 930.6 ps; 33 buffers, 3 registers moved), the functional
repair, and a hold repair with the shift constraints (177 endpoints, worst
-323.7 ps, 16 buffers and 5 resized cells). The final stage read -1,065.3 ps
of setup at SS with 129 failing endpoints. The second trial left out the
clock round and gave -1,066.0 ps, so the shift round is the cause: it chained
about ten HB4 delay cells on ``u_meta_cache.mshr_issue_ptr[0]`` into
``md_req_addr[7]``. In the flow's shift view the registers behind the tree
builder's copies of the phase 0 gate keep ``clk`` (the same reading as flat
timing's), so the repair saw hold misses of up to -323.7 ps that sign-off
does not, and the shift period left it no setup guard. Two lessons stand: the
flow's port register arrivals at SS (a spread of 82 ps) do not match
sign-off's (190 ps on the same layout), and a shift hold repair needs the
shift clock on every copy of the phase gates and a guard on functional setup.

``make flat-timing`` on the same two layouts (both netlists, parasitics
extracted for the top and for every slice copy) agrees with the top's
sign-off on the views in func: setup -12.9 ps and hold +8.0 ps at SS, hold
-0.7 ps at FF (sign-off -0.3 ps). Across the slice boundary its worst slacks
are 34.6 ps of setup at SS and 4.2 ps of hold at FF. In shift the check reads
hold -17.4 ps at SS, as sign-off does, and -4.0 ps at FF at
``u_slice0/u_table.g_slot[21].written_value[36]_reg/SI``, which sign-off on
the views does not see. Its shift setup (-1,878.5 ps at SS, ``md_req_addr[31]``
into ``scan_out[7]``) is the check's own reading: the registers behind the
tree builder's copies of the phase 0 gate are timed on ``clk`` there, where
sign-off times them on ``shift_top``. ``scan_en`` reaches its 49,270 SE pins
within 1,078.1 ps at SS (712.2 ps at FF), against the 1.5 ns budget.
