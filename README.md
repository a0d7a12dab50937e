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

The top's last final layout (top run 37): the four slices in one row along
the north edge, the top's logic in the band below them, and the metadata
cache's three SRAMs at the bottom of the spine.

## Status

The slice is signed off; the top is not. The RTL on main (slice RTL of
b14c600) sends a block's close on the request channel before any of its
beats, and lets a full cover update its slot in the cycle of an answer.

- Slice, slice run 26 (`runs/rop_slice_run26.rst`): `SIGNOFF PASS
  rop_slice` (28 passed; the sign-off inside `make signoff THREADS=12
  SIGNOFF_JOBS=8 SIGNOFF_RECORD=1` at dacfc30, `build/signoff/rop_slice`).
  Slice run 24's layout with the hold stage of cf27f41, which makes the
  global route's HB4 hold cells smaller where the extracted wires leave them
  slack: hold cells 7.09% of the cell area (`make check-cells` passes; slice
  run 25: 8.14%), setup +2.2 ps at SS, hold +12.3 ps at FF in both modes,
  clock slew 50.7 ps at TT, outline 18,400 um2.
- Top: the top has no layout on slice run 26. `make top` on its views (top
  run 38, `runs/rop_top_run38.rst`, the build step of the same `make
  signoff`) stopped in the ECO stage with 7 routing markers in a field of
  AO222x2 muxes below slice 1, so that `make signoff` judged only the slice
  and skipped the own checks that read both levels. The last whole top
  layout and sign-off are top run 37's, on slice run 25's views
  (`runs/rop_top_run37.rst`): `SIGNOFF FAIL rop_top` (failed: levels, on a
  rewritten slice GDS; open: port-register skew 66.8 ps at SS against 50
  ps), with setup +2.7 ps at SS, hold +5.0 ps at FF in both modes, clock
  slew 59.5 ps at TT, and DRC, LVS, IR, routing, macros, crossings and the
  goals passing. Its figures below belong to a layout that `make` no longer
  builds.
- The trim now swaps the clock buffers of late port registers to a faster
  threshold of the same outline (9cc424e), where top run 37's BUFx4 leaves
  of their own came later once routed. It ran only as a dry run on top run
  37's ECO database: worst port register 47.9 ps from the mean at SS in its
  own estimate, none outside 50 ps (60.3 ps and 31 outside before it). No
  layout has it yet.
- Flat timing (`make flat-timing`) passed in both modes on slice run 25 and
  top run 37 (hold +5.0 ps at FF in func and in shift); it was not run on
  slice run 26, which has no top.
- Every sign-off miss of the last top layout has a row in `signoff/pending`
  with its figure, run and cause.
- The last release, `v1.0` (7627965), has the slice signed off (slice run
  22) and the top not, on RTL that has both faults named above.

## Targets and results

The slice's figures are slice run 26's, from its sign-off inside `make
signoff` and the own checks on it. The top's are top run 37's, on slice run
25's views, as are flat timing, `ir-shift`, `sim-scan` of the top and the
gate-level workload run.

