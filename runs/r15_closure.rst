.. ===========================================================================
.. r15_closure.rst : top repair on global route parasitics, route r15a
.. ===========================================================================

=================================================
r15 Top repair on global route wires, route r15a
=================================================

Run r15a is the first top that carries every change of r14's flow work: the
scan-input exception of the functional constraints (which changed the
constraints that placement reads, so the top was placed again), the gated
``scan_out``, electrical repair after the tree stage's timing repair and on
the global route's parasitics, and the constraints read after the global
route's wires. Beside them, the global route stage now repairs setup and
hold once more on its own parasitics (section 1). The tile stayed r13t
(its views were taken with ``make -o`` on the tile's view targets, since a
rebuild of the tile ran beside it, section 3). The floorplan, placement,
stitch and tree stages ran at commit ab59f6c with 6 threads, global route
at commit c34f923 with 6, and the route, ECO, tune and final stages with
10. The later commits of the branch add only the unset hook of section 4
to the global route script, so make would redo global route and the
stages after it from them.

1 Repair on the global route's parasitics
=========================================

The tree stage repairs setup and hold on placement estimates. Read on the
global route's wires, the registers of r13b's tree arrived 30 to 200 ps
later than those estimates, by region (r14, section 6), so the tree stage's
hold buffers aimed at the wrong skews: r14a's sign-off found hold at FF
75.2 ps short at 1,117 endpoints, and its global route report 107.7 ps.

The global route stage of the top now repairs setup and then hold once
more after its first route and its electrical repair
(``global_route_repair_wires`` in the top's route settings), with margins
of 5 ps, and then routes the block again from the start. A first trial
kept the global route's parasitics live during the repair: each change
then rerouted its nets, and hold repair had not finished its first
iteration after 10 minutes, so it was stopped. The stage now writes the
global route's parasitics as SPEF for each corner and reads them back, so
that the resizer estimates only the nets that it changes, from placement.
The repair then took 101 to 110 s.

The same stage was run on two tree databases: r14a's (r13b's tree on
r13a's placement, 4 threads, as a trial) and r15a's (6 threads). The
figures are the stage's reports at SS and FF, with the constraints read
after the wires.

======================================  ==================  ==================
Global route report                     r14a's tree         r15a
======================================  ==================  ==================
first route: setup WNS / TNS, ps        -76.3 / -10,064     -250.7 / -26,472
first route: hold SS, FF WNS, ps        -85.3, -94.0        -59.4, -80.0
first route: hold FF TNS, ps            -31,941             -29,310
repair: setup endpoints before, after   454, 26             791, 30
repair: hold buffers                    889                 846
final route: setup WNS / TNS, ps        -139.7 / -15,958    -96.3 / -7,162
final route: hold SS WNS / TNS, ps      -60.0 / -3,301      -41.7 / -486
final route: hold FF WNS / TNS, ps      -99.5 / -25,300     -72.9 / -11,168
final route: overflowing segments       5,844               5,685
final route: slew pins over the limit   not counted         239
======================================  ==================  ==================

On r15a the repair took setup at global route from -250.7 to -96.3 ps and
halved hold at FF (TNS -29.3 to -11.2 ns), and the slew pins at global
route fell to 239 (r14a: 3,874, before the electrical repair of r14). On
r14a's tree the setup repair gained, but the hold buffers then cost setup
(-139.7 ps), so the gain depends on the placement and tree.

The hold repair stops with endpoints it cannot mend (RSZ-0064). The worst
left at FF is the port input ``job_data[5]`` into its register
``u_job_intake/port_data[5]``, whose clock arrives at 700.3 ps at FF
against 506.1 ps at the port reference register: the input's minimum
delay of 0 ps counts from the reference, so the path needs 194 ps of delay
at FF, and two hold buffers (79.5 ps) are on it already. The worst setup
path runs the other way: ``res_ready`` into ``u_result_queue/
waiting[1][31]``, whose clock arrives 131 ps before the reference at SS,
through a hold buffer of 171 ps. Both are port registers far from the mean
clock arrival, which the port register skew limit of 42 ps bounds; the
repair cannot mend them, the clock tree has to.

2 Port registers on r15a's global route
=======================================

The clock arrival of every register was read on r15a's global route
database with the stage's own global route SPEF (written before the
repair, which changes no clock net), in a scratch OpenROAD session. The
port registers are those that a data port of ``clk`` reaches through logic
either way (919).

====================================  ==============  ==============
Figure                                SS              FF
====================================  ==============  ==============
mean arrival of 8,752 registers, ps   860.0           555.3
5th / 50th / 95th percentile, ps      813 / 864 /     522 / 550 /
                                      918             607
