# Carrollton-ROP

Carrollton-ROP is the variable-rate-shading compressed color writer of one GPU
render backend. It takes two coarse-pixel fragments a cycle, keeps per-block
compression state (clear, constant, plane, uncompressed) in a two-way metadata
cache, expands and merges fragments into 4x4-pixel, 4x MSAA blocks, and writes
finished blocks to the L2 over one 256-bit credit channel. It is built in ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) as four identical color slices (`rop_slice`,
hardened once, placed four times) under a top (`rop_top`), with 35 SRAMs, and
is signed off in functional mode and in staggered scan shift.

![rop_top, final layout](runs/rop_top_final.png)

The picture is the top's final layout (top run 25 of the rebuild, drawn by
`flow/common/picture.py` from `9_final.odb`: the detailed route of run 23
with its final stages, `9_1_fix` and `9_final`, as runs 16 to 19 before it): the four
slices in one row along the north edge with 9.94 um channels, the top's logic
in the band below them, densest under the spine, and the cache's three SRAMs in
a row at the bottom of the spine. One slice after detailed routing is
`runs/rop_slice_route.png`: its eight tile-buffer banks stand in two columns
along the west and east edges with their pins turned to the merge datapath
between them.

## Status

Both levels are built from the committed flow at 68c12b2 (slice runs 14 to
18, top runs 20 to 25 in `runs/runs.rst`), routed with no router violation,
filled and streamed to GDS, and each level's final layout is judged by a
whole sign-off run that ended: the slice's (`build/signoff_slice_final2`,
slice run 18) and the top's (`build/signoff_top_rebuild`, top run 25, 8,788
s), both with `--record` into `runs/signoff.csv`. The design is **not signed
off**: setup, hold, slew, capacitance, clock slew, port skew, IR drop and
one DRC rule (V1.M1.EN.1) are missed at the top, hold, IR drop and the cell
count at the slice, and ECO rounds on the routed databases
did not finish clean. Every miss is a row in `signoff/pending` with its
figure, and the open items stand below. The rebuild repeated the earlier
build (slice run 12, top run 19) stage for stage, the top's detailed route
violation for violation.

**RTL freeze** is declared at commit 97e65a9. Measured outlines: `rop_slice`
die 135.216 x 136.080 um (53.0% at floorplan); `rop_top` die 583.20 x
291.60 um (2:1), slices in one row with 9.94 um channels. From here an RTL
change needs a reason from a report, a review finding or a failing test.

## Targets and results

