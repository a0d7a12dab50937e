Slice: supply grid over the banks, and hold at global route
===========================================================

Sign-off's drop on the slice's final layout (slice run 18) was 0.548% on VDD
(3.84 mV at bank 0, 10.52, 19.44 um) and 0.532% on VSS (bank 4) against the
slice's 0.4% share. ``signoff run --only ir`` on the same database, into a
folder of its own, gave the same figures (21.6 minutes), and a solve of the
network in ngspice gave the same 3.84 mV.

Current and path
----------------

The slice draws 50.4 mW in the functional workload, 72.0 mA a rail. The
eight banks take 38.7 mW of it: sign-off adds the planned 2.0 mW to each
bank's own Liberty power (2.83 mW), 6.9 mA a bank, 0.25 mA in each of its 28
M4 bars a rail. The path is the M6 pins (the sources), V5, the M5 straps, V4
and the M4 bars.

================= ============== ====== ====== ====== ======
Bank 0, VDD (mV)  M4 bar to cut  V4     M5     V5     Total
================= ============== ====== ====== ====== ======
before            1.41           0.41   1.47   0.55   3.84
after             0.08           0.03   0.75   0.21   1.07
================= ============== ====== ====== ====== ======

Change (``flow/slice/pdn.tcl``)
-------------------------------

- Each bank has a macro grid of its own: M5 VDD and VSS pairs of 0.408 um
  every 2.16 um with M4 to M5 and M5 to M6 connects, the first pair 0.9 um
  inside the bank so that none lies over an east bank's pin column. The
  grid's halo is 0.54 um: at 2.16 um pdngen left the outer rails of the rows
  between two banks without a via stack in the bank columns.
- One more core M5 pair just inside the row ends beside each bank column
  (x 21.4 and 113.4 um).
- M5 over the bank columns goes from about 4% to about 37% supply; M1 to M4
  there are the banks' own. M6 is unchanged (signals use 10.7% of it at
  global route).

The grid was built on copies of slice run 18's placed and clock tree
databases with their old grid removed (scratch runs):

========================================================= ============= =============
VDD / VSS                                                 Before        After
========================================================= ============= =============
sign-off's drop script and power, placed database         0.55 / 0.53%  0.15 / 0.18%
``ir.tcl``, workload activity, clock tree database        0.55 / 0.53%  0.27 / 0.22%
========================================================= ============= =============

After the change the worst spots are clock buffers, not the banks. The new
V4 and V5 arrays have not been through DRC, and the 0.27 um between a west
bank's pins and the nearest strap has not been routed.

Hold at global route
--------------------

In slice run 18 the repair at global route reached +5.0 ps with 501 buffers,
legalizing and the incremental route took it to -4.1 ps (10 endpoints, the
worst ``u_request.entry[15]_reg/SI``, a QN to SI hop with 43 ps of clock
skew), and detailed routing lost 2.4 ps more, to -6.5 ps at FF. One repair
with a margin large enough for all of that costs too much:

=========================== ============ ================= ==================
Margin on run 18's database Buffers      Hold buffer area  Worst hold after
=========================== ============ ================= ==================
20 ps                       4,856 more   10.90%            +18.6 ps
9 ps                        2,001 more   7.68%             +9.0 ps
4 ps                        127 more     5.43%             +4.0 ps
=========================== ============ ================= ==================

The flow keeps the first repair at 5 ps and adds a second one at 9 ps after
the incremental route, followed by legalization and another incremental route.
With the scan chains banded by clock domain (``runs/rop_slice_route_study.rst``)
far fewer hold buffers are needed to start with. Both are judged at global
route in slice run 19 (``runs/runs.rst``).