latest register, ps                   1,021           692
port registers more than 42.1 ps      71 (job intake  48 (job intake
from the mean                         50, window      44, window
                                      control 17,     control 4)
                                      registers 4)
job intake, latest from the mean, ps  +161            +136
====================================  ==============  ==============

The late port registers are the job port's input registers
(``u_job_intake/port_data``), which sit at the die's west edge (x 0.7 to
7.5 um, y 271 to 281 um) beside their port pins. The clock enters at the
same edge (x 5.4, y 304.2 um), runs through four wire buffers to the
tree's root in the spine (x 206.3, y 134.9 um), back up to the trunk in
the band (x 207.9, y 270.9 um), and out through the register tree to the
west edge, where two branch nets cross the SRAM bank (114 and 136 um
between their pins) with 54 and 73 ps of wire delay at SS, against 2 to
15 ps on the other branches of that path. No buffer can stand inside the
SRAM bank, so the branches run long, and the tree builder, balancing on
its placement estimate, did not see their delay.

The clock input itself passes beside both late groups: it enters next to
the job port registers and runs down to the spine, whose repeaters are the
other late group (r14, section 6). A branch for each group taken from the
clock input close by, through a delay chain sized on the global route's
parasitics to the mean arrival, would need only short wires, which the
placement estimate judges well. That is the change to try next; it was not
built in this run.

3 Tile rebuild on the current flow
==================================

The flow's shared scripts changed after r13t (options of the tree, global
route and ECO stages that only the top sets, and the marker report), so
make redoes the tile from its tree stage. That rebuild (run r15t) was run
from r13t's stitched database (whose stage signatures still matched) at 8
threads, as r12t was, at commit ab59f6c.

The tree stage's log equals r12t's up to its last legalisation, where the
mirroring pass mirrored 29,300 instances against 29,301, so its database
differs from r12t's and the stages after it are not byte-equal either. The
flow is therefore not reproducible bit for bit at a fixed thread count
from the tree stage on, while the rebuild from the tune stage on in r13 (section 4) came out byte for byte.

================================  ==================  ==================
Figure                            r12t (r13t's        r15t
                                  route)
================================  ==================  ==================
tree stage, setup / hold at SS    +11.2 / +18.9 ps    +11.2 / +18.9 ps
global route stage                312 s               235 s
detailed route                    0 markers, 4,162 s  0 markers, 3,931 s
setup WNS / TNS at SS after       -72.5 / -643.0 ps   -46.2 / -421.7 ps
the route
hold at SS / FF after the route   -13.4 / -3.9 ps     -14.2 / -5.2 ps
================================  ==================  ==================

The rebuild was stopped as its ECO stage began, to free memory and cores
for the top's trials; the ECO, which took 6,103 s on r12t, the tune stage
and sign-off were not run on it, so it is not a signed-off tile, and the
top keeps r13t's views.

4 Trial: port register branches on global route parasitics
===========================================================

``flow/coburg_me/port_clock.tcl`` is a hook of the global route stage
(``global_route_clock_hook``, not set in the top's route settings, so the
flow does not run it). On the global route's parasitics, read back from
SPEF, it takes each leaf buffer or gate that drives port registers and
misses the mean register arrival by more than 25 ps at SS or FF, feeds a
late one from the earliest clock buffer output within 80 um through a chain
of buffers beside that tap, puts a chain ahead of an early one, sizes the
chains in up to four passes on their measured delay, and then legalises
and routes the block again before the repair of section 1.

It was run once as a trial on r15a's tree database (6 threads, 4 passes,
chains sized at SS alone). 117 leaves drive port registers; 67 were moved,
with 520 chain buffers: the job port's west leaves (up to +161 ps at SS)
on chains of 28 to 38 buffers from the clock input's wire buffers (31.8 to
98.7 ps at SS), and the early leaves of the window control's FIFO entries
and the band's port strip (-25 to -59 ps) behind one or two buffers. Its
own figures, with the chains' short new wires counted as pin loads only,
left the worst port leaf 41.2 ps from the mean at SS but 116.7 ps at FF.
One chain buffer took 20.9 ps at SS and 10.7 ps at FF, a ratio of 1.95,
where the tree's path to those registers falls from 1,021 to 692 ps (1.48),
since about 29% of its delay at SS is wire delay, which is the same at
every corner. A chain of some 800 ps at SS therefore cannot meet the mean
at both corners; the sizing now takes the change whose larger miss of the
two is smallest, which for those leaves is still about 74 ps at each
corner, by that measure.

