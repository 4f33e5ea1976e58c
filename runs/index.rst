.. ===========================================================================
.. index.rst : table of flow runs
.. ===========================================================================

==================
Coburg-ME runs
==================

Every run that decided something has a record in this folder. The table
below lists them in order. Timing is at SS with 5% derates and 25 ps of
setup uncertainty, read by the flow's own OpenROAD session at the stage
reached, so it is an estimate until sign-off extracts parasitics. Hold,
overflow and DRC are given once the stage that produces them has run.

======  =========  ================  ========  ==========  ======  ========  ======  ==========  ======================
Run     Level      Stage reached     WNS ps    TNS ps      Hold    Overflow  DRC     Area um2    Record
======  =========  ================  ========  ==========  ======  ========  ======  ==========  ======================
r01     both       synthesis         n/a       n/a         n/a     n/a       n/a     7,073 tile  r01_first_synthesis
                                                                                     4,146 top
r02a    me_tile    global place      n/a       n/a         n/a     n/a       n/a     n/a         r02_tile_placement
                   (GPL-0301, 161%)
r02b    me_tile    placement         -256.4    -636,074    n/a     n/a       n/a     n/a         r02_tile_placement
r02c    me_tile    placement         +21.8     0           n/a     n/a       n/a     7,676       r02_tile_placement
r03a    coburg_me  placement         -843      n/a         n/a     n/a       n/a     n/a         r03_top_placement
                   (DPL-0036)
r03b    coburg_me  placement         -2,742    -470,938    n/a     n/a       n/a     n/a         r03_top_placement
r03c    me_tile    placement         +12.0     0           n/a     n/a       n/a     7,688       r03_top_placement
r03c    coburg_me  placement         -1,220    -436,193    n/a     n/a       n/a     n/a         r03_top_placement
r04     coburg_me  placement         +13.5     0           n/a     n/a       n/a     n/a         r04_top_timing
r05     me_tile    clock tree        -111.3    -12,107     -49.4   n/a       n/a     n/a         r05_tile_clock
                   (stopped)
r06a    me_tile    global route      +10.1     0           -14.5   3,402     n/a     n/a         r06_tile_route
                   (stopped)
r06b    me_tile    global route      -37.7     -2,440      -21.9   not       n/a     n/a         r06_tile_route
                   (stopped)                                       removed
r06e    me_tile    global route      +9.6      0           +1.1    0         n/a     8,196       r06_tile_route
r07     coburg_me  clock tree        -445      -151,460    -244.6  n/a       n/a     n/a         r07_top_clock
r08     me_tile    ECO               -0.4      -0.4        +5.8    n/a       313     8,230       r08_eco_top_route
r08     coburg_me  global route      -1,755    -1,061,185  -642.2  575,213   n/a     n/a         r08_eco_top_route
                   (no repair)
r09     coburg_me  detailed route    n/a       n/a         n/a     575,213   n/a     n/a         r09_top_route
                   of r08 (stopped
                   at 30%, pass 0)
r09a    coburg_me  placement         -500.1    -133,139    n/a     n/a       n/a     n/a         r09_top_route
                   (stopped)
r09b    coburg_me  detailed route,   -1,041.7  -114,193    -297.8  67,325    25,781  13,419      r09_top_route
                   no repair
r10a    coburg_me  clock tree        -667.2    -86,220     -164.9  n/a       n/a     n/a         r10_top_tree
                   (hold at buffer
                   cap)
r10b    coburg_me  global route      -666.9    -326,044    -155.1  129,067   n/a     n/a         r10_top_tree
                   (repair there)
r10c    coburg_me  detailed route,   -502.4    -135,219    -216.0  62,551    19,710  n/a         r10_top_tree
                   repair at tree
r11a    coburg_me  global route of   n/a       n/a         n/a     5,573     n/a     n/a         r11_closure
                   r10c (tile M5
                   in cells)
r11b    coburg_me  clock tree        -2,697.6  -299,399    -3,368  n/a       n/a     n/a         r11_closure
                   (stopped)
