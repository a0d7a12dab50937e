Runs
====

One row a run that decided something, both levels. Setup is at SS with 5%
OCV (10% on the SRAMs, whose views are typical only, so those figures are
estimates), 30 ps of setup and 10 ps of hold uncertainty. Through placement
the clocks are ideal, hold is at SS and parasitics are estimated from
placement. From the clock tree on, the clocks are propagated, hold is at FF
and the parasitics are those of the stage (placement, then global route).
Area is the placed cell area with macros, in um2. The records named in the
last column give the tool's lines and the diagnosis.

========= ===== =============== ============ ========= ========= ========= ========== ===== ======== ==============================
Level     Run   RTL (commit)    Stage        WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC   Area     Record
========= ===== =============== ============ ========= ========= ========= ========== ===== ======== ==============================
slice     1     before a16a3e2  placement    -133.6    -312,195  +31.3     \-         \-    \-       rop_slice_first_place
slice     2     before a16a3e2  placement    -36.1     -27,024   +31.2     \-         \-    \-       rop_slice_first_place
slice     3     before a16a3e2  placement    -0.7      -6.4      +31.3     \-         \-    10,053   rop_slice_first_place
slice     4     a16a3e2         placement    -12.7     -138.2    +31.6     \-         \-    9,864    rop_slice_final_place
slice     5     906ba8d         clock tree   -226.5    -227,255  -82.5     \-         \-    10,445   rop_slice_route
slice     6     213d4a1         placement    +32.4     0         +8.1      \-         \-    9,832    rop_slice_route
slice     7     213d4a1         clock tree   +15.5     0         +0.3      \-         \-    10,752   rop_slice_route
slice     8     213d4a1         global route +1.5      0         -1.5      0          \-    10,811   rop_slice_route
slice     9     213d4a1         detail route \-        \-        \-        \-         22374 10,811   rop_slice_route
slice     10    97e65a9         global route -0.7      -0.7      -6.5      0          \-    10,809   rop_slice_route
slice     11    97e65a9         detail route \-        \-        \-        \-         0     10,809   rop_slice_route
slice     12    97e65a9         final        +11.3     0         -7.4      \-         0     10,809   rop_slice_route
slice     13    97e65a9         ECO          \-        \-        \-        \-         1074  \-       rop_top_route
slice     14    97e65a9         placement    +32.4     0         +8.1      \-         \-    9,832    runs.rst
slice     15    97e65a9         clock tree   +15.5     0         +0.3      \-         \-    10,753   runs.rst
slice     16    97e65a9         global route +2.3      0         -4.1      0          \-    10,804   runs.rst
slice     17    97e65a9         detail route \-        \-        \-        \-         0     10,804   runs.rst
slice     18    97e65a9         final        +10.3     0         -6.5      \-         0     10,804   runs.rst
slice     19    17c5100         placement    +32.9     0         +9.2      \-         \-    9,865    rop_slice_grid
slice     19    17c5100         clock tree   +18.8     0         +3.1      \-         \-    10,679   rop_slice_grid
slice     19    17c5100         global route -4.5      -4.5      +6.7      0          \-    10,849   rop_slice_grid
slice     21    efeab28         placement    +32.9     0         +9.2      \-         \-    9,865    rop_slice_run21
slice     21    efeab28         clock tree   +18.8     0         +3.1      \-         \-    10,679   rop_slice_run21
slice     21    efeab28         global route -4.5      -4.5      +6.7      0          \-    10,849   rop_slice_run21
slice     21    efeab28         detail route \-        \-        \-        \-         0     10,849   rop_slice_run21
slice     21    efeab28         final        +4.8      0         +5.2      \-         0     10,849   rop_slice_run21
slice     22    803e2b9         placement    +46.2     0         +8.7      \-         \-    9,879    rop_slice_run22
slice     22    803e2b9         clock tree   +24.2     0         +2.4      \-         \-    10,709   rop_slice_run22
slice     22    803e2b9         global route -1.7      -4.6      +8.0      0          \-    10,882   rop_slice_run22
slice     22    803e2b9         detail route \-        \-        \-        \-         0     10,882   rop_slice_run22
slice     22    803e2b9         final        +15.0     0         +0.9      \-         0     10,882   rop_slice_run22
slice     22    de520d7         final        +15.0     0         +0.9      \-         0     10,882   rop_top_run31
top       1-4   before ee25a61  placement    -681 to   see       \-        \-         \-    82,695   rop_top, rop_top_first_place
                                             -151.8    rop_top