After the new global route the stage's report read setup at -284.6 ps
(TNS -121.9 ns) and hold at -179.5 ps at SS, and after the repair of
section 1 setup at -422.0 ps (TNS -295.9 ns), hold -74.1 ps at SS and
-78.0 ps at FF, and 6,177 overflowing segments. The worst setup path starts
at a window control register whose clock arrived at 1,038.5 ps at SS,
180 ps after the mean, behind two hold buffers of 126 and 134 ps; why that
register came so late after the new route was not traced (the chain
buffers lie 5.1 um from their loads on average, at most 79.1 um). The
first trial was not adopted and nothing of it was routed.

A second trial ran the same database with two changes: the chains are
sized so that the larger of their two misses is smallest, and before each
measure the chain buffers are legalised and their new nets estimated from
placement, with every other net read back from the global route's SPEF
(the first trial's chains, counted as pin loads, came 112 to 298 ps later
at SS after the new route than its estimate). It moved the same 67 leaves
with 556 chain buffers and left, by its own estimate, the worst port leaf
73.6 ps from the mean at SS and 77.1 ps at FF. After the new global route
the report read setup -315.5 ps (TNS -186.5 ns) and hold -282.5 ps at SS,
and after the repair of section 1 setup -351.8 ps (TNS -223.0 ns), hold
-105.3 ps at SS and -44.7 ps at FF, with 6,518 overflowing segments.

Both trials moved only the leaves that drive port registers, so the job
intake's port registers left the registers beside them, on the same late
branch and on paths with them, up to some 150 ps behind: the new misses
are the skews between moved and unmoved leaves, which the repair cannot
mend. A balance has to move whole regions of the tree, every leaf of the
late west branch and of the spine, and the chain length then meets the
limit on corner tracking above. Neither trial is in the flow: the hook
stays unset, and the records of both are kept here.

5 Route and partial sign-off of r15a
====================================

r15a was routed from its global route database of section 1 (commit
c34f923) with 10 threads: eight router passes in 7,469 s ended with 3,460
markers (1,412 shorts, 912 metal spacing, 566 end-of-line keep-out, 352
cut spacing; 2,029 on M6, 516 on M7), against r14a's 2,169. Most lie in
the band at the SRAM bank's east end (x 150 to 200, y 250 to 300 um:
1,385) and over the north tiles below it and in the spine (x 100 to 200,
y 100 to 250 um). The ECO stage reported the route stage's markers and did
not route, the tune stage and the final stage followed (eco 249 s, tune
193 s, finish 161 s, GDS 25 s). The flow's extracted report after the
route read setup -111.0 ps (TNS -8,254 ps) at SS, hold -38.1 ps at SS and
-47.5 ps at FF (TNS -6,110 ps), against r14a's -124.5 ps (-5,753 ps),
-81.1 ps and -101.7 ps (-49,509 ps).

``signoff run signoff/coburg_me.toml --only slack,electrical,clocks,lvs,
routing,ir,placement --out build/signoff/coburg_me_r15a -j 8`` (signoff
1.6d) read r15a's final database and GDS with the constraints of the
branch's commit (those of r14a's second run, with the tiles' scan inputs
out of setup) and ended ``SIGNOFF PARTIAL`` in 822 s with all seven checks
open.

====================================  ==========================  ==========================
Item                                  r14a                        r15a
====================================  ==========================  ==========================
setup, func, SS                       -76.9 ps, 403 endpoints,    -111.0 ps, 397 endpoints,
                                      TNS -13.07 ns               TNS -6.88 ns
hold, SS / TT / FF                    -53.4 / -64.8 / -75.2 ps    -43.9 / -53.9 / -57.2 ps
hold endpoints at FF                  1,117 (-34.1 ns)            592 (-10.42 ns)
slew pins over 250 ps, SS / TT / FF   1,254 / 178 / 103           684 / 65 / 22
capacitance                           pass                        1 pin, 23.06 fF against
                                                                  23.04 fF
port register skew, SS / TT / FF      96.4 / 86.9 / 80.9 ps       116.0 / 104.9 / 97.5 ps
                                      (52 of 918 over at SS)      (117 of 918 over at SS)
clock slew at TT                      38.1 ps, pass               154.7 ps at 2 pins
                                                                  (job port registers)
lvs shorts                            75                          73
routing breaks                        2,193 in 30 of 34 rules     4,755 in 32 of 36 rules,
                                                                  1,513 of them shorts
static drop VDD / VSS                 1.47% / 1.70%               1.28% (pass) / 1.501%
                                                                  against 1.5%
