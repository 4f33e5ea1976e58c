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
rebuild of the tile ran beside it, section 3).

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
make redoes the tile from its tree stage. That rebuild was run from r13t's
stitched database (whose stage signatures still matched) at 8 threads, as
r12t was, at commit ab59f6c.

The tree stage's log equals r12t's up to its last legalisation, where the
mirroring pass mirrored 29,300 instances against 29,301, so its database
differs from r12t's and the stages after it are not byte-equal either. The
flow is therefore not reproducible bit for bit at a fixed thread count
from the tree stage on, while the rebuild from the tune stage on in r13 (section 4) came out byte for byte.

================================  ==================  ==================
Figure                            r12t (r13t's        rebuild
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
trial was not adopted and nothing of it was routed. The sizing change
was not run.
