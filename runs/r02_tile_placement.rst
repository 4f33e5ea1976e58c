.. ===========================================================================
.. r02_tile_placement.rst : me_tile through detailed placement
.. ===========================================================================

===============================
r02 Tile placement at 842 ps
===============================

The tile was taken from synthesis through the scan swap, floorplan, power
grid, timing-driven global placement, electrical and setup repair and
detailed placement, with 8 threads (``make me_tile-place THREADS=8``). Timing
is the flow's own estimate at SS with placement parasitics, 5% derates and
25 ps of setup uncertainty.

.. image:: images/me_tile_place.png
   :width: 400

The picture shows each unit in its own colour: the two vertical
interpolators (blue, top), the horizontal interpolators (orange), the SATD
(green), the window selects (red), the scalers (purple), average, context
and cost, and the port buffers along the south edge that faces the spine.

1 First attempt on the plan's outline
=====================================

On the plan's outline of 74.0 x 84.8 um global placement stopped at once::

   [ERROR GPL-0301] Utilization 161.035 % exceeds 100%.

The tile holds 7,073 um2 of cells against the plan's 3,640 (record r01), so
the outline was derived again at 103.68 x 129.60 um.

2 Scan enable on the functional paths
=====================================

On the new outline the scan-swapped netlist started at 57.1%. Global
placement ended at a WNS of -570 ps with 6,446 failing endpoints, and setup
repair then reached -256 ps, all on scan enable pins::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_satd/source_pixels[0][64]$_DFF_P_
   ...  420.00  420.00 v input external delay
   ... 30 rebuffer and fanout stages ...
   1006.98   data arrival time

Cause. The flow read the func SDC without the case analysis that holds
``scan_en`` at 0, so the 7,000-pin scan enable net carried a functional
budget of 420 ps and the repair spent its passes on buffer chains. In the
func mode of sign-off this path does not exist, and in the shift mode it has
10 ns.

Fix. Global placement and setup repair read the func mode's case analysis.
The first electrical repair runs before it, because a net held constant is
not buffered, and the scan enable then showed slews of 39.7 ns at every
scan flop.

3 Result
========

The figures before and after the two fixes are given below.

=======================  =============  ================  =================
Figure                   scan_en timed  held, unbuffered  held after repair
=======================  =============  ================  =================
WNS after global place   -570 ps        +27.1 ps          +27.1 ps
WNS after placement      -256.4 ps      +21.8 ps          +21.8 ps
TNS after placement      -636,074 ps    0                 0
worst slew on scan_en    buffered       39,719 ps         251.9 ps
cell area                n/a            7,651 um2         7,676 um2
utilisation              n/a            57%               57%
Vt mix (RVT, LVT, SLVT)  n/a            67.6, 32.4, 0%    67.3, 32.7, 0%
=======================  =============  ================  =================

The worst path runs from a registered coefficient select of the vertical
interpolator into its carry-save sum::

   g_reference[1].u_interp_v/g_point[0].u_point/sum_q[14]$_DFF_P_/D
     775.55  753.73   21.82 (MET)

Stage times at 8 threads: scan swap 16 s, floorplan 17 s, power grid 56 s,
global placement 440 s, placement and repair 112 s.

4 Open
======

Forty-three scan flop and clock gate SE pins remain up to 1.94 ps over the
SDC's 250 ps slew limit, on the buffered scan enable tree. The clock tree,
routing, hold and parasitic extraction have not been run, so the slack above
is an estimate that sign-off has not confirmed.
