Carrollton-ROP plan
===================

Carrollton-ROP is the compressed color writer of one render backend of a GPU.
It accepts two coarse-pixel fragments a cycle, keeps per-block compression
state in a metadata cache, expands and merges fragments into 4x4-pixel, 4x MSAA
blocks, and writes finished blocks to the L2 over one 256-bit channel. We build
it in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as four identical color slices,
hardened once and placed four times, under a top of its own.

What the ports and registers show is specified in Interfaces and registers.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells planned
     - Cells after synthesis
     - SRAMs
   * - slice
     - ``rop_slice``
     - ``u_slice0`` to ``u_slice3``
     - 26,000 each
     - 40,721 each
     - 8 x ``fakeram7_128x64``
   * - top
     - ``rop_top``
     - one
     - 17,000 of its own
     - 23,014 of its own
     - 1 x ``fakeram7_256x34``, 2 x ``fakeram_256x64``
   * - block
     -
     -
     - 121,000
     - 185,898
     - 35

The slice is a hardened partition with its own sign-off configuration, and the
top instantiates it with no parameter override. The slice is simulated where it
stands, in the top testbench.

The synthesized counts leave out buffers, ties and SRAMs, as the size check
counts them. With buffers and ties a slice has 44,697 cells and the top 23,033.
The block is therefore about 186,000 cells against the 121,000 first planned.
We correct the plan to the synthesized counts and neither pad nor cut the
design to meet the estimate. The cell count locked for each level stays a
ceiling.

About half of the slice is the open-block table, which keeps every open
block's state in flops. The counts by unit are summed over each unit's whole
hierarchy in the slice's synthesis statistics:

======================================== ================= ======== ========
Unit                                     Instance             Cells    Flops
======================================== ================= ======== ========
open-block table                         ``u_table``         20,333    5,277
tile buffer, merge loop and decompressor ``u_tile_buffer``    6,379      907
input queue                              ``u_queue``          5,051    2,338
control                                  ``u_control``        3,297      538
encoder                                  ``u_encoder``        1,621      120
metadata requests                        ``u_request``          768      189
drain                                    ``u_drain``            471        3
expander                                 ``u_expander``         449        0
port registers and two clock gates                            2,352      783
total                                                        40,721   10,155
======================================== ================= ======== ========

The top is synthesized flat with the slices as black boxes, so its count is not
split by unit. It has 8,129 flops.

``DECOMP_LANES`` (samples decompressed a cycle) is 16, and 8 is the only other
value that divides 64. It stays 16. On the same RTL a synthesis at 8 lanes
counted 44,190 cells against 44,384 at 16, buffers and SRAMs included (run
record Slice: placement of the committed RTL). That change of 0.4% is within
what synthesis settings move the count, while 8 lanes would lower the
throughput target to 1.38 fragments a cycle (section Throughput).

Units
-----

The top contains:

- an input stage per fragment port (pin registers and a two-entry skid, each
  entry carrying its age)
- steering, which sends each fragment to slice ``block[1:0]`` on lane ``a``
  or ``b`` against a credit count per slice, never past an older fragment
  bound for the same slice
- the metadata cache, 256 sets by 2 ways, with tags in the 256x34 SRAM, one
  way's data in each 256x64 SRAM, and LRU and dirty bits in flops, serving
  one access a cycle with opens ahead of closes and fill writes
- a write-back buffer for dirty victims, searched by every miss, which holds
  each victim until the L2 returns its credit
- the combiner, which drains the four slices' write buses and the write-backs
  onto the L2 write channel, round robin by block
- the APB registers on ``pclk``, with synchronizers and handshakes to the core
- clock and reset generation (phase ring, five phase gates, the APB clock mux
  and two reset synchronizers)

Each slice contains:

- the tile buffer, 32 open blocks of four 512-bit rows in eight banks, row
  address ``{slot[4:0], row[1:0]}``, where a row is one 2x2-pixel quad
