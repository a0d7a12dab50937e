IR drop in both modes on the final layouts
==========================================

``make ir-shift`` judged slice run 18 and top run 25 (the top's final layout
of the first full pass, on the old grid) after two changes: each workload is
judged at 1.25 times its own power, and the functional activity comes from
``make sim-workload``, the bench's workload test (``test=workload,seed=1``)
on the final netlists. That run built the bench with Verilator against the top
netlist and four copies of the slice netlist, with cell models written from
the kit's typical Liberty (2,623 s to build, 94 to 101 s to run), and traced
the bench's measurement window, 929.05 to 6,599.05 ns (5,670 cycles). The
bench passed in the gate-level run (11,000 fragments, 1.940 a cycle). The
shift activity is ``make sim-scan``'s on the same netlists. Every run annotated
100% of the pins. The check ran in 45.5 minutes at 3 threads.

========= ===== ==== ======== ========= ======== ============
Level     Mode  Rail Power    Own power x1.25    Slice pins
                     (mW)                        x1.25
========= ===== ==== ======== ========= ======== ============
slice     shift VDD  10.57    0.177%    0.221%
slice     shift VSS  10.57    0.204%    0.255%
slice     func  VDD  25.93    0.547%    0.684%
slice     func  VSS  25.93    0.530%    0.663%
top       shift VDD  50.00    0.891%    1.114%   0.764%
top       shift VSS  50.00    0.606%    0.757%   0.527%
top       func  VDD  121.67   1.829%    2.286%   1.871%
top       func  VSS  121.67   1.643%    2.054%   1.290%
========= ===== ==== ======== ========= ======== ============

The top's shares pass (2.286% and 2.054% against 2.5%), and so do the totals
(2.555% on VDD, slice 0.684% and the top at its pins 1.871%, and 2.054% on
VSS, against 3.0%). The slice's shares fail in func (0.684% and 0.663%
against 0.5%), at the banks, as in sign-off (0.548% at the workload's own
power there). Against the 0.2 activity estimate the functional power falls
from 54.4 to 25.9 mW at the slice and from 254.2 to 121.7 mW at the top.

Sign-off's own power for the top was 232.04 mW. Most of the gap is the
banks: the check gives each bank its planned 2.0 mW (16.0 mW a slice),
while sign-off adds the 2.0 mW to the bank's own Liberty power (4.8 mW a
bank, 38.7 mW a slice). The rest was not looked into.

The top's shift trace dates from ``make sim-scan`` on the top's final
netlist before this session, which the previous record names as run 25's; it
was not checked again.
