.. ===========================================================================
.. r07_top_clock.rst : coburg_me placement, stitching and clock tree
.. ===========================================================================

=============================================
r07 Top placement, scan chains and clock tree
=============================================

The top was placed again on the tile's new pin edge and taken through scan
stitching and its clock tree at 6 threads, in a build of its own. It reads
the tile through views written from the tile's clock tree database of run
r06e, with propagated clocks, since the routed tile did not exist yet. The
tile's abstract has the same outline, pins and obstructions on M1 to M5 as
the one written from its placed database.

1 Global placement stopped by RSZ-2008
======================================

With the tile's pins spread along its edge, the placer's first timing-driven
repair stopped on an ordinary net of three loads inside the cost compare
fence::

   [CRITICAL RSZ-2008] buffering pin u_cost_compare/_4050_/Y: wire step options empty

The reweighting points of the timing-driven mode were moved to overflows of
0.70 and 0.35 through ``global_place_args`` in the top's settings. The
placer then passed, with its first repair at an overflow of 0.695.

2 Scan chains
=============

Chains 0 to 3 hold 2,188, 2,188, 2,188 and 2,187 of the top's clk flops,
and each then runs through the eight tiles' chains of its number in the
shortest order by location. Chain 4 holds the 63 pclk flops. Scan nets that
cross the north tile row, where no buffer can stand, get a buffer on each
side of the row (24 nets). A repair with a 5% slew margin follows.

==============================  ==========  ============
scan_en after                   placement   stitching
==============================  ==========  ============
Pins over 250 ps                429         0
Worst slew                      311.4 ps    237.2 ps
==============================  ==========  ============

The 34 pins still over the slew limit belong to the APB outputs, whose nets
run from the spine to pins under the south tiles. The stage took 570 s.

3 Clock tree
============

The tiles' and SRAMs' clock pins are taken off the tree builder and hung on
the finished register trees afterwards: each tile pin ahead of the
registers by the tile's insertion delay (226.7 ps at FF from its view), each
SRAM on the latest ungated point above its channel registers, padded towards
a lead of 40 ps. The report ``clock_groups.rpt`` gave::

   group              pins       SS min    mean     max      FF min    mean     max
   registers          8751      798.3    937.3   1122.1     507.7    597.2    749.3
   tile clock pins       8      414.9    620.1    737.2     315.2    488.2    587.2
   SRAM clock pins       8      755.5    861.1    938.5     487.6    574.4    637.0
   Lead over the registers at FF: tiles 70.1 ps (target 226.7)

The register tree spreads 324 ps at SS. As in the tile before r06, the tree
builder puts the 24 clock gates, which drive about 5,700 of the 8,751 flops,
on a tree of their own and balances it coarsely against the ungated flops.
Setup repair went from -714 to -445 ps at SS with 1,219 endpoints left, and
hold repair inserted 6,356 buffers and left -244.6 ps at FF. The tile pins
reach only 70 of the 227 ps lead, and the SRAM leads range from -65 to
+80 ps against 40 ps.

4 Stopped in legalisation
=========================

Legalising the 6,356 hold buffers ran for over an hour on one thread and
17 GB, at a design area of 93% of the core with the macros counted, and
was stopped before the landing. No clock tree database was written, so
global route, detailed route and the GDS of the top have not been reached.
The next attempt balances the clock gates first, as the tile needed, since
the 324 ps spread of the register tree is the cause of most of the hold
buffers.
