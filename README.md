# Carrollton-ROP

Carrollton-ROP is the variable-rate-shading compressed color writer of one GPU
render backend. It takes two coarse-pixel fragments a cycle, keeps per-block
compression state (clear, constant, plane, uncompressed) in a two-way metadata
cache, expands and merges fragments into 4x4-pixel, 4x MSAA blocks, and writes
finished blocks to the L2 over one 256-bit credit channel. It is built in ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) as four identical color slices (`rop_slice`,
hardened once, placed four times) under a top (`rop_top`), with 35 SRAMs, and
is signed off in functional mode and in staggered scan shift.

![rop_top, final layout](runs/rop_top_run35.png)

The top's final layout (top run 35): the four slices in one row along the
north edge, the top's logic in the band below them, and the metadata cache's
three SRAMs at the bottom of the spine.

## Status

Neither level is signed off. The RTL on main (slice RTL of b14c600) sends a
block's close on the request channel before any of its beats, and lets a
full cover update its slot in the cycle of an answer. It was laid out once:
slice run 23 (`make final-slice THREADS=12`) and top run 35 on its views
(`make top THREADS=10`), both with the flow files of 9f38158, and each
level's sign-off ran with `--record` (`build/signoff/rop_slice`,
`build/signoff/rop_top`).

- Slice, `SIGNOFF FAIL rop_slice` (25 passed; failed: slack, clocks,
  goals):
  - setup -11.9 ps at SS, 3 endpoints, a slot's payload gate enable, which
    the full cover's hold now reaches in the cycle of an answer;
  - hold -3.0 ps at FF in func and shift, 1 endpoint (`scan_in[2]` into a
    slot's scan input), so the hold target is not met;
  - clock slew 83.1 ps at TT against 60 ps, 24 pins on leaves of the
    slots' block registers;
  - die area 19,051 um2 against the frozen outline's 18,401 um2: the
    floorplan sized the core from the netlist's area.
- Top, top run 35 on slice run 23's views, `SIGNOFF FAIL rop_top` (25 passed; failed: slack,
  clocks, levels, goals; levels fails on the slice's own verdict):
  - hold in shift: -38.2 ps at SS, -52.9 ps at TT and -60.9 ps at FF,
    `u_input_stage.g_entry[0].data_n[9]` into `u_apb_regs.state[0]`'s scan
    input, so the hold target is not met; flat timing reads the same;
  - setup passes in both modes (the flow's final reading +3.1 ps at SS);
    electrical, DRC, LVS, IR, power, macros and crossings pass;
  - port-register skew 62.8 ps at SS against 50 ps (59 of 675, the
    metadata cache's read data registers, early); TT and FF pass;
  - clock slew 78.9 ps at TT against 60 ps (6 of 8,129 pins, a leaf of the
    metadata cache's dirty bits);
  - its die is 593.46 x 296.73 um, sized from the slice's grown outline.
- Flat timing (`make flat-timing`) now times the registers behind the
  phase 0 gate's copies on `shift_top` in shift (2 found, 2 made). It fails:
  hold -0.2 ps at FF in func (into `u_slice2`), and in shift the path above
  and -5.9 ps at FF from the `scan_in` ports into the slices' scan inputs.
- `make sim-scan` passes on both final netlists (the slice's 16 chains; the
  top with four slices, 72 chains of 634 to 1,015 flops; shift, capture and
  shift), and `make check-cells` and `make check-floorplan` pass.
- Every miss has a row in `signoff/pending` with its figure, run and
  cause.
- The flow has changed since these runs and is not signed off: the slice
  keeps its core at the frozen outline, splits register clock leaves at
  global route, repairs hold to 20 ps there and runs its ECO in the chain
  (3299038); the top gains a shift hold ECO after the touch-up, times the
  registers behind clock gates in its shift sessions and delays early port
  registers at their gate (a685f50). Slice run 24 on this flow
  (`runs/rop_slice_run24.rst`, no sign-off) met the clock slew target in the
  flow's reading (50.7 ps at TT) but missed hold by 18.8 ps at FF into two
  banks' data inputs and setup by 2.8 ps at SS. The top was not laid out on
  it.
- The last release, `v1.0` (7627965), has the slice signed off (slice run
  22) and the top not, on RTL that has both faults named above.

## Targets and results

Every figure is from slice run 23 and top run 35, their sign-off runs and
the own checks on them, unless it names another run.

| Target | Specification | Measured |
|---|---|---|
| Setup | met at SS, 5% OCV, 30 ps | slice -11.9 ps in func at SS (3 of 21,014 endpoints); top passes in both modes |
| Hold | met at SS, TT and FF in both modes | **not met**: slice -3.0 ps at FF in both modes; top -60.9 ps at FF in shift (-38.2 at SS), func passes; flat timing -60.9 ps in shift and -0.2 ps in func at FF (`doc/results.rst`) |
| Hold buffers | under 8% of cell area | slice 5.45%, top 5.47% of its own cells (`make check-cells`) |
| Clock slew | 60 ps at TT | slice 83.1 ps (24 of 10,155 clock pins); top 78.9 ps (6 of 8,129 clock pins) |
| Port-register skew | 50 ps from the mean at every corner | slice passes (30.0 ps at SS); top 62.8 ps at SS (59 of 675, the metadata cache's read data registers), TT and FF pass |
| Data slew | the kit's 320 ps | both levels pass, capacitance too |
| `scan_en` delay | the tester's 2 ns stop around a change | 1,170.1 ps at SS to the last of 49,270 SE pins against the tree's 1.5 ns budget (`make flat-timing`) |
| IR drop | 3% at 1.25 times each workload's own power; 2.0% top, 0.4% slice | sign-off at the workload's own power: slice 0.226% (50.53 mW), top 1.161% (8.13 mV on VSS, the IR check's log); `make ir-shift` was not run on these layouts (on the release's: slice 0.248%, top 1.468%) |
| DRC | the kit's deck, no marker | both levels pass |
| Outline | frozen at RTL freeze: slice 18,401 um2, top 170,062 um2 | slice 19,051 um2, top 176,098 um2: both over (`signoff/pending`) |
| Cells | the locked ceiling (52,000 a slice, 34,000 top) | slice 48,671 (sign-off's synthesized count), top 23,033 of its own (sign-off's synthesized count); `size` passes at both levels |
| Throughput | 1.9 fragments a cycle (95% of the two ports) | 1.940 a cycle in the bench's workload run on the RTL (sign-off's figure at both levels); the gate-level workload run (`make sim-workload`) was not run on these layouts |
| Scan | 16 chains a slice, 8 at the top, within 2% | `make sim-scan` passes on the final netlists: the slice's 16 chains of 634 to 635 flops, the top with all four slices 72 chains of 634 to 1,015 flops, shift, capture and shift |
| Mutants and coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | pass at both levels (slice 96.7%, control 100%; lines 99.8%, branches 98.9%) |
| CI | about 20 minutes | 17 of 17 steps in 807 s on a clean clone with an empty HOME at 830ad22 (`runs/ci.rst`) |

## Open

- Slice: hold at FF into the banks' data inputs after the ECO (slice run
  24, -18.8 ps; the ECO's hold repair stopped with RSZ-0064, cause not read)
  and setup of -2.8 ps at SS. Then sign-off, views and the top on them.
- Top: the shift hold ECO, the delay for early port registers and the
  split leaves' near copies (a685f50) were tried on top run 35's databases
  only (the shift hold stage read -60.87 ps at FF there and routed its 4
  delay cells clean); the top has not been laid out with them.
- Hold inside a slice in the top's clock context and from the `scan_in`
  ports into the slices' scan inputs (flat timing, -5.9 ps at FF on runs
  23/35): the slice now repairs hold to 20 ps at global route and 10 ps in
  its ECO, not yet shown in flat timing.
- `make ir-shift` and `make sim-workload` were not run on slice run 23 and
  top run 35.
- The top's mutation run on run 35 left six mutants alive. The slice bench's
  new eviction order phase catches the age reset one (the top's bench cannot,
  since a slice there always sees two reset edges); the other five were
  judged equivalent or confined to behaviour the specification leaves free
  (commit 66e72b0), with no test.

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
nothing, the slice took 2 hours 7 minutes to its final stage at 12 threads
(slice run 23, 103 minutes of it in detailed routing), and the top 1 hour 58
minutes from the slice's views to GDS at 10 threads (top run 35). The slice's
whole sign-off took 36 minutes at `-j 3` and the top's 77 minutes at `-j 8` (4,594 s to its last check).

The stages can be run one by one (`make place-slice`, `make grt-slice`, `make
final-slice`, `make place-top`, `make groute-top`, `make route-top`, `make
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
