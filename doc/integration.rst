Integration notes
=================

Carrollton-ROP is delivered as one hard macro, ``rop_top``, with the four
``rop_slice`` partitions inside. It sits north of the export and memory crossbar,
which takes its fragment, metadata and L2 ports on the south edge. The outline,
port budgets and power grid are derived in the plan. What the ports carry is
specified in Interfaces and registers. These notes give what the chip around
the block must do.

Pin placement
-------------

South edge
~~~~~~~~~~

The south edge carries every wide interface, in the order of the crossbar's
interface list and nothing else. Within a group the ports follow in the order
given, and the bits of every bus ascend from west to east.

===== ============================ ============================================ =====
Order Group                        Ports, west to east                          Pins
===== ============================ ============================================ =====
1     metadata response            ``md_rsp_valid``, ``md_rsp_data[63:0]``        65
2     fragment port 1              ``frag1_valid``, ``frag1_ready``,              130
                                   ``frag1_data[127:0]``
3     L2 data, low half            ``l2w_data[127:0]``, ``l2w_strb[15:0]``        144
4     L2 control and credit        ``l2w_valid``, ``l2w_last``, ``l2w_type``,      36
                                   ``l2w_addr[31:0]``, ``l2w_credit``
5     clock and reset              ``clk``, ``rst_n``                               2
6     L2 data, high half           ``l2w_data[255:128]``, ``l2w_strb[31:16]``     144
7     fragment port 0              ``frag0_valid``, ``frag0_ready``,              130
                                   ``frag0_data[127:0]``
8     metadata request             ``md_req_valid``, ``md_req_ready``,             34
                                   ``md_req_addr[31:0]``
total                                                                             685
===== ============================ ============================================ =====

Both fragment ports therefore reach all four slices across the spine, and the
slices' write buses cross them on the way to the combiner beside the L2 groups.

``make pin-order`` reads the pins of the top's final DEF, lists them edge by
edge, and fails on any difference between its south edge and this table, port
by port. ``make check-floorplan`` holds the placed top to the same groups from a
list of its own, by group order, pin count and ascending bits, but not by the
order of the ports within a group.

North edge
~~~~~~~~~~

APB pins, with ``pclk`` and ``presetn``, and every scan pin are on the north
edge. Each slice's scan pins stand above that slice, and the remaining group
stands at the middle, over the channel between ``u_slice1`` and ``u_slice2``.

================================ ====================================================== =====
Position, west to east           Ports                                                  Pins
================================ ====================================================== =====
above ``u_slice0``               ``scan_in[23:8]``, ``scan_out[23:8]``                     32
above ``u_slice1``               ``scan_in[39:24]``, ``scan_out[39:24]``                   32
middle                           ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,            101
                                 ``scan_out[7:0]``, ``pclk``, ``presetn``, ``apb_*``
above ``u_slice2``               ``scan_in[55:40]``, ``scan_out[55:40]``                   32
above ``u_slice3``               ``scan_in[71:56]``, ``scan_out[71:56]``                   32
total                                                                                   229
================================ ====================================================== =====

No pin is on the west or east edge.

Views
-----

``make handoff`` writes the views that chip integration takes into
``build/handoff/rop_slice`` and ``build/handoff/rop_top``. Each comes from its
level's final database as it stands, so no flow stage runs, and a view whose
input is missing stops with the name of that input. A ``manifest.txt`` in each
folder lists every view with its sha256 and the stage file it comes from.

============ ================================ ================================ ==================================================
View         Slice                            Top                              Source
============ ================================ ================================ ==================================================
layout       ``rop_slice.gds``                ``rop_top.gds``                  the flow's ``8_final.gds`` and ``9_final.gds``
abstract     ``rop_slice.lef``                ``rop_top.lef``                  ``write_abstract_lef`` on ``8_final.odb`` and
                                                                               ``9_final.odb``
timing       ``rop_slice_SS.lib``, ``_TT``,   ``rop_top_SS.lib``, ``_TT``,     ``write_timing_model`` on the same databases, one
             ``_FF``                          ``_FF``                          session a corner
insertion    ``rop_slice_SS.insertion``,                                       the slice's flops in the same sessions
             ``_TT``, ``_FF``
