Hold and IR results
===================

These are the hold and static IR results of Carrollton-ROP on the layouts
that the repository builds today: slice run 22 (its final stage run again at
de520d7 for the bank vias) and top run 31 (0e10a58). The slice is signed off
(whole sign-off ``build/signoff_slice22d`` at 6b82dfc: SIGNOFF PASS rop_slice).
The top is not: its figures come from two partial sign-off runs,
``--only timing`` (``build/signoff_top31_timing``) and ``--only
layout,decks`` (``build/signoff_top31_layout``), and the misses are listed in
the README and in ``signoff/pending``.

Hold
----

Hold slack is sign-off's, on parasitics extracted from the final layout, with
10 ps of hold uncertainty and 5% OCV.

========= ===== ======== ======== ======== =====================================================
Level     Mode  SS (ps)  TT (ps)  FF (ps)  Worst path
========= ===== ======== ======== ======== =====================================================
slice     func  +26.9    +11.9    +0.9     inside the slice, at FF
slice     shift +26.9    +11.9    +0.9     the same paths as in func
top       func  +8.0     +5.0     -0.3     ``l2w_credit`` to ``l2_credit_return`` at FF (1 endpoint)
top       shift -17.4    -9.4     -3.4     ``cfg_hold_clear_color[6]`` to ``u_core_control.clear_color[6]`` (32 endpoints at SS)
========= ===== ======== ======== ======== =====================================================

Hold buffers, as counted by ``make check-cells`` (cells named ``hold<N>``
that the flow's hold repair inserted), take 5.45% of the slice's cell area
(4,244 cells, 433.1 um2) and 4.05% of the top's own cell area (2,424 cells,
247.3 um2), against 8%.

The top's shift misses are APB registers feeding core registers. Those paths
exist only in shift, where both groups take phase 0. The flow's constraints
drop hold between the two clocks, so the flow repairs these paths only at the
tree stage, with the shift constraints on placement estimates, and the routed
tree used up the 10 ps margin. The func miss at FF is an input port's path
where the ECO's hold repair stopped short of its margin (RSZ-0064).

Flat timing on both netlists (``make flat-timing``) is the check of the slice
views against the slice's own layout; its results are in the record of top
run 31.

IR drop
-------

Sign-off reads the static drop at the workload's own power, from the bench's
workload run (``test=workload,seed=1``), with the supplies at their pins.

========= ==== ========= ========== ========
Level     Rail Drop      Limit      Power
========= ==== ========= ========== ========
slice     VDD  0.233%    0.4%       50.47 mW
slice     VSS  0.244%    0.4%       50.47 mW
top       VDD  1.175%    2.0%       232.21 mW
top       VSS  1.178%    2.0%       232.21 mW
========= ==== ========= ========== ========

The worst points are a clock buffer of the slice's tile buffer
(``clkbuf_0_u_tile_buffer.t1_clk``) and the top's tag SRAM
(``u_meta_cache.u_tag_sram``).

Both modes at 1.25 times
~~~~~~~~~~~~~~~~~~~~~~~~

``make ir-shift`` judges each workload at 1.25 times its own power, each level
and the levels added, on the same layouts. The functional activity is the
bench's workload run on the final netlists (``make sim-workload``, the top
netlist with four copies of the slice netlist), the shift activity that of
``make sim-scan``. Every run annotated 100% of the pins. The top's own drop
is given at its cells and at the slices' supply pins, where the slice's drop
adds to it.

========= ===== ==== ======== ========= ======== ============
Level     Mode  Rail Power    Own power x1.25    Slice pins
                     (mW)                        x1.25
========= ===== ==== ======== ========= ======== ============
slice     shift VDD  10.45    0.169%    0.211%
slice     shift VSS  10.45    0.154%    0.193%
slice     func  VDD  25.92    0.187%    0.234%
slice     func  VSS  25.92    0.199%    0.248%
top       shift VDD  49.61    0.369%    0.461%   0.299%
top       shift VSS  49.61    0.350%    0.438%   0.201%
top       func  VDD  122.03   1.170%    1.462%   0.743%
top       func  VSS  122.03   1.174%    1.468%   0.498%
========= ===== ==== ======== ========= ======== ============

The functional workload is the higher of the two, and every share passes: the
slice at 0.248% against 0.5%, the top at 1.468% against 2.5%, and the levels
added at 1.462% on VDD (slice 0.234% and the top at its slice pins 0.743%,
below the top's worst cell) and 1.468% on VSS, against 3.0%. The check's
power is lower than sign-off's because it gives each bank its planned 2.0 mW,
where sign-off adds that to the bank's own Liberty power.
