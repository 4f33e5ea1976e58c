.. ===========================================================================
.. r05_tile_clock.rst : me_tile scan stitching and first clock tree
.. ===========================================================================

=======================================
r05 Tile scan chains and clock tree
=======================================

The placed tile of run r03c was taken through the two new back-end stages,
``make me_tile-stitch`` and ``make me_tile-cts``, at 8 threads. The run was
stopped by hand during hold repair, so no clock tree database was written.
Routing, the GDS and the sign-off run of the tile have not been reached.

1 Scan stitching
================

Flops are grouped by the clock on their CLK pin, ordered in a serpentine over
the rows and cut into four chains of 1,746, 1,746, 1,746 and 1,745 flops on
the tile's own scan ports. SI takes the previous flop's QN, so data inverts
at every flop. The scan_out ties of the RTL are removed and each port buffer
takes its chain's last QN. Legalisation moved no cell more than 4.2 um. The
stage took 63 s. No shift simulation has been run on the chains yet.

Setup at SS read -88 ps after stitching, against +12 ps after placement. The
added SI loads on the QN nets are the likely cause, which has not been
confirmed.

2 Clock tree
============

The tree was built from BUFx12f only, with the clock wires taken at M5's
resistance. Right after the tree, with placement parasitics, the stage
reported::

   [INFO CTS-0011]  Clock net "clk" for macros has 47 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2366 sinks.
     400.1 source latency beat_row[3]$_DFF_P_/CLK ^
    -173.1 target latency u_context/u_active_source_gate/u_icg/CLK ^
     252.0 setup skew

==========  =========  ==========  ========  ==========  =============
Corner      setup WNS  setup TNS   hold WNS  hold TNS    mean arrival
==========  =========  ==========  ========  ==========  =============
SS          -111.3 ps  -12,107 ps  -49.4 ps  -20,388 ps  359.0 ps
FF          +137.9 ps  0           -37.0 ps  -18,787 ps  192.7 ps
==========  =========  ==========  ========  ==========  =============

Setup repair with both corners loaded then reached +10.5 ps at SS with 208
cells resized (200 of them by Vt swap) and 7 buffers. Hold repair started
from 4,107 endpoints at -49.8 ps and was stopped.

3 Diagnosis and next attempt
============================

The tree builder puts the 47 clock gates on a tree of their own and balances
it coarsely against the 2,366 register sinks, which gives 252 ps of setup
skew at SS and latencies from 164 to 416 ps. That skew also causes most of
the hold misses. The next attempt builds the register tree first and hangs
the gates' inputs on it at the register tree's mid latency, or lists the
gated nets with ``-clk_nets`` so that their branches are balanced too.