placement legal                       no verdict (tool)           no verdict (tool)
====================================  ==========================  ==========================

The repair on the global route's parasitics halved the hold misses and the
slew pins and took the drop at VSS to 1.501% (10.5 mV at a register tree
buffer at x 171.3, y 298.6 um; VDD 1.28% at an SRAM of the bank). The
worst setup path runs from the window control's FIFO read pointer into the
reference buffer's write register (-111.0 ps), and the worst hold path from
the reference port into a window FIFO entry (-57.2 ps at FF). Port register
skew and the clock slew at TT got worse: both are on the job port's
registers at the west edge, whose branch crosses the SRAM bank (section 2).
The router markers rose in the same band as before; the repair's 846 hold
buffers and the new placement are the changes there, and which of them
caused the rise was not traced. The
placement item stopped again with check_placement's vector range error
under signoff 1.6d, so its 'tool:' row stands.

``make fourstate-final-damaged`` (869 s, both simulations built from an
empty folder) and then ``make fourstate-final`` ran on r15a's final netlist
with r13t's tile netlist (the same file as in run r13a). The undamaged run
printed ``FOURSTATE PASS: no unknown control output from reset to
1078.181 ns`` with status 0, the first pass of the top's final netlists:
``scan_out`` is gated by ``scan_en`` since r14. The damaged netlist failed
as required, with 1,090 unknown samples by 1,000 ns against none.

.. image:: images/coburg_me_final_r15a.png

*coburg_me of run r15a after its final stage, 414.72 x 311.04 um, units in
colour.*

6 Tree trials: long clock wires
===============================

The tree builder balances the tree and then, with ``-repair_clock_nets``,
buffers its long wires: on r15a it found 11 long wires and put 17 buffers
on them (r14a: 12 and 19), after the balance. Read on r15a's global route
(section 2), the 2,655 registers behind one of those buffers arrive on
average 17.3 ps after the mean at SS (95th percentile +77.9 ps), the other
6,097 at -7.5 ps (5th to 95th percentile -50.3 to +42.6 ps); the job port's
west branch has one of them (``net14338``, six sinks over 114 um).

Two trials ran r15a's tree stage and global route stage again from its
stitched database at commit 6bac13f, each with a one-line change to the
top's tree script that was not committed, at 4 threads each side by side:
a, without
``-repair_clock_nets``; b, with ``-distance_between_buffers 80`` as well,
so that the builder buffers long wires itself while it balances.

====================================  ==================  ==================  ==================
Figure                                r15a                trial a             trial b
====================================  ==================  ==================  ==================
tree stage: mean arrival at SS, ps    828.2               1,148.0             778.4
tree stage: setup WNS / TNS, ps       -241.6 / -7,309     -247.9 / -16,230    -243.5 / -48,254
tree stage: hold SS / FF WNS, ps      -73.5 / -95.4       -228.2 / -219.3     -20.5 / -70.3
long wires buffered after the tree    11 (17 buffers)     none                11 (17 buffers)
first global route: setup, ps         -250.7              -260.6              -256.5
first global route: hold SS / FF, ps  -59.4 / -80.0       -180.5 / -182.4     -33.8 / -72.8
final global route: setup WNS / TNS   -96.3 / -7,162      stopped             -196.9 / -64,295
final global route: hold SS / FF      -41.7 / -72.9       stopped             -33.2 / -71.2
final global route: overflow          5,685               stopped             5,804
port registers off the mean by more   71 / 48, worst      not read            128 / 82, worst
than 42.1 ps at SS / FF               +161 / +136 ps                          -91.8 and +89.4 /
                                                                              +81.9 ps
====================================  ==================  ==================  ==================

Without the repair the tree's long wires made the whole tree about 320 ps
later at SS and left hold 180 ps short after the first global route, so
trial a was stopped during its repair. Trial b shortened the worst port
register miss from 161 to 92 ps at SS, but put more port registers over
the limit, early ones among them, and read setup 100 ps worse at global
route with nine times the negative slack. Neither is adopted, and the
committed tree stays. The port registers were read as in section 2, with
the means of the stage's report.

7 Not done
==========

- No repair after the route: the ECO stage only reports, since a detailed
  route after an ECO would start from 3,460 markers.
- The drc item and the checks of function and structure were not run on
  r15a, nor its Vt recovery and hand-off set; the integration guide keeps
  r14a's views.
- The port register branches (section 4) need a balance of whole regions
  of the tree, which was not built; nothing of the trials was routed.
- r15t's ECO, tune stage and sign-off were not run.