top       5     before d10e456  placement    -96.0     -9,394    \-        \-         \-    82,227   rop_top_place
top       6     d10e456         placement    +0.1      0         \-        \-         \-    82,232   rop_top_place
top       7     a16a3e2         placement    -1.1      -2.1      \-        \-         \-    80,858   rop_top_final_place
top       8     b1d568f         placement    +0.4      0         \-        \-         \-    81,071   rop_top_scan
top       9     b1d568f         clock tree   -25.4     -65.8     +8.5      \-         \-    81,888   rop_top_cts
top       10    b1d568f         global route \-        \-        \-        26,653     \-    81,888   rop_top_groute
top       11    0d21c8a         placement    +0.7      0         \-        \-         \-    \-       rop_top_groute
top       12    0d21c8a         clock tree   -50.8     -482.9    -3.8      \-         \-    \-       rop_top_groute
top       13    0d21c8a         global route -1,006.7  -955,067  -469.0    0          \-    \-       rop_top_groute
top       14    d789415         clock tree   -25.6     -124.1    +9.7      \-         \-    \-       rop_top_groute
top       15    d789415         global route -55.3     -366.4    -50.7     0          \-    \-       rop_top_groute
top       16    d789415         detail route -64.3     -4,712.5  -45.0     \-         0     \-       rop_top_route
top       17    85fa0a9         ECO          -17.2     \-        -0.7      \-         650   \-       rop_top_route
top       18    31b5ad8         route fix    -64.1     -4,653.0  -45.0     \-         0     \-       rop_top_final
top       19    5b1fa9f         final        -43.2     -180.8    -45.0     \-         0     \-       rop_top_final
top       20    68c12b2         placement    +1.4      0         \-        \-         \-    \-       runs.rst
top       21    68c12b2         clock tree   -25.6     -124.1    +9.7      \-         \-    \-       runs.rst
top       22    68c12b2         global route -55.3     -366.4    -50.7     0          \-    \-       runs.rst
top       23    68c12b2         detail route \-        \-        \-        \-         0     \-       runs.rst
top       24    68c12b2         route fix    -58.0     -4,632.2  -44.8     \-         0     \-       runs.rst
top       25    68c12b2         final        -43.2     -179.8    -44.8     \-         0     \-       runs.rst, rop_top_final
top       26    11404cc         placement    0.0       0         \-        \-         \-    81,232   runs.rst
top       26    11404cc         clock tree   -19.0     -86.4     +9.8      \-         \-    \-       rop_top_cts_balance
top       26    11404cc         global route -110.8    -879.0    -3.9      0          \-    \-       rop_top_cts_balance
top       26    11404cc         detail route -59.7     -7,951.4  -23.0     \-         0     \-       rop_top_run26
top       26    11404cc         ECO, final   -131.9    \-        \-        \-         0     \-       rop_top_run26
top       27    786b81a         placement    -0.6      -0.6      \-        \-         \-    81,221   rop_top_grid
top       27    786b81a         clock tree   -29.8     -203.3    +9.7      \-         \-    \-       rop_top_grid
top       27    786b81a         global route -64.9     -1,869.1  -13.8     0          \-    \-       rop_top_grid
top       28    444cfbe         placement    -32.6     -946      \-        \-         \-    \-       rop_top_run28
top       28    444cfbe         clock tree   -52.9     \-        +10.0     \-         \-    \-       rop_top_run28
top       29    efeab28         placement    -25.1     -203.9    \-        \-         \-    \-       runs.rst
top       29    efeab28         clock tree   -40.3     -307.0    +9.6      \-         \-    \-       runs.rst
top       29    efeab28         global route -59.0     -316.5    +9.5      0          \-    \-       runs.rst
top       29    efeab28         detail route -68.3     -4,816.7  +0.5      \-         0     \-       runs.rst
top       30    f5d541c         placement    -19.0     -298.4    \-        \-         \-    81,222   rop_top_run30
top       30    f5d541c         clock tree   -98.7     -282.5    +10.0     \-         \-    \-       rop_top_run30
top       30    f5d541c         global route -91.6     -202.4    +10.0     0          \-    \-       rop_top_run30
top       30    f5d541c         detail route -104.8    -4,608.8  -0.9      \-         0     \-       rop_top_run30
top       30    f5d541c         ECO, final   -88.0     -243.0    +5.2      \-         0     \-       rop_top_run30
top       31    0e10a58         placement    -31.8     -61.1     \-        \-         \-    81,245   rop_top_run31
top       31    0e10a58         clock tree   -20.3     -174.8    -6.4      \-         \-    \-       rop_top_run31
top       31    0e10a58         global route -27.3     -83.8     +10.0     0          \-    \-       rop_top_run31
top       31    0e10a58         detail route -52.0     -3,691.5  -14.6     \-         0     \-       rop_top_run31
top       31    0e10a58         ECO, final   -12.9     -25.4     -1.2      \-         0     \-       rop_top_run31
top       32    0e10a58         trim trials  -14.2     -83.9     -1.1      \-         0     \-       rop_top_run32
top       33    b84967f         clock tree   -26.2     -66.0     +9.7      \-         \-    \-       rop_top_run33
top       33    b84967f         global route -16.3     -20.6     +10.0     0          \-    \-       rop_top_run33
top       33    b84967f         detail route -56.1     -5,091.4  -10.5     \-         0     \-       rop_top_run33
top       33    b84967f         trim, final  -15.7     -45.3     +4.0      \-         0     \-       rop_top_run33
top       34    4195432         trim         -27.6     -111.0    -7.7      \-         0     \-       rop_top_run34
top       34    4195432         touch, final -6.7      -6.7      +4.0      \-         0     \-       rop_top_run34
slice     23    b14c600         placement    +7.0      0         +8.9      \-         \-    10,181   rop_slice_run23
slice     23    b14c600         clock tree   +9.5      0         -2.3      \-         \-    10,979   rop_slice_run23
slice     23    b14c600         global route -27.0     -306.3    +4.4      0          \-    11,192   rop_slice_run23
slice     23    b14c600         final        -11.9     -11.9     -8.3      \-         0     \-       rop_slice_run23
top       35    9f38158         clock tree   -0.4      -0.5      -22.8     \-         \-    \-       rop_top_run35
top       35    9f38158         global route -15.5     -31.6     +9.5      0          \-    \-       rop_top_run35
top       35    9f38158         detail route -54.4     -2,260.2  -14.8     \-         0     \-       rop_top_run35
top       35    9f38158         trim         -5.3      -17.3     +5.2      \-         0     \-       rop_top_run35
top       35    9f38158         touch, final +3.1      0         +5.2      \-         0     \-       rop_top_run35
slice     24    b14c600         global route +13.2     0         +14.7     0          \-    11,442   rop_slice_run24
slice     24    b14c600         final        -2.8      -4.5      -18.8     \-         0     \-       rop_slice_run24
slice     25    b14c600         hold stage   +5.6      0         +10.0     \-         0     \-       rop_slice_run25
slice     25    b14c600         final        +3.1      0         +12.4     \-         0     \-       rop_slice_run25
top       36    e09b4c6         global route -37.4     -52.8     +9.9      \-         \-    \-       rop_top_run36
top       36    e09b4c6         detail route -46.8     -1,279.6  -4.3      \-         0     \-       rop_top_run36
top       36    e09b4c6         touch, final +0.8      0         +5.2      \-         0     \-       rop_top_run36
top       37    20b3fa4         global route -24.0     -40.3     +10.0     \-         \-    \-       rop_top_run37
top       37    20b3fa4         detail route -39.6     -2,170.7  -1.0      \-         0     \-       rop_top_run37
top       37    20b3fa4         final (1st)  -7.0      -17.5     +5.0      \-         \-    \-       rop_top_run37
top       37    194e58e         touch, final +2.7      0         +5.0      \-         0     \-       rop_top_run37
slice     26    b14c600         hold stage   +6.7      0         +12.8     \-         0     \-       rop_slice_run26
slice     26    b14c600         final        +2.2      0         +12.3     \-         0     \-       rop_slice_run26
top       38    6b9c304         clock tree   -15.5     -64.7     +9.2      \-         \-    \-       rop_top_run38
top       38    6b9c304         global route -41.5     -43.3     +10.0     \-         \-    \-       rop_top_run38
top       38    6b9c304         detail route -55.7     -2,478.1  -8.2      \-         0     \-       rop_top_run38
top       38    dacfc30         ECO          \-        \-        \-        \-         7     \-       rop_top_run38
top       38    88b9593         ECO          \-        \-        \-        \-         7     \-       rop_top_run38
========= ===== =============== ============ ========= ========= ========= ========== ===== ======== ==============================