- the merge loop, which reads a partly covered sample pair, merges by coverage
  and writes it back, with a one-cycle forward of the merged row to a write of
  the same row on the next cycle (7-bit row compare, coverage select, bypass
  mux)
- the open-block table in flops (32 entries)
- a 16-entry input queue with two writes and one read a cycle
- the expander, decompressor (``DECOMP_LANES`` samples a cycle), encoder and
  drain

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC)
     - Source
     - Period
     - Modes
     - Clocks
   * - ``clk``
     - port ``clk``
     - 1.0 ns
     - func, shift
     - everything in func, only the phase ring in shift
   * - ``pclk``
     - port ``pclk``
     - 10.0 ns
     - func
     - APB registers
   * - ``shift_top``
     - generated at phase gate 0
     - 5.0 ns, rising at 0 ns
     - shift
     - top flops and SRAMs, APB flops
   * - ``shift_s0`` to ``shift_s3``
     - generated at phase gate N+1
     - 5.0 ns, rising at N+1 ns
     - shift
     - slice N
   * - ``shift_clk``
     - port ``clk`` of ``rop_slice``
     - 5.0 ns
     - shift
     - every slice flop

``pclk`` is asynchronous to ``clk``. Setup uncertainty is 30 ps and hold
uncertainty 10 ps in every mode. A shift pulse is 0.5 ns wide, so
``shift_clk`` has the waveform ``{0 0.5}`` and the generated clocks at the top
use the matching ``-edges`` (phase ``k`` rises on master edge ``2k+1``, with
a period of five master periods). OCV is 5% early and late on cells and
nets.

The two modes are ``func`` (``scan_mode`` and ``scan_en`` low) and ``shift``
(both high). Sign-off holds them by case analysis. The flow's own constraints
leave both free, because OpenSTA passes no rising edge through a clock gate
whose enable is held at 1 and would leave every register untimed. The APB clock
mux still needs one clock at a time in the flow. In shift every functional port
is constrained against its level's phase clock.

Stagger
~~~~~~~

The package's peak supply current in test sets the stagger. In shift each slice
and the top take their shift edge in their own 1 ns step of the 5 ns period, so
only one group's flops switch on any edge.

- The phase ring is five one-hot flops on ``clk`` at the top, not scanned. It
  rotates every cycle in scan mode.
- The ring is held at phase 0 while ``scan_mode`` is low, through an
  asynchronous reset on ``scan_mode``. The tester raises ``scan_mode`` only
  while ``clk`` is stopped low, so the first ``clk`` edge after it is phase 0,
  and phase ``k`` takes the ``(k+1)``-th edge.
- Phase gate ``k`` is a clock gate wrapper on ``clk`` enabled by
  ``~scan_mode | ring[k]``. Gate 0 clocks the top, gate ``N+1`` clocks slice
  ``N``. In func all five gates are open, so every level runs at 1 GHz through
  its gate.
- In shift the APB flops take the phase 0 clock through the clock mux wrapper,
  so the top is one phase group and each slice is another.

We hold the ring with ``scan_mode`` and not with ``rst_n``. An ``rst_n``
released near a ``clk`` edge could let one ring flop leave reset a cycle before
another, which loses or doubles the one-hot phase. A ring reset by ``rst_n``
would also force the tester to keep ``rst_n`` high in capture, so the slices'
reset logic could never be captured. ``scan_mode`` is static during a test and
changes only with ``clk`` stopped, so neither happens, and ``rst_n`` stays
free.

Chains never leave their level, so no chain changes phase group and no lockup
latch is needed. Note that the usual lockup latch, transparent on the low phase
of the launching clock, would not work here because the shift pulse is 0.5 ns
and the next phase comes 1 ns later. A later change that joins chains across
phases must order them from the later phase to the earlier one, or use a latch
transparent on the high phase of the capturing clock.

