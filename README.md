# Carrollton-ROP

Carrollton-ROP is the variable-rate-shading compressed color writer of one GPU
render backend. It takes two coarse-pixel fragments a cycle, keeps per-block
compression state (clear, constant, plane, uncompressed) in a two-way metadata
cache, expands and merges fragments into 4x4-pixel, 4x MSAA blocks, and writes
finished blocks to the L2 over one 256-bit credit channel. It is built in ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) as four identical color slices (`rop_slice`,
hardened once, placed four times) under a top (`rop_top`), with 35 SRAMs, and
is signed off in functional mode and in staggered scan shift.

![rop_top, final layout](runs/rop_top_run34.png)

The top's final layout (top run 34): the four slices in one row along the
north edge, the top's logic in the band below them, and the metadata cache's
three SRAMs at the bottom of the spine.

## Status

Release v1.0 is the commit tagged `v1.0`. Its design and flow files are
those of 4195432, where one `make signoff` ran from a clean checkout
(`build/signoff_all`, record `runs/release.rst`); the commits after it
change only documents, run records and `signoff/pending`.

- The slice is **signed off**: `SIGNOFF PASS rop_slice` in that run (slice
  run 22).
- The top is **not signed off**: `SIGNOFF FAIL rop_top` (26 passed; open: slack, clocks; failed: record, whose recorded figures are still run 25's). Hold passes in both modes at
  every corner, and so do data slew, capacitance, DRC, LVS and IR. Three
  items fail, each a row of `signoff/pending` with its cause:
  - setup in func at SS: -6.7 ps at one endpoint, the combiner's slice 0
    FIFO count into its entry gate's enable;
  - port-register skew: 74.5 ps at SS (245 of 675 registers) and 55.0 ps at TT (19) against 50 ps, all of them the
    combiner's output registers, whose setup from the entries needs the late
    clock;
  - clock slew at TT: 74.7 ps (4 of 8,129 clock pins) against 60 ps, on clock nets whose
    registers stand in a line.
- Flat timing (`make flat-timing`) fails in shift on its reading of the
  constraints (a pending row); in func it agrees with sign-off.
- Sign-off's `record` item fails at the top: `runs/signoff.csv` still holds
  top run 25's figures (cell area, setup, hold, wire length), and no
  `--record` run was made on run 34.

## Targets and results

Every figure is from the `make signoff` run at 4195432 (slice run 22, top
run 34) unless it names another run.

| Target | Specification | Measured |
|---|---|---|
| Setup | met at SS, 5% OCV, 30 ps | slice +15.0 ps; top -6.7 ps in func at SS (1 of 17,887 endpoints), shift passes |
| Hold | met at SS, TT and FF in both modes | slice +0.9 ps at FF; top +4.0 ps in func and +1.8 ps in shift, at FF (by corner in `doc/results.rst`) |
| Hold buffers | under 8% of cell area | slice 5.45%, top 5.19% of its own cells (`make check-cells`) |
| Clock slew | 60 ps at TT | slice passes; top 74.7 ps (4 of 8,129 clock pins) |
| Port-register skew | 50 ps from the mean at every corner | slice passes; top 74.5 ps at SS (245 of 675), 55.0 ps at TT (19), FF passes (64.7 ps at SS on run 33) |
| Data slew | the kit's 320 ps | both levels pass, capacitance too |
| `scan_en` delay | the tester's 2 ns stop around a change | 1,049.6 ps at SS to the last of 49,270 SE pins against the tree's 1.5 ns budget (`make flat-timing`) |
| IR drop | 3% at 1.25 times each workload's own power; 2.0% top, 0.4% slice | sign-off at the workload's own power: slice 0.244%, top 1.178% (232.1 mW); `make ir-shift` at 1.25 times the functional workload (the higher): slice 0.248%, top 1.468%, both levels added 1.468% |
| DRC | the kit's deck, no marker | both levels pass |
| Cells | the locked ceiling (52,000 a slice, 34,000 top) | slice 44,697, top 23,033 of its own, sign-off's synthesized count (`size` passes at both levels); the plan's table gives 40,721 and 23,014 from the flow's synthesis report at 28a27cb; the difference was not traced |
| Throughput | 1.9 fragments a cycle (95% of the two ports) | 1.940 a cycle, also in the gate-level workload run |
| Scan | 16 chains a slice, 8 at the top, within 2% | `make sim-scan` passes on the final netlists: the slice's 16 chains of 634 to 635 flops, the top with all four slices 72 chains of 634 to 1,015 flops, shift, capture and shift |
| Mutants and coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | pass at both levels |
| CI | about 20 minutes | 17 of 17 steps in 804 s on a clean clone with an empty HOME (`runs/ci.rst`) |

## Open

- Top port registers: the combiner's output registers come about 70 ps after
  the mean of all registers at SS; their setup from the entries needs the
  late clock and their hold to the ports leaves no room to take them earlier,
  so the fix lies in the combiner's output path (RTL or placement), not in
  the tree.
- Top setup: the combiner's FIFO count into its entry gates' enables, whose
  clock pins come about 465 ps ahead of the count register.
- Top clock slew: clock nets whose registers stand in a line over 60 to
  120 um still read over 60 ps at TT after the trim splits them.
- Flat timing in shift reads the registers behind the tree builder's copies
  of the phase 0 gate on `clk`, where sign-off times them on `shift_top`.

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
Each stage is kept and rerun only when its inputs' content changes. From
nothing, the slice took about 2 hours to its final stage at 12 threads
(slice run 22), and the top's stages from the clock tree to GDS took about
95 minutes at 8 threads (the stage logs of runs 33 and 34; synthesis to
placement come before them). With the stages kept, the run at 4195432 took
1 hour 39 minutes (the top's sign-off 4,178 s beside the own checks;
`runs/release.rst`).

The stages can be run one by one (`make place-slice`, `make grt-slice`, `make
final-slice`, `make place-top`, `make groute-top`, `make route-top`, `make
eco-top`, `make trim-top`, `make touch-top`, `make final-top`, `make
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
