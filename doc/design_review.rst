Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. They worked concrete cases through it and recomputed its budgets, and each
finding below comes with the case that fails. The plan carries every fix. Any
later change to the architecture gets the same review.

Design review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Port 1 holds fragment P while its slice has no credit. A cycle later
       port 0 takes a younger Q for the same pixel, a credit returns, and a
       rule that port 1 never passes port 0 writes Q first, so the pixel ends
       with P's color.
     - serious
     - Fragments are ordered by acceptance (cycle, then port). Each skid entry
       carries its age, no fragment passes an older one bound for the same
       slice, and the older of two sent together takes lane ``a``.
     - ``ordering``
   * - 2
     - With a tile-buffer row as a line of pixels, a 2x2 coarse pixel spans
       two rows of the same banks and needs two accesses. The workload then
       tops out near 1.78 fragments a cycle, under the target.
     - serious
     - A row is a 2x2-pixel quad, so any coarse pixel up to 2x2 is one access.
       The plan states the workload mix and counts accesses in its throughput
       arithmetic.
     - ``workload``, signoff ``goals``
   * - 3
     - A plain fragment to a block that is not open waits for the metadata.
       At the pins in cycle 0, the open leaves in cycle 2 and returns in
       cycle 8, so the write comes in cycle 9 or later.
     - serious
     - The fragment takes a slot at once and writes under the written-sample
       mask. A constant or plane block is decompressed into the unwritten
       samples when the answer returns.
     - ``first_touch``, RTL assertion of the 8-cycle bound
   * - 4
     - Two partial overwrites queued ahead of a plain fragment put its write
       11 cycles after it reached the pins, and under full load most plain
       fragments exceed 8 cycles.
     - serious
     - No change. A partial overwrite holds its slice for ``64 / lanes``
       cycles by definition, so the 8-cycle bound is the pipeline's, with no
       older work in the slice, and the queue wait comes on top. Moving the
       queues into the top would move about 8,000 flops without shortening
       the wait.
     - RTL assertion on every plain fragment that finds its slice empty,
       ``workload`` (worst loaded wait)
   * - 5
     - All four slices open in the same cycle as a fill arrives, with closes
       queued. Round robin over one access a cycle returns the last open 9 or
       10 cycles after it left.
     - serious
     - A 3-cycle hit path, opens ahead of closes and fill writes, which wait
       in a buffer that lookups search, and responses that carry the slot so
       a hit can pass a miss. Four opens in one cycle return on edges 3 to 6.
     - ``meta_contention``, RTL assertion of the 6-cycle bound
   * - 6
     - A dirty victim's write-back waits behind block beats with no L2
       credit, and a new miss on the same block reads the old word, which a
       partial overwrite then decompresses over real data. Inside a slice the
       same happens when an open overtakes the close of a draining block.
     - serious
     - Dirty victims stay in a write-back buffer that every miss searches
       until the L2 returns their credit, under the read-after-write rule of
       the integration notes. A slice sends its close when the eviction
       starts, and a fragment for a draining block waits for that close.
     - ``reopen``, Murphi protocol model (``make model``)
   * - 7
     - The phase ring had no reset. In four-state simulation every shift
       clock stays unknown, and on a tester the phase 0 edge moves with every
       power-up, so scan inputs race their capture edge.
     - serious
     - The ring starts at phase 0 and the integration notes give the edge of
       each phase. It is now held by ``scan_mode`` low rather than reset by
       ``rst_n`` (second review, case 6).
     - ``make sim-reset4``, ``make sim-scan``
   * - 8
     - A core reset alone had no defined effect at the ports. A fill
       requested before it returns after it into the next miss, credits owed
       before it overfill the L2, and the core's configuration copies differ
       from what APB reads.
     - serious
     - A core reset resets the whole ``clk`` domain and both channel
       partners, dropping transfers in flight at both ends. In reset the top
       drives every valid and ready low, ignores ``md_rsp_valid`` and
       ``l2w_credit``, and answers core-side APB accesses with
       ``apb_pslverr``. It reloads the configuration copies on leaving reset.
     - ``core_reset``
   * - 9
     - With ``scan_mode`` held at 0, every phase gate's enable is constant 1,
       OpenSTA passes no rising edge through the gate, and the flow times and
       repairs nothing in func. Power clock gates with ``scan_en`` held at 1
       do the same in shift.
     - serious
     - The flow's constraints leave ``scan_mode`` and ``scan_en`` free, and
       only the sign-off modes hold them by case analysis.
     - CI flow through global placement, signoff ``constrained``
   * - 10
     - A rail's bumps stand 71 to 100 um apart and a slice draws about
       2 W/mm2. Scaled from a grid with twice the bump density, the top's
       drop comes to about 3.3% with pad-wide feeds, against a planned share
       of 1.8%.
     - serious
     - The 2.4% at the workload's power is shared as 2.0% at the top and 0.4%
       in a slice. Each bump is fed over its pad footprint, the M8 and M9
       straps run through every bump row and column, and the top's drop is
       estimated at floorplan.
     - ``make ir-floorplan``, signoff ``ir`` at both levels,
       ``make ir-shift``
   * - 11
     - Only a single fully covering 4x4 fragment became a constant block.
       Four 2x2 fragments of one color, or colors on a plane, drained as eight
       uncompressed beats.
     - serious
     - The encoder tests every fully written block at eviction against the
       constant and then the plane form, and closes it compressed when one
       fits.
     - ``encode``
   * - 12
     - Below 16 lanes the slices cannot reach 1.9 fragments a cycle, and
       ``64 / lanes`` is a whole number only at 8 and 16.
     - minor
     - Lanes are 8 or 16, and the target is 95% of
       ``min(2, 4 / (0.75 + 0.25 * 64 / lanes))``.
     - ``workload``, signoff ``goals``
   * - 13
     - The kit's models of the 256-word macros OR each write into the old
       word, so a tag replacement would store the OR of the old and new tags.
     - minor
     - We write our own models of all three macros.
     - ``limits``, ``reopen``
   * - 14
     - A phase 0 pin register in front of a slice's scan input puts one chain
       in two phase groups.
     - minor
     - Scan, clock and reset pins are exempt from the pin-register rule.
     - ``make sim-scan``, ``make check-floorplan``
   * - 15
     - A registered ready is still high on the edge where reset is asserted,
       so a transfer is taken into logic that is in reset.
     - minor
     - Each ready and valid that the top drives is gated by the
       asynchronously asserted reset.
     - ``core_reset`` (reset asserted with valid held high)
   * - 16
     - In shift no clock constrains the functional ports, so they are left
       unconstrained.
     - minor
     - In shift every functional port is constrained against its level's
       phase clock.
     - signoff ``constrained``
   * - 17
     - The shift clocks were described at 50% duty, while the real pulse is
       0.5 ns of 5 ns, which moves every falling-edge and pulse-width check.
     - minor
     - ``shift_clk`` has the waveform ``{0 0.5}`` and the top's generated
       clocks the matching ``-edges``.
     - signoff ``slack``
   * - 18
     - The scan I/O budget assumes that the tester times each phase group's
       pins on their own, but no timing sets were given.
     - minor
     - The integration notes give one timing set for each phase group.
     - ``make sim-scan``
   * - 19
     - The plane field as first written could not hold eight signed 3-bit
       steps next to the base color.
     - minor
     - ``[37:6]`` holds the base color and ``[61:38]`` the eight steps.
     - ``encode``, ``partials``
   * - 20
     - Four slices of 124 um and three 10 um channels already take 526 um of
       a planned 530 um width, which leaves no edge margin.
     - minor
     - The width is derived from the first synthesis as ``4s + 30 um`` plus
       edge margins, and the height is half of it.
     - ``make check-floorplan``