Functional paths between levels run in shift from phase 0 to phase ``N+1`` or
back, with at least 1 ns of setup and of hold margin. They are timed, not
excepted.

Resets
~~~~~~

``rst_n`` and ``presetn`` are asynchronous and active low. Each passes a reset
synchronizer wrapper (asynchronous assert, two-stage release, not scanned), on
``clk`` and on the APB clock. Every other flop but the phase ring has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. Each
slice gets a registered copy of the synchronized core reset on its ``rst_n``.
In scan mode both synchronizers are bypassed, so the tester owns reset.

What each reset does at the ports is given in Interfaces and registers,
section Resets.

Port budgets
------------

Every functional input of the top goes to a register next to its pin, and every
functional output comes from one. Scan, clock and reset pins are exempt,
because a phase 0 pin register at the head of a slice chain would change phase
group.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
     - Clock
     - Mode
   * - fragment ports
     - 400 ps
     -
     - ``clk``
     - func
   * - metadata read channel
     - 500 ps
     - 500 ps
     - ``clk``
     - func
   * - L2 write channel
     - 550 ps
     - 550 ps
     - ``clk``
     - func
   * - APB
     - 4 ns
     - 4 ns
     - ``pclk``
     - func
   * - scan
     - 2 ns
     - 2 ns
     - the group's phase clock
     - shift

The tester's timing sets for the scan pins are given in Integration notes,
section Test.

The budgets count from the mean clock arrival of all registers on the clock,
midway between early and late, and every register on a port path must take
the clock within 50 ps (5% of the period) of that mean at every corner. The
port registers are those on the timed paths from the functional inputs and to
the outputs (675 on ``clk``), not only those behind a port's buffers: a
register such as ``l2w_valid_q`` also drives internal logic. The flow holds
them to the window twice: at the tree stage on placement estimates, by leaf
(a buffer of their own for an early leaf, the net above for a late one), and
in the trim ECO on the routed and extracted top, where a register outside may
take another leaf of its gating when it lies inside that leaf's extent (the
estimate is then within a few ps of the routed arrival; top run 32). A late
register that no leaf serves has its leaf buffer, and where that is not
enough the buffers above it, swapped to the SLVT or LVT cell of the same
outline, so that the timer reads the earlier arrival on the extracted wires.
The combiner's output registers are the hard case: their setup from the
entries wants them late, and their hold to the ports wants them no earlier
(record Top run 33). Any clock edit in the trim is chosen on parasitics extracted
before it, so a touch-up ECO follows it on the trim's own extracted
parasitics (hold, setup by sizing, hold again, no clock edit; record Top run
34). The repairs before it read the flow's constraints, in which the APB
registers take a clock from ``pclk``; in shift they take the phase 0 clock
through the APB clock mux. So a shift hold ECO follows the touch-up: the
layout at FF alone with the shift constraints, hold repaired with delay cells
(record Top run 35). The flow's sessions with the shift constraints leave
``scan_en`` free, since OpenSTA passes no edge through a clock gate whose SE is
held at 1 and would leave the registers behind it untimed. The final stage
swaps thresholds on the shift hold ECO's layout. The stages after detailed
routing are thus: first ECO, shift hold list, trim, touch-up, shift hold,
final (threshold swap and fill kept), GDS.

Every slice port is registered within a few microns of its pin on both sides
of the boundary, and flow control across it uses credits, so no combinational
path crosses between levels. We plan each slice port at 600 ps of external
delay on the slice's side, input and output. That leaves the slice 400 ps, less
uncertainty, between its pin and its pin register, and gives the top 600 ps
from its own register across the spine. These budgets stand in the slice's own
configuration and are checked by the flat timing run.

Latency
-------

Both bounds are counted in ``clk`` edges and asserted in the RTL.

