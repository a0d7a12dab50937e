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

The detours come from a band under the slices' south edges (y 100 to 150 um,
x 210 to 380 um), where every horizontal layer is at the router's derated
capacity: across a cut at x 300 um, each 5 um of height carries 57 to 79 M4
routes against 78 usable tracks, 35 to 47 on M6 against about 55, and 62 to
88 on M2 against about 103, while there are free tracks at y 85 to 95. The
router took 11 extra rounds to reach no overflow and moved whichever nets were
cheapest, clock nets among them: all 20 worst detours start from pins at y 106
to 143 and go south to y 79 to 98, nine of them trunk nets. 54 clock nets
detour by more than 10 um, 2,940 um in all. The clock layer range binds only
clock nets that drive no register, so the leaf nets route as signals.

Two changes were judged by the global route alone (no repair) on a copy of
run 26's tree database, at 4 threads; the unchanged rerun matched run 26
exactly.

=============================================== ============= ============= =============
Before repair                                   Stock         M4 to M7 at   Clock range
                                                              0.10          M2 to M7
=============================================== ============= ============= =============
top registers' clock arrival at SS (ps)         879.9-1,179.2 821.4-1,094.7 918.7-1,213.5
worst clock pin slew, SS / TT (ps)              206.2 / 194.3 172.9 / 154.2 261.7 / 249.5
clock pins over 60 ps, SS / TT                  112 / 42      89 / 24       119 / 39
hold WNS at FF (ps), TNS at FF (ps)             -129.1,       -110.6,       -140.0,
                                                -38,304       -14,341       -72,591
setup WNS at SS (ps)                            -243.1        -182.4        -226.2
clock nets detouring over 10 um, in all         54, 2,940 um  37, 1,673 um  53, 2,717 um
total wirelength (um)                           1,160,341     1,097,862     1,167,328
=============================================== ============= ============= =============

The global route now derates M4 to M7 by 0.10 and keeps 0.25 on M2 and M3 for
pin access. It improves every figure but leaves 37 detours (up to 96 um) and
clock slew over the limit, which needs split leaves in the spine. Whether the
detailed router copes with M4 near 90% of its tracks in the band is not
checked.
