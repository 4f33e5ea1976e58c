.. ===========================================================================
.. r04_top_timing.rst : coburg_me placement after the timing fixes
.. ===========================================================================

==================================
r04 Top placement meets setup
==================================

Run r03c left the top 1,220 ps short after placement. The worst endpoints of
that database were read again by unit before any change::

   VIOL u_cost_compare/level1            27   -1220.1
   VIOL g_tile (tile bus inputs)       1841    -679.3
   VIOL u_apb_bridge/response_data      32    -455.7
   VIOL u_csr/rate                     128    -380.0
   VIOL u_feeder/bus_data               44    -286.8

The repair log showed that setup repair had reached -303 ps, and that the
second electrical repair and its legalisation then lost most of it: buffers
that repair put over the tiles were moved up to 108 um.

1 Causes and fixes
==================

Each cause was fixed in one run (commit 781a6e3 for the RTL, the flow
changes with this record).

=====================  =======================================  ==========================================
Path                   Cause                                    Fix
=====================  =======================================  ==========================================
tile bus inputs        each feeder bank flop drove four tiles   one band register, then one repeater bank
                       along the whole spine (400 um of wire    per tile column in the spine, beside the
                       and logic in one cycle)                  two tiles that face each other across it
cost compare tree      levels spread along 300 um of the band   exclusive fence of 70 x 24.3 um at the
                                                                band's south edge, west of the result queue
APB response, RATE,    the pclk-to-clk bound of 842 ps ran      clk copies the request fields when the
PATTERN                through the register decode and the      synchronised request arrives; the decode
                       read multiplexer                         works from the copy
repair buffers         legalisation moved them far              setup repair once more after the last
                                                                legalisation (top only)
=====================  =======================================  ==========================================

The broadcast now takes four cycles from SRAM read to the tile input
register, within the limit of six. All nine bench runs pass bit-exact on the
new RTL (``make bench``).

Two tool faults were met on the way. The global placer counts the keep-out's
placement blockage inside the fence (GPL-0301, 409%), so the keep-out is held
by cut rows and routing blockages alone, and the floorplan check now asks
for no row in the keep-out. check_placement stops with a vector range error
on a block with a fence, so the place stage skips it there; sign-off's
placement check judges legality at the end.

2 Result
========

Timing is the flow's estimate at SS with placement parasitics, 5% derates
and 25 ps of setup uncertainty (``make coburg_me-place THREADS=4``)::

   worst slack max 13.54
   tns max 0.00
   u_apb_bridge/response_data[30]$_SDFFCE_PN0P_/D   774.51  760.97   13.54 (MET)
   job_ready (output)                               437.00  419.40   17.60 (MET)

=============================  ==================  ==================
Figure                         r03c                r04
=============================  ==================  ==================
top WNS after global place     -1,145 ps           -86 ps
top WNS after placement        -1,220 ps           +13.5 ps
top TNS after placement        -436,193 ps         0
repair buffers (first pass)    2,669               405
slew violations                5,710               483 (scan enable)
top cell area after synthesis  4,146 um2           4,866 um2
top starting utilisation       50.9%               55.3%
Vt mix (RVT, LVT, SLVT)        63.6, 32.6, 3.8%    66.9, 32.5, 0.5%
=============================  ==================  ==================

The floorplan check passes every item on the placed database (utilisation
55.3% at the start against 54% +- 5, 57.9% now).

.. image:: images/coburg_me_place.png
   :width: 500

3 Not done
==========

The remaining 483 slew violations are on the scan enable's pins (up to
311 ps against 250 ps), a shift-mode net that the second electrical repair
does not see while scan enable is held at 0. The clock tree, hold repair and
routing were not run at the top. The tile's view still comes from its placed
database, so paths into the tiles are estimates.