- **Metadata hit, 6 cycles.** Edge 0 is the one on which the slice's request
  register launches the open. A hit reaches the top's response register on
  edge 3, and the slice registers it one edge later. The cache takes one
  access a cycle, so four opens launched on the same edge reach the response
  register on edges 3, 4, 5 and 6. Each slice holds one request credit and
  opens go ahead of closes and fill writes, so no more than four opens ever
  wait and closes or fills never push an open past edge 6. Time that an open
  spends in the slice waiting for its credit is not counted.
- **Plain fragment, 8 cycles.** Edge 0 is the one on which the slice's input
  register takes the fragment. A fragment that needs no decompression writes
  the tile buffer on edge 8 at the latest when no older work is in the slice
  (a full cover updates its slot instead). A first touch does not wait for the
  metadata, because it takes a slot at once and writes under the written-sample
  mask.

Work already in a slice adds its own occupancy to the 8 cycles, one cycle for
each quad that a fragment writes (a full cover's slot update takes one), one
more for each of its accesses that waits a cycle for its bank, and
``64 / DECOMP_LANES`` for a partial overwrite of a compressed block (4 at 16
lanes). The queue is 16 entries deep, so this wait is bounded, and
``MAX_WAIT`` reports the largest seen.

Throughput
----------

The workload run keeps both ports valid every cycle over a screen tile of 128
blocks, which fits the four open-block tables. Its mix is:

- one fragment in four partly overwrites a block that its slot holds
  compressed (a constant left by an earlier full cover), which costs
  ``64 / DECOMP_LANES`` slice cycles
- the other three are coarse pixels of 2x2 or finer covering whole pixels, or
  full 4x4 covers, each one tile-buffer access at most

Coarse pixels of 4x1, 1x4, 4x2 and 2x4 take two accesses and are not in the
mix. A fragment of the mix costs a slice ``0.75 + 0.25 * 64 / lanes`` cycles on
average, and the four slices share the fragments evenly, so the lanes allow
``4 / (0.75 + 0.25 * 64 / lanes)`` fragments a cycle. The target is 95% of
``min(2, 4 / (0.75 + 0.25 * 64 / lanes))``:

======= =================== ============= ============= ===================
Lanes   Cycles a fragment   Lanes allow   Ports allow   Target
======= =================== ============= ============= ===================
16      1.75                2.29          2             1.9 a cycle
8       2.75                1.45          2             1.38 a cycle
======= =================== ============= ============= ===================

At 16 lanes and the full rate of 2, each slice receives 0.5 fragments a cycle
and is busy 0.5 x 1.75 = 0.875 of its cycles, which leaves 12.5% for the
unevenness of steering. At 8 lanes a slice would need 1.375 of its cycles at
the full rate, so the lanes set the ceiling. The workload run prints
``FIGURE fragments_per_kcycle`` over its measured window and
``FIGURE decomp_lanes``, and the top's sign-off goal checks the ratio.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Count
     - Clock
   * - tile buffer banks 0 to 7
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 8 a slice
     - slice ``clk``
   * - metadata tags
     - ``fakeram7_256x34``
     - 8.93 x 42.0
     - 1
     - top
   * - metadata data, ways 0 and 1
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2
     - top

Every signal pin of these macros is on the west edge, on M4. The kit ships no
model of ``fakeram7_128x64``, and its models of the other two OR each write
into the old word, so we model all three ourselves behind the SRAM wrappers.

The macros have typical-only Liberty. We time them with a 10% derate on their
delays and on their setup and hold checks, at both levels and in both modes,
so every SRAM timing figure here is an estimate (clock-to-output is about 230
ps at SS).

For IR drop each macro draws 2.0 mW (128x64) or 3.0 mW (256-word) when active,
and 0.1 mW in shift. The SRAM wrappers hold the chip enable low while
``scan_en`` is high, so shift neither reads nor writes a macro.

Floorplan
---------

Slice
~~~~~

The slice's outline, frozen at RTL freeze, is 135.216 x 136.080 um. It was
set from the first synthesis with ``DECOMP_LANES`` = 16 (40,721 cells, see
Levels) at about 53% starting utilization, counted as standard cells plus
macros over the core area. On slice run 18's final layout the cells take
7,861 um2 and the eight banks 2,889 um2 of the 17,247 um2 core, 62% in all.

- The eight banks stand in two columns of four on the west and east core
  edges, spread over the core's height (bottom edges at 8.64, 41.04, 73.44
  and 105.84 um), each with a 2.16 um halo. Bank numbers rise to the north,
  0 to 3 in the west column and 4 to 7 in the east.
