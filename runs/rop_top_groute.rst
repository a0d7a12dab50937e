Top: global route after the tree
================================

The first global route of the top ran on the database after the clock tree
and both repairs (``6_cts``, top run 9), with signals on M2 to M7, the clock on
M4 to M7 and a layer adjustment of 0.25. It did not converge: after 12 of 50
extra rounds of about two minutes each it was stopped, and a second route of
the same database with three extra rounds and the congestion allowed gave the
figures below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2651036        404224           15.25%            10 /  1 / 12137
   M3             3351323        461040           13.76%             1 /  8 / 4404
   M4             2574614        423071           16.43%             8 /  0 / 7454
   M5             2491261        264881           10.63%             1 /  8 / 613
   M6             1606100        267582           16.66%             5 /  0 / 1987
   M7             1424531         79109            5.55%             1 /  4 / 58
   Total         14098865       1899907           13.48%            26 / 21 / 26653

The layers are 13.5% used on average, so the overflow is local. From the
congestion report:

- Half of it (12,883) lies in gcells without capacity, over the lower 40 um of
  ``u_slice1`` and ``u_slice2`` (x 190 to 380 um, y 150 to 190 um). Only M7
  crosses a slice, so the router pushed horizontal wires there because the
  spine below was full.
- Most of the rest lies in the spine's middle below the same slices, x 250 to
  350 um and y 100 to 150 um. That is where the cache logic sits in the 24 um
  between its SRAMs, and where the steering fans both fragment ports out to
  all four slices and the combiner takes the slices' write buses.

The cause is the placement, which packed the spine's middle at the global
placement's target density of 0.60 while the spine as a whole holds about 6%
of cells. The fixes to try, judged each at global route before any detailed
route:

- routability-driven global placement at a lower target density. A trial at
  0.45 took 18 minutes of global placement on 8 threads, ended at a
  congestion of 1.17 with the density at 0.4565, and left setup at -6.1 ps
  after placement. Both placements were then routed globally in the same
  way, before any clock tree (table below): the overflow fell from 19,200 to
  5,468, most of what is left on M4;
- a wider gap between the cache's SRAMs than the floorplan's 24 um, or the
  SRAMs moved off the spine's middle.

=================================== ======= ====== ====== ==== ===== ==== ========
Placement (global route, 3 rounds)  M2      M3     M4     M5   M6    M7   Total
=================================== ======= ====== ====== ==== ===== ==== ========
timing-driven, density 0.60         7,922   2,549  6,429  603  1,632 65   19,200
routability-driven, density 0.45    1,145   483    3,508  5    320   7    5,468
=================================== ======= ====== ====== ==== ===== ==== ========

Not run: detailed route, fill, GDS and sign-off on a routed database.

Second and third global routes
------------------------------

Three changes went into the next run of the top (top runs 11 to 13, RTL
97e65a9, flow 0d21c8a, on slice views written from the slice's global route
with its tree propagated, SS insertion 340.7 ps):

- global placement routability-driven at a density target of 0.35
  (4fd0dfb);
- ``rst_n`` held high in the shift constraints and the APB budget in shift
  at 2 ns of the 5 ns period, with the tester timing in the integration notes
  to match (2449415);
- the slices' clock pins balanced to their insertion with buffers made in the
  database, each kept only where it brings the offset nearer zero, since
  ``insert_buffer`` crashed on a pin that is the only load of its net.

After the tree the slices' offsets went from 30.8, 8.0, 23.0 and 46.4 ps to
-18.7, 8.0, 23.0 and -2.9 ps, func setup was -50.8 ps and hold +10.1 ps at
FF, hold buffers 4.99% of the top's cell area (8.63% before), and shift setup
-115.0 ps, from ``u_slice3`` to a clock gate of the combiner. The global
route needed 22 extra rounds to clear its overflow, and the reports before
repair then showed why the overflow had moved rather than gone:

.. code-block:: text

   [INFO FLW-0480] setup WNS -1006.7 ps, TNS -955067.1 ps
   [INFO FLW-0480] hold WNS -469.0 ps, TNS -282336.2 ps
   [INFO FLW-0480] worst clock pin slew: 790.8 ps at u_input_stage.g_entry[0].data_n[96]$_DFF_P_/CLK

