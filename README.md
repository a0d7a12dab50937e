# Carrollton-ROP

Carrollton-ROP is the variable-rate-shading compressed color writer of one GPU
render backend. It takes two coarse-pixel fragments a cycle, keeps per-block
compression state (clear, constant, plane, uncompressed) in a two-way metadata
cache, expands and merges fragments into 4x4-pixel, 4x MSAA blocks, and writes
finished blocks to the L2 over one 256-bit credit channel. It is built in ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) as four identical color slices (`rop_slice`,
hardened once, placed four times) under a top (`rop_top`), with 35 SRAMs, and
is signed off in functional mode and in staggered scan shift.

![rop_top after detailed routing](runs/rop_top_route.png)

The picture is the top after detailed routing and fill (top run 16): the four
slices in one row along the north edge with 9.94 um channels, the top's logic
in the band below them, densest under the spine, and the cache's three SRAMs in
a row at the bottom of the spine. One slice after detailed routing is
`runs/rop_slice_route.png`: its eight tile-buffer banks stand in two columns
along the west and east edges with their pins turned to the merge datapath
between them.

## Status

Both levels are routed with no violation, filled and streamed to GDS (slice
run 12, top run 16), and a whole sign-off run has judged each level's final
layout (`build/signoff_slice_final`, `build/signoff_top_final`, the latter not
finished at this writing). The design is
**not signed off**: timing and slew are missed at both levels, IR drop at the slice, and
ECO rounds on the routed databases did not finish clean. What is open stands
in `signoff/pending` and below.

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
| Setup | met at SS, 5% OCV, 30 ps | slice +11.3 ps on the final layout with extracted parasitics; top -64.3 ps at SS on its routed database with extracted parasitics and the slice's final views (flow constraints); `make flat-timing` on both final databases -453.4 ps at SS from the top's configuration registers into the slices' `clear_color` registers | slice 12, top 16, flat-timing on the final databases |
| Hold | met at SS and FF in both modes | slice -7.4 ps at FF on the final layout (32 scan paths into the open-block table); top -45.0 ps at FF on its routed database (shift-register pairs in the combiner and cache whose capture clock comes 100 ps and more late); `make flat-timing` -48.0 ps at SS and -44.5 ps at FF, slice to top into the combiner's pin registers | slice 12, top 16, flat-timing on the final databases |
| Shift timing | met | top, whole run on the routed top: setup -41.0 ps at SS (one endpoint, `cfg_clear_color[25]` into slice 0), hold -108.2 ps at SS from `scan_in[0]` into the first flop of its chain; `rst_n` is held high in shift and the APB budget is 2 ns of the 5 ns period, as the integration notes give the tester | top 16 (`signoff_top_final`) |
| Hold buffers | under 8% of cell area | slice 5.34% (4,115 delay cells); top 7.99% (4,946 cells) on the final databases (`make check-cells`) | slice 12, top 16 |
| SLVT | at most 25% of cells | slice 0.01%; top 2.26% on the final databases (`make check-cells`) | slice 12, top 16 |
| Clock slew | at most 60 ps at typical | slice 56.0 ps at TT on the final layout (61.3 at SS); top 162.3 ps at TT in the whole run on its final layout (45 of 8,129 pins over), 181.4 ps at SS in the flow, at the combiner's entry registers; the top's port skew is 127.7 ps at SS against 50 ps | slice 12, top 16 (`signoff_top_final`) |
| Cells | about 121,000 (26,000 a slice, 17,000 top), at most 1.5 times | slice 40,721 after synthesis, buffers and ties aside, against 39,000 (fails); top passes the size check on its final layout | `signoff_slice_final`, `signoff_top_final` |
| SRAMs | 35 | 35: 8 `fakeram7_128x64` a slice, 1 `fakeram7_256x34` and 2 `fakeram_256x64` at the top | |
| `DECOMP_LANES` | 8 or 16 | 16 | |
| Throughput | at least 95% of 1.9 fragments a cycle | 1,940 fragments a kcycle (1.02 of the target) | bench `test=workload,seed=1` |
| Slice bound | plain fragment within 8 cycles | RTL assertion holds in every run; `MAX_WAIT` 39 in the workload | bench |
| Metadata hit | within 6 cycles | RTL assertion holds in every run | bench |
| Scan | 16 chains a slice, 8 at the top, within 2% | slice 16 chains of 634 to 635 flops (0.16%); top 8 of 1,014 to 1,015 (0.10%); `make check-floorplan` 20 of 20 on the slice's final layout and 17 of 17 on the routed top | slice 12, top 16 |
| Scan shift simulation | passes through every chain on the final netlists | passes at both levels on the final netlists: slice 16 chains (295 s); top with all four slices, 72 chains of 634 to 1,015 flops, shift, capture and shift, `scan_en` probed at 216 flops (2,510 s) | `make sim-scan` on slice run 12 and top run 16 |
| Routing | slice M1 to M6, top M1 to M7 | slice: no violation after seven passes (4 hours at 10 threads), M2 and M3 held back at global route; top: no violation after eight passes (47.5 minutes at 10 threads), signal wires up to M7; the top's ECO round left 650 violations and is not in the chain to GDS | slice 11, top 16 and 17 |
| IR drop | 3% a rail at 1.25 times the higher workload; 2.0% top, 0.4% slice | slice 0.548% VDD and 0.532% VSS at the functional workload on its final layout in sign-off (fails the 0.4% share, at the south banks); `make ir-shift` on the final databases fails every share: scaled to 1.25 times the func workload (estimated activity; slice 54.4 mW, top 254.1 mW), slice 1.139% VDD and 1.314% VSS, top 5.655% VDD and 3.849% VSS, totals 5.655% and 3.994% against 3.0%; the top's func drop is 3.143% VDD before scaling. The top's sign-off IR check stops with an error (below) | slice 12 (`signoff_slice_final`), `make ir-shift` on slice 12 and top 16 |
| Mutants | 85% of 30, 70% of 20 in control | slice 26/30 and 18/20; top 26/30 and 16/20 (default draw) | bench of 55357b5; CI dry runs of 0cb10c8 and d789415; slice also `signoff_slice_final` (passes) |
| Coverage | 90% of lines and branches | passes at both levels | `signoff_slice_final`, `signoff_top_cts`, CI dry runs |
| Sign-off | SIGNOFF PASS at every level | not reached. Slice (`build/signoff_slice_final`, recorded in `runs/signoff.csv`): passes DRC, LVS, lock, placement, structure, grid, design, crossings, equiv, macros, bench, coverage, gatesim, mutants and rtl; fails on 2 routing rules at one spot, hold -7.4 ps at FF on 32 scan paths, 7 to 12 slew pins and IR drop 0.548% against 0.4%; size stays open. Top (`build/signoff_top_final`, on its final layout): lock, size, design, structure, equiv, bench, coverage, gatesim, rtl, mutants, placement and grid pass, and sdc, constrained and exceptions fail only on their stale pending rows (now removed); parasitics (32 scan port nets), electrical (slew and capacitance at every corner), slack (setup -64.3 ps at SS, hold -45.0 ps at SS, -108.2 ps in shift) clocks (slew 162.3 ps at TT, port skew 127.7 ps at SS) and LVS (one short, VDD to three signal nets, where the router reported none) fail; power and IR stop with an error (the SPEF cannot be matched to the scan port buffers, which the stitching names `scan_in[k]_buffer` with raw brackets); the run had not finished its other checks (DRC, routing, macros, crossings, levels) when this was written. Every miss is a row in `signoff/pending` | slice 12, top 16 |