Hold is judged only at SS with ideal clocks before the clock tree, so it is no
sign-off figure. From slice run 10 and top run 11 on, the RTL column gives the
RTL commit (97e65a9, the freeze) for the slice and the flow's commit for the
top, whose RTL is the same. Slice run 10 is the global route with M2 and M3
held back (flow 403885b), run 11 its detailed route (seven passes, 4 hours at
10 threads) and run 12 the fill and final stage, timed on extracted
parasitics one corner a session. Top runs 11 to 13 are
one run on slice views written from the slice's global route with its tree
propagated, with routability-driven placement at 0.35; runs 14 and 15 are the
same flow with the cache's SRAMs in a row along the spine's bottom. The
figures of run 13 are from before the repair at global route, which was
stopped, and those of run 15 from after it (-229.4 ps and -98.7 ps before). The
area column is left empty where the stage's report does not give it. Slice run 5 is the tree on the RTL before the reset register,
before any repair after the tree; runs 6 to 8 are one run of the slice flow
(b1d568f) with chains stitched, through the stages named. Top runs 8 and 9
are one run of the top flow on the slice's placed views (ideal clock), with
chains stitched; run 9's area includes the shift mode's hold repair. Slice run 9 is the detailed route of run 8's database, stopped unfinished;
its DRC figure is the violation count after the router's first pass. Top run
10 is the global route of run 9's database, stopped before its repair, so it
has no timing figures.