- The east column is R0 and the west column MY, so every bank's pins face the
  center. The merge datapath sits between the columns (about 93 um wide), where
  the 512-bit fan-out to the eight banks is shortest.
- The fragment, metadata, write, configuration and status ports, ``clk`` and
  ``rst_n`` are on the south edge, 790 pins at about 0.15 um spacing on the
  vertical layers. ``clk`` is at the middle of that edge, with the fragment and
  metadata ports west of it and the rest east of it.
- The scan ports (``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``) are on
  the north edge.
- Signals route on M1 to M6. Supply straps are on M5 and M6, and the supply
  pins on M6.

Top
~~~

The top is a 2:1 rectangle of 583.20 x 291.60 um, frozen at RTL freeze. Its
width is four slice widths, three channels of 9.94 um and a margin of about
6 um at each end, and its height is half the width. The core is inset by
1.08 um on every side.

- The four slices stand in one row along the north edge, R0, ``u_slice0`` at
  the west, about 6 um below the edge, with channels of 9.94 um between them.
- The band below them, about 149 um tall, is the spine. It holds the input
  stages near their fragment pins, the steering and the metadata cache at the
  middle, and the combiner beside the L2 pins. The slices' south-edge ports
  face it.
- The cache's SRAMs flank its logic in the middle of the spine: way 0 on the
  west (MY), the tag SRAM above way 1 on the east (R0), so all their pins face
  the cache logic.
- The top's own cells and macros fill about 5,000 um2 of the 81,000 um2
  outside the slices, about 6%. The rest is room for the buses that cross the
  spine, the port registers and hold buffers.
- The south edge carries every wide interface in the crossbar's order, and the
  north edge the APB and scan pins, as given in Integration notes, section Pin
  placement.
- Signals route on M1 to M7. Only M7 (vertical) crosses the slices, so
  horizontal routing stays in the spine and the channels.

Power grid and IR drop
----------------------

The limit is 3% static drop a rail at 1.25 times the higher of the two
workloads (functional at the full input rate with one fragment in four a
partial overwrite, and shift with random fill through every chain). Static
drop scales with current, so we judge each workload at 1.25 times its own
power, and the higher one sets the figure. That is 3 / 1.25 = 2.4% at the
workload's own power. The levels' drops add, and we share the 2.4% as
follows:

=============================== ========
Part                            Share
=============================== ========
top, bumps to slice supply pins 2.0%
and top cells
slice, supply pins to cells     0.4%
=============================== ========

Sign-off judges the functional workload. ``make ir-shift`` judges both
workloads at each level and the two levels added, each at 1.25 times its own
power, and prints both modes in one table.

Top
~~~

- Bumps stand on a 50 um pitch over the whole top, alternating VDD and VSS,
  and land on M9. A rail's bumps stand 71 um (diagonal) to 100 um (in a row or
  column) apart.
- A slice draws 50.4 mW in the functional workload (2.75 W/mm2, sign-off's
  power on slice run 18), of which the eight banks are 38.7 mW. The drop
  analysis draws a slice's current at its centre line from each of its M6
  supply pins, so the worst node is a slice's centre.
