.. ===========================================================================
.. r06_tile_route.rst : me_tile clock tree, global and detailed route
.. ===========================================================================

=============================================
r06 Tile clock tree, routing and hand-off
=============================================

The tile was taken from its placed database of r03c through the clock tree,
global route and detailed route at 8 threads, in five attempts. Each
attempt below changed one cause that was read from the reports. Figures are
from the flow's own sessions: placement estimates after the tree, global
route estimates at global route, and OpenRCX extraction after detailed
route.

1 Tree variants
===============

Four variants of the tree were built on the stitched tile of r05 in
scratch sessions and compared right after the tree, before any repair:

========  ============================================  =========  ========
Variant   Options beyond BUFx12f and M5 wires           SS setup   FF hold
========  ============================================  =========  ========
D         clusters of 20 within 40 um (r05)             -111.3     -37.0
A         as D, with ``-balance_levels``                -111.3     -37.0
B         automatic clusters, ``-balance_levels``       -115.2     -45.0
C         as A, with ``-no_insertion_delay``            -238.8     -99.9
========  ============================================  =========  ========

Variant D was kept. The 252 ps of setup skew that r05 reported is measured
from a register to a clock gate's own clock pin, which sits upstream of the
registers that it gates, so it is the gate's enable path and not skew
between registers. Register clock pins arrive between 380 and 455 ps at
SS, a spread of 75 ps. The repair after the tree ran to its end in 10
minutes, so the run r05 had been stopped too early.

2 Global route overflow at the pins
===================================

With the pins two M5 tracks apart on the west 62 um of the spine edge,
global route ran its 50 extra iterations, disabled the clock's
non-default rule and started again. A scratch global route of the same
database at 0.10 adjustment reported::

   M2   380075   167606   44.10%   12 /  1 / 989
   M4   398247    66294   16.65%   22 /  1 / 1196
   Total                  28.46%   36 / 24 / 3402

Usage was low overall and M5 carried 5%, but 97% of the overflowed
gcells lay within 30 um of the pins and within 10 um of the edge. The pins
now take every third M5 track along the whole edge. The tile was placed
again from its floorplan, and the stitched database then routed globally
with no overflow in 17 s.

3 Hold buffers and the second global route
==========================================

After the new tree, hold repair inserted 4,457 buffers and left 3,228 ps
of hold TNS at FF. At global route another 2,557 endpoints failed hold,
and repair added 3,850 buffers. Legalising them grew HPWL by 20%, and the
global route that followed had not removed its overflow after 100 extra
iterations. Hold repair with global-route parasitics had made no progress
in 12 to 17 minutes, and an incremental reroute had not ended in 12, so
the stage now repairs on placement estimates and routes again from the
start.

The platform's bar on fractional sizes (``*xp*``) also bars the hold
delay cells HB1xp67 to HB4xp67. Freed for hold repair alone in a scratch
run of the tree stage, they left one endpoint open instead of 1,951. The
hold margin was lowered from 15 to 8 ps, which still covers the few ps by
which hold inside a block reads worse in flat timing.

==========================  ==========  ==========  ==========
After the tree              r06a        r06b        r06e
==========================  ==========  ==========  ==========
Pin pitch (um)              0.096       0.144       0.144
Hold cells                  BUF only    BUF only    BUF and HB
Hold margin (ps)            15          15          8
Hold buffers                4,589       4,457       2,489
SS setup WNS (ps)           +10.1       +9.7        +9.6
FF hold WNS (ps)            -14.5       -19.4       +1.1
FF hold TNS (ps)            -847        -3,228      0
Instances                   65,564      65,205      63,237
==========================  ==========  ==========  ==========

4 Detailed route
================

With the hold delay cells (run r06e), global route ended with no overflow
before and after its repair, which added 763 hold buffers on placement
estimates. Fill and decap of all three Vt flavours went in ahead of the
router (60,173 cells; one flavour alone stopped with DPL-0050, no fillers
for LVTN). Detailed route took 4,890 s at 8 threads, 16 to 20 GB, and
ended with no marker::

   [INFO DRT-0199]   Number of violations = 11963.     (first pass)
   [INFO DRT-0199]   Number of violations = 1317.
   [INFO DRT-0199]   Number of violations = 881.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Extracted with OpenRCX, the routed tile reads:

==========  =========  =========  ========  ========
Corner      setup WNS  setup TNS  hold WNS  hold TNS
==========  =========  =========  ========  ========
SS          -52.6 ps   -323.3 ps  -1.9 ps   -1.9 ps
FF          +157.7 ps  0          -3.1 ps   -4.0 ps
==========  =========  =========  ========  ========

The setup misses end on the bus input registers (``beat_data[91]``), whose
inputs come from the spine edge. The Vt mix is R 69.1%, L 30.6%, SL 0.3%.

5 ECO
=====

The ECO stage read the extracted parasitics and repaired setup with 27 Vt
swaps (+0.1 ps estimated) and hold with 18 buffers, then rerouted 1,063
nets. Its detailed route reported 5,709 markers after its first pass,
which took about 20 minutes, and had not ended at the landing, so no ECO
database exists. The final database, GDS and views for sign-off were
written from the routed database before the ECO, in a build of their own,
with the same finish and stream scripts.

6 Open points
=============

- The ECO's detailed route, and the tile views from the final database.
- The stage times are in ``build/me_tile/runtimes.txt`` of each run: tree
  493 to 611 s, global placement 419 s, placement 94 s, global route 439 s
  and detailed route 4,890 s at 8 threads.