Top run 16 is the detailed route of run 15's database (eight passes, 55
minutes at 10 threads), timed on its extracted parasitics with the slice's
final views. Top run 17 is the ECO round on it, whose figures are the repair's
own at its end, before routing; its router left 650 violations, so the GDS
and sign-off take run 16. Slice run 13 is the ECO round on run 11's database,
stopped in its router's second pass; its DRC figure is the count after the
first.

Top runs 18 and 19 are the final stages on run 16's database: run 18
(``9_1_fix``) renames the scan port buffers and routes again the 89 nets that
ran over the slices' east strips, run 19 (``9_final``) cuts the supply
stripes back from those strips and swaps 941 cells on failing setup paths to
SLVT. Their timing is that of the stage's own report on extracted parasitics
with the slice's final views (run 18's before the swap, run 19's after it).

Slice runs 14 to 16 and top runs 20 to 22 are the rebuild of both levels
from the committed flow at commit 68c12b2 (RTL 97e65a9; the top's flow
differs from that of its runs 14 to 16 only in the scan port buffers'
names), made when the machine that held the earlier databases was replaced:
``make slice THREADS=10``, then ``make groute-top THREADS=5`` on views
written from slice run 16's global route. Slice run 14 equals run 6 and run
15 equals run 7 within 1 um2 of area (figures as the stages print them); run
16 is 3 ps better in setup and 2 ps in hold than run 10, with the same zero
overflow. Top run 21 equals run 14 and run 22 equals run 15, figure
for figure (hold buffers 7.99%, SLVT 2.26%, worst clock pin slew 210.9 ps at
SS). Top run 23, the detailed route of run 22 (``make route-top
THREADS=5``), counted 18,810, 3,276, 2,390, 31, 9, 5, 5 and 0 violations
over eight passes, as run 16 did at 10 threads, with 0 antenna findings
(79.5 minutes of routing, 88 for the stage, peak 13.9 GB). Slice run 17,
the detailed route of run 16 at 10 threads, counted 18,623, 2,950, 2,140,
132, 12, 2, 2 and 0 violations over eight passes in 3 hours 58 minutes (peak
20.6 GB), 0 antenna findings; run 18 (fill and the final stage) reads setup
+10.3 ps at SS and hold -6.5 ps at FF on extracted parasitics, one corner a
session, and a worst clock pin slew of 39.3 ps at TT (46.8 at SS), against
run 12's +11.3 ps, -7.4 ps and 56.0 ps. Top runs 24 and 25 are the final
stages on run 23 with the rebuilt slice's final views (``make final-top
THREADS=10``): ``9_1_fix`` renamed nothing, blocked the 24 strips and routed
85 nets again (2,675, 57, 22 and 0 violations, 31.6 minutes); ``9_final``
cut 75 supply shapes back and removed 150 vias, and swapped 946 cells to
SLVT (14 refused for hold, 1,810 SLVT of 38,105), setup -58.0 to -43.2 ps at
SS on the extracted parasitics of run 24, hold -44.8 ps unchanged. The
whole sign-off run on run 25 (``build/signoff_top_rebuild``) is recorded in
``rop_top_final``; its DRC check found 31 V1.M1.EN.1 markers that the
router's count of 0 in the DRC column does not show. Stage times:
slice placement 10 minutes, tree and repair 9, global route 18; top
placement 11 minutes, tree and both repairs 30, global route 71 (5
threads).

