Top: clock tree balance after the builder (trial)
=================================================

On the top's final layout (top run 25) the registers on port paths spread
127.7 ps around their mean at SS against 50 ps, clock slew reached 162.3 ps at
TT against 60 ps, and every hold miss had a late capture clock. We read the
stock tree on the placement of top run 26 (``5_place.odb``, the same in every
trial) in a scratch folder, one OpenSTA session a corner, with the flow's
constraints, placement parasitics and the M5 clock wire. Port registers are
found from each functional port through combinational cells to a register's
D, or from a register's Q to an output port: 675, the count sign-off gave.

Causes
------

- Early port registers are strays: the builder hung them straight on branch
  nets far from their driver. ``u_input_stage.pin_data[0][96]`` and ``[97]``
  sat on ``clkbuf_2_0_0``, 70 um away, at 758.8 ps against a mean of 861 ps.
- Gated groups sit 51 ps early to 75 ps late of the mean, since the builder
  balances gated branches coarsely.
- Ungated registers sit 40 to 90 ps after the mean, among them the metadata
  port registers (up to +40 ps).
- The worst clock pins are on long leaves, such as
  ``u_combiner.g_slice[0].pin_data[2]`` at 96.7 ps at SS and 83.4 ps at TT.

Trials
------

Three steps were added after the builder and ``repair_clock_nets``: strays
more than 25 um from their driver move to the nearest leaf under the same
gate, each of the 44 clock gates moves to a phase 0 tree net within 50 um
whose arrival brings its group nearest the mean (three rounds, a move that
makes it worse is undone), and a leaf over 20 ps early gets a copy of its
driver ahead of its loads.

===================================== ============== ============== ==============
After the tree (``6_1_cts``)          Stock          Trial 1        Trial 2
===================================== ============== ============== ==============
top registers at SS, late range       758.8-921.1    816.6-911.1    820.6-941.5
port registers from the mean, SS      -102 / +40     -30 / +56      +50.5
port registers over 50 ps, SS/TT/FF   6 / 2 / 0      2 / 2 / 2      10 / 0 / 0
worst clock pin slew at TT            83.4 ps        210.4 ps       85.6 ps
clock pins over 60 ps at TT           4              4              87
tree stage time                       474 s          1,078 s        830 s
===================================== ============== ============== ==============

Trial 1 moved only strays that had a leaf under their own branch, and sent
``pin_data[0][96]`` and ``[97]`` to a leaf 165 um away, which made both its
misses and the 210 ps slew. Trial 2 allowed any leaf under the same gate,
moved 823 registers and overloaded leaves. A third trial with the 25 um rule
moved 20 registers and was stopped in its tree stage, so it has no figures.

After repair, the stock tree read -19.0 ps setup and +10.4 ps hold at SS
(+9.8 ps at FF), with hold buffers at 4.58% of the top's cell area.

What was not done: the trunk from ``clk`` to the slices' pins, buffered or
split leaves in the spine for slew, and a shorter insertion (about 855 ps at
SS). None of the trial steps entered the flow, so top runs 26 and 27 build
the stock tree.

Clock wires at global route
---------------------------

In top run 26 (the stock tree, on the placement above) the tree reads well
after its repair and poorly once routed globally:

============================= ================= =================
At SS                         After the tree    At global route
============================= ================= =================
top registers, late range     806.8-981.0 ps    880.0-1,179.2 ps
worst clock pin slew          96.7 ps           206.2 ps
hold WNS before its repair    +9.8 ps (FF)      -129.1 ps
============================= ================= =================

The worst clock pin there, ``u_meta_cache.g_response[3].data_n[54]``, hangs
on a leaf net of 8 registers within 58 x 28 um. Its driver stands at (277,
143) um and the register at (314, 134), but the global route goes 55 um
south on M5 to y 87, east on M6 and back north on M5, a detour of about
100 um through the spine's middle. Clock nets are routed with the signals and
no priority, so they detour around the congestion of the spine like any
other net. The hold repair at global route then covered the late clocks with
buffers, up to 8.12% of the top's cell area. Routing the clock nets first,
or reserving tracks for them in the middle of the spine, is the next step.
