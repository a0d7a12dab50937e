Hold and IR results
===================

These are the hold and static IR results of Carrollton-ROP on slice run 25
(RTL b14c600, flow of 939c353) and top run 36 (flow of e09b4c6, on slice run
25's views), from each level's whole sign-off run (``build/signoff/rop_slice``,
``build/signoff/rop_top``) and the project's own checks on the same
databases. The slice is signed off (``SIGNOFF PASS rop_slice``); the top is
not (``SIGNOFF OPEN rop_top``, clock slew and port-register skew open), and
flat timing misses hold on paths across the slice boundary.

Hold
----

Hold slack is sign-off's, on parasitics extracted from the final layout, with
10 ps of hold uncertainty and 5% OCV. Sign-off meets the target, hold at SS
and FF in both modes, at both levels; flat timing does not (below).

========= ===== ======== ======== ======== ==============================================================
Level     Mode  SS (ps)  TT (ps)  FF (ps)  Worst path at FF
========= ===== ======== ======== ======== ==============================================================
slice     func  +41.1    +24.5    +12.4    ``u_table.block[431]`` into ``u_table.block[47]``'s SI
slice     shift +41.1    +24.5    +12.4    the same path as in func
top       func  +8.5     +9.0     +5.2     ``u_core_regs.max_wait[6]`` into ``u_core_regs.decomp_q[2]``'s SI
top       shift +8.5     +9.0     +5.2     the same path as in func
========= ===== ======== ======== ======== ==============================================================

Hold buffers, as counted by ``make check-cells`` (cells named ``hold<N>``
that the flow's hold repair inserted), take 8.14% of the slice's cell area
(6,785 cells, 692.3 um2), over the 8% target, and 4.44% of the top's own
cell area (2,683 cells, 273.4 um2).

Flat timing on both netlists (``make flat-timing``, extracted parasitics for
every slice copy, ``build/checks/flat``) reads hold at the cells of both
levels at once, with the shift constraints' 2 copies of the phase 0 gate
found, as many as the tree stage made. It does not meet the target, and
every miss crosses the slice boundary (the boundary reports' violators add
up to each mode's TNS):

- func: +8.5 ps at SS; -1.0 ps at FF (TNS -2.4 ps), from ``u_slice1``'s
  ``meta_req_block`` registers into ``u_meta_cache.g_request[1].block_q``
  bits 14, 15 and 3.
- shift: +6.4 ps at SS; -6.4 ps at FF (TNS -25.0 ps, 5 endpoints), from the
  top's ``scan_in`` ports into the first scan inputs of the slices' chains,
  worst ``scan_in[63]`` into ``u_slice3``'s ``g_slot[15].written_value[16]``.

IR drop
-------

Sign-off reads the static drop at the workload's own power, from the bench's
workload run (``test=workload,seed=1``), with the supplies at their pins.

========= ==== ========= ========== ========
Level     Rail Drop      Limit      Power
========= ==== ========= ========== ========
slice     VDD  0.253%    0.4%       50.63 mW
slice     VSS  0.245%    0.4%       50.63 mW
top       VDD  1.175%    2.0%       232.9 mW
top       VSS  1.178%    2.0%       232.9 mW
========= ==== ========= ========== ========

The figures are each level's sign-off on slice run 25 and top run 36
(power at TT on the workload run).

Both modes at 1.25 times
~~~~~~~~~~~~~~~~~~~~~~~~

``make ir-shift`` judges each workload at 1.25 times its own power, each level
and the levels added. It was not run on slice run 25 and top run 36; the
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
