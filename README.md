# Carrollton-ROP

Carrollton-ROP is the variable-rate-shading compressed color writer of one GPU
render backend. It takes two coarse-pixel fragments a cycle, keeps per-block
compression state (clear, constant, plane, uncompressed) in a two-way metadata
cache, expands and merges fragments into 4x4-pixel, 4x MSAA blocks, and writes
finished blocks to the L2 over one 256-bit credit channel. It is built in ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) as four identical color slices (`rop_slice`,
hardened once, placed four times) under a top (`rop_top`), with 35 SRAMs, and
is signed off in functional mode and in staggered scan shift.

![rop_top, final layout](runs/rop_top_run30.png)

The picture is the top's final layout of top run 30: the four slices in one
row along the north edge, the top's logic in the band below them, and the
metadata cache's three SRAMs at the bottom of the spine.

## Status

The slice is **signed off**: slice run 22 (803e2b9) gives `SIGNOFF PASS
rop_slice` in a whole sign-off run (`runs/rop_slice_run22.rst`). The
top's DRC run on top run 30 finds M4.W.3 markers inside the slices' layout,
at the bank grid's via arrays, which the slice's own DRC (two draws of 40
windows) does not find; that difference is open.

The top is **not signed off**. Top run 30 (f5d541c) is built from its
floorplan on slice run 22's final views and routed through its ECO and final
stage to GDS (`runs/rop_top_run30.rst`). Its sign-off was run in two parts, timing (`--only timing`) and layout (`--only layout,decks`), not as one whole run. Hold, capacitance, IR drop, routing, LVS and the grid pass; setup, data slew at 15 pins, clock slew, the port registers' skew at SS and 1,879 DRC markers of one rule fail (`runs/rop_top_run30.rst`).
Each miss is a row of `signoff/pending` with its figure, run and cause.

## Targets and results

| Target | Specification | Measured | Commit and run |
|---|---|---|---|
| Setup | met at SS, 5% OCV, 30 ps | slice +15.0 ps (whole sign-off); top -88.0 ps after the final stage (stage report: the phase ring into a phase gate's enable, 7 endpoints) ; in sign-off -29.6 ps in func at SS (3 endpoints, `u_combiner.owner[0]` into an entry gate's enable) and -88.0 ps in shift at SS (4 endpoints) | 803e2b9: slice run 22; f5d541c: top run 30 |
| Hold | met at SS and FF in both modes | slice +0.9 ps at FF (whole sign-off); top +5.2 ps at FF in func after the final stage (stage report) ; in sign-off hold passes in both modes at SS, TT and FF | 803e2b9: slice run 22; f5d541c: top run 30 |
| Hold buffers | under 8% of cell area | slice 5.45%; top 4.25% of its own cells after the final stage | 803e2b9: slice run 22; f5d541c: top run 30 |
| Clock slew | 60 ps at TT | slice 50.1 ps at TT; top 130.8 ps at SS after the final stage (stage report) ; in sign-off 120.4 ps at TT (31 of 8,129 pins), port registers 63.6 ps from their mean at SS against 50 ps (TT and FF pass) | 803e2b9: slice run 22; f5d541c: top run 30 |
| Data slew | the kit's 320 ps | slice 298.6 ps at SS (whole sign-off); top 15 pins over at SS in sign-off, worst 1,773 ps at the SE pins of the two copies of the phase 0 gate, tied by one TIELO about 400 um away (639 pins on run 25); capacitance passes | 803e2b9: slice run 22; f5d541c: top run 30 |
| `scan_en` delay | the tester's 2 ns stop around a change | top 4,335.7 ps at SS through 34 buffers in series on run 25; a clustered tree gives 660.8 ps at SS after placement's repair, against a 1.5 ns budget (plan, Scan enable); not measured on run 30 | 68c12b2: top run 25 (`make flat-timing`); 11404cc: top run 26 |
| IR drop | 3% at 1.25 times each workload's own power; 2.0% top, 0.4% slice | slice 0.233% VDD, 0.244% VSS in sign-off; top 1.175% VDD, 1.178% VSS in sign-off at the workload's own power (2.912% on run 25); `make ir-shift` (both modes at 1.25 times) not run on these netlists | 803e2b9: slice run 22; f5d541c: top run 30 |
| DRC | the kit's deck, no marker | slice passes in sign-off; top: 1,879 M4.W.3 markers (M4 width an even multiple of its minimum) at the slice grid's via arrays on the banks' M4 pins inside the slices, which the slice's own DRC does not find, not resolved; the rail via markers of run 25 (V1.M1.EN.1) are gone | 803e2b9: slice run 22; f5d541c: top run 30 |
| Cells | the locked ceiling (52,000 a slice, 34,000 top) | slice 40,721, top 23,014 of its own after synthesis, 185,898 in all against the 121,000 first planned (plan, Levels) | 28a27cb, `signoff --only size` passes at both levels |
| Throughput | at least 95% of 1.9 fragments a cycle | 1.940 a cycle (1.02 of the target), also in the gate-level workload run | bench `test=workload,seed=1` |
| Scan | 16 chains a slice, 8 at the top, within 2% | slice 16 of 634 to 635 flops, top 8 of 1,014 to 1,015; `make sim-scan` passes at both levels on run 25's netlists; not run on the run 22 and run 30 netlists | 68c12b2: slice run 18, top run 25 |
| Mutants and coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | pass at both levels; three slice mutants survive within the bar and have no test yet (`runs/rop_slice_run22.rst`) | every CI run, whole sign-off runs |
| CI | about 20 minutes | 17 of 17 steps in about 725 s on a clean clone with an empty HOME | 06adf8b, `runs/ci.rst` |

