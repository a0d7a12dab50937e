# Carrollton-ROP

Carrollton-ROP is the variable-rate-shading compressed color writer of one GPU
render backend. It takes two coarse-pixel fragments a cycle, keeps per-block
compression state (clear, constant, plane, uncompressed) in a two-way metadata
cache, expands and merges fragments into 4x4-pixel, 4x MSAA blocks, and writes
finished blocks to the L2 over one 256-bit credit channel. It is built in ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) as four identical color slices (`rop_slice`,
hardened once, placed four times) under a top (`rop_top`), with 35 SRAMs, and
is signed off in functional mode and in staggered scan shift.

![rop_top, final layout](runs/rop_top_run37.png)

The top's final layout (top run 37): the four slices in one row along the
north edge, the top's logic in the band below them, and the metadata cache's
three SRAMs at the bottom of the spine.

## Status

The slice is signed off; the top is not. The RTL on main (slice RTL of
b14c600) sends a block's close on the request channel before any of its
beats, and lets a full cover update its slot in the cycle of an answer.

- Slice, slice run 25 (`runs/rop_slice_run25.rst`): `SIGNOFF PASS
  rop_slice` (28 passed; `signoff run signoff/rop_slice.toml --record -j 8`
  on the GDS that `make` wrote again, `build/signoff/rop_slice`; first
  signed off at `-j 3`). Slice run 24's layout (flow of 3299038, `make
  final-slice THREADS=12` from the floorplan) with the hold stage of
  f94165a and the final stage's threshold swap of 939c353: setup +3.1 ps at
  SS, hold +12.4 ps at FF in both modes, clock slew 50.7 ps at TT, outline
  18,400 um2. Its hold buffers take 8.14% of its cell area, over the 8%
  target (`make check-cells`).
- Top, top run 37 on slice run 25's views (`runs/rop_top_run37.rst`): `make
  top` on the committed files from the floorplan to GDS (flow of 194e58e;
  the stages before the trim from a first pass at 20b3fa4, whose keys they
  share). `SIGNOFF FAIL rop_top` (27 passed; failed: levels;
  open: clocks; `signoff run signoff/rop_top.toml --record -j 9`,
  `build/signoff/rop_top`). Setup, hold, clock slew, DRC, LVS, IR, routing,
  macros, crossings and the goals pass: setup +2.7 ps at SS, hold +5.0 ps at
  FF in both modes, clock slew 59.5 ps at TT (top run 36: 90.1 ps). Open:
  port-register skew 66.8 ps at SS against 50 ps (96 of 675, the L2 write
  registers; TT and FF pass), worse than top run 36's 52.3 ps at 21.
  Failed: `levels`, since `make` wrote the slice's GDS again from the same
  database after slice run 25's sign-off (its rule follows a script's date);
  the slice's sign-off was run again on that file afterwards (`SIGNOFF PASS
  rop_slice`, same figures, 934 s at `-j 8`), and `signoff run
  signoff/rop_top.toml --only levels` then passed; the top's whole sign-off
  was not run again.
- Flat timing (`make flat-timing`) passes in both modes on slice run 25 and
  top run 37: hold +5.0 ps at FF in func and in shift, and across the slice
  boundary +10.9 ps at FF or more, where top run 36 read -1.0 and -6.4 ps.
  The top's SDCs now give the slices' clock pins the hold and setup that
  their models leave out (`doc/integration.rst`).
- `make sim-scan` passes on both final netlists (the slice's 16 chains; the
  top with four slices, 72 chains of 634 to 1,015 flops; shift, capture and
  shift); `make check-cells` passes at the top (5.51%) and fails at the
  slice on hold buffers.
- Every sign-off miss has a row in `signoff/pending` with its figure, run
  and cause.
- The last release, `v1.0` (7627965), has the slice signed off (slice run
  22) and the top not, on RTL that has both faults named above.

## Targets and results

Every figure is from slice run 25 and top run 37, their sign-off runs and
the own checks on them, unless it names another run.

| Target | Specification | Measured |
|---|---|---|
| Setup | met at SS, 5% OCV, 30 ps | met: slice +3.1 ps at SS, top +2.7 ps at SS, both modes; flat timing +2.7 ps at SS |
| Hold | met at SS, TT and FF in both modes | met at both levels: slice +12.4 ps at FF, top +5.0 ps at FF; flat timing +5.0 ps at FF in both modes (`doc/results.rst`) |
| Hold buffers | under 8% of cell area | **slice 8.14%** (6,785 cells, 692.3 um2), over; top 5.51% of its own cells (`make check-cells`) |
| Clock slew | 60 ps at TT | slice 50.7 ps; top 59.5 ps (0 of 8,129 clock pins over 60 ps) |
| Port-register skew | 50 ps from the mean at every corner | slice passes (29.7 ps at SS); **top 66.8 ps at SS** (96 of 675, the L2 write registers and two input-stage registers), TT 48.7 ps and FF 40.8 ps pass |
| Data slew | the kit's 320 ps | both levels pass, capacitance too |
| `scan_en` delay | the tester's 2 ns stop around a change | 1,051.0 ps at SS to the last of 49,270 SE pins against the tree's 1.5 ns budget (`make flat-timing`) |
| IR drop | 3% at 1.25 times each workload's own power; 2.0% top, 0.4% slice | sign-off at the workload's own power: slice 0.253% (50.63 mW), top 1.178%; `make ir-shift` at 1.25 times each workload's own power from the gate-level traces passes: slice 0.252% (func, VSS), top 1.468% (func, VSS), totals 1.464% on VDD and 1.468% on VSS against 3% |
| DRC | the kit's deck, no marker | both levels pass |
| Outline | frozen at RTL freeze: slice 18,401 um2, top 170,062 um2 | met: slice 18,400 um2, top 170,061 um2 |
| Cells | the locked ceiling (52,000 a slice, 34,000 top) | slice 48,671 (sign-off's synthesized count), top 23,033 of its own; `size` passes at both levels |
| Throughput | 1.9 fragments a cycle (95% of the two ports) | 1.940 a cycle in the bench's workload run on the RTL (sign-off's figure at both levels); the gate-level workload run on the final netlists (`make sim-workload`) also reads 1.940 a cycle and passes |
| Scan | 16 chains a slice, 8 at the top, within 2% | `make sim-scan` passes on the final netlists: the slice's 16 chains of 634 to 635 flops, the top with all four slices 72 chains of 634 to 1,015 flops, shift, capture and shift |
| Mutants and coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | pass at both levels (slice 96.7%, control 100%, slice run 25; top 90.0%, control 85.0%, six survivors listed in `runs/rop_top_run37.rst`; lines 99.8% and 99.0%, branches 98.9% and 98.2%) |
| CI | about 20 minutes | 17 of 17 steps in 790 s on a clean clone with an empty HOME at c85d3db, with nothing beside it (`runs/ci.rst`) |

## Open

- Top: port-register skew at SS (above), the row in `signoff/pending`. The
  trim's BUFx4 leaves for late port registers (194e58e) made it worse than
  top run 36 (52.3 ps at 21 registers): routed, those leaves come later
  than the trim's 25 ps estimate. They should go, and the late registers
  need a tap whose arrival is read on wires; not done.
- Slice hold buffers 8.14% against 8%: the global route's 20 ps hold
  margin put them there; the hold stage after the ECO now repairs to 10 ps
  on extracted wires, so that margin can come down, which needs a new slice
  layout and a top on its views; not done.
- The slice's hold stage reads its constraints before the parasitics, so
  its margin on port paths counts from another reference register than
  sign-off's (the final stage and its reports read them first).
- The slice's models leave out its own paths' derate and give one
  clock-to-output arc from the late clock; the top's SDCs cover both with a
  fixed uncertainty and derate at the slices' clock pins, taken from slice
  run 25. A slice layout with a larger clock tree needs them read again.
  Flat timing is the check of it.
- The GDS rules (`8_final.gds`, `9_final.gds`) and the parasitics and
  view rules follow their scripts' dates, not their content, so a fresh
  checkout writes them again; a rewritten slice GDS is one that the slice's
  sign-off has not judged, and the top's `levels` check fails until it is
  run again (top run 37). Not changed yet, since the change itself writes
  them again.
- The top's mutation run on run 37 left six mutants alive (its record),
  two of them not drawn before, with no new test. Four are run 36's: the
  slice bench catches the age reset one (the top's bench cannot, since a
  slice there always sees two reset edges); the other three were judged
  equivalent or confined to behaviour the specification leaves free
  (commit 66e72b0).
- `make signoff` as one command was not run on these layouts: its steps were
  run one by one (the top's sign-off with `--record`, `make flat-timing`,
  `check-cells`, `sim-scan-rop_top`, `sim-workload`, `ir-shift`,
  `check-floorplan`, `handoff`, `pin-order`, all passing but `check-cells`
  at the slice; the slice's sign-off run again); the slice's scan run is
  slice run 25's, and `sim-reset4` ran in the CI dry run.
- Top run 37's stages up to the trim ran at 10 threads and the rest at 12;
  `make top` at one thread count may give a slightly different layout.

## Test command

`make ci` (called by `.ci/run`, which installs what it needs) runs the
testbench's self-test, the slice's flow through placement with its scan
chains, `signoff run --early` on the slice's placed database and on the top's
synthesized netlist, the floorplan and scan target check, the slice views,
the four-state reset simulation, and the bad inputs of every check that the
project writes, with `signoff run --only lock,design,bench,coverage,mutants`
on both levels beside them. It ends with `N passed, N failed`.

## Building and signing off

`make signoff` builds both levels in dependency order (the slice to its
final layout and views, then the top from its floorplan through global
route, detailed route, the ECO stages and the final stage to GDS), writes
the hand-off views (`make handoff`) and checks the pin order, then runs
`signoff run` at both levels beside the project's own checks (`make
check-floorplan`, `check-cells`, `sim-reset4`, `sim-scan`, `flat-timing`,
`sim-workload`, `ir-shift`). Only `SIGNOFF PASS` at both levels passes it.
After a new layout, `make signoff SIGNOFF_RECORD=1` renews `runs/signoff.csv`
from its sign-off runs, whose record check otherwise compares the figures
with that file.
Each stage is kept and rerun only when its inputs' content changes. From
nothing, the slice took 2 hours 7 minutes to its final stage at 12 threads
(slice run 23, 103 minutes of it in detailed routing; on the present flow
slice run 24's detailed route took 10,229 s and slice run 25's hold stage
3,266 s more), and the top 1 hour 58 minutes from the slice's views to GDS
at 10 threads (top run 35). The slice's whole sign-off took 37 minutes at
`-j 3` (slice run 25, 2,192 s to its last check) and the top's 82 minutes
at `-j 10` (top run 36, 4,922 s).

The stages can be run one by one (`make place-slice`, `make grt-slice`, `make
eco-slice`, `make hold-slice`, `make final-slice`, `make place-top`, `make groute-top`, `make route-top`, `make
eco-top`, `make trim-top`, `make touch-top`, `make shift-hold-top`, `make final-top`, `make
gds-top`), as can `make ir-floorplan` and `make model` (the Murphi models,
outside CI; needs `rumur`).

## Tools

The project needs the installed `signoff` command, which is the sign-off of
record: only its `SIGNOFF PASS` counts as signed off. The flow uses Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts where it lies (`$FLOW_HOME/platforms/asap7`);
no kit file is copied into the repository.

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file (`common/` wrappers and package,
  `slice/`, `top/`, `macros/` models of the three SRAM macros)
- `tb/`: reference model, the self-checking top-level testbench and a bench of
  the slice alone
- `model/`: Murphi models of the slice-to-cache protocol and the slice pipeline
- `constraints/`: SDC by level and mode (`func`, `shift`, and the flow's own)
- `flow/`: Yosys and OpenROAD scripts, one per stage
- `scripts/`: the project's own checks, `make signoff` and the CI step list
- `signoff/`: sign-off configurations, locked limits and the pending list
- `doc/`: the plan, interfaces and registers, integration notes, models,
  results, design review table
- `runs/`: the table of runs, the record of each run that decided something,
  the release run and the CI dry runs
