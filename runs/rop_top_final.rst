Top: final stages on the routed database
========================================

Top runs 18 and 19 take the detailed route of top run 16 (``8_route.odb``,
RTL 97e65a9) to the database that the GDS, the picture, the project's checks
and sign-off judge. Run 18 is ``9_1_fix`` (``flow/top/fix.tcl``, commit
31b5ad8), run 19 is ``9_final`` (``flow/top/final.tcl``, commit 5b1fa9f);
``make gds-top`` runs both, with the extraction between them.

What the whole sign-off run on run 16 found
-------------------------------------------

- Power and IR stopped with an error, ``instance scan_in\[0\]_buffer:A not
  found``, and parasitics missed 32 scan port nets: the stitching names the
  port buffers after their port, ``scan_in[0]_buffer``, with unescaped
  brackets.
- LVS found one short, VDD to net17238, net17434 and net17453. Reading the
  three nets' wires in the DEF and the GDS around them showed the cause:
  they ran on M3 and M5 at x 284.7 to 285.9 um, inside slice 1's outline,
  over slice wires on M3 to M6 that the slice's detailed route drew beyond
  its core. The top was routed against the abstract written from the slice's
  global route, which obstructs M1 to M6 only over the core (x 2.160 to
  133.056 um of the slice); the abstract from the slice's final layout
  obstructs up to 134.723 um. The slice's wires there tied the three top
  nets to a slice M6 wire that a top VDD stripe overlapped.

Run 18: names and the slices' east strips (``9_1_fix``)
-------------------------------------------------------

``flow/top/margin_nets.py`` compares the two abstracts and lists the strip
between them (133.056 to 134.723 um of each slice, full height, M1 to M6) and
every top net with a wire or via within 0.06 um of one: 24 strips on 4
slices, 89 nets. The stage renames the port buffers and their nets
(``scan_in_0_buffer``, ``scan_in_0_chain``, ...), blocks the strips, removes
the fill, destroys the 89 nets' wires, routes them globally alone and
detail-routes the top (12 threads):

.. code-block:: text

   [INFO FLW-0522] 32 instances and nets renamed
   [INFO FLW-0527] 24 strips blocked, 89 nets to route again
   [INFO DRT-0199]   Number of violations = 2792.
   [INFO DRT-0199]   Number of violations = 56.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 2775575 filler instances.
   9_1_fix 1691.70 s 16964060 kB

The same listing on run 18's DEF leaves 3 nets within reach of a strip, all
M2 wires at y 149.535 um, 45 nm below the slices' lower edge, outside the
strips. The extracted SPEF names ``scan_in_0_buffer`` and the other port
buffers.

Run 19: supply stripes and SLVT swap (``9_final``)
--------------------------------------------------

The GDS of run 18 still showed top metal in the strips: the top's M6 channel
stripes begin 0.1 to 1.1 um inside the slice to their west, and in slices 0
and 1 a VDD stripe overlapped a slice signal wire on M6 (slice 1: y 207.18
um, x 285.308 to 285.772 um). With no top net on that wire any longer, the
LVS trace, which stops at the slice's pins, cannot see it. The stage cuts
supply shapes and vias on the strips' layers back to 0.1 um beyond each
strip's outer edge; each cut stripe keeps its other vias to M7:

.. code-block:: text

   [INFO FLW-0536] removed 50: VDD M6-M7 x 431108-431652
   [INFO FLW-0536] removed 50: VDD M6-M7 x 285308-285852
   [INFO FLW-0536] removed 50: VDD M6-M7 x 139508-140052
   [INFO FLW-0536] removed 25: VSS M6-M7 x 574700-574754
   [INFO FLW-0536] removed 25: VSS M6-M7 x 574701-574755
   [INFO FLW-0534] supply shapes over the slices' strips: 100 cut back, 200 removed

A search of run 19's GDS (KLayout, M1 to M6 and their vias, each slice's
strip widened to 132.9 to 135.3 um) finds no top shape overlapping a slice
shape, apart from 25 top vias on slice 3's own supply pins, which end at the
strip's inner edge.

Then cells on failing setup paths at SS take the SLVT cell of the same
outline, where their outputs keep 15 ps of hold slack, on run 18's extracted
parasitics, the flow's constraints and the slice's final views
(``reports/vt_before.rpt``, ``reports/vt_after.rpt``, SS and FF loaded
together):