## Open

- Top timing: the phase ring flops are sinks of the register tree (995.5 ps)
  while the phase gates take the clock near the root (176.1 ps), which is
  the worst setup path. The register arrivals still spread 190 ps at SS and
  clock slew is 130.8 ps at SS against 60 ps at TT; the trunk to the slices
  and split spine leaves are not built.
- Top shift timing in the flow: with `scan_en` held at its port, OpenSTA
  times no register behind a clock gate in shift, so the flow's shift pass
  repairs only the rest; sign-off times them (design review, first full
  pass, case 9).
- Top ECO: the setup repair stops with RSZ-0074 on nets whose global route
  does not reach all pins, and the stage has no slew repair.
- `make signoff` has not run end to end from a clean checkout: the slice,
  its sign-off and the top to GDS fit one session (about 4.5 hours), the
  top's whole sign-off (2.4 hours at 12 cores on run 25) does not.
- The hand-off views and the pin order check were rebuilt from slice run 22
  and top run 30 (`make handoff`, `make pin-order` passes; integration notes,
  Views). The hold and IR results document, `make ir-shift`, `make sim-scan`
  and `make flat-timing` were not run on these databases, and there is no
  release tag.

## Test command

`make ci` (called by `.ci/run`, which installs what it needs) runs the
testbench's self-test, the slice's flow through placement with its scan
chains, `signoff run --early` on the slice's placed database and on the top's
synthesized netlist, the floorplan and scan target check, the slice views,
the four-state reset simulation, and the bad inputs of every check that the
project writes, with `signoff run --only lock,design,bench,coverage,mutants`
on both levels beside them. It ends with `N passed, N failed`.

## Building and signing off

`make signoff` builds both levels from a clean checkout in dependency order
(the slice to its final layout and views, then the top from its floorplan
through global route, detailed route, ECO and final stage to GDS), writes
the hand-off views (`make handoff`) and checks the pin order, runs `signoff
run` at both levels, and then the project's checks: `make check-floorplan`,
`make check-cells`, `make sim-reset4`, `make sim-scan`, `make flat-timing`,
`make sim-workload` and `make ir-shift`. Only `SIGNOFF PASS` at both levels
passes it. On slice run 22 the slice took about 2 hours to its final stage
at 12 threads and its whole sign-off 26 minutes at 3 cores; on top run 30
the top took about 65 minutes from its floorplan to GDS at 10 threads. The
top's whole sign-off (2.4 hours at 12 cores on run 25) comes on top, so it
spans more than one session; each stage is kept and rerun only when its
inputs' content changes.

The stages can be run one by one (`make place-slice`, `make grt-slice`, `make
final-slice`, `make place-top`, `make groute-top`, `make route-top`, `make
final-top`, `make gds-top`), as can `make ir-floorplan` and `make model` (the
Murphi models, outside CI; needs `rumur`).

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
- `scripts/`: the project's own checks and the CI step list
- `signoff/`: sign-off configurations, locked limits and the pending list
- `doc/`: the plan, interfaces and registers, integration notes, models,
  design review table
- `runs/`: the table of runs, the record of each run that decided something,
  and the CI dry runs
