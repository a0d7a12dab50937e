Hold and IR results
===================

These are the hold and static IR results of Carrollton-ROP on the layouts
of the release: slice run 22 (its final stage run again at de520d7) and top
run 34 (4195432), judged by one ``make signoff`` from a clean checkout of
4195432 (``build/signoff_all``; sign-off folders ``build/signoff/rop_slice``
and ``build/signoff/rop_top``; record ``runs/release.rst``). The slice is
signed off. The top is not: its misses (setup, port-register skew, clock
slew) are listed in the README and in ``signoff/pending``; hold and IR pass.

Hold
----

Hold slack is sign-off's, on parasitics extracted from the final layout, with
10 ps of hold uncertainty and 5% OCV.

========= ===== ======== ======== ======== ==============================================================
Level     Mode  SS (ps)  TT (ps)  FF (ps)  Worst path at FF
========= ===== ======== ======== ======== ==============================================================
slice     func  +26.9    +11.9    +0.9     inside the slice
slice     shift +26.9    +11.9    +0.9     the same paths as in func
top       func  +13.1    +9.6     +4.0     ``u_combiner.g_slice[3].pin_strb[21]`` to its entry register
top       shift +9.6     +9.6     +1.8     ``scan_in[9]`` into ``u_slice0``
========= ===== ======== ======== ======== ==============================================================

Hold buffers, as counted by ``make check-cells`` (cells named ``hold<N>``
that the flow's hold repair inserted), take 5.45% of the slice's cell area
(4,244 cells, 433.1 um2) and 5.19% of the top's own cell area (3,144 cells,
320.9 um2), against 8%. The top's share rose from 4.05% (run 31) with the
touch-up ECO's repair after the trim's clock edits (record Top run 34).

Flat timing on both netlists (``make flat-timing``, the same run) is the
check of the slice views against the slice's own layout. In func it agrees
with sign-off on the views: setup -6.7 ps at SS, hold +13.1 ps at SS and
+2.0 ps at FF (sign-off: -6.7, +13.1 and +4.0 ps); across the slice boundary
the worst hold is +9.0 ps at FF. In shift it fails on its reading of the
constraints (a pending row), and reads -4.2 ps of hold at FF into
``u_slice3``'s ``g_slot[16].written_value[28]`` scan input, which sign-off on
the views does not see.

IR drop
-------

Sign-off reads the static drop at the workload's own power, from the bench's
workload run (``test=workload,seed=1``), with the supplies at their pins.

========= ==== ========= ========== ========
Level     Rail Drop      Limit      Power
========= ==== ========= ========== ========
slice     VDD  0.233%    0.4%       50.47 mW
slice     VSS  0.244%    0.4%       50.47 mW
top       both 1.178%    2.0%       232.11 mW
========= ==== ========= ========== ========

The slice's figures are from its sign-off at slice run 22 (unchanged in the
release run); the top's is sign-off's worst rail in the release run (run 31
read 1.175% VDD and 1.178% VSS). The worst points are a clock buffer of the slice's tile buffer
(``clkbuf_0_u_tile_buffer.t1_clk``) and the top's tag SRAM
(``u_meta_cache.u_tag_sram``).

Both modes at 1.25 times
~~~~~~~~~~~~~~~~~~~~~~~~

``make ir-shift`` judges each workload at 1.25 times its own power, each level
and the levels added, on the same layouts. The table is from top run 31; the
release run's ``make ir-shift`` on run 34 passes with the same shares in func
(slice 0.234% VDD and 0.248% VSS, top 1.462% and 1.468%, the levels added
1.462% and 1.468%). The functional activity is the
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