| Target | Specification | Measured |
|---|---|---|
| Setup | met at SS, 5% OCV, 30 ps | met: slice +2.2 ps at SS, top +2.7 ps at SS, both modes; flat timing +2.7 ps at SS |
| Hold | met at SS, TT and FF in both modes | met at both levels: slice +12.3 ps at FF, top +5.0 ps at FF; flat timing +5.0 ps at FF in both modes (`doc/results.rst`) |
| Hold buffers | under 8% of cell area | met: slice 7.09% (6,793 cells, 596.1 um2); top 5.51% of its own cells (`make check-cells`) |
| Clock slew | 60 ps at TT | slice 50.7 ps; top 59.5 ps (0 of 8,129 clock pins over 60 ps) |
| Port-register skew | 50 ps from the mean at every corner | slice passes (29.7 ps at SS); **top 66.8 ps at SS** (96 of 675, the L2 write registers and two input-stage registers), TT 48.7 ps and FF 40.8 ps pass |
| Data slew | the kit's 320 ps | both levels pass, capacitance too |
| `scan_en` delay | the tester's 2 ns stop around a change | 1,051.0 ps at SS to the last of 49,270 SE pins against the tree's 1.5 ns budget (`make flat-timing`) |
| IR drop | 3% at 1.25 times each workload's own power; 2.0% top, 0.4% slice | sign-off at the workload's own power: slice 0.264% (50.61 mW), top 1.178%; `make ir-shift` at 1.25 times each workload's own power from the gate-level traces passes (slice run 25, top run 37): slice 0.252% (func, VSS), top 1.468% (func, VSS), totals 1.464% on VDD and 1.468% on VSS against 3% |
| DRC | the kit's deck, no marker | both levels pass |
| Outline | frozen at RTL freeze: slice 18,401 um2, top 170,062 um2 | met: slice 18,400 um2, top 170,061 um2 |
| Cells | the locked ceiling (52,000 a slice, 34,000 top) | slice 48,671 (sign-off's synthesized count), top 23,033 of its own; `size` passes at both levels |
| Throughput | 1.9 fragments a cycle (95% of the two ports) | 1.940 a cycle in the bench's workload run on the RTL (sign-off's figure at both levels); the gate-level workload run on the final netlists (`make sim-workload`) also reads 1.940 a cycle and passes |
| Scan | 16 chains a slice, 8 at the top, within 2% | `make sim-scan` passes on the final netlists of slice run 25 and top run 37: the slice's 16 chains of 634 to 635 flops, the top with all four slices 72 chains of 634 to 1,015 flops, shift, capture and shift |
| Mutants and coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | pass at both levels (slice 96.7%, control 100%, slice run 26; top 90.0%, control 85.0%, top run 37, six survivors, each equivalent or confined to behaviour the specification leaves free, see `runs/rop_top_run38.rst`; lines 99.8% and 99.0%, branches 98.9% and 98.2%) |
| CI | about 20 minutes | 17 of 17 steps in 727 s on a clean clone with an empty HOME at 1f82224, with nothing beside it (`runs/ci.rst`) |

## Open

- Top: `make top` on slice run 26's views stops in the ECO stage with 7
  routing markers among the steering lanes' AO222x2 muxes below slice 1
  (top run 38). Routing the nets in them again (dacfc30) left them in
  place. Legalizing the cells within 1 um of them again with padding and
  routing their nets again cleared them in a session of its own on the
  stopped database, but not inside the stage (88b9593, which the ECO stage
  now carries). The top stages after the ECO, the top's sign-off and the own
  checks on both levels have not run on slice run 26.
- Top: port-register skew at SS on the last top layout (above), the row in
  `signoff/pending`. The trim's threshold swap for late port registers
  (9cc424e) replaces its BUFx4 leaves; its effect on routed wires is not
  known until a top is laid out with it.
- The slice's models leave out its own paths' derate and give one
  clock-to-output arc from the late clock; the top's SDCs cover both with a
  fixed uncertainty and derate at the slices' clock pins, taken from slice
  run 25. A slice layout with a larger clock tree needs them read again.
  Flat timing is the check of it.
- The slice's hold stage stops its hold cell recovery at 7.0% of the cell
  area from before the recovery (7.08% of the area after it); not changed,
  since a change reruns the stage.
- The top's mutation run on run 37 left six mutants alive. Each was read and
  run by hand against the bench's twelve runs (`runs/rop_top_run38.rst`):
  three are equivalent in functional mode, and three change only behaviour
  that the specification leaves free (the configuration busy flag and an
  `L2_CREDITS` write in the window before the readys rise, the slot taken
  in the eviction window, the length of a flush sweep). No test was added.
  The slice's one survivor is equivalent at its ports.
- `make signoff` ran once as one command, at dacfc30: the slice built and
  signed off, the top's build stopped (above), and the own checks that read
  both levels were skipped. `make check-cells` on slice run 26 alone passes.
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
slice run 24's detailed route took 10,229 s and slice run 26's hold stage
3,711 s more), and the top 1 hour 58 minutes from the slice's views to GDS
at 10 threads (top run 35). The slice's whole sign-off took 16 minutes at
`-j 8` (slice run 26, 960 s) and the top's 82 minutes at `-j 10` (top run
36, 4,922 s).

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
