.. ===========================================================================
.. r19_mend_repair.rst : sign-off of r18a, repair in the mend ECO
.. ===========================================================================

=============================================================
r19 Sign-off of r18a, and a mend ECO that repairs the top
=============================================================

Run r19 reads the rebuilt top r18a (run record r18) with sign-off, to see
which of release 1.0's figures it already misses, and extends the mend ECO
(``eco/mend.tcl``) from a copy of the changed cones into a repair of the
whole routed top, since the start itself misses release 1.0's setup and
hold. The ECO stages were judged before their detailed route, on the
flow's timing. No mended database was routed or signed off in this run.

1 Sign-off of r18a
==================

``signoff run signoff/coburg_me.toml -j 6 --out build/signoff/r18a --only
timing,layout,decks`` (signoff 1.6d, about 36 minutes, DRC 2,139 s of it)
read r18a's ``final.odb`` and ``final.gds``. It is no sign-off run, since
the function and logic groups were left out. Against release 1.0's top
runs (r16a):

=============================  ======================  ======================
Item                           r18a                    Release 1.0 (r16a)
=============================  ======================  ======================
Setup at SS, func              -145.1 ps, 1,025        -111.0 ps, 394
                               endpoints               endpoints
Hold at SS / FF                -37.1 / -73.0 ps        -43.9 / -57.2 ps
                               (725 endpoints at FF)   (585 endpoints at FF)
Port register skew at SS       85.0 ps                 116.0 ps
Clock slew at TT               36.6 ps (pass)          154.7 ps
Slew pins over 250 ps at SS    786                     684
Static drop VDD / VSS          1.724% / 1.841%         1.31% / 1.513%
Routing breaks at sign-off     2,983                   4,755
LVS shorts                     84                      73
DRC breaks (269 windows)       2,080                   2,216
=============================  ======================  ======================

The worst setup path runs inside the cost compare
(``final_centre_x[4]`` to ``u_mvd0_x/sum[8]``), and ``ready_q`` of the
window control follows at -143.6 ps, from ``u_candidate_gen/plan_group1[3]``
through a 123 ps HB4xp67 (``hold18195``) that the tree stage's hold repair
put on the register's output. The worst hold path is the reference port's
``ref_data[126]`` into ``u_window_ctrl/g_fifo[0].stored[126]``, whose clock
arrives 135 ps after the port reference at FF, behind the FIFO's entry
gate.

Both rails' worst drop lies at one cell, ``wire14339``, a BUFx16f of the
register tree (47.7 uW, the third highest standard-cell power) at
x 80.4 um, y 284.9 um. Its row runs from x 73.2 to 81.1 um between two
SRAMs, and its last M5 straps stand at x 75.8 um (VSS) and 76.0 um (VDD):
the rail voltage is 0.6940 V up to the strap and 0.6879 V at the cell. The
next worst points are an SRAM pin (VDD 1.29%, VSS 1.34%) and another
register tree leaf at the end of a row (``clkbuf_leaf_8``, VSS 1.32%).

2 Repair in the mend ECO
========================

The ECO now repairs the whole top after the patch, on the extracted wires
of ``final.spef``. Each step was tried on r18a with the ECO stopped before
its route, 9 to 12 threads; the figures are the flow's, with the patch's
and the repair's nets estimated from the placement:

========================================  ==========  =========  =======  =======  ======
After                                     Setup WNS   Setup TNS  Hold SS  Hold FF  Slew
========================================  ==========  =========  =======  =======  ======
the patch                                 -437.9      -51,664    -37.4    -71.0    788
electrical and setup repair, no buffer    -182.4      -6,329     -86.0    -81.8    30
removal
hold repair with ``scan_en`` free         -315.7      -48,921    -65.9    -77.3    30
hold repair with ``scan_en`` held         -182.4      -7,539     -65.9    -77.3    30
setup repair with buffer removal, then    -162.6      -2,182     -65.9    -77.3    30
hold with ``scan_en`` held
delay cell loads moved ahead (2 loads;    -162.6      -1,641     -65.9    -77.3    30
41 moved back for hold)
========================================  ==========  =========  =======  =======  ======

Setup and hold are in ps at SS and FF; hold is read with ``scan_en`` free,
so it counts the shift paths as sign-off's shift mode does. The electrical
repair inserted 419 buffers for 441 slew violations. The setup repair with
buffer removal left 18 endpoints, the worst ``ready_q`` (-162.6 ps; r18a's
own final report read it at -174.2 ps before the mend).

Tool faults met on the way, each with the step that avoids it:

- ``repair_design`` stopped with ``EST-0104`` (inconsistent parasitics
  state) after the patch had edited the netlist under read extracted
  wires. Every net is now estimated once, ``final.spef`` is read again
  over the estimates, and the patch's nets get their estimates back
  (``est::estimate_parasitic_net``).
- The setup repair stopped with ``GRT-0703`` (no route segment at the
  pin) at its first buffer removal, also with the patch's nets routed
  globally first. The global router's incremental mode now starts only
  after every edit, and one pin of each changed net is connected again so
  that it routes the net.
- With ``scan_en`` free, the hold repair's 489 delay cells took setup TNS
  from -6.3 to -48.9 ns; hold is now repaired with ``scan_en`` held at 0.

The hold repair leaves the reference port's inputs into the window FIFO at
-77.3 ps at FF (``RSZ-0064``). On r18a the input of ``ref_data[126]`` has
118.4 ps of setup slack at SS and -71.0 ps of hold at FF, so a delay cell
fits. A new step puts an HB1xp67 before each end point whose hold at FF is
under the margin while its setup slack at SS exceeds three margins, and
takes it out again where setup falls under the margin, in up to four
rounds. A new step also moves every ungated clock buffer that stands more
than half a strap pitch, plus one strap width and spacing, beyond the last
M5 strap of its row to that strap, and lets the legaliser place it with
the new cells. On r18a it finds eight BUFx16f, ``wire14339`` and
``clkbuf_leaf_8_clock_trunk_net_regs`` among them, 3.1 to 4.5 um past the
strap; a first form that counted every clock cell found 66, most of them
gated buffers drawing 0.2 to 2.8 uW.

3 Full run, stopped at the route
================================

``make coburg_me-mend THREADS=12`` with every step ran on r18a up to the
route. The hold cell step put 543, 430, 297 and 160 HB1xp67 cells in its
four rounds and took 28, 64, 143 and 155 of them out again for setup:

========================================  ==========  =========  =======  =======  ======
After                                     Setup WNS   Setup TNS  Hold SS  Hold FF  Slew
========================================  ==========  =========  =======  =======  ======
hold cells                                -162.6      -1,641     -33.6    -47.0    30
========================================  ==========  =========  =======  =======  ======

By the flow's timing, hold is now better than release 1.0's sign-off
figures (-43.9 ps at SS, -57.2 ps at FF) and setup is not. The clock cell
step moved eight BUFx16f: ``wire14339`` from x 79.8 to 76.2 um (4.5 to
0.9 um from a strap) and ``clkbuf_leaf_8_clock_trunk_net_regs`` from
x 79.7 to 75.5 um among them. Legalisation left 92 cells of ``final.odb``
removed and 88 moved, and 4,382 nets were to be routed again. The ECO then
stopped with ``ODB-0370`` when it connected a pin of a dont_touch cell
again to make the global router route its net; the script now frees such
a cell for that step. No route, extraction or sign-off of a mended
database followed, so the mend's ``[frozen]`` exceptions are still not
listed, and the drop, slew, LVS and DRC figures of a mended top are not
known.
