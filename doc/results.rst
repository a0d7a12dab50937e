Hold and IR results
===================

These are the hold and static IR results of Carrollton-ROP on slice run 26
(RTL b14c600, hold stage of cf27f41) and top run 37 (flow of 194e58e, on
slice run 25's views), from each level's whole sign-off run
(``build/signoff/rop_slice``, ``build/signoff/rop_top``) and the project's
own checks. The slice is signed off (``SIGNOFF PASS rop_slice``); the top is
not (``SIGNOFF FAIL rop_top``: port-register skew open, and the ``levels``
check failed on a rewritten slice GDS, see the README), and has no layout on
slice run 26 yet. Flat timing, ``ir-shift`` and the top's figures are from
slice run 25 and top run 37; slice runs 25 and 26 share every stage up to
the ECO.

Hold
----

Hold slack is sign-off's, on parasitics extracted from the final layout, with
10 ps of hold uncertainty (25 ps at the slices' clock pins at the top) and 5%
OCV. Sign-off meets the target, hold at SS and FF in both modes, at both
levels, and so does flat timing (below).

========= ===== ======== ======== ======== ==============================================================
Level     Mode  SS (ps)  TT (ps)  FF (ps)  Worst path at FF
========= ===== ======== ======== ======== ==============================================================
slice     func  +38.2    +25.3    +12.3    ``u_table.block[431]`` into ``u_table.block[47]``'s SI
slice     shift +38.2    +25.3    +12.3    the same path as in func
top       func  +11.9    +9.3     +5.0     ``l2w_addr[12]`` into ``l2w_addr[13]``'s SI
top       shift +11.9    +9.3     +5.0     the same path as in func
========= ===== ======== ======== ======== ==============================================================

Hold cells, as counted by ``make check-cells`` (the hold repair's
``hold<N>`` buffers and the delay cells of the slice's hold stage and the
top's trim), take 7.09% of the slice's cell area (6,793 cells, 596.1 um2,
slice run 26; 8.14% on slice run 25) and 5.51% of the top's own cell area
(3,368 cells, 343.4 um2, top run 37), under the 8% target at both levels.
The slice's hold stage gives the share back where the extracted wires
allow: it makes each of the global route's HB4 hold cells with slack to
spare as small as keeps 20 ps of hold at FF through it.

Flat timing on both netlists (``make flat-timing``, extracted parasitics for
every slice copy, ``build/checks/flat``) reads hold at the cells of both
levels at once, with the shift constraints' 2 copies of the phase 0 gate
found, as many as the tree stage made. It meets the target:

- func: +11.9 ps at SS and +5.0 ps at FF; across the slice boundary at FF
  +13.2 ps into a slice and +16.1 ps out of one.
- shift: +11.2 ps at SS and +5.0 ps at FF; across the slice boundary at FF
  +10.9 ps into a slice (a first scan input of ``u_slice3``) and +21.6 ps
  out of one.

On top run 36 the boundary read -1.0 ps (func) and -6.4 ps (shift) at FF,
since the slice's models leave out the derate of the slice's own paths and
give one clock-to-output arc from the late clock. The top's SDCs now give
the slices' clock pins the margin the models leave out (``doc/integration.rst``).

IR drop
-------

Sign-off reads the static drop at the workload's own power, from the bench's
workload run (``test=workload,seed=1``), with the supplies at their pins.

========= ==== ========= ========== ========
Level     Rail Drop      Limit      Power
========= ==== ========= ========== ========
slice     VDD  0.240%    0.4%       50.61 mW
slice     VSS  0.264%    0.4%       50.61 mW
top       VDD  1.175%    2.0%       \-
top       VSS  1.178%    2.0%       \-
========= ==== ========= ========== ========

The figures are each level's sign-off on slice run 26 and top run 37 (power
at TT on the workload run). The top's power is left out: its run counted the
slices' power only through the ``levels`` check, which failed there.

Both modes at 1.25 times
~~~~~~~~~~~~~~~~~~~~~~~~

``make ir-shift`` judges each workload at 1.25 times its own power, each level
and the levels added, on slice run 25 and top run 37. The functional
activity is the bench's workload run on the final netlists (``make
sim-workload``, the top netlist with four copies of the slice netlist), the
shift activity that of ``make sim-scan``. Every run annotated 100% of the
pins. The top's own drop is given at its cells and at the slices' supply
pins, where the slice's drop adds to it.

========= ===== ==== ======== ========= ======== ============
Level     Mode  Rail Power    Own power x1.25    Slice pins
                     (mW)                        x1.25
========= ===== ==== ======== ========= ======== ============
slice     shift VDD  11.07    0.142%    0.178%
slice     shift VSS  11.07    0.146%    0.182%
slice     func  VDD  25.99    0.171%    0.214%
slice     func  VSS  25.99    0.201%    0.252%
top       shift VDD  52.14    0.404%    0.505%   0.317%
top       shift VSS  52.14    0.307%    0.384%   0.213%
top       func  VDD  122.35   1.171%    1.464%   0.745%
top       func  VSS  122.35   1.174%    1.468%   0.499%
========= ===== ==== ======== ========= ======== ============

The functional workload is the higher of the two, and every share passes: the
slice at 0.252% against 0.5%, the top at 1.468% against 2.5%, and the levels
added at 1.464% on VDD (slice 0.214% and the top at its slice pins 0.745%,
below the top's worst cell) and 1.468% on VSS, against 3.0%. The check's
power is lower than sign-off's because it gives each bank its planned 2.0 mW,
where sign-off adds that to the bank's own Liberty power.
