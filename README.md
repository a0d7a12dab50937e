# Carrollton-ROP

Carrollton-ROP is the variable-rate-shading compressed color writer of one GPU
render backend. It takes two coarse-pixel fragments a cycle, keeps per-block
compression state (clear, constant, plane, uncompressed) in a two-way metadata
cache, expands and merges fragments into 4x4-pixel, 4x MSAA blocks, and writes
finished blocks to the L2 over one 256-bit credit channel. It is built in ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) as four identical color slices (`rop_slice`,
hardened once, placed four times) under a top (`rop_top`), with 35 SRAMs, and
is signed off in functional mode and in staggered scan shift.

![rop_top, final layout](runs/rop_top_run33.png)

The picture is the top's final layout of top run 33: the four slices in one
row along the north edge, the top's logic in the band below them, and the
metadata cache's three SRAMs at the bottom of the spine.

## Status

The slice is **signed off**: slice run 22, with its final stage run again at
de520d7, gives `SIGNOFF PASS rop_slice` in a whole sign-off run at 6b82dfc
(`build/signoff_slice22d`, `runs/rop_top_run31.rst`).

The top is **not signed off**. Top run 33 (b84967f) is rebuilt from its clock
tree on run 31's placement, with the port registers balanced against the mean
of all registers and the new trim ECO after the first ECO
(`runs/rop_top_run33.rst`; the trim's trials are `runs/rop_top_run32.rst`).
Its sign-off ran in two parts on the trim done at 4 threads
(`build/signoff_top33b_timing`, `build/signoff_top33b_layout`), not as one
whole run. Hold now passes in both modes at every corner (worst +1.8 ps), data
slew passes and the layout part passes, DRC included. Setup in func at SS
(-15.7 ps, 6 endpoints, the tag SRAM into an MSHR gate enable), port-register
skew (64.7 ps at SS, 51.6 ps at TT, against 50 ps) and clock slew at TT
(74.2 ps) fail; each is a row of `signoff/pending` with its cause. The layout
part's power figure (30.20 mW) left out the slices, whose sign-off run was not
in that build folder. The rest of the targets table and `doc/results.rst`
still give run 31's figures where run 33 was not judged (flat timing, scan
simulation, IR in both modes, cell counts).

## Targets and results

| Target | Specification | Measured | Commit and run |
|---|---|---|---|
| Setup | met at SS, 5% OCV, 30 ps | slice +15.0 ps (whole sign-off); top -15.7 ps in func at SS (6 endpoints, the tag SRAM into an MSHR gate enable; -12.9 ps on run 31), shift passes | de520d7: slice run 22; b84967f: top run 33 (`build/signoff_top33b_timing`) |
| Hold | met at SS, TT and FF in both modes | slice +0.9 ps at FF (whole sign-off); top passes in func and shift at SS, TT and FF, worst +1.8 ps (run 31: -17.4 ps in shift at SS); by corner only for run 31 in `doc/results.rst` | de520d7: slice run 22; b84967f: top run 33 (`build/signoff_top33b_timing`) |
| Hold buffers | under 8% of cell area | slice 5.45%; top 4.05% of its own cells (`make check-cells`; run 33 reads 4.29% in the flow report, not by that check) | de520d7: slice run 22; 0e10a58: top run 31 |
| Clock slew | 60 ps at TT | slice 50.1 ps; top 74.2 ps (26 of 8,129 pins; 71.2 ps on run 31); port registers 64.7 ps from the mean of all registers at SS (126 of 675), 51.6 ps at TT (1), FF passes, against 50 ps (134.3 ps at SS on run 31) | de520d7: slice run 22; b84967f: top run 33 (`build/signoff_top33b_timing`) |
| Data slew | the kit's 320 ps | slice 298.6 ps at SS; top passes (one pin at 411.5 ps on run 31); capacitance passes | de520d7: slice run 22; b84967f: top run 33 (`build/signoff_top33b_timing`) |
| `scan_en` delay | the tester's 2 ns stop around a change | 1,078.1 ps at SS to the last of 49,270 SE pins against the tree's 1.5 ns budget (`make flat-timing`) | de520d7: slice run 22; 0e10a58: top run 31 |
| IR drop | 3% at 1.25 times each workload's own power; 2.0% top, 0.4% slice | slice 0.233% VDD, 0.244% VSS in sign-off; top 1.175% VDD, 1.178% VSS in sign-off at the workload's own power on run 31 (1.177% on run 33, `build/signoff_top33b_layout`, whose power figure left out the slices); at 1.25 times the functional workload (the higher) gives 0.248% at the slice, 1.468% at the top and 1.468% for both levels added (`make ir-shift` passes, `doc/results.rst`) | de520d7: slice run 22; 0e10a58: top run 31 |
| DRC | the kit's deck, no marker | slice and top pass in sign-off (top run 33, `build/signoff_top33b_layout`; run 31 passed on 354 of 1,770 windows) | de520d7: slice run 22; b84967f: top run 33 |
| Cells | the locked ceiling (52,000 a slice, 34,000 top) | slice 40,721, top 23,014 of its own after synthesis, 185,898 in all against the 121,000 first planned (plan, Levels) | 28a27cb, `signoff --only size` passes at both levels |
| Throughput | at least 95% of 1.9 fragments a cycle | 1.940 a cycle (1.02 of the target), also in the gate-level workload run | bench `test=workload,seed=1` |
| Scan | 16 chains a slice, 8 at the top, within 2% | slice 16 of 634 to 635 flops; `make sim-scan` passes at both levels (the top with all four slices, 72 chains of 634 to 1,015 flops) | de520d7: slice run 22; 0e10a58: top run 31 |
| Mutants and coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | pass at both levels; slice 29 of 30, and 20 of 20 in control with one proved equivalent: the slice's own bench now catches mutant 96, and the survivor, mutant 4 (a clock gate on the falling edge), changes no output in zero-delay simulation; by the top's bench alone, which binds at a release, 96.7% and 95.0% | 6b82dfc: `build/signoff_slice22d` |
| CI | about 20 minutes | 17 of 17 steps in about 700 s on a clean clone with an empty HOME (top_function 695 s) | 728e5da, `runs/ci.rst` |

## Open

- Top port registers (run 33): the combiner's output registers come 49 to
  67 ps after the mean of all registers at SS; their setup from the entries
  needs the late clock and their hold to the ports leaves no room to move
  them earlier, so the fix lies in the combiner's output path.
- Top setup in func (run 33): the tag SRAM's read data into an MSHR entry
  gate's enable, whose clock pin is early in the tree (on run 31 the slice
  FIFO's count into an entry gate's enable).
- Top ECO: the setup repair stops with RSZ-0074 on nets whose global route
  does not reach all pins, and the stage has no slew repair.
- `make signoff` has not run end to end from a clean checkout, there is no
  whole top sign-off run of run 33 (nor of run 31), and there is no release
  tag. Flat timing, scan simulation, IR in both modes and the hand-off views
  were not rerun on run 33.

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
at 12 threads and its whole sign-off 26 minutes at 3 cores; on top run 31
the top took 65 minutes from its global placement to GDS at 10 threads (stage logs). The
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
