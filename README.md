# Carrollton-ROP

Carrollton-ROP is the variable-rate-shading compressed color writer of one GPU
render backend. It takes two coarse-pixel fragments a cycle, keeps per-block
compression state (clear, constant, plane, uncompressed) in a two-way metadata
cache, expands and merges fragments into 4x4-pixel, 4x MSAA blocks, and writes
finished blocks to the L2 over one 256-bit credit channel. It is built in ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) as four identical color slices (`rop_slice`,
hardened once, placed four times) under a top (`rop_top`), with 35 SRAMs, and
is signed off in functional mode and in staggered scan shift.

![rop_slice after detailed routing](runs/rop_slice_route.png)

The picture is one slice after detailed routing and fill: the eight
tile-buffer banks stand in two columns along the west and east edges with
their pins turned to the merge datapath between them, and the M5 and M6
straps of the grid run over the whole block. The top after placement is `runs/rop_top_place.png`.

## Status

The slice is routed with no violation, filled and streamed to GDS (slice run
12), and a whole sign-off run has judged that final layout. The top is
synthesized, scanned, placed, clock-tree built and globally routed with no
overflow, and repaired there, but not yet detail-routed, so it has no GDS and
no whole run on a final layout. The design is **not signed off**. What is open stands in `signoff/pending` and below.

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
| Setup | met at SS, 5% OCV, 30 ps | slice +11.3 ps on the final layout with extracted parasitics; top func -25.6 ps after the tree and -55.3 ps after setup repair at global route, on slice views from the slice's global route | slice 12, top 14 and 15 |
| Hold | met at SS and FF in both modes | slice -7.4 ps at FF on the final layout (32 scan paths into the open-block table); top func +9.7 ps at FF after the tree, -50.7 ps after the hold repair at global route, which stopped short of its margin; boundary top to slice -259 ps at SS in `make flat-timing` on the older tree databases (top balanced to ideal-clock slice views) | slice 12, top 14 and 15, flat-timing on the tree databases |
| Shift timing | met | top -110.4 ps at SS after the tree, from `u_slice3` to a clock gate of the combiner; `rst_n` is held high in shift and the APB budget is 2 ns of the 5 ns period, as the integration notes now give the tester | top 14 |
| Hold buffers | under 8% of cell area | slice 5.34% (4,115 delay cells); top 5.01% after the tree (`make check-cells`), 7.99% after global route | slice 10, top 14 and 15 |
| SLVT | at most 25% of cells | slice 0.01%; top 1.50% after the tree, 2.26% after global route | slice 10, top 14 and 15 |
| Clock slew | at most 60 ps at typical | slice 56.0 ps at TT on the final layout (61.3 at SS); top 159.1 ps at SS after the tree, on the input stage's pin registers along the south edge | slice 12, top 14 |
| Cells | about 121,000 (26,000 a slice, 17,000 top), at most 1.5 times | slice 40,721 after synthesis, buffers and ties aside, against 39,000 (fails); top 23,033 of its own, against 25,500 (passes) | `signoff_slice_final`, `signoff_top_cts` |
| SRAMs | 35 | 35: 8 `fakeram7_128x64` a slice, 1 `fakeram7_256x34` and 2 `fakeram_256x64` at the top | |
| `DECOMP_LANES` | 8 or 16 | 16 | |
| Throughput | at least 95% of 1.9 fragments a cycle | 1,940 fragments a kcycle (1.02 of the target) | bench `test=workload,seed=1` |
| Slice bound | plain fragment within 8 cycles | RTL assertion holds in every run; `MAX_WAIT` 39 in the workload | bench |
| Metadata hit | within 6 cycles | RTL assertion holds in every run | bench |
| Scan | 16 chains a slice, 8 at the top, within 2% | slice 16 chains of 634 to 635 flops (0.16%); top 8 of 1,014 to 1,015; `make check-floorplan` 20 of 20 on the slice's final layout and 17 of 17 on the placed top | slice 12, top 8 |
| Scan shift simulation | passes through every chain on the final netlists | slice: passes on its final netlist (run 12), 16 chains, shift, capture and shift, in 238 s; top: passes on the netlists after the clock tree (b1d568f, four slices, 72 chains, shift only, 33 minutes), and has no final netlist | `make sim-scan` |
| Routing | slice M1 to M6, top M1 to M7 | slice detailed route with no violation after seven passes (4 hours at 10 threads), M2 and M3 held back at global route; top global route 0 overflow after 9 extra rounds; its first detailed route was stopped at 20% of its first pass (5,234 violations) | slice 11, top 15 |
| IR drop | 3% a rail at 1.25 times the higher workload; 2.0% top, 0.4% slice | slice 0.548% VDD and 0.532% VSS at the functional workload on its final layout (fails the 0.4% share, at the south banks); top estimates only: top 1.94% VDD at floorplan; on the tree databases with estimated activity, slice 0.85% and top 3.07% at the func workload's own power (fails) | slice 12 (`signoff_slice_final`), top 7, `make ir-shift` on 6_cts |
| Mutants | 85% of 30, 70% of 20 in control | slice 26/30 and 18/20; top 26/30 and 16/20 (default draw) | bench of 55357b5; CI dry runs of 0cb10c8 and d789415; slice also `signoff_slice_final` (passes) |
| Coverage | 90% of lines and branches | passes at both levels | `signoff_slice_final`, `signoff_top_cts`, CI dry runs |
| Sign-off | SIGNOFF PASS at every level | not reached. The slice's whole run on its final layout (`build/signoff_slice_final`, recorded in `runs/signoff.csv`) passes DRC, LVS, lock, placement, structure, grid, design, crossings, equiv, macros, bench, coverage, gatesim, mutants and rtl; it fails on 2 routing rules at one spot, hold -7.4 ps at FF on 32 scan paths, 7 to 12 slew pins, and IR drop 0.548% against 0.4%, all listed in `signoff/pending`; size stays open. The top's whole run on its tree database (`signoff_top_cts`) is the latest at the top | slice 12, top 9 |