The whole sign-off runs are recorded with the stage they judged: the slice's
global-route database (``build/signoff_slice_grt``, run 8's database) in
``rop_slice_route`` and the top's tree database (``build/signoff_top_cts``,
run 9's database) in ``rop_top_cts``. The slice's whole run on its final layout
(``build/signoff_slice_final``, slice run 12) is recorded in
``rop_slice_route``, and ``runs/signoff.csv`` holds its figures, written by
``signoff run --record``. The rebuilt slice's whole run (``build/signoff_slice_rebuild``, run 18,
``-j 5``) passes DRC (on a sample of 40 of 196 windows), LVS, routing and
electrical, and fails on hold (-6.5 ps at FF, 32 scan paths) and IR drop
(0.548% against 0.4%), with size open. The top's whole run on run 16's database (``build/signoff_top_final``) is
recorded in ``rop_top_route`` and its whole run on run 19's, the final
layout (``build/signoff_top_9final``), in ``rop_top_final``. Neither ended:
the second was stopped before its routing and levels checks ended, when the
machine that held it was replaced.

The top's whole run on the rebuild, run 25 (``build/signoff_top_rebuild``,
``-j 12``, 8,788 s), ended and is recorded in ``rop_top_final``, and
``runs/signoff.csv`` holds its 20 figures. It passes 21 checks, LVS and
routing among them; setup (-43.2 ps), hold (-44.8 ps), slew, capacitance,
clock slew, port skew, the slice abstract in the database and IR drop
(2.912%) stay open under their pending rows, and DRC fails on 31
V1.M1.EN.1 markers. The slice's whole run was made again on run 18
(``build/signoff_slice_final2``, ``-j 12``), since the top's levels check
reads the slice's last verdict, which had come from the rows removed since.
The project's own scripts on runs 18 and 25 are recorded in
``rop_top_checks``.