r11c    coburg_me  global route      -240.8    -32,856     -103.7  28,792    n/a     n/a         r11_closure
r11d    coburg_me  global route      -297.4    -106,417    -107.4  45,730    n/a     n/a         r11_closure
r11e    coburg_me  global route      -294.4    -109,287    -84.3   44,004    n/a     n/a         r11_closure
r11t    me_tile    ECO               -28.5     -67.4       +4.7    0         321     8,127       r11_closure
r12a    coburg_me  global route      n/a       n/a         -98.6   440,353   n/a     n/a         r12_closure
                   (stopped after
                   its first pass)
r12b    coburg_me  global route      -249.8    -7,385      -84.8   4,699     n/a     n/a         r12_closure
r12c    coburg_me  global route      -172.4    -46,039     -101.4  5,270     n/a     n/a         r12_closure
r12t    me_tile    ECO               +1.4      0           +6.7    0         328     8,280       r12_closure
r13t    me_tile    tune              +3.2      0           +6.7    0         328     8,280       r13_closure
r13a    coburg_me  route (8 passes)  -164.4    -37,752     -118.1  5,200     2,321   n/a         r13_closure
r13b    coburg_me  global route      -76.3     -4,431      -107.7  5,343     n/a     n/a         r13_closure
r13 c5  coburg_me  global route      -147.3    -31,711     -89.8   4,963     n/a     n/a         r13_closure
                   (r12c placement)
r14a    coburg_me  GDS, 8 router     -124.5    -5,753      -101.7  5,343     2,169   n/a         r14_closure
                   passes
r14 d   coburg_me  global route      -116.3    -11,170     -90.4   5,431     n/a     n/a         r14_closure
                   (r13b placement,
                   SDC after wires)
r15a    coburg_me  GDS, 8 router     -111.0    -8,254      -47.5   5,685     3,460   n/a         r15_closure
                   passes (repair
                   on global route
                   wires)
r15t    me_tile    route (tile       -46.2     -422        -14.2   0         0       n/a         r15_closure
                   rebuild, ECO not
                   run)
r16     me_tile    sign-off, clean   +3.2      0           +6.7    0         328     8,280       r16_closing
                   make signoff
                   (SIGNOFF PASS)
r16a    coburg_me  sign-off, clean   -111.0    -8,254      -47.5   5,685     3,460   7,382       r16_closing
                   make signoff
                   (SIGNOFF FAIL,
                   release 1.0)
r17     me_tile    sign-off, tile    +3.2      0           +6.7    0         328     n/a         r17_reference_port
                   rebuilt (SIGNOFF
                   PASS)
r17a    coburg_me  sign-off, mended  -225.5    -20,102     -118.0  5,579     3,898   n/a         r17_reference_port
                   reference port
                   (SIGNOFF FAIL)
r18     me_tile    final (release    +3.1      0           +6.0    0         349     n/a         r18_rebuild_mend
                   1.0 rebuilt on a
                   new machine)
r18a    coburg_me  final (release    -179.5    -74,040     -53.7   5,369     2,940   n/a         r18_rebuild_mend
                   1.0 rebuilt on a
                   new machine)
r19     coburg_me  mend ECO on       -162.6    -2,182      -77.3   n/a       n/a     n/a         r19_mend_repair
                   r18a, repaired,
                   before its route
r20     me_tile    final (release    +5.2      0           +6.7    0         328     n/a         r20_mend_route
                   1.0 rebuilt on
                   an Intel Xeon)
r20a    coburg_me  detailed route    -96.3     -7,162      -72.9   5,685     3,460   n/a         r20_mend_route
                   (release 1.0
                   rebuilt; timing
                   of its global
                   route; folder
                   lost before the
                   final stage)
r21     me_tile    final (release    +5.2      0           +6.7    0         328     n/a         r21_closed_databases
                   1.0 rebuilt
                   again, kept in
                   the tree)
r21a    coburg_me  global route      -96.3     -7,162      -72.9   5,685     n/a     n/a         r21_closed_databases
                   (release 1.0
                   rebuilt again,
                   kept in the
                   tree)
======  =========  ================  ========  ==========  ======  ========  ======  ==========  ======================