One finding held that the tag SRAM has no Liberty. The kit's NLDM folder for
ASAP7 holds ``fakeram7_256x34.lib``, so nothing was changed.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - After a core reset, or a change of ``SURFACE_BASE`` or ``MD_BASE``,
       cache lines filled before it still hit and return metadata that memory
       no longer holds.
     - serious
     - All 256 tag words are invalidated after a core reset and at the end of
       each flush, with the readys low meanwhile. A configuration change
       flushes first.
     - ``core_reset``, ``flush``
   * - 2
     - A slot evicted before its open is answered is reused for another
       block, and the late answer is applied to the new block.
     - serious
     - No slot is evicted, closed or reused until its open has been answered.
     - ``reopen`` with long metadata latency, Murphi protocol model
   * - 3
     - When new blocks arrive at full rate, each slice keeps several requests
       queued at the top and an open waits behind them, so a hit returns
       after more than 6 cycles.
     - serious
     - Each slice holds one request credit, opens go first, and the bound is
       counted from the slice's request register.
     - ``meta_contention``
   * - 4
     - An APB reset during traffic returns ``SURFACE_BASE`` and ``MD_BASE`` to
       0 while blocks are open, and the dirty blocks drain to the new base.
     - serious
     - The core's configuration copies change only at an idle point, after a
       flush with the old values. The L2 credit count is loaded only when the
       core leaves reset.
     - ``apb_reset``
   * - 5
     - Each of the five phase groups samples the one ``scan_en`` on its own
       edge, so a change between two groups' edges makes one group capture
       while another still shifts.
     - serious
     - The integration notes require ``clk`` stopped low after the slice 3
       edge, for longer than the worst ``scan_en`` delay, whenever
       ``scan_en`` changes. The scan simulation runs shift, capture and shift
       again in that sequence and checks ``scan_en`` at the flops of each
       group on every edge.
     - ``make sim-scan`` (capture period)
   * - 6
     - The phase ring was reset by the raw ``rst_n``. A release near a
       ``clk`` edge can free one ring flop a cycle before another and lose or
       double the one-hot phase, and ``rst_n`` must then stay high in capture,
       so the slices' reset logic is never captured.
     - serious
     - The ring is held at phase 0 while ``scan_mode`` is low, and the tester
       raises ``scan_mode`` only with ``clk`` stopped low.
     - ``make sim-reset4``, ``make sim-scan``

