Slice run 24: leaf splits and hold margin at global route, ECO in the chain
===========================================================================

Slice run 24 is the slice's flow on the RTL of b14c600 with the flow files of
3299038 (the core at the frozen outline, register clock leaves split at
global route, hold repaired to 20 ps there, setup repaired after the hold
buffers, and the ECO on the routed slice feeding the final stage):
``make final-slice THREADS=12`` from the floorplan stage (synthesis kept),
2026-12-24. No sign-off was run on it, and no top was built on its views.

.. image:: rop_slice_run24.png

The final layout (``reports/route.png``, drawn by ``flow/common/picture.py``
from ``8_final.odb``).

Stage figures
-------------

========================= ========= ======== ========= ============
Stage                     Setup ps  TNS ps   Hold ps   Hold buffers
========================= ========= ======== ========= ============
global route              +13.2     0        +14.7     8.06%
routed, extracted         +4.9      \-       +1.1      \-
ECO repair (before route) +10.1     \-       +1.1      \-
final (extracted)         -2.8      -4.5     -18.8     8.14%
========================= ========= ======== ========= ============

Setup is at SS and hold at FF, in the flow's own readings
(``reports/global_route_summary.txt``, ``eco_before.txt``,
``eco_repair.txt``, ``final.txt``). Slice run 23 read -27.0, -11.9 and -8.3 ps
at the same points.

- The global route stage split 8 register leaves over 50 ps at SS (up to
  126.8 ps on the global routes' estimate). The worst register clock pin of
  the final layout reads 50.7 ps at TT (``final_TT_clock_slew.txt``), against
  83.1 ps on run 23; the ECO split one more leaf (58.5 ps at SS).
- Detailed routing took 10,229 s at 12 threads. It held 11 violations for
  several passes in a crowd of the slots' block clock roots and the
  ``scan_en`` tree near (94, 28) um, then reached 0 in its 9th stubborn
  tiles pass; most of that tail ran on one thread.
- The ECO's hold repair found 77 endpoints, inserted 72 delay cells and
  stopped with RSZ-0064 ("unable to repair all hold checks within margin");
  its reading stayed at +1.1 ps. The final layout reads -18.8 ps at FF from
  ``u_tile_buffer.t2_color[16]_reg`` into the data input of bank 6
  (``g_bank[6].u_sram.u_macro``), -11.0 ps into bank 7. The cause has not
  been read further. The ECO's cap on new buffers (4% of cells, with hold
  buffers already at 8.06%) is the first suspect; it is not confirmed.
- Setup misses by -2.8 ps at SS (TNS -4.5 ps), not read further.

Not done on this run: sign-off, views, the top, flat timing.