## Closed and open

Closed: the specification and interface notes, the Murphi models (`make
model`), the RTL of both levels with every bench run passing, coverage and
mutants at both levels, scan stitching at both levels, the clock trees and
post-tree repair, the slice's route to GDS, and the project's own scripts
(`make sim-scan`, `make flat-timing`, `make check-cells`, `make ir-shift`,
`make sim-reset4`, `make check-floorplan`), each failing on its bad inputs in
`tests/cases`. The scan simulation now runs shift, capture and shift again
(review case 5) and checks `scan_en` at the flops of every phase group, and
flat timing measures the worst `scan_en` delay.

Open:

- Detailed routing, fill and GDS of the top, and so its whole sign-off run on
  a final layout, and the own scripts on final netlists of both levels. The
  slice's detailed route takes about four hours at 10 threads (18,466, 3,008,
  2,272, 111, 6, 5 and 0 violations after its seven passes), so the next run
  of either level starts it first.
- The slice's misses on its final layout: hold -7.4 ps at FF on 32 scan
  paths, 7 to 12 slew pins, one spot of two M4 rule violations, and IR drop
  0.548% at the south banks against the 0.4% share. The first three need an
  ECO stage on the routed database, the last a change of the grid.
- The slice's cell count, 4% over the 1.5 times bar. The open-block table is
  about half of the slice.
- The top's clock slew (159.1 ps at SS after the tree) and the drift of the
  slices' clock pins from their insertion between the tree and the global
  route (+55.5 to +105.9 ps).
- The top's shift setup, -110.4 ps from slice 3 to the combiner's clock
  gates.
- The worst `scan_en` delay, 4,679.7 ps at SS on the tree databases through
  34 buffers in series, against the scan simulation's 2 ns stand-in (`make
  flat-timing` fails on it).
- `make check-cells` counts hold buffers from the flow's logs one a cell, but
  the top's repair logged 751 for 2,935 cells, so its log check fails.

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
the lowest priority beside a detailed route on 10 threads.

Other targets: `make slice` (through GDS) and `make top`, the stages of each
level (`make cts-slice`, `make grt-slice`, `make route-slice`, `make
final-slice`, `make cts-top`, `make groute-top`, `make route-top`), `make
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