Before it had a capture period, ``make sim-scan`` ran on the stitched
netlists after the clock tree of both levels and passed, and ``make
ir-shift`` has run there on estimated parasitics. Neither has run on the final
routed netlists yet, so findings 7 and 10 and case 6 are not closed by a final
run.

For case 5 the scan simulation stops ``clk`` around one capture period as the
integration notes prescribe, and a run fails unless:

- each phase group sees ``scan_en`` at the first, middle and last flop of
  each of its chains high on every edge of its clock, except on its one edge
  of the capture period, where all are low. An unknown or mixed value fails,
  and the testbench drives ``scan_en`` unknown for 2 ns after each change to
  stand in for its delay to the flops.
- a known random fill shifted in after the capture comes out of every chain
  bit for bit once the chain's length has passed, at least 32 bits on the
  longest chain.
- no ``scan_out`` is unknown once that fill has passed through.

The captured values are not compared, because we have no model of them. The
run only requires that the capture changed some of the bits seen at
``scan_out``. A netlist in which ``scan_en`` reaches the slice through a flop
on ``clk`` fails the check (``make sim-scan-selftest``).

The 2 ns stand-in is checked by ``make flat-timing``, which measures the latest
``scan_en`` delay in shift from the pin to the SE pin of every scan flop and
clock gate of both levels, and fails when it reaches 2 ns. On the databases
after the clock tree with estimated parasitics (slice run 7 and the top's tree
built at 0d21c8a), it measured 4,680 ps at SS and 2,373 ps at FF, with the
shift constraints' 5% late derate, at a response flop of the top's metadata
cache, so that item fails. The top's ``scan_en`` reaches that flop through 34
buffers in series, 28 of them inserted during placement. The item fails until
the stand-in is raised to the measured delay or the ``scan_en`` tree is made
shorter, and a delay of 5 ns or more would also need a longer stop.