- The budget at that node, for 1.5% of the 2.0% share:

  ========================================== ========= =======
  Segment                                    Budget    Share
  ========================================== ========= =======
  M9 from the bumps                          3.50 mV   0.50%
  M8 straps and V8                           2.10 mV   0.30%
  M7 straps and V7 over the slices           2.45 mV   0.35%
  V6 and the slice's M6 pins to its centre   2.45 mV   0.35%
  ========================================== ========= =======

  The top's own cells take the last segment's budget on their rails instead.
- M8 and M9 carry a VDD and VSS pair every 5 um at 1.5 um, so that each 16 um
  pad lies over three straps of its rail. Over each slice, M7 pairs every
  5.4 um are placed from the slice's own origin, with a VDD and VSS strap
  0.32 um either side of its centre line. Elsewhere M7 pairs stand every
  5.4 um, and M1 to M6 are as in the kit's grid, with the M1 to M2 rail vias
  every 2.7 um, two cuts at least.
- The drop is estimated at floorplan (``make ir-floorplan``) with the slices
  at 2.75 W/mm2. The segment figures against this budget are in the run
  record Top: supply grid to a budget by segment.

Slice
~~~~~

- Of the slice's 72.0 mA a rail in the functional workload, each bank draws
  6.9 mA (4.8 mW, its Liberty power with the planned 2.0 mW on top) through
  28 M4 bars a rail, 0.096 um wide. The path is M6 pins, V5, M5, V4 and the
  M4 bars.
- Each bank has its own M5 pairs of 0.408 um every 2.16 um, so every bar is
  within about 1 um of a cut, with V5 arrays up to the M6 pins. This takes
  about 37% of M5 over the bank columns, where M1 to M4 are the bank's own.

Scan enable
-----------