A rerun of that global route in a session of its own showed the clock leaf
nets detoured ninefold: ``clknet_3_7__leaf_u_meta_cache.g_wb_entry[3].entry_clk``
drives 11 flops within 17 um of each other and was routed in 287 um. Its
flops sit beside the tag SRAM, and way 1 and the tags were stacked 86 um high
in the middle of the spine. Their obstructions take M1 to M4, so over that
stack only M6 runs east to west, and the clock, held to M4 to M7, had to go
round it. With the clock allowed on M2 to M7 and five extra rounds the overflow
left was 3,304, all of it horizontal congestion beside the SRAMs (x 276 to
312 um, y 66 to 132 um), and the worst clock slew 276.8 ps. The repair of run
13 was stopped.

The SRAMs now stand in one row along the bottom of the spine, way 0 and the
tags facing the cache's logic between them and way 1 facing the tags' back
across an 8.64 um gap (d789415), so that the upper 100 um of the spine is
free of obstructions. Leaf clusters went from 12 flops in 20 um to 8 in 15 um
in the same change. Top run 14, after the tree:

.. code-block:: text

   setup WNS -25.6 ps, TNS -124.1 ps
   hold WNS 9.7 ps, TNS 0.0 ps
   clk at the top's registers: mean 906.8 ps, 811.6 to 971.4 ps, 7878 pins
   worst clock pin slew: 159.1 ps at u_input_stage.pin_data[0][5]$_DFF_P_/CLK
   top's own cells: 35476, area 5979.1 um2, hold buffers 299.3 um2 (5.01%), SLVT 1.50% of cells

and in shift -110.4 ps, the same path from ``u_slice3`` to the combiner. The
smaller clusters did not lower the clock slew: the worst pins are now the
input stage's pin registers, which follow their pins along the 583 um south
edge.

The global route of run 14's database (top run 15) cleared its overflow in 9 extra rounds (22
before), at 12.9% of M2 to M7, and the figures before repair came much
nearer those after the tree:

.. code-block:: text

   [INFO FLW-0480] setup WNS -229.4 ps, TNS -50312.5 ps
   [INFO FLW-0480] hold WNS -98.7 ps, TNS -16550.7 ps
   [INFO FLW-0480] clk at the top's registers: mean 1000.5 ps, 902.2 to 1115.7 ps, 7878 pins
   [INFO FLW-0480] clock at u_slice0/clk: 596.7 ps
   [INFO FLW-0480] worst clock pin slew: 210.9 ps at u_input_stage.pin_data[0][5]$_DFF_P_/CLK

=================================== ============ ============
Before repair at global route       run 13       run 15
=================================== ============ ============
Extra rounds to clear the overflow  22           9
Setup WNS (ps)                      -1,006.7     -229.4
Hold WNS at FF (ps)                 -469.0       -98.7
Worst clock pin slew at SS (ps)     790.8        210.9
=================================== ============ ============

The repair at global route then took setup from -228.0 to -55.3 ps, with 4
endpoints left at the metadata response's pin registers
(``u_meta_cache.md_rsp_data_q``), and hold from -98.7 to -50.7 ps at FF,
where it stopped short of its margin (RSZ-0064) with the hold buffers at 7.99%
of the top's cell area:

.. code-block:: text

   [INFO FLW-0480] setup WNS -55.3 ps, TNS -366.4 ps
   [INFO FLW-0480] hold WNS -50.7 ps, TNS -519.5 ps
   [INFO FLW-0480] top's own cells: 38152, area 6309.9 um2, hold buffers 504.2 um2 (7.99%), SLVT 2.26% of cells

The stage took 70 minutes at 4 threads beside the slice's detailed route.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's first detailed route, on run 15's database at 4 threads, was
  stopped at 20% of its first pass (5,234 violations after 7.5 minutes) to
  free cores for the slice's sign-off run, so there is no GDS and no routed
  figure. Setup (-55.3 ps) and hold (-50.7 ps at FF) are still missed at
  global route, and the hold buffers stand at the 8% limit.
- The clock slew limit (60 ps at TT) is not met after the tree or at global
  route. The input stage's pin registers stand along the whole south edge, so
  their leaf nets are long whatever the cluster size.
- The slices' clock pins drift from their insertion between the tree and the
  global route (offsets of +55.5 to +105.9 ps at global route against -3.6 to
  +23.5 ps after the tree), since the tree is balanced on estimated wires.
- The top was built on slice views from the slice's global route before the
  M2 and M3 adjustments changed it. Views written again from the new global
  route keep the insertion (340.74 ps at SS) and most arcs within 1 ps, but 58
  table rows of the SS model differ by more, up to 108 ps, in the setup and
  hold arcs of ``rst_n``, ``scan_in[10]`` and some ``meta_rsp_data`` bits,
  where the new route's repair differs. ``make`` rebuilds the top from its
  floorplan on the new views.