.. code-block:: text

   [INFO FLW-0540] 864 SLVT of 38105 core cells before the swap
   [INFO FLW-0542] round 0: 317 failing endpoints at SS, WNS -43.2 ps after 931 cells swapped
   [INFO FLW-0542] round 1: 14 failing endpoints at SS, WNS -43.2 ps after 8 cells swapped
   [INFO FLW-0542] round 2: 13 failing endpoints at SS, WNS -43.2 ps after 2 cells swapped
   [INFO FLW-0542] round 3: 12 failing endpoints at SS, WNS -43.2 ps after 0 cells swapped
   [INFO FLW-0543] 941 cells swapped to SLVT, 14 refused for hold, 1805 SLVT of 38105
   before: setup WNS -64.1 ps, TNS -4653.0 ps; hold WNS -45.0 ps, TNS -2050.7 ps
   after:  setup WNS -43.2 ps, TNS -180.8 ps;  hold WNS -45.0 ps, TNS -2050.7 ps
   9_final 958.86 s 5334380 kB

The twelve endpoints left have no cell that the swap may take. Hold, the
clock tree (arrivals 856.3 to 1,129.7 ps at SS, clock pin slew 181.4 ps) and
slew are as in run 16.

Left for the next build of the top from its floorplan
-----------------------------------------------------

These stages mend the routed database; the causes stand upstream and are
not changed, since changing them rebuilds the top: the stitching's port
buffer names (``flow/top/stitch.tcl``), the abstract of the slice's global
route that leaves the east strip open (the top is built on it), and the
channel stripes that reach into the slices (``flow/top/pdn.tcl``).

Whole sign-off run on run 19
----------------------------

``signoff run signoff/rop_top.toml --record -j 12 --out
build/signoff_top_9final`` on run 19's database and GDS (commit 5b1fa9f).
It was stopped after 8,000 s, while the routing check's tiles were still
running, when the machine that held it was replaced; its folder went with
that machine, so it has no record row and the figures below are those read
from its report while it ran. The checks that had ended:

- Pass (or fail only on a stale pending row, since removed): lock, size,
  structure, design, equiv, bench, coverage, gatesim, rtl, mutants, grid,
  placement, corners, constrained, sdc, parasitics, power, crossings and LVS.
  LVS no longer finds the short of the run on top run 16, and power and the
  parasitics read the renamed scan port buffers.
- slack: setup -43.2 ps at SS in func (12 of 17,886 endpoints, worst
  ``u_combiner.owner[0]`` to the enable of ``g_slice[0].g_entry[0]``'s clock
  gate); hold in func -45.0 ps at SS (119 endpoints), -40.7 ps at TT (104),
  -44.6 ps at FF (307); hold in shift at the same three corners on the same
  register pairs (99, 83 and 134 endpoints); setup in shift is met.
- electrical: slew over 320 ps at 640 pins at SS (worst ``output460/Y``,
  510.5 ps), 66 at TT (442.1 ps) and 72 at FF (433.2 ps); capacitance at 4
  pins, 27.05 to 27.17 fF against 23.04 fF.
- clocks: port skew 127.7 ps at SS, 79.7 at TT and 55.2 at FF against 50 ps;
  clock slew 162.3 ps at TT in both modes.
- macros: the slice's abstract in the database (from the slice's global
  route) and the one sign-off reads (from its final layout) differ on 12
  obstruction layers.
- ir: VDD 2.913% (20.4 mV, in slice 3 at 509.112, 217.437 um) and VSS 2.009%
  (14.1 mV, in slice 0 at 73.656, 217.053 um) against the top's 2.0% share.