Figures are from the RTL of 97e65a9 unless a row says otherwise; run numbers
are those of `runs/runs.rst`. Figures before routing use estimated
parasitics, and all rest on typical-only SRAM views, so they are estimates,
not sign-off figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup | met at SS, 5% OCV, 30 ps | slice +10.3 ps on the rebuilt final layout with extracted parasitics (+11.3 ps on run 12); top -43.2 ps at SS in the whole run on its final layout (12 of 17,886 endpoints; -58.0 ps before the final stage's SLVT swap); `make flat-timing` on both final databases -395.0 ps at SS from the top's configuration registers into the slices' `clear_color` registers (one inverter drives four slices' pins; 1,221 ps of slew at slice 0's input delay cell, which the slice's views, with a scalar setup constraint and no slew limit, do not show) | slice 18, top 25 (`signoff_top_rebuild`), flat-timing on slice 18 and top 25 |
| Hold | met at SS and FF in both modes | slice -6.5 ps at FF on the rebuilt final layout in sign-off (32 scan paths in the open-block table; -7.4 ps on run 12); top -44.8 ps at SS, -40.7 ps at TT and -44.5 ps at FF in the whole run on its final layout (shift-register pairs in the input stage and combiner whose capture clock comes 100 ps and more late); `make flat-timing` -42.1 ps at SS and -26.5 ps at FF, slice to top into the combiner's pin registers | slice 18, top 25 (`signoff_top_rebuild`), flat-timing on slice 18 and top 25 |
| Shift timing | met | top, whole run on its final layout: setup met; hold -44.8 ps at SS on the same register pairs as in func; `rst_n` is held high in shift and the APB budget is 2 ns of the 5 ns period, as the integration notes give the tester; `make flat-timing`: worst `scan_en` delay 4,335.7 ps at SS through the buffers in series, against the scan simulation's 2 ns stand-in | top 25 (`signoff_top_rebuild`) |
| Hold buffers | under 8% of cell area | slice 5.28% (4,067 delay cells); top 7.99% (4,946 cells) on the rebuilt final databases (`make check-cells`) | slice 18, top 25 |
| SLVT | at most 25% of cells | slice 0.01%; top 4.74% (1,810 of 38,152 cells, 946 of them from the final stage's swap) on the rebuilt final databases (`make check-cells`) | slice 18, top 25 |
| Clock slew | at most 60 ps at typical | slice 39.3 ps at TT on the rebuilt final layout (46.8 at SS; run 12 read 56.0 at TT); top 162.3 ps at TT in the whole run on its final layout (45 of 8,129 pins over), at the combiner's entry registers; the top's port skew is 127.7 ps at SS against 50 ps | slice 18, top 25 (`signoff_top_rebuild`) |
| Cells | about 121,000 (26,000 a slice, 17,000 top), at most 1.5 times | slice 40,721 after synthesis, buffers and ties aside, against 39,000 (fails); top passes the size check on its final layout | `signoff_slice_final2`, `signoff_top_rebuild` |
| SRAMs | 35 | 35: 8 `fakeram7_128x64` a slice, 1 `fakeram7_256x34` and 2 `fakeram_256x64` at the top | |
| `DECOMP_LANES` | 8 or 16 | 16 | |
| Throughput | at least 95% of 1.9 fragments a cycle | 1,940 fragments a kcycle (1.02 of the target) | bench `test=workload,seed=1` |
| Slice bound | plain fragment within 8 cycles | RTL assertion holds in every run; `MAX_WAIT` 39 in the workload | bench |
| Metadata hit | within 6 cycles | RTL assertion holds in every run | bench |
| Scan | 16 chains a slice, 8 at the top, within 2% | slice 16 chains of 634 to 635 flops (0.16%); top 8 of 1,014 to 1,015 (0.10%); `make check-floorplan` 37 of 37 on both rebuilt final layouts | slice 18, top 25 |
| Scan shift simulation | passes through every chain on the final netlists | passes at both levels on the rebuilt final netlists: slice 16 chains (280 s); top with all four slices, 72 chains of 634 to 1,015 flops, shift, capture and shift, `scan_en` probed at 216 flops (2,332 s) | `make sim-scan` on slice run 18 and top run 25 |
| Routing | slice M1 to M6, top M1 to M7 | slice: no violation after seven passes (4 hours at 10 threads), M2 and M3 held back at global route, and after eight in the rebuild (3 hours 58 minutes, slice run 17); top: no violation after eight passes (47.5 minutes at 10 threads), signal wires up to M7, then the final stage routed again the 89 nets that ran over the slices' east strips (0 violations after four passes, 28 minutes at 12 threads); the top's ECO round left 650 violations and is not in the chain to GDS; the rebuild repeated the top's route and final stages (top runs 23 and 24), and sign-off's routing check passes on both rebuilt final layouts | slice 11 and 17, top 16, 17, 18, 23 and 24; `signoff_slice_final2`, `signoff_top_rebuild` |
| IR drop | 3% a rail at 1.25 times the higher workload; 2.0% top, 0.4% slice | slice 0.548% VDD and 0.532% VSS at the functional workload on its final layout in sign-off (fails the 0.4% share, at the south banks); top 2.912% VDD and 2.008% VSS in sign-off on its final layout (fails the 2.0% share, in slices 3 and 0); `make ir-shift` on the rebuilt final databases fails every share: scaled to 1.25 times the func workload (estimated activity; slice 54.4 mW, top 254.2 mW), slice 1.139% VDD and 1.314% VSS, top 5.664% VDD and 3.849% VSS, totals 5.664% and 3.993% against 3.0%; the top's func drop is 3.143% VDD before scaling | slice 18, top 25 (`signoff_top_rebuild`), `make ir-shift` on slice 18 and top 25 |
| Mutants | 85% of 30, 70% of 20 in control | slice 26/30 and 18/20; top 26/30 and 16/20 (default draw); the mutants check passes in both whole runs on the rebuilt final layouts | bench of 55357b5; CI dry runs of 0cb10c8 and d789415; `signoff_slice_final`, `signoff_slice_final2`, `signoff_top_rebuild` (pass) |
| Coverage | 90% of lines and branches | passes at both levels | `signoff_slice_final`, `signoff_top_cts`, `signoff_slice_final2`, `signoff_top_rebuild`, CI dry runs |
| Sign-off | SIGNOFF PASS at every level | not reached. Slice, rebuilt final layout (`build/signoff_slice_final2`, slice run 18, recorded in `runs/signoff.csv`): `SIGNOFF OPEN`, 24 checks pass, DRC (on a sample of 40 of 196 windows), LVS, routing and electrical among them; open under their pending rows: hold -6.5 ps at FF on 32 scan paths, IR drop 0.548% against 0.4%, and size (the same figures as the first run on run 18, `build/signoff_slice_rebuild`). Top, rebuilt final layout (`build/signoff_top_rebuild`, top run 25, 8,788 s, recorded): `SIGNOFF FAIL`, 21 checks pass, LVS among them, and routing passes every item but its stale pending row; open under their rows: slack (setup -43.2 ps at SS, hold -44.8 ps at SS in both modes), electrical (slew at 639 pins at SS, capacitance at 4), clocks (slew 162.3 ps at TT, port skew 127.7 ps at SS), macros (the slice abstract in the database is the global route's), IR (2.912% VDD, 2.008% VSS); DRC fails on V1.M1.EN.1 (31 markers in the spine, each a grid via that the router took for a signal at the end of an M1 pin, on a sample of 354 of 1,770 windows); levels, routing and record failed only on pending rows that nothing failed under any longer (removed since; levels now reads the slice's verdict as open). `runs/rop_top_final.rst` gives the run | slice 18, top 25 |

## Closed and open

Closed: the specification and interface notes, the Murphi models (`make
model`), the RTL of both levels with every bench run passing, coverage and
mutants at both levels, scan stitching at both levels, the clock trees and
post-tree repair, the route of both levels to GDS with no router violation,
a whole sign-off run on the slice's final layout, and the project's own
scripts (`make sim-scan`, `make flat-timing`, `make check-cells`, `make
ir-shift`, `make sim-reset4`, `make check-floorplan`), each failing on its bad
inputs in `tests/cases`.

Open:

- ECO on the routed databases. The top's round (`make eco-top`, top run 17)
  repaired setup to -17.2 ps and hold to -0.7 ps on the extracted parasitics,
  but its router left 650 violations in the spine, where the 889 new buffers
  went, and reroutes most of the top each time (about 35 minutes a try at 10
  threads). The slice's round (`make eco-slice`) needs about 100 minutes a
  router pass at 4 threads and was stopped in its second pass. Neither is in
  the chain to GDS; the next try puts fewer cells into the spine (hold repair
  at FF only, no slew margin) and runs the slice's at 10 threads.
- Slice misses on its rebuilt final layout (slice run 18): hold -6.5 ps at
  FF on 32 scan paths, IR drop 0.548% at the south banks against the 0.4%
  share (a change of the grid), and the cell count 4% over the 1.5 times
  bar. The slew pins and the M4 spot of run 12 are gone in the rebuild; the
  top's runs 18 to 19 and their sign-off run were made on run 12.
- Top on its final layout (top run 25, as run 19): setup -43.2 ps at 12
  endpoints that the final stage's SLVT swap could not mend, hold -44.8 ps
  (the registers' clock arrivals spread over 273 ps at SS), clock slew 162.3
  ps at TT against 60 ps and port skew 127.7 ps at SS against 50 ps (a new
  clock tree), slew at 639 pins and capacitance at 4 (a routed ECO), IR drop
  2.912% against the 2.0% share (a change of the grid), the slice abstract in
  the database (the global route's), and 31 V1.M1.EN.1 markers: each the
  cut of the grid's generated single-cut rail via (`add_pdn_connect` M1 to
  M2 at a 5.4 um cut pitch), which the top's router also took for 14,042
  signal connections, at the very end of an 18 nm M1 pin (29 on clock gates'
  `ENA` pins); the slice's router used only the kit's `VIA12`. The fix is in
  the top's grid and needs a new route; `VIA12` itself does not fit the 18
  nm rails (tried on the floorplan, `runs/rop_top_final.rst`).
- `make ir-floorplan` stops on the top's share: 2.16% VDD at slice 3's
  middle on the rebuilt floorplan, where its first run gave 1.67%; the cause
  of the rise was not found (`runs/rop_top_ir_floorplan.rst`). `make top`
  stops there after the GDS.
- `make flat-timing` on the rebuilt final databases: setup -395.0 ps at SS
  from the top's configuration registers into the slices' `clear_color`
  registers. One top inverter drives four slices' pins on one 130 fF net,
  whose slew at slice 0's input delay cell is 1,221 ps; the slice's views
  give the pin a scalar setup constraint and no slew limit, so the top's
  flow and sign-off do not see it. Hold from the slices into the combiner's
  pin registers (-42.1 ps at SS).
- The worst `scan_en` delay through 34 buffers in series at the top, against
  the scan simulation's 2 ns stand-in.
- Causes that the top's final stages mend on the routed database and that a
  build of the top from its floorplan should not have: the top is built on the
  slice abstract from the slice's global route, which leaves the slices' east
  strips open (the final stage blocks them and routes the nets there again),
  and the top's channel supply stripes reach into the slices (the final stage
  cuts them back). The stitching now names the scan port buffers without
  brackets (`scan_in_0_buffer`); the final stage's renaming remains for
  databases stitched before.

## Test command

`make ci` runs, in order: the testbench's self-test, the slice's flow
through placement with its scan chains (which stops on an unconstrained
endpoint, an SDC name that matches nothing, an illegal macro or an open
supply pin), `signoff run --early` on the slice's placed database and on the
top's synthesized netlist, the floorplan and scan target check, the slice
views, the four-state reset simulation, and the bad inputs of every check
that the project writes. Beside these, `signoff run --only
lock,design,bench,coverage,mutants` runs on both levels. It ends with `N
passed, N failed`. `.ci/run` installs what it needs and calls it. A dry run of
`.ci/run` on a clean clone with an empty HOME passed 16 of 16 steps in about
26 minutes (at 0cb10c8), most of it the top's mutants beside the flow. A
second one, at d789415 with the scan simulation's capture period and the
`scan_en` delay check in the self-tests, passed 16 of 16 in 47.5 minutes at
the lowest priority beside a detailed route on 10 threads. A third, at
85fa0a9 (ECO stages added), passed 16 of 16 in 74 minutes at the lowest
priority beside the two ECO rounds, and a fourth, at 0ae6c46 (the scan
tracer's tied-SI rule), 16 of 16 in about 27 minutes beside the top's sign-off
run. A fifth, at f7108b6 (the top's final stages), passed 16 of 16 in about
35 minutes at the lowest priority beside the top's sign-off run, and a
sixth, at de9b197 (the stitching's port buffer names), 16 of 16 in 36
minutes beside the slice's flow. A seventh, at 25669c2 (the pending list of
the top's whole run on the rebuild), passed 16 of 16 in 2,266 s with
nothing beside it.

Other targets: `make slice` and `make top` (each through GDS; the top needs the slice's
global route and final layout first, and `make top` ends with `make
ir-floorplan`, which fails, above), the stages of each
level (`make cts-slice`, `make grt-slice`, `make route-slice`, `make
final-slice`, `make cts-top`, `make groute-top`, `make route-top`, `make
final-top`, `make gds-top`), the ECO rounds beside the flow (`make eco-slice`, `make eco-top`), `make
ir-floorplan`, `make model` (the Murphi models, outside CI; needs `rumur`),
`make check-floorplan`, `make sim-reset4`, `make sim-scan`, `make
flat-timing`, `make check-cells`, `make ir-shift`.


## Tools

The project needs the installed `signoff` command, which is the sign-off of
record: only its `SIGNOFF PASS` counts as signed off. The flow uses Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts where it lies (`$FLOW_HOME/platforms/asap7`);
no kit file is copied into the repository.

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file (`common/` wrappers and package,
  `slice/`, `top/`, `macros/` models of the three SRAM macros)
- `tb/`: reference model and the self-checking top-level testbench
- `model/`: Murphi models of the slice-to-cache protocol and the slice pipeline
- `constraints/`: SDC by level and mode (`func`, `shift`, and the flow's own)
- `flow/`: Yosys and OpenROAD scripts, one per stage
- `scripts/`: the project's own checks and the CI step list
- `signoff/`: sign-off configurations, locked limits and the pending list
- `doc/`: the plan, interfaces and registers, integration notes, models,
  design review table
- `runs/`: the table of runs and the record of each run that decided something
