Slice: where detailed routing spends its time
==============================================

The slice's detailed route took 14,706 s at 10 threads on slice run 18, with
18,623 violations after the first pass (M2 end-of-line keep-out 4,482, M2
recheck 3,281, M3 recheck 2,270, M3 spacing 972) and a peak of 20.6 GB. By
pass, the CPU time was 7.2, 10.5, 7.9 and 4.6 hours, so repairing the first
pass's violations is 23 of the 32 CPU-hours.

We ran the first pass again on a copy of run 18's global route database, at
5 threads with the route stage's settings, stopping after it and logging each
route worker's time and markers (a 4 um box). The counts at 30, 60 and 80%
(4,190, 7,886 and 10,261) repeat run 18's. The pass ran three times slower
than in run 18 beside other jobs on the machine; it had done 1,016 of 1,156
workers when this record was written, so the markers by rule, layer and tile
are not in it.

Findings
--------

- Time is concentrated: the slowest 10% of workers take 48% of the worker
  time, and the slowest 25% take 75%.
- The open-block table's flop region (x 24 to 87, y 84 to 134 um, 18% of the
  core) holds 42% of the first pass's time and 33% of its markers.
- Local cell density predicts both. Boxes at 50 to 69% utilization take 19 to
  34 s and leave 21 to 24 markers each, at 70 to 79% 55 s and 31, at 80 to 99%
  90 to 107 s and 55 to 71.
- Those dense boxes appear after placement: none over 80% after placement
  (at most 77%), 55 after the clock tree, 74 after hold repair and 78 at
  global route. In the table region clock cells add 6 points and hold buffers
  4 on top of 57%.
- Each group of the table's clock gates (written, payload and block, 32 gates
  each, and the queue's 16) is packed within about 7 x 7 um, and each gate
  drives 64 flops over about 55 x 45 um through 15 clock buffers. The slice
  has 2,507 clock cells (548 um2, 7% of its cell area).
- Pin-dense gates (the AO222x2 read multiplexer, the XOR2x2 compare) give a
  second, smaller share at moderate density. The banks' pin edges are cheap
  (57 workers, 6 s and 2.3 markers each).
- Memory grows with the pass's progress, not with the thread count (15.2 GB
  at 5 threads against 16.1 GB at 10 at 80%).

=========================== ======= ===== ===== ====== ===== ====== ===== =====
Worker box (um)             Markers Time  Util  Pins   ICG   Clock  HB    Flops
                                    (s)   (%)   /um2         bufs
=========================== ======= ===== ===== ====== ===== ====== ===== =====
(96, 52) block gates        214     177   89    20.2   9     8      0     7
(56, 108) written gates     186     194   99    13.0   8     24     3     17
(80, 60) OA33 and AO22      145     33    52    20.2   0     2      0     2
(56, 112) table flops       129     68    96    19.0   1     20     8     14
(36, 112) table flops       116     213   74    16.3   0     9      6     14
(80, 108) table flops       101     67    100   14.4   0     21     7     23
(80, 32) AO222x2 read mux   97      13    53    20.7   0     1      0     0
=========================== ======= ===== ===== ====== ===== ====== ===== =====

Hold buffers
------------

2,958 of the slice's 4,067 hold buffers sit on scan hops between flops of
different clock domains (7,630 such hops, 7,160 of them between two gated
domains), where the two clocks' skew is what the buffers cover. Changes were
judged after the tree's repair (run 18: 3,566 hold buffers there) and at global
route:

=============================================== ============ =========================================
Change                                          Hold buffers Other effects
=============================================== ============ =========================================
chains grouped by clock domain                  1,635        wire +13% at global route, hold -44 ps
chains grouped by domain within 13.5 um bands   2,514; 2,920 wire +4.7%, hold +3.0 ps and setup
                                                at global    +14.8 ps after repair
                                                route
sink clusters of 30 within 70 um                3,901        hold -16.5 ps
padding of clock cells at the tree's            not run      boxes over 80%: 54 against 55
legalization
=============================================== ============ =========================================

The banded chain order enters the slice's flow (``scan_chains.tcl``) with the
scan_en tree, the banks' grid and a second hold repair at global route, and
is judged at global route in slice run 19. Padding the flops and clock gates
at global placement, and a shallower tree under the table's gates, are not
tried yet. Nothing was detailed-routed with any of these changes.