With the capture, the slice alone passes on its netlists after placement and
after the clock tree (slice runs 6 and 7), in about 4 minutes of simulation
each, and on its final netlist (slice run 12) in 238 s. The top with four
slices compiles but has not been simulated with the capture and has no final
netlist, so case 5 is not closed.

Review of the first full pass
-----------------------------

The first full pass (slice run 18, top run 25) was read against the plan,
and each miss of its sign-off and of the project's checks was traced to a
cause in the plan or the flow. None of them changes the architecture, so no
fresh review of the plan was needed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The top's register clock arrivals spread from 856 to 1,130 ps at SS.
       The port registers sit 127.7 ps from their mean against 50 ps, clock
       slew reaches 162.3 ps at TT, and every hold miss has a late capture
       clock. The builder hangs stray registers on long branch nets,
       balances gated branches coarsely, and its clock wires come out slower
       once routed (206 ps of slew at global route in top run 26).
     - serious
     - Open. Balancing steps after the builder were tried (run record Top:
       clock tree balance after the builder) and left out of the flow. The
       trunk to the slices, split leaves in the spine and routed clock wires
       remain to be built.
     - signoff ``clocks``, ``slack``
   * - 2
     - The slice's timing views give every input pin a scalar setup
       constraint and no slew limit. One inverter drives the same
       ``cfg_clear_color`` bit of all four slices on a 130.5 fF net, which
       arrives at slice 0 with 1,221 ps of slew, and neither the top's flow
       nor its sign-off sees it (-395 ps in flat timing).
     - serious
     - Each input pin of the views carries the kit's 320 ps max transition,
       so the top's repair buffers such nets.
     - ``make flat-timing``, signoff ``electrical``
   * - 3
     - ``scan_en`` reaches the top's flops through 34 buffers in series,
       4,335.7 ps at SS, over the 2 ns that the scan simulation allows the
       tester.
     - serious
     - Each level builds a clustered tree of three levels after global
       placement (660.8 ps at SS at the top after repair, top run 26), with
       a 1.5 ns budget that flat timing holds (plan, section Scan enable).
     - ``make flat-timing``, ``make sim-scan``
   * - 4
     - The IR script scaled the shift drop to 1.25 times the functional power
       and took the functional activity as an estimate, so neither workload
       was judged at its own power with its own activity.
     - moderate
     - Each workload is judged at 1.25 times its own power, in one table for
       both modes, and the functional activity comes from the bench's
       workload on the final netlists.
     - ``make ir-shift``
   * - 5
     - The top was built on the slice abstract from the slice's global route,
       whose obstructions end 1.7 um short of the final one, and final stages
       mended the routed top for it.
     - serious
     - The top reads only the views written from the slice's final layout,
       and those mending stages left the chain.
     - signoff ``macros``
   * - 6
     - The grid's rail vias between M1 and M2, one cut every 5.4 um, came out
       as single-cut vias without M1 end enclosure on rail pieces shorter
       than 5.4 um, and the router took them for 14,042 signal pins
       (V1.M1.EN.1).
     - serious
     - Rail vias every 2.7 um, so every piece has two cuts at least, and the
       grid stage stops on any single-cut V1 via.
     - signoff ``drc``, grid stage check FLW-0420
   * - 7
     - The top's pin registers were not next to their pins: the global
       placer pulled many of them into the core, tens of microns from the
       south edge, where the tree's leaf clusters mixed them with the core's
       registers (top run 27).
     - moderate
     - Global placement places each pin register at its pin and holds it
       there; legalization may then move it a few sites. Judged on a trial
       (top run 28, runs record Top run 28) and built whole in top run 29.
     - signoff ``clocks`` (port skew); no own check measures a pin
       register's distance from its pin
   * - 8
     - The tree builder cloned the phase 0 clock gate twice. The shift SDC
       defined ``shift_top`` on the gate's own output only, so the 93 sinks
       behind the clones were timed on ``clk`` in shift (setup -2,080.7 ps,
       hold -87.5 ps at ``md_req_addr[23]``, in a trial of top run 30 on the
       slice views from its global route).
     - serious
     - The shift SDC defines ``shift_top`` on the output of the gate and of
       every copy of it. The builder has no option that stops cloning, a
       dont-touch on the gates stops the builder itself (ODB-0370), and
       merging the clones back after the tree hung their trees on a long
       wire from the gate (slices 102 to 198 ps early after balancing).
     - shift pass FLW-0480 (top run 30: 1,782 registers on ``shift_top``,
       the gated ones left out as case 9 says); sign-off ``slack`` in shift
       (hold passes at SS, TT and FF on top run 30)
   * - 9
     - With ``scan_en`` held at 1 at its port, OpenSTA passes no rising edge
       through a clock gate, so the flow's shift pass has no shift clock at
       1,001 registers behind the combiner's gates (FLW-0478, top run 29) and
       does not repair their hold.
     - moderate
     - Open. Holding ``scan_en`` at the scan flops' SE pins instead of the
       port gave every gated register a shift clock, but left the D pins'
       hold checks of the scan flops active, and the shift pass put 1,115
       delay cells on functional paths (func setup -1,058.5 ps at global
       route, first try of top run 30). The pass keeps the port constant
       again. The same registers share the functional tree and are repaired
       in func, and sign-off times them in shift itself.
     - signoff ``slack`` in shift
   * - 10
     - The slice grid's M4-M5 vias on the banks' M4 pins took the pins' full
       96 nm height, an even multiple of the M4 width (M4.W.3). The banks have
       no layout, so the top's DRC saw 1,879 such pads standing alone, while
       the slice's own DRC takes each bank as a black box (top run 30).
     - moderate
     - The slice's final stage gives those 3,360 vias a 72 nm pad inside the
       pin. A probe of the rule alone found 6,720 edges on slice run 22's GDS
       and none after; the slice's views did not change.
     - signoff ``drc`` at the top (top run 31: passes on 354 of 1,770
       windows)
   * - 11
     - A hold repair with the shift constraints on the routed top sees the
       registers behind the copies of the phase 0 gate on ``clk``, as flat
       timing does, and repaired hold misses of up to -323.7 ps that sign-off
       does not see, with delay cells that cost functional setup 1,066 ps
       (two trials on top run 31's routed database).
     - serious
     - The trim ECO lists the shift hold misses in a session of its own, with
       the shift constraints read alone and SS alone loaded; there every copy
       of the phase 0 gate carries ``shift_top`` (the stage stops where one
       does not), and the list matches sign-off's (-17.4 ps at
       ``u_core_control.clear_color[6]`` on top run 31). The trim then puts a
       delay cell at each listed pin whose functional setup slack is at least
       60 ps (top runs 32 and 33). The earlier reading came from a session
       that had read the functional constraints first.
     - signoff ``slack`` in shift; ``make flat-timing`` in shift
   * - 12
     - The tree stage balanced the port registers around their own mean, and
       took as port registers only those behind a port's buffers. The
       budgets count from the mean of all registers on the clock, 26 ps
       earlier at SS, and ``l2w_valid_q``, which also drives internal logic,
       was left out: routed, 126 of 675 port registers lay outside 50 ps of
       that mean, the worst 134.3 ps (top run 31).
     - serious
     - The tree stage and the trim ECO take the registers on the timed paths
       from the functional inputs and to the outputs (the same 675 as
       sign-off's) and the mean of all registers. The combiner's output
       registers stay late: their setup from the entries needs the late
       clock, and their hold to the ports leaves 5 to 20 ps (top run 33).
       Splitting their clock nets for slew made them later still (245 of
       675 outside in the flow's reading, top run 34).
     - signoff ``port_skew``
   * - 13
     - The trim ECO chooses its clock edits (registers on another net, split
       clock nets, buffers at clock gates) on parasitics extracted before
       them, so its own hold and setup repair see the changed clock nets
       without wire: the trim's extracted layout read -7.7 ps of hold at FF
       at 426 endpoints where its repair had left none (top run 34).
     - serious
     - A touch-up ECO stage (``flow/top/touch.tcl``) after the trim repairs
       hold, setup by sizing and hold again on the trim's own extracted
       parasitics, with no clock edit, and the final stage reads it: +4.0 ps
       of hold and -6.7 ps of setup in the flow (top run 34).
     - signoff ``slack`` in func and shift

Review of the request-order and full-cover change
-------------------------------------------------

The slice's RTL changed after the first full pass (b14c600), and the
constraints and flow with it (9f38158, 20dea2a). Cases 1 to 5 fail on the
design before the change; case 6 was found on the change's layout, slice
run 23, on which top run 35 was built; case 7 on top run 36.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With the request credit out, an evicted raw block's eight beats left
       on ``wr_*`` before its close reached ``meta_req_valid``: the drain
       followed the close's push into the request queue, not its send.
     - serious
     - A drain's beats wait for a write credit and for no close waiting in
       the request queue.
     - slice bench: every beat against its block's close, and the phases
       ``close_held_by_credit`` and ``closes_among_opens``
   * - 2
     - A full cover waited one cycle for each answer that arrived, because
       an answer and a hold shared one payload bus: eight answers after it
       held its slot update to edge 9 and ``MAX_WAIT`` over 8.
     - serious
     - An answer and a hold write their slots from buses of their own; on
       the same slot the hold wins.
     - slice bench phase ``full_cover_among_answers``; the 8-cycle assertion
   * - 3
     - The shift constraints found the phase 0 gate's copies with a pattern
       that matches the database's names but none in a netlist read from
       Verilog, so flat timing and the hand-off netlist timed their
       registers on ``clk`` in shift.
     - serious
     - The copies are found by name with escapes taken out, in both
       readers; the number found must equal the number that the tree stage
       wrote.
     - ``make flat-timing`` in shift (item "phase 0 copies"), its bad case
       in ``make test-closing-checks``
   * - 4
     - The top's tag and data SRAMs had the 10% derate on their delays only,
       not on their setup and hold checks as the slice's banks have.
     - moderate
     - Both top SDCs derate the checks too; flat timing reads them.
     - signoff ``slack`` at the top
   * - 5
     - A path inside a slice reads 4 to 6 ps less hold in the top's clock
       context than in the slice alone (flat timing -4.2 ps at FF in shift
       on top run 34, where the slice alone read +0.9 ps).
     - moderate
     - The slice's hold stage repairs hold to 10 ps at FF on the ECO's
       extracted wires (f94165a). Flat timing on slice run 25 and top run
       37 meets hold at FF in both modes, inside the slices and across
       their boundary (case 7).
     - ``make flat-timing`` in shift at FF
   * - 6
     - The slice's floorplan sized its core from the netlist's area, so a
       larger netlist grew the die over the outline frozen at RTL freeze
       (19,051 um2 against 18,401 um2, slice run 23), and the top with it.
     - serious
     - The core is fixed at the frozen outline (20dea2a); slice run 25
       (18,400 um2) and top run 36 (170,061 um2) are laid out on it and
       pass sign-off's goals.
     - signoff ``goals``; ``make check-floorplan``
   * - 7
     - The slice's timing models carry its own paths without the 5% derate
       and give each output one clock-to-output arc, from the late clock.
       Flat timing on top run 36 read a scan input 14.9 ps and a slice
       output 13.1 ps worse in hold than the models gave (-6.4 ps and -1.0
       ps at FF), while sign-off on the models passed.
     - serious
     - Both top SDCs give the slices' clock pins 25 ps of hold and 55 ps of
       setup uncertainty and the models an early derate of 0.89, only where
       the slices are hardened blocks (e796117). Top run 37, laid out with
       them, meets hold across the boundary in flat timing (+10.9 ps at FF
       or more).
     - ``make flat-timing`` (boundary items)
