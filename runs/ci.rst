CI dry runs
===========

Each dry run ran ``.ci/run`` on a clean clone of main with an empty HOME.

========= ============================================ ======== ================ ===================================
Commit    Change                                       Steps    Time             Beside it
========= ============================================ ======== ================ ===================================
0cb10c8   first full step list                         16 of 16 about 26 min     nothing
d789415   scan capture period, ``scan_en`` delay check 16 of 16 47.5 min         detailed route on 10 threads
85fa0a9   ECO stages                                   16 of 16 74 min           two ECO rounds
0ae6c46   scan tracer's tied-SI rule                   16 of 16 about 27 min     the top's sign-off run
f7108b6   the top's final stages                       16 of 16 about 35 min     the top's sign-off run
de9b197   stitching's port buffer names                16 of 16 36 min           the slice's flow
25669c2   pending list of the top's whole run          16 of 16 2,266 s          nothing
1097e2a   docs, pending and picture                    16 of 16 2,158 s          nothing
187fe06   steps in parallel lanes, workload self-test  17 of 17 1,010 s          the top's global route (load 20)
ca514c2   the slice's new flow, runs table             17 of 17 1,064 s          the top's detailed route
7405263   pending rows, run records                    17 of 17 912 s            nothing
========= ============================================ ======== ================ ===================================

Up to 1097e2a the steps ran one after another beside the two function runs
(``signoff --only lock,design,bench,coverage,mutants`` at ``-j 3`` each). The
long pole was the slice's flow through global placement (553 s) followed by
its placement and the scan self-test (657 s, three simulations in a row).
From 187fe06 the steps run in lanes: the slice's flow with the steps that
read its databases, the top's synthesis and early check, the self-tests that
build their own inputs, and the function runs at ``-j 6`` (top) and ``-j 3``
(slice). The scan self-test's three cases run side by side (275 s). At
187fe06 the step times were slice_gpl 557 s, top_function 972 s,
slice_function 833 s, scan_selftest 275 s and flow_selftest 225 s.

At 6eae025, on a clean clone with an empty HOME on a new machine with
nothing beside it: 17 of 17 steps in 753 s (slice_function 448 s,
scan_selftest 173 s, top_function 753 s wall time of its lane).

At be93c00, on a clean clone with an empty HOME, beside the top's layout
sign-off run at ``-j 6``: 17 of 17 steps in about 820 s (top_function 838 s
wall time of its lane, slice_function 525 s).

At 06adf8b, on a clean clone with an empty HOME and nothing beside it: 17 of
17 steps in about 725 s from the clone (top_function 725 s wall time of its
lane, slice_function 413 s, scan_selftest 178 s).

At fa80f1a, on a clean clone with an empty HOME, beside two ECO rounds of
the top on 10 threads: 17 of 17 steps in 912 s (top_function 912 s wall time
of its lane, slice_function 646 s with the slice's own bench, scan_selftest
288 s).

At 47d6c8a (documents only since fa80f1a), on a clean clone with an empty
HOME and nothing beside it: 17 of 17 steps in 749 s.

At 728e5da, on a clean clone with an empty HOME and nothing beside it: 17 of
17 steps, top_function 695 s wall time of its lane, slice_function 394 s,
scan_selftest 113 s.

At 4195432, on a clean clone with an empty HOME, beside ``make signoff``
(the slice's sign-off and the project's own checks): 17 of 17 steps in
804 s (15:01:51 to 15:15:15, the log's times; top_function 804 s wall time of
its lane, slice_function 509 s, scan_selftest 180 s).

At 021c657 (the README commit after the release record; documents only since
4195432), on a clean clone with an empty HOME and nothing beside it: 17 of
17 steps, top_function 732 s wall time of its lane, slice_function 444 s,
scan_selftest 156 s.

At 9f38158 (the slice's request-order and full-cover RTL with its bench
phases, the shift SDC's search for the phase 0 gate's copies, the top's SRAM
check derate), on a clean clone with an empty HOME, beside the slice's
detailed route on 12 threads: 17 of 17 steps in 891 s (top_function 891 s
wall time of its lane, slice_function 461 s, scan_selftest 207 s).

At d640d1f (the slice's floorplan at the frozen outline, slice run 23's
record and pending rows), on a clean clone with an empty HOME, beside the
top's ECO stage on 10 threads and a slice ECO trial on 2: 17 of 17 steps in
856 s (top_function 856 s wall time of its lane, slice_function 433 s,
scan_selftest 208 s).

At c97dd8c (the records of slice run 23 and top run 35, the slice ECO script
outside the chain, the pending rows), on a clean clone with an empty HOME and
nothing beside it: 17 of 17 steps in 759 s (top_function 759 s wall time of
its lane, slice_function 372 s, scan_selftest 152 s).

At 11108f7 (the slice and top flow changes), beside the slice's detailed
route on 12 threads: 17 of 17 steps in 977 s. At 66e72b0 (the slice bench's
eviction order phase), beside the slice's ECO stage: 17 of 17 steps in 739 s.
At 830ad22 (the run 24 records), with nothing beside it: 17 of 17 steps in
807 s.

At e09b4c6 (the slice's hold stage and threshold swap, the top's repairs
without buffer removal), beside the top's shift hold and final stages on 12
threads: 17 of 17 steps in 905 s. At 90a4799 (the records of slice run 25
and top run 36), with nothing beside it: 17 of 17
steps in 799 s (top_function 799 s wall time of its lane, slice_function
444 s, scan_selftest 191 s).

At bea601b (the top SDCs' slice boundary margins, the trim's changes, the
pending row of top run 37), on a clean clone with an empty HOME, CI_CORES=8
and nice 15, beside the top's sign-off run (-j 9) and the own checks on top
run 37: 17 of 17 steps in 1,614 s (top_function 1,614 s wall time of its
lane, slice_function 1,295 s, scan_selftest 217 s). At c85d3db (the records
of top run 37 and the slice's second sign-off), with nothing beside it: 17 of
17 steps in 790 s (top_function 790 s wall time of its lane, slice_function
450 s, scan_selftest 171 s); the commit after it changes only this file and
the README's CI row.

At 2234911 (the slice's hold cell recovery, the hold cell count of
``check-cells``, the GDS without time stamps, the trim's threshold swap),
on a clean clone with an empty HOME and ``CI_CORES=4``, beside the top's
build on 12 threads and a slice sign-off at ``-j 8``: 17 of 17 steps in
3,671 s (top_function 3,672 s wall time of its lane).

At 88b9593 (the top ECO stage's marker repair; not run in CI), on a clean
clone with an empty HOME and ``CI_CORES=3``, beside the top's ECO stage on
12 threads: 17 of 17 steps in 3,516 s (top_function 3,516 s wall time of
its lane, slice_function 978 s, scan_selftest 194 s).

At 1f82224 (documents only since 88b9593), on a clean clone with an empty
HOME and nothing beside it: 17 of 17 steps in 727 s (top_function 727 s
wall time of its lane).