While the top's run began, a third try of the slice's ECO round
(``flow/slice/eco.tcl`` on a copy of run 17's database, 3 threads) inserted
474 hold cells at FF (a 5 ps margin) and was stopped after about 25
minutes, in its router's pin access, to leave the cores to sign-off; it
wrote no database.

Top run 26 is the first build of the top from its floorplan on the slice's
final views (slice run 18), with the 320 ps input slew limit on the views,
the rail vias of two cuts at least (no single-cut V1 via after the grid
stage, so the grid check passes), the port buffers at their pins and the
``scan_en`` tree, on the old supply grid and the stock clock tree. Top run 27
is the same chain with the supply grid to the IR budget (786b81a), built in a
folder of its own to judge the grid's effect on placement and the tree.
Slice run 19 is the slice's flow of 17c5100 (the banks' grid, banded scan
chains, the ``scan_en`` tree and the second hold repair) through global route,
also in a folder of its own; the slice's final layout remains run 18.

Slice run 21 and top run 29 were built on a new machine, from a clean
checkout at efeab28, with nothing kept from earlier sessions (``make
final-slice THREADS=10``, ``make slice-views``, then ``make gds-top
THREADS=10`` on slice run 21's final views). Slice run 20, the detailed
route of run 19 at 10 threads, was stopped with its machine in its fourth
pass (19,141 violations after the first) and left no database. Slice run 21
repeats run 19 figure for figure through global route; its detailed route
took 5,160 s at 10 threads with nothing beside it (19,141, 2,794, 2,175, 75,
and then 6, 6 and 0 violations; 83 minutes of routing, peak 21.0 GB), so
the earlier four hours were mostly the other jobs on the machine. Its final
stage reads setup +4.75 ps at SS and hold +5.17 ps at FF on extracted
parasitics, one corner a session, worst clock pin slew 46.7 ps at SS (40.5 at
TT), hold buffers 5.30% of cell area. Its whole sign-off run
(``build/signoff_slice21``, ``-j 4``) passes DRC (40 of 196 windows), LVS,
routing, clocks, macros and 20 more checks, and IR drop now passes (0.23%
VDD, 0.25% VSS against 0.4%); it fails on two pins at 329 ps of slew at SS
(``read_block[1]``), on the two hold and two IR pending rows that nothing
fails any more (removed), and on the recorded wire length
(``runs/signoff.csv`` holds run 18's 378,070 um against 398,370 um), which
is not recorded again yet. A trial of ``flow/slice/eco.tcl`` on run 21's
routed database (4 threads, scratch folder) left both slew pins as they were
after its repair and was stopped in its detailed route (706 violations at
90% of the first pass). Its final layout, drawn by ``flow/common/picture.py`` from
``8_final.def``, is ``rop_slice_run21.png``.

Top run 28 is a trial recorded in ``rop_top_run28``. Top run 29 is the
first build of the top with its pin registers held at their pins, chains by
clock domain, the clock-first global route and the ECO's new order, from its
floorplan on slice run 21's final views. After the tree and its repair
(func): setup -40.3 ps, hold +9.6 ps at FF, register arrivals 802.8 to
1,018.2 ps at SS (mean 924.0), slices' clock pins 592.0 to 603.8 ps, worst
clock pin slew 106.9 ps at SS, hold buffers 3.08%. The tree's shift pass
left hold -172.9 ps at ``md_req_addr[23]`` (99 endpoints; 3 buffers
inserted, RSZ-0064) and printed 1,001 FLW-0478 lines where its report found
no ``shift_top`` arrival at the L2 write pin registers; neither is traced
yet. Global route (529 s): setup -59.0 ps, hold +9.5 ps, arrivals 834.1 to
1,056.7 ps, worst clock slew 134.0 ps at SS, hold buffers 3.72% (run 27:
-64.9 ps, -13.8 ps). Detailed route: 1,246 s at 10 threads, 0 markers; on
its extracted parasitics setup -68.3 ps (TNS -4,816.7 ps), hold +0.5 ps,
arrivals 791.1 to 982.5 ps, worst clock slew 131.9 ps at SS. The ECO stage
stopped in ``repair_design`` with RSZ-0074 on a net that the hold repair
had just split (33fc278 routes those nets first); it was started again and
stopped unfinished, so run 29 has no ECO, final stage
or sign-off run.

Slice run 22 (803e2b9) repairs slew to 290 ps in the flow and once more
after the global route's hold pass, and is the first slice run to pass a
whole sign-off run: ``SIGNOFF PASS rop_slice`` (``rop_slice_run22``). Top
run 30 (f5d541c) is built on its final views. Its record,
``rop_top_run30``, traces the shift pass's FLW-0478 lines and the hold miss
at ``md_req_addr[23]`` to the clock gates: the tree builder's clones of the
phase 0 gate and OpenSTA's blocked rising edge at a gate whose SE is held.
Its ECO stage ran to its end for the first time since run 26, and its
final stage gives setup -88.0 ps (the phase ring into a phase gate's
enable) and hold +5.2 ps on extracted parasitics.

Top run 34 (4195432) reruns the top from its trim ECO on run 33's databases,
with the trim's launch moves, clock net splits and clock gate buffers and a
new touch-up ECO stage after it (``rop_top_run34``). It is the release's
layout: one ``make signoff`` from a clean checkout of 4195432 gives
``SIGNOFF PASS rop_slice`` and ``SIGNOFF FAIL rop_top`` (setup -6.7 ps,
port-register skew 74.5 ps, clock slew 74.7 ps, and the ``record`` item on
run 25's recorded figures), with every own check but flat timing passing
(``release``).

Slice run 23 and top run 35 lay out the slice's request-order and
full-cover RTL (b14c600) with the flow of 9f38158 from empty build folders,
after the machine that held the release's databases was replaced: ``make
final-slice THREADS=12``, then ``make top THREADS=10`` on slice run 23's
views. The slice's core grew with its netlist past the frozen outline
(20dea2a fixes it), and slice run 23 fails sign-off on setup, hold, clock
slew and die area (``rop_slice_run23``); top run 35 is built on it
(``rop_top_run35``).

Slice run 24 lays out the same RTL with the flow of 3299038 (leaf splits and
a 20 ps hold margin at global route, the ECO in the chain); its final layout
meets the clock slew target in the flow's reading but misses hold into two
banks and setup, and has no sign-off (``rop_slice_run24``).

Slice run 25 continues run 24 from its ECO database with a hold stage on the
ECO's own extracted wires and a threshold swap in the final stage; it is
signed off (``SIGNOFF PASS rop_slice``, ``rop_slice_run25``).

Top run 36 is the top on slice run 25: its stages through detailed routing
on the views of the slice's first final layout, the rest on the signed-off
slice's views (``rop_top_run36``). ``SIGNOFF OPEN rop_top``: only clock slew
at TT and port-register skew at SS are open.

Top run 37 is ``make top`` on the committed flow from the floorplan on slice
run 25's views, its trim and later stages run twice (``rop_top_run37``):
clock slew at TT and flat timing pass, port-register skew at SS is worse
than on run 36.

Slice run 26 continues run 24 from its ECO database once more, with a hold
stage that makes the global route's HB4 hold cells smaller where the ECO's
extracted wires leave them slack to spare (``rop_slice_run26``): hold cells
7.09% of the cell area (run 25: 8.14%), ``SIGNOFF PASS rop_slice``.

Top run 38 is the top's build in ``make signoff`` on slice run 26's views
(``rop_top_run38``): its ECO stage stopped with 7 routing markers among the
steering lanes' AO222x2 muxes below slice 1, which neither routing their
nets again nor legalizing the cells around them again with padding cleared
inside the stage, so the top was not finished or judged.
