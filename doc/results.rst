Hold and IR results
===================

These are the hold and static IR results of Carrollton-ROP on slice run 23
(RTL b14c600, flow 9f38158) and top run 35 (built on slice run 23's views),
from each level's whole sign-off run (``build/signoff/rop_slice``,
``build/signoff/rop_top``) and the project's own checks on the same
databases. Neither level is signed off; the misses are listed in the README
and in ``signoff/pending``.

Hold
----

Hold slack is sign-off's, on parasitics extracted from the final layout, with
10 ps of hold uncertainty and 5% OCV. The target, hold met at SS and FF in
both modes, is not met.

========= ===== ======== ======== ======== ==============================================================
Level     Mode  SS (ps)  TT (ps)  FF (ps)  Worst path at FF
========= ===== ======== ======== ======== ==============================================================
slice     func  +27.6    +8.9     -3.0     ``scan_in[2]`` into ``u_table.g_slot[30].written_value[21]``'s SI
slice     shift +27.6    +8.9     -3.0     the same path as in func
top       func  +10.7    +8.0     +4.0     into ``u_input_stage.g_check[1].coverage[7]``
top       shift -38.2    -52.9    -60.9    ``u_input_stage.g_entry[0].data_n[9]`` into ``u_apb_regs.state[0]``'s SI
========= ===== ======== ======== ======== ==============================================================

Hold buffers, as counted by ``make check-cells`` (cells named ``hold<N>``
that the flow's hold repair inserted), take 5.45% of the slice's cell area
(4,408 cells, 449.6 um2) and 5.47% of the top's own cell area (3,347 cells,
341.7 um2), against 8%.

Flat timing on both netlists (``make flat-timing``, extracted parasitics for
every slice copy, ``build/checks/flat``) reads hold at the cells of both
levels at once, with the shift constraints' 2 copies of the phase 0 gate
found, as many as the tree stage made. It does not meet the target:

- func: +10.7 ps at SS; -0.2 ps at FF, from the top into ``u_slice2``'s
  ``a_data[66]`` register.
- shift: -38.2 ps at SS and -60.9 ps at FF at ``u_apb_regs.state[0]``'s
  scan input from ``u_input_stage.g_entry[0].data_n[9]``, both on
  ``shift_top``, whose capture clock comes 142 ps after the launch at FF;
  into the slices' scan inputs from the ``scan_in`` ports, -5.9 ps at FF
  (``u_slice0``'s ``g_slot[2].written_value[17]``).

IR drop
-------

Sign-off reads the static drop at the workload's own power, from the bench's
workload run (``test=workload,seed=1``), with the supplies at their pins.

========= ==== ========= ========== ========
Level     Rail Drop      Limit      Power
========= ==== ========= ========== ========
slice     VDD  0.224%    0.4%       50.53 mW
slice     VSS  0.226%    0.4%       50.53 mW
top       VDD  1.116%    2.0%       \-
top       VSS  1.161%    2.0%       \-
========= ==== ========= ========== ========

The figures are each level's sign-off on slice run 23 and top run 35.
The top's drops are the worst of each rail in its IR check's log (7.81 and
8.13 mV); its power was not read for this table.

Both modes at 1.25 times
~~~~~~~~~~~~~~~~~~~~~~~~

``make ir-shift`` judges each workload at 1.25 times its own power, each level
and the levels added. It was not run on slice run 23 and top run 35; the
table is from top run 31 with slice run 22, and the release's run on top run
34 gave the same shares in func (slice 0.234% VDD and 0.248% VSS, top 1.462%
and 1.468%, the levels added 1.462% and 1.468%). The functional activity is the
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
