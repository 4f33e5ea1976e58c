.. ===========================================================================
.. r03_top_placement.rst : coburg_me through detailed placement
.. ===========================================================================

=====================================
r03 Top placement on the tile's view
=====================================

The top was synthesised with the tile as a black box, scan-swapped, and
placed on the floorplan of the specification, section 5, with the tile's LEF
and SS Liberty written from the placed tile of run r02
(``make coburg_me-place THREADS=8``, then 6). Timing is the flow's estimate
at SS with placement parasitics.

.. image:: images/coburg_me_place.png
   :width: 500

The picture shows the eight tiles (grey), the SRAM pairs at the west end of
the band, the keep-out (red square), the top's logic in the band by unit,
and the repeater banks in the spine.

1 Floorplan
===========

The floorplan check passes every item on the floorplanned database::

   PASS utilisation: starting 50.9% against 54.0% +- 5.0 (cells 4710 um2,
        macros 5618 um2, free core 20274 um2)
   PASS tile_orientation: 8 tiles, north row R0 and south row MX
   PASS spine_channel: 5.84 um between the tile rows, at most 12.0
   PASS sram_orientation: window 0 macro MY west of window 1 macro R0 in
        each group; channels 10.00 10.00 10.00 10.00 um
   PASS keepout_cells: 0 instances in the keep-out
   PASS pin_side_west: 390 pins on the west edge between 265.04 and 311.04 um

2 Placement
===========

The first placement failed in legalisation::

   [INFO DPL-0034] Detailed placement failed on the following 108 instances:
   [INFO DPL-0035]  u_feeder/wire27374
   [ERROR DPL-0036] Detailed placement failed.

Cause. The electrical repair buffers long nets where they run, and nets
from the band to the spine and from the south APB pins to the band run over
the tiles, where the top has no rows. Legalisation may move a cell 27 um by
default, less than half a tile's height.

Fix. The top's legalisation may now move a cell 108 um in x and 81 um in y,
which placed every buffer. That is a remedy for the symptom only: the moved
buffers lengthen their nets.

The figures of both attempts are given below.

=========================  ==================  ==================
Figure                     first attempt       displacement 108 um
=========================  ==================  ==================
WNS after global place     -1,502 ps           -1,502 ps
WNS after repair           -843 ps             -2,742 ps
TNS after repair           n/a                 -470,938 ps
legalisation               108 cells failed    clean
slew violations            n/a                 6,376
Vt mix (RVT, LVT, SLVT)    n/a                 63.1, 32.8, 4.2%
=========================  ==================  ==================

3 Diagnosis
===========

The worst paths show three causes.

The tile results go straight from the tile pins at the spine into the cost
compare's first registers, and its comparison tree then spans the die. The
placer put the first registers near the tiles and the tree in the band, so
every gate of the first comparison drives a net of about 40 fF::

   u_cost_compare/level0[1][55]$_DFF_P_/QN   45.36 fF  170.52 ps
   u_cost_compare/_4542_/Y (INVx1)           42.19 fF  321.19 ps
   u_cost_compare/_4543_/Y (NOR2x1)          39.82 fF  412.46 ps
   ...
   u_cost_compare/level1[2][12]$_DFF_P_/D   -2742.38 slack (VIOLATED)

The results need a register bank in the spine for each tile row, as the
broadcast has, and a second one in the band, with the comparison tree
paired by position. The result path has no latency limit, so the stages cost
only flops.

The APB bridge's held address reaches the register decode and the response
register within the crossing's bound of 842 ps only if bridge and registers
sit together. The path misses by 170 ps, running from the south edge to the
band.

The tile index inputs are tied by single tie cells whose nets reach several
tiles, with slews of 1.6 ns. Each tile needs its own tie cells.

4 Not done
==========

The clock tree, routing and hold were not run at the top. The tile's view
comes from its placed database, without a clock tree, so the top's paths
into the tiles are estimates too.

5 Second run: result banks and tie cells
========================================

The fixes of section 3 that need no floorplan work went into commit
770439e: the tile results now pass a register bank in the spine and one at
the band's edge, and the floorplan stage gives every constant load its own
tie cell (201 in each tile). The bench passes all nine runs, and the clean
CI run of that commit passed its six steps in 25 minutes.

================================  ================  ================
Figure                            r03b              r03c (770439e)
================================  ================  ================
tile WNS after placement          +21.8 ps          +12.0 ps
top WNS after global place        -1,502 ps         -1,145 ps
top WNS after placement           -2,742 ps         -1,220 ps
top TNS after placement           -470,938 ps       -436,193 ps
top slew violations               6,376             5,710
top Vt mix (RVT, LVT, SLVT)       63.1, 32.8, 4.2%  63.6, 32.6, 3.8%
================================  ================  ================

The worst path is still inside the cost compare, from a first-level
register to a second-level one, now through nets of 30 to 50 fF in the
band and through repair buffers that legalisation moved up to 108 um::

   u_cost_compare/place15542/Y (BUFx6f)   45.73 fF  250.90 ps
   u_cost_compare/_4652_/Y (OAI21x1)      37.96 fF  361.10 ps
   u_cost_compare/level1[2][17]$_DFF_P_/D   -1220.12 slack (VIOLATED)

The comparison tree's cells spread along the band between the result
banks, the record queue and the result queue. The next attempts are a
fence or region for the cost compare beside the band's edge above the
spine, one register level for each comparison of the tree, and buffering
the nets over the tiles in the spine instead of widening legalisation.