netlist      ``rop_slice.v``                  ``rop_top.v``                    ``8_final.v`` and ``9_final.v``
parasitics   ``rop_slice.spef``               ``rop_top.spef``                 extraction of ``8_final.odb`` and ``9_final.odb``
constraints  ``rop_slice_func.sdc``,          ``rop_top_func.sdc``,            ``constraints/``, one file a mode
             ``rop_slice_shift.sdc``          ``rop_top_shift.sdc``
pins                                          ``rop_top.pins``                 ``9_final.def``, by ``scripts/pin_list.py``
============ ================================ ================================ ==================================================

The top's shift constraints define ``shift_top`` on the phase 0 gate and on
each copy of it that the tree builder made (``clone_<n>_u_clock_reset.g_phase[0].u_gate.u_icg``).
They find the copies by name with any escapes taken out, so the same file
serves the database and a netlist read from Verilog, and they leave the number
found in the Tcl variable ``phase0_copy_count``. A tool that reads them should
find as many copies as the netlist holds; ``make flat-timing`` fails in shift
when the number differs from the one that the tree stage wrote.

The slice's abstract, models and insertion delays are the ones that the top's
flow reads (``make slice-views``), copied. The top's are written by ``make
handoff`` itself. The kit has one extraction rule set (``rcx_patterns.rules``),
so each level has a single SPEF, and it serves every corner.

The timing models are written with the routed clock tree propagated and from
constraints that hold only the clocks, with no driving cell or load, because a
driving cell would be counted into every arc. Every input pin carries a
``max_transition`` of 320 ps, the kit's default, which the models would
otherwise lack. The top's models leave ``scan_mode`` free, since held at 0 it
blocks ``clk`` at every phase gate, and cut the ``clk`` input of the APB clock
mux, so the APB pins are timed against ``pclk`` alone.

At the top the slice's views are used as follows:

- Each corner's model is read with the kit's cells of the same corner. Setup
  is checked at SS, hold at SS and FF, and clock slew at TT.
- Each mode takes its own SDC, ``func`` or ``shift``. Both source sign-off's
  SDC procedures (``/opt/signoff/sdc.tcl``), which set the port budgets against the
  layout's mean clock arrival, so they read only where it is installed.
- A top net must reach a slice input within 320 ps. The slice's flow holds its
  side to the same limit, and the top's repair reads it from the models.
- The models carry the slice's own paths without the constraints' 5% derate,
  and each output has one clock-to-output arc, taken from the late clock at
  the slice's registers. Both top SDCs therefore give the slices' ``clk``
  pins 25 ps of hold and 55 ps of setup uncertainty (10 and 30 ps elsewhere),
  and the models' arcs an early derate of 0.89 in place of 0.95. Where the
  slices are read as modules, as in flat timing, the derates reach their
  cells and neither is set. The figures come from flat timing on slice run 25
  and top run 36, where a scan input read 14.9 ps less hold than the model
  gave and a slice output left it 13.1 ps earlier than the model gave.
- The insertion delay file gives the mean clock arrival at the slice's flops,
  which the top's clock tree balances the slices' ``clk`` pins against. On
  slice run 22 it is 304.66 ps at SS, 222.56 ps at TT and 175.57 ps at FF, over
  10,155 flops.

In the release's ``make signoff`` at 4195432 (slice run 22, top run 34),
``make handoff`` took 171 s and wrote 12 views for the slice and 10 for the
top, each listed with its sha256 in its folder's ``manifest.txt``. On top run
31 the top's 458 input pins were limited to 320 ps in its models.
``make pin-order`` on run 34's final DEF passes: 685 south pins in 8 groups in
the order of the table above (229 north pins to the slices).

Channel partners
----------------

Resets
~~~~~~

A core reset (``rst_n`` low) must also reset the partners on the metadata read
channel and on the L2 write channel. Transfers in flight are then dropped at
both ends.

- The metadata memory must not answer, after the reset, a request taken before
  it.
- The L2 must return no credit, after the reset, for a beat taken before it,
  and must come out of reset with its whole beat buffer free.
- While ``rst_n`` is low the top ignores ``md_rsp_valid`` and ``l2w_credit``
  and drives every valid and ready low.

An APB reset alone does not touch either partner.

Metadata read channel
~~~~~~~~~~~~~~~~~~~~~

The memory answers every request exactly once, in request order. The response
has no ready, and the top never has more requests outstanding than it can take.

L2 write channel
~~~~~~~~~~~~~~~~