## Closed and open

Closed: the specification and interface notes, the Murphi models (`make
model`), the RTL of both levels with every bench run passing, coverage and
mutants at both levels, scan stitching at both levels, the clock trees and
post-tree repair, the route of both levels to GDS with no router violation,
a whole sign-off run on each level's final layout, and the project's own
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
- Slice misses on its final layout: hold -7.4 ps at FF on 32 scan paths, 7 to
  12 slew pins, one spot of two M4 rule violations, IR drop 0.548% at the
  south banks against the 0.4% share (a change of the grid), and the cell
  count 4% over the 1.5 times bar.
- Top timing on its final layout: setup and hold missed (the registers' clock
  arrivals spread over 273 ps at SS), clock slew 181.4 ps at SS against 60 ps
  at TT, shift setup from slice 3 to the combiner's clock gates.
- `make flat-timing` on the final databases: setup -453.4 ps at SS from the
  top's configuration registers into the slices' `clear_color` registers,
  which the slice's timing views do not show (a top inverter drives four
  slices' pins on one 130 fF net, and the slice's input hold buffer then takes
  915 ps); hold from the slices into the combiner's pin registers.
- The worst `scan_en` delay through 34 buffers in series at the top, against
  the scan simulation's 2 ns stand-in.
- The top's scan port buffers are named `scan_in[k]_buffer` and
  `scan_out[k]_buffer` by the stitching, brackets unescaped; sign-off's power
  and IR checks and its parasitics check cannot match the SPEF to them. The
  fix renames them in `flow/top/stitch.tcl`, which rebuilds the top from
  placement.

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
run. Later commits change README, `runs/` and `signoff/pending` only.

Other targets: `make slice` and `make top` (each through GDS; the top needs the slice's
global route and final layout first), the stages of each
level (`make cts-slice`, `make grt-slice`, `make route-slice`, `make
final-slice`, `make cts-top`, `make groute-top`, `make route-top`, `make
gds-top`), the ECO rounds beside the flow (`make eco-slice`, `make eco-top`), `make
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