- drc: M4.S.1 at two markers at 336.86, 211.98 um, which is slice 2's own
  known M4 spot (slice 40.504, 62.391 um); V1.M1.EN.1 at 31 markers in the
  spine, such as 285.04, 128.33 um, which were not looked into. The deck
  ran on 354 of the die's 1,770 windows, a sample that ``--seed`` draws
  (as its note says in the slice's run), so other windows were not judged.
- routing, levels and the record had not ended.

Times from the run's start: placement 995 s, slack about 3,600 s, power
5,331 s, macros 5,579 s, clocks 6,571 s, LVS 7,078 s, IR 7,860 s, DRC 7,968 s.

Whole sign-off run on the rebuild (top run 25)
----------------------------------------------

The rebuild from the committed flow at 68c12b2 (top runs 20 to 25, slice runs
14 to 18 in ``runs.rst``) repeated runs 14 to 19 stage for stage. ``signoff
run signoff/rop_top.toml --record -j 12 --out build/signoff_top_rebuild`` on
top run 25's database and GDS, with the rebuilt slice's final views and GDS,
ended after 8,788 s (it shared the machine with the project's own checks
below for its first hour), and wrote the top's 20 figures to
``runs/signoff.csv``. Its verdict, from the report:

.. code-block:: text

   SIGNOFF FAIL rop_top (not signed off): 21 passed; failed: routing, drc,
   levels, record; open: macros, ir, slack, clocks, electrical; not
   applicable: frozen, antenna, rebuilt, faults

- Pass: lock, size, structure, design, equiv, bench, coverage, gatesim, rtl,
  mutants, placement, crossings, power, parasitics, corners, grid, LVS,
  exceptions, constrained, sdc and goals.
- routing passes 6 of 7 items and fails only on its ``:run`` pending row;
  record fails only on its ``:run`` row (the figures were written); drc
  fails on the stale M4.S.1 row (no marker under it with the rebuilt slice)
  and on V1.M1.EN.1; levels fails on its ``:run`` row and on the slice's
  last whole run, whose report said FAIL. The four ``:run`` rows and the
  M4.S.1 row are removed.
- Open, each under its pending row: setup -43.2 ps at SS (12 of 17,886
  endpoints); hold -44.8 ps at SS, -40.7 ps at TT and -44.5 ps at FF in
  both modes on the input stage's and combiner's register pairs; slew at 639
  pins at SS (worst ``output460/Y`` 510.4 ps), 65 at TT and 77 at FF;
  capacitance at 4 pins (27.17 to 27.3 fF against 23.04 fF); port skew
  127.7 ps at SS; clock slew 162.3 ps at TT; the slice's abstract in the
  database (the global route's); IR 2.912% VDD and 2.008% VSS.

.. code-block:: text

   fail setup/func/SS: -0.043245 ns (at least 0), u_combiner.owner[0]$_SDFFE_PN0P_/QN to u_combiner.g_slice[0].g_entry[0].u_entry_gate.u_icg/ENA; 12 of 17886 endpoints miss, by 0.1798 ns in all
   fail hold/func/SS: -0.04483 ns (at least 0), u_input_stage.pin_data[0][116]$_DFF_P_/QN to u_input_stage.g_entry[0].data_n[116]$_DFF_P_/D; 113 of 17881 endpoints miss, by 1.896 ns in all
   fail rule/V1.M1.EN.1: 31 of 'Min. enclosure of V1 by M1 on at least two opposite sides : 5nm & 2nm' at (285.04, 128.33) in rop_top, (278.40, 112.20) in rop_top, (292.54, 123.47) in rop_top and 28 more; stock blocks have none
   note: the deck ran on 354 of the die's 1770 windows; --seed draws others
   fail drop/VDD: 2.9121 % (at most 2), 20.4 mV at u_slice3 (509.112, 217.437)
   fail drop/VSS: 2.0084 % (at most 2), 14.1 mV at u_slice0 (73.656, 217.053)

The V1.M1.EN.1 markers were read against run 25's database: 29 lie on the
``ENA`` pin of an ``ICGx2_ASAP7_75t_R`` clock gate (of the top's 48) and two
on the ``B`` pin of an ``AND2x4`` cell, each an 18 x 18 nm V1 at the very end
of the 18 nm wide M1 pin (``ENA`` of ``u_input_stage.g_entry[1]``'s gate runs
y 128.321 to 128.450 um, the marker 128.322 to 128.340), so M1 does not
reach past the via at that end. One of the two ``AND2x4`` cells was swapped
to SLVT by the final stage and the other was SLVT from the route on, so the
swap is not the cause. The via at every one of the 31 markers is
``via1_2_3348_18_1_1_5400_5400``, a single-cut via that the grid generated
for its M1 to M2 rail connections (``add_pdn_connect -layers {M1 M2}
-cut_pitch 5.4`` in ``flow/top/pdn.tcl``), and the top's router took the
same via for 14,042 signal connections; at the end of an 18 nm pin its M1
leaves the cut unenclosed. The slice's grid connects its rails with
multi-cut arrays, and its router used only the kit's ``VIA12``, whose M1
reaches past the cut (a search of both databases' signal wires with
OpenROAD's Python, run on run 25 and slice run 18). The fix is in the top's
grid and needs the top routed again; it is not made yet. The kit's via
alone does not serve: the grid stage run on the rebuilt floorplan in a
scratch folder with ``-fixed_vias VIA12`` on that connection placed no rail
via at all (PDN-0110 on every rail, then PSM-0069 on VDD), since
``VIA12``'s enclosure does not fit the 18 nm rails. A continuous array, as in
the slice, or a generated via that the router does not take remain to be
tried.