``L2_CREDITS`` must not exceed the beats that the L2 side can buffer. The top
loads it only when the core leaves reset, so software writes it before
releasing ``rst_n``.

Read-after-write rule
~~~~~~~~~~~~~~~~~~~~~

A metadata read issued after the L2 has returned the credit for a metadata
write's beat must see that write. The L2 side must therefore return that credit
only once the write is visible on the metadata read path. The top keeps each
dirty victim in its write-back buffer, and answers opens of that block from
it, until the credit has returned.

Test
----

The tester drives ``clk`` at 1 GHz in shift. The phase ring gives each of the
five phase groups one edge in five, so each group shifts at 200 MHz in its own
1 ns step of the 5 ns period (the plan, section Stagger).

Timing sets
~~~~~~~~~~~

We use one timing set for each phase group. In each, ``scan_in`` changes
between 0 and 2 ns after the group's edge, and ``scan_out`` is strobed between
3 and 5 ns after it, before the group's next edge.

=========== ============================== ==============================
Group       Scan pins                      Edge in the 5 ns period
=========== ============================== ==============================
top         ``[7:0]``                      0 ns
slice 0     ``[23:8]``                     1 ns
slice 1     ``[39:24]``                    2 ns
slice 2     ``[55:40]``                    3 ns
slice 3     ``[71:56]``                    4 ns
=========== ============================== ==============================

Functional inputs and outputs and ``presetn`` use the top's timing set.
APB inputs change up to 2 ns and APB outputs are strobed from 2 ns after the
top's edge, the same share of the period as in functional mode. ``rst_n``
reaches the reset registers of all five groups, so it has no timing set: it
changes only while ``clk`` is stopped, like ``scan_en`` (below), and the shift
constraints hold it high. ``pclk`` is not used in scan mode and is held low.

Entering scan mode
~~~~~~~~~~~~~~~~~~

The tester stops ``clk`` low and raises ``scan_mode`` at least 5 ns before the
next rising edge, and sets ``scan_en`` in the same stop. The phase ring is held at phase 0 until ``scan_mode`` rises,
so the first edge after it is the top's, and phase ``k`` takes the
``(k+1)``-th edge:

=========== ======= ===========================================
Group       Phase   ``clk`` edges after ``scan_mode`` rises
=========== ======= ===========================================
top         0       1, 6, 11, ...
slice 0     1       2, 7, 12, ...
slice 1     2       3, 8, 13, ...
slice 2     3       4, 9, 14, ...
slice 3     4       5, 10, 15, ...
=========== ======= ===========================================

The ring moves only on ``clk`` edges, so this count goes on across any stop of
``clk``. ``scan_mode`` changes only while ``clk`` is stopped low, and it stays
high for the whole test.

Changing ``scan_en``
~~~~~~~~~~~~~~~~~~~~

One ``scan_en`` serves all five groups, and each group samples it on its own
edge. If it changed between two groups' edges, one group would shift while
another captured. Whenever ``scan_en`` changes, the tester therefore:

1. stops ``clk`` low after the slice 3 edge
2. changes ``scan_en``
3. keeps ``clk`` low for longer than the worst delay from the ``scan_en`` pin
   to any flop or clock gate, and at least 5 ns
4. resumes with the top's edge

Every group then sees the same sequence of shift and capture edges. The worst
``scan_en`` delay is the one that ``make flat-timing`` reports in shift for the
final netlists of both levels.

Capture
~~~~~~~

A capture period is five edges with ``scan_en`` low, one for each group, in
phase order. The top captures first, so each slice captures what the top's
capture drove onto their shared paths, while the top captures the slices'
shifted state. Patterns must be generated with that order.

Patterns may set ``rst_n`` and ``presetn`` for a capture: ``presetn`` on the
top's timing set, ``rst_n`` during the stop of ``clk`` that comes before the
capture period, in the same steps as a change of ``scan_en``. The reset
synchronizers are bypassed in scan mode and the phase ring does not depend on
either, so patterns can exercise the reset logic of both levels. Both resets
are held high during shift and do not affect the chains.

Leaving scan mode
~~~~~~~~~~~~~~~~~

The tester stops ``clk`` low, lowers ``scan_en`` and ``scan_mode``, and then
resets the block with ``rst_n`` and ``presetn`` before functional use, since
the state after a test is arbitrary.