``scan_en`` reaches about 8,200 SE pins at the top (flops, clock gates and the
four slices' pins) and 10,200 in each slice. Placement's repair left it a
chain of buffers in series (34 deep, 4.3 ns at SS at the top). Each level now
builds a tree after global placement, three levels of buffers at a fanout of
20 clustered by place, which repair then buffers where the wire is long. The
budget from the ``scan_en`` pin to the last SE pin of either level is 1.5 ns at
SS. The tester stops ``clk`` for at least 2 ns around each change of
``scan_en`` (Integration notes), which the scan simulation models by driving
``scan_en`` unknown for 2 ns after each change, and ``make flat-timing`` fails
when the measured delay reaches the budget.

Other budgets
-------------

- Setup: every level closes at SS with scan flops, clock gates, OCV and
  uncertainty in. At placement, setup must be within 5% of the period before
  routing starts.
- Hold: met at SS and FF in func and shift, with hold buffers under 8% of the
  cell area at each level.
- Vt: RVT for flops and clock buffers, LVT for logic, SLVT only where repair
  needs it, at most 25% of the cells at each level.
- Scan: full scan with clock gating, 16 chains in a slice and 8 at the top,
  ordered by placement, lengths within 2% at each level. Power clock gates take
  their test enable from ``scan_en``.
- Flops kept out of the chains, each for its reason:

  - the five phase-ring flops, which must keep counting phases in shift
  - the core and APB reset synchronizers and the APB side's reset catch
    (``u_core_reset_catch``), which have an asynchronous reset that no ASAP7
    scan flop offers
  - the four registered reset copies at the top that drive the slices'
    ``rst_n``, which are clocked by their slice's phase gate, so in a top
    chain they would change phase group

Verification
------------

The testbench is written from Interfaces and registers, not from the RTL, by
an engineer other than the RTL's author. It models the L2 and the metadata
memory behind the channels, checks every write against an SV reference model
and the final surface, and flushes at the end of every run. Its runs are:

=================== ===========================================================
Run                 What it drives and checks
=================== ===========================================================
``workload``        both ports valid every cycle with the mix above, printing
                    the throughput and the worst loaded wait, and giving the
                    activity for power
``ordering``        same-pixel fragments on both ports while one slice is
                    starved of credits, where the last accepted fragment wins
``first_touch``     plain fragments to blocks that are not open, in every
                    metadata state, against the 8-cycle bound
``meta_contention`` all four slices open in one cycle together with a fill
                    and closes, against the 6-cycle bound
``reopen``          evict and reopen blocks under L2 back pressure and long
                    metadata latency (write-back buffer, read-after-write rule)
``encode``          full coverage by 2x2, 4x2 and 2x4 fragments with constant
                    and plane colors, closing with no data beats
``partials``        partial overwrites of every state, and the merge forward
``core_reset``      core reset alone in mid-traffic, APB accesses during it, an
                    access in the first cycle after it
``apb_reset``       APB reset alone in mid-traffic, configuration writes during
                    traffic, an access in the first cycle after it
``flush``           flush under traffic, APB accesses and a second FLUSH during
                    it, metadata changed in memory after it
``illegal``         illegal rates and offsets, degenerate coverage,
                    ``ERROR.ILLEGAL``
``limits``          queue and credit limits, back pressure on both channels,
                    cache conflicts and replacement, ``L2_CREDITS`` of 0 and 63
=================== ===========================================================

- The RTL asserts the 8-cycle bound in each slice and the 6-cycle bound in the
  top (``assert property``). The testbench checks the bound with the queue
  wait added.
- A slice's status pins reach the top's ports only through the eight-cycle
  quiet count and STATUS, so a bench of the slice alone (``rop_slice_tb``, two
  seeds) plays the top on every slice channel. It checks that ``stat_idle`` is
  never high while a fragment, a request or beat credit, an unanswered open or
  an open block is outstanding, and that it rises after each flush. Some of its
  blocks close compressed as the slice's last work, with the request credit at
  home. It also checks the close words and the surface after each flush.
  After the reset at power-up, and again after a reset of a single cycle that
  arrives while fragments are touching open blocks, every eviction must take
  the open block that a fragment touched least recently.
  Sign-off counts this bench for coverage and mutants, but not at a release.
- Sign-off runs the testbench on the RTL and on the synthesized and final
  netlists, draws mutants, and measures coverage from RTL freeze on.
- The protocol between the slices and the metadata cache (open, close, fill,
  write-back, flush) and the slice's read-modify-write pipeline are
  model-checked in Murphi (``make model``, outside CI) at the smallest size at
  which requests collide. Each counterexample becomes a testbench case.

The project's own scripts cover what the sign-off command does not measure.
Each has bad inputs in ``tests/cases`` on which it must fail, and CI runs
those. ``make sim-scan``, ``make flat-timing``, ``make check-cells`` and
``make ir-shift`` judge the final databases and netlists of both levels.

- ``make sim-scan``: scan simulation of both levels on the final netlists,
  from an unknown start, following the tester rules of Integration notes,
  section Test. Two random fills are shifted through every chain, then one
  capture period between two stops of ``clk``, in which each phase group must
  take exactly one edge with ``scan_en`` low at its flops, and then a known
  fill that must come out of every chain intact.
- ``make sim-reset4``: four-state reset simulation in Icarus, in which no
  control output is unknown after reset and the phase ring and shift clocks
  are known after ``scan_mode`` rises
- ``make flat-timing``: both levels' final netlists and extracted parasitics
  (one SPEF for each slice copy) in OpenSTA, one mode and corner a session,
  SS and FF, with the paths across the slice boundary reported apart
- ``make check-cells``: hold buffers under 8% of cell area and SLVT at most
  25% of cells at each level
- ``make ir-floorplan``: the top's drop estimate at floorplan
- ``make ir-shift``: static drop at both levels with the shift workload
  (random fill through every chain, SRAMs at 0.1 mW), and the 1.25 factor
  applied to the higher workload with both levels' drops added
- ``make check-floorplan``: run in CI on the placed design and the flow's
  settings, for utilization, keep-outs, pin sides and order, macro
  orientation, the 2:1 outline and channels, routing layers and the scan
  chains (count, balance, no change of phase group)
