.. ===========================================================================
.. r14_closure.rst : top route on the trunk tree, electrical repair
.. ===========================================================================

=========================================
r14 Top route, electrical repair
=========================================

Run r14a routed the top of r13b, the trunk tree on r13a's placement with
the tree buffers connected to supply, on the signed-off tile's views. The
electrical repair of the tree stage and of global route was reworked in
trials on the same stitched database (trials a to c), and the Vt recovery,
hand-off set and release runs were made on r14a's final database.

1 Top route r14a
================

r14a took r13b's tree stage (the trunk tree of r13 run c5 on r13a's
placement, with the tree buffers connected to supply) through global
route, eight router passes, the ECO stage (report only), the tune stage,
final and GDS, at commit 8c7d3c1 with 6 threads for global route and 10
for the rest. Global route equalled r13b's (5,343 overflowing segments).
The detailed route took 9,217 s beside trial runs and other jobs and ended
with 2,169 markers (r13a: 2,321): 781 shorts, 662 metal spacing, 379 and
110 end-of-line and 219 cut spacing, 1,190 of them on M6. As in r13a they
lie under the band at the SRAM bank's east end and over the north tiles
below it (x 120 to 200 um, y 240 to 290 um). The ECO stage's report reads
``router markers 0``, because it counted only its own route's markers. The
ECO stage now reports the route stage's markers when it does not route,
and a missing router report stops it. The
tune stage kept no swap: it took back all 1,721 of its first round, since
each cost hold.

A partial sign-off run (``--only slack,electrical,clocks,lvs,routing,ir,
placement``, signoff 1.6d, 8 jobs, 1,068 s) on the final database gave the
figures below, against r13a's run of the same items.

====================================  ==========================  ==========================
Item                                  r13a                        r14a
====================================  ==========================  ==========================
setup, func, SS                       -164.4 ps                   -124.5 ps, 410 endpoints,
                                                                  TNS -13.56 ns
hold, FF                              -118.1 ps                   -75.2 ps, 1,117 endpoints,
                                                                  TNS -34.1 ns
hold, SS                              not read                    -53.4 ps, 240 endpoints
slew pins over 250 ps, SS             1,327 (887.6 ps worst)      1,254 (661.1 ps worst)
port register skew, SS                84.3 ps (148 of 918 over)   96.4 ps (52 of 918 over)
clock slew at TT                      pass                        38.1 ps, pass
tile leads                            pass                        pass
lvs shorts                            77                          75
routing breaks                        2,350                       2,193, in 30 of 34 rules
static drop VDD / VSS                 no verdict (no supply on    1.47% (pass) / 1.70%
                                      2,112 tree buffers)         against 1.5%
placement legal                       no verdict (tool)           no verdict (tool)
====================================  ==========================  ==========================

The supply connection of the tree buffers let the drop item judge the
routed top for the first time since r10c (VDD 8.68%, VSS 6.45%). Both
worst points lie at a repair buffer in a channel of the SRAM bank (x 80.4,
y 291.1 um). The worst setup paths at sign-off run from one tile's scan
output to the next tile's scan input (-124.5 ps, the chain from tile 3 at
the south row's east end to tile 4 at the north row's west end) and from
the top's ``scan_in[1]`` into tile 0 (-92.7 ps). Sign-off times them in the
functional mode because the tile's timing view carries the scan input's
setup arc whatever its scan enable. Beyond them, the worst are the port
inputs ``res_ready`` into the result queue (-76.9 ps, 240 endpoints) and
``job_valid`` into the job intake (-75.8 ps). Hold at FF misses on the
reference port into the window FIFO (515 endpoints), on the spine's result
repeaters (242) and in the candidate generator (129). The repeat check of
placement legality stopped again with check_placement's vector range error,
so the 'tool:' row stands.

.. image:: images/coburg_me_final_r14a.png

*coburg_me of run r14a after its final stage, 414.72 x 311.04 um, units in
colour.*

2 Electrical repair
===================

r13a's sign-off found 1,327 pins over the slew limit of 250 ps at SS on the
routed top, with a median of 267 ps and a 90th percentile of 355 ps. Of
them, 499 are scan enable pins of flops and split clock gates, 316 are
input pins named A (buffers, inverters and gates) and 111 flop data inputs. The flow had read none of them as a
problem, for two reasons.

- The tree stage runs electrical repair before its timing repair. The setup
  repair then removed 18 buffers and cloned 5 cells, and the hold repair put
  2,991 hold cells in, some of them driving long nets. Its final report on
  r13b listed 94 pins over the limit, among them 718 ps at the scan input of
  tile 4 and 325 ps at the enable pins of the candidate generator's split
  clock gates.
- The placement estimate reads the top's wires faster than the global
  router's parasitics: r13b's database read 47 pins over the limit after
  the tree and 3,789 at global route.

Three trials were run on r13b's stitched database with 4 threads, each
from the tree stage to global route.

======  ===============================================  ==========  ==============  ==============  ==============  ========
Trial   Change                                           Slew pins   Setup WNS /     Hold SS WNS,    Hold FF WNS,    Overflow
                                                         over, GR    TNS at GR, ps   ps, GR          ps, GR
======  ===============================================  ==========  ==============  ==============  ==============  ========
r13b    as committed                                     3,874       -76.3 /         -90.1           -107.7          5,343
                                                                     -4,431
a       electrical repair again after timing repair      3,789       -112.1 /        -84.0           -105.3          5,065
        at the tree stage                                                -4,774
b       a, with 30% slew and 20% capacitance margin      not run     -131.0 /        -34.2           -85.5           not run
        at the tree stage                                            -5,559 (tree)   (tree)          (tree)
c       a, and electrical repair on the global route's   293         -88.1 /         -77.9           -107.8          5,543
        parasitics with a new global route                           -5,361
======  ===============================================  ==========  ==============  ==============  ==============  ========

Slew pins are the lines of the global route report's slew table. Trial a
left 47 pins over the limit after the tree (32 of them the APB outputs at
266 ps, whose buffers stand in the spine 130 um from their pins on the south
edge), against 94. Trial b inserted 2,155 buffers in 1,169 nets, and after
the timing repair and legalisation 887 pins were over the limit, most of
them scan enable pins of the feeder's bus flops at up to 334 ps: the new
buffers did not fit beside the fixed bank bits and were moved away. Trial b
was stopped before global route. Trial c's repair found 198 nets over the
limit on the global route's parasitics and inserted 371 buffers; the pins
over the limit fell from 3,777 to 337 before the new global route and to
293 after it, for 478 more overflowing segments.

Trials a and c are kept in the flow (``cts_repair_design_after`` and
``global_route_repair_design``, both set by the top only). The tile's
stages run as before. Neither was routed in this run.

3 Port reference at global route
================================

The port budgets count from the register nearest the mean clock arrival,
which the constraints choose when they are read (sign-off's
``at_mean_arrival``). The global route stage read them right after opening
its database, before any parasitics, so the register it chose sat 53.5 ps
before the mean at SS and 46.6 ps before it at FF once the placement's
parasitics were loaded. Sign-off reads its constraints after its extracted
wires. Ports were therefore judged on the wrong clock: inputs looked later
for hold and earlier for setup than sign-off will see them. The tree stage
of the top is not affected, because the tree script estimates the
placement's parasitics before the stage reads the constraints.

Trial d is trial c with the constraints read after the first global route
(``constraints_after_wires``, set by the top; the tile keeps its order, and
its global route runs as before, since nothing between the two places
depends on timing). The same database of trial c, routed again and read
with the constraints after the wires, gave the second row below.

=================================  ==============  ==============  ==============  ========
Global route report                Setup WNS /     Hold SS WNS /   Hold FF WNS /   Overflow
                                   TNS, ps         TNS, ps         TNS, ps
=================================  ==============  ==============  ==============  ========
trial c, constraints first         -88.1 /         -77.9 /         -107.8 /        5,543
                                   -5,361          -8,023          -44,233
trial c, constraints after wires   -94.3 /         -56.6 /         -86.4 /         n/a
                                   -10,648         -3,102          -32,161
trial d                            -116.3 /        -67.3 /         -90.4 /         5,431
                                   -11,170         -2,274          -25,641
=================================  ==============  ==============  ==============  ========

Setup TNS at global route is about twice what the earlier reports gave, so
r13b's -76.3 ps and -4,431 ps understated the miss. In trial d the worst
setup paths run from one tile's scan output into the next tile's scan input
(-116.3 ps, tile 3 clocked 120 ps after tile 4), which sign-off's functional
mode did not report on r13a, then through the candidate generator's scaler
(-78.1 ps) and the cost compare (-68.2 ps). The worst hold paths at FF run
from the tiles into the spine's result repeaters (-90.4 ps) and from the
job port into its input registers (-89.1 ps). 226 pins are over the slew
limit. The route and finish stages still read their constraints before
their extracted wires; their reports are the flow's and sign-off stays the
judge.

4 Scan outputs in functional mode
=================================

The four-state simulation of the final netlists of r13a
(``make fourstate-final``, verification document section 7.3) failed with
592 unknown samples, every one on ``scan_out[3:0]``. The chains end on
flops of the window FIFO and the job intake, which have no reset, and the
stitched netlist connects the last flop of each chain to its ``scan_out``
port, which the RTL drives 0. The top's stitch stage now puts an AND gate
between each chain's last flop and its port buffer, with ``scan_en`` as
its other input, so that every ``scan_out`` is 0 in functional mode as in
the RTL and follows its chain in shift. In a trial on r13b's placed
database the stitch stage ran with the gates in 52 s, and the own scan
shift check on its netlist (``make check-scan-coburg_me SCAN_STAGE=stitch``,
4 threads) passed every chain in 474 s: chains 0 to 3 pass all eight tiles
and shift 16,156 or 16,148 bits out after exactly that many cycles, and
chain 4 its 63 flops. A first start of that check stopped when Verilator's
hierarchical build could not link the tile's protected library (undefined
``me_tile_protectlib_*`` symbols); the second start from an empty work
folder built and passed, and the cause of the first failure was not
found. No routed top has the gates yet.

5 Tile scan inputs in functional mode
=====================================

r14a's worst setup paths at sign-off end at the tiles' scan inputs: tile 3's
``scan_out[0]`` into tile 4's ``scan_in[0]`` at -124.5 ps and the top's
``scan_in[1]`` into tile 0 at -92.7 ps. The tile's timing view keeps the
setup arc of each scan input whatever the tile's ``scan_en``, since a
Liberty view written by ``write_timing_model`` has no conditional arcs, so
the functional mode times these links at the clock period although the
flops behind them take D there. The functional constraints now take setup
off the 32 tile scan input pins (``set_false_path -setup -to``), and hold
stays. The shift mode times both at its own period.

``make check-scan-inputs`` is the proof that the exception needs. On the
tile's final database it follows each ``scan_in`` through buffers and
inverters and requires every load to be the SI pin of a scan flop whose SE
comes from the tile's ``scan_en`` with an even count of inversions; it
evaluates the state function of each scan flop master used, as the kit's
TT Liberty files give it (``(!D * !SE) + (!D * !SI) + (SE * !SI)`` for the
inverted state of SDFHx1 and SDFHx2), and requires it to be the same for
both values of SI while SE is 0; and on the top's database it requires each
tile's ``scan_en`` pin to come from the ``scan_en`` port with an even count
of inversions. The functional mode holds that port at 0 by case analysis.
On r14a's final databases (tile of r13t) all 14 items passed in 5 s.
``make damaged-scan-inputs`` moves the SE pin of the first flop behind the
tile's ``scan_in[0]`` onto its D net and fails on that input, and
``make damaged-scan-inputs-liberty`` gives the RVT scan flops a state of
``!SI`` and fails on both masters.

6 Top clock trials
==================

The spread of the register clock arrivals was traced on r13b's tree
database. The single trunk's register tree is an H-tree over the band and
the spine whose branch points all lie in the band, since the north tile row
has no rows for buffers. Each of the 288 ungated spine registers hangs on a
wire buffer at the band's south edge that drives about 155 um across the
tile row, and they arrive at 858 to 922 ps at SS. The band's port strip
west of the SRAM bank hangs on 120 to 200 um wires from branch points near
x 199 um (812 to 905 ps), while the band's centre near the trunk arrives at
756 to 822 ps. Legalisation is not the cause.

Ten trials were run at the tree stage on r13b's stitched database with 4
threads (runs d1, d2 and e1 to e8): separate trunks for the spine, the
band's west end and the rest, balancing of early leaves by a BUFx2 ahead of
the leaf buffer so that each leaf stays in its subtree, a split of
registers more than 30 um from their leaf driver, and a step of a late
trunk up the tree builder's delay chain. The three figures below are the
committed tree (r13b), the best trial at the tree stage (e6: spine and
west trunks, leaf balance, splits and trunk step) and the leaf balance
alone on the committed tree (e5).

===================================  ================  ================  ================
Figure                               r13b              e6                e5
===================================  ================  ================  ================
registers at SS, p5 / median /       796 / 821 /       789 / 804 /       812 / 830 /
p95 / max, ps                        865 / 922         830 / 846         865 / 922
port registers, worst from the mean  80.9 / 66.6       24.9 / 31.3       72.4 / 62.6
at SS / FF, ps
setup after repair, WNS / TNS, ps    -126.1 / -4,601   -121.7 / -7,721   -129.6 / -6,050
hold after repair, SS / FF, ps       -55.7 / -85.9     -13.1 / -47.7     -30.1 / -74.8
hold buffers                         2,991             3,221             3,082
tile lead, worst, ps                 24.1              12.5              25.8
clock slew at TT, worst, ps          33.7              25.6              33.7
global route setup WNS / TNS, ps     -76.3 / -4,431    -136.9 / -10,351  -90.5 / -6,611
global route hold SS / FF, ps        -90.1 / -107.7    -134.6 / -112.0   -83.2 / -97.6
global route overflow                5,343             5,522             5,208
===================================  ================  ================  ================

e6 met the port skew, slew and tile lead targets at the tree stage and lost
at global route. Read with the global route's parasitics, the band's
ungated registers arrive about 30 ps later than the tree stage's estimate,
the spine trunk's registers 60 to 200 ps later and the west trunk's 40 to
70 ps later, so the spread returns to about 80 ps (5th to 95th percentile)
in e5 and e6 alike. The balance rests on the placement estimate of the clock
wires, which is wrong for the long wires that cross the tile row. The
global route figures of this table were read with the constraints before
the wires (section 3). e6's database read again with the constraints after
the wires gave setup -154.2 ps (TNS -10,117 ps) and hold -106.3 ps at SS
and -95.1 ps at FF after its first global route, against -106.4 ps
(TNS -11,295 ps), -64.9 ps and -86.4 ps for trial d, so the committed tree
stays. The trials' scripts and figures were not committed; e6 added 2,147
balance buffers, and nothing was routed or checked by sign-off.

7 Vt recovery and hand-off set of r14a
======================================

The recovery stage (``make coburg_me-vt-eco-gds``, 6 threads, 2,665 s with
the tile's recovery done again in the same build) ran on r14a's final
database, which is not signed off, so that the stage and the hand-off set
have run on a routed top. It swaps only between flavours of one footprint,
with the margins that its report gives (5 ps of setup at SS, 8 ps of hold
at SS and FF), and takes back any swap that brings an endpoint below its
floor (specification of the stage: sign-off document, section 4.1). Of
11,987 swaps tried, 3,396 were kept; the 99 dont_touch cells
and 22 clock tree cells left below RVT are not swapped. Setup WNS stayed
-124.5 ps. ``make vt-report-coburg_me`` (83 s) read the figures below, at
TT with every pin at the default duty of 0.5, since the top has no
workload trace of its own.

==============  ====================  ====================
Group           final, cells / uW     recovery, cells / uW
==============  ====================  ====================
SLVT            1,220 (2.7%) / 18.38  858 (1.9%) / 13.45
LVT             12,062 (26.6%) /      9,390 (20.7%) /
                11.62                 9.08
RVT             32,024 (70.7%) /      35,058 (77.4%) /
                5.72                  6.03
standard cells  35.72 uW              28.56 uW (-20.0%)
SRAMs           1,031.2 uW            1,031.2 uW
==============  ====================  ====================

The SRAM figures rest on the macro's typical-only Liberty view and are
estimates. The tiles are read through their abstract, which carries no
leakage. ``make handoff-coburg_me`` (292 s) then wrote the block's
hand-off set from the recovery database into ``build/handoff/coburg_me``:
LEF, Liberty at SS, TT and FF (one corner a session, no port drivers), GDS,
netlist, SPEF, the resolved SDC of both modes (of commit 8c7d3c1, without
the scan input exception) and ``MD5SUMS``. The recovery database was not
judged by sign-off.

8 Tile ECO restart trial
========================

The tile's ECO stage of r13t took 6,103 s and left 328 router markers. Its
first router run was incremental (1,979 markers after the first pass and
382 after the second) and stopped in its third pass with DRT-1231, a scan
flop's SI pin without access point, on a net that the repair had not
touched. The stage then destroyed that net's wires in the same session and
ran the router again, but the failed run had already dropped the
database's wires, so the second run routed the whole tile from its guides
(13,368 markers after its first pass) and kept 328 after 12 passes.

A trial version of the stage (not committed) writes the repaired and
legalised database with its guides before the router, runs each router
attempt in an OpenROAD session of its own from that database, destroys the
wires of the nets that DRT-1231 has named so far, and stops after four
attempts. Its repair was the same as r13t's: the first 51 lines of the
stage's log were equal, and the saved database had the same MD5 at 2, 4
and 8 threads. Its control paths were each seen to fail on a bad input with a
stand-in for the router session. The run on a copy of r13t's build with 8
threads gave the figures below, and was stopped early in its third attempt
to free the machine for other runs.

=======  ============  ===============  ===============  =============================
Attempt  Pin access    First pass       Second pass      Third pass
=======  ============  ===============  ===============  =============================
1        7 min 15 s    1,979 markers,   382, 13 min      stopped with DRT-1231 on
                       14 min                            ``u_average/g_entry[0].
                                                         entry[1][12]`` SI, 30% in
2        7 min 27 s    1,979, 14 min    382, 13 min      stopped with DRT-1231 on
                                                         ``u_context/
                                                         active_source[427]`` SI,
                                                         60% in, at 310 markers
=======  ============  ===============  ===============  =============================

The restart starts again from the incremental state, as intended, but each
attempt met a new scan SI pin without access point, a little later in the
third pass, so the cause lies in the router's pin access near the ECO's new
cells and not in the nets it names. A hold buffer stands beside the first
of those flops; that it is the cause was not shown. The trial found 426
nets without wires against the 384 nets that the stage routes again, which
was not traced. The stage stays as it was, and the tile's 328 markers stay
open.

9 Release run of the tile
=========================

``signoff run signoff/me_tile.toml --release -j 4`` on r13t, with the
repository at commit 5e4009e, ended ``SIGNOFF PASS me_tile: 28 passed`` in
2,376 s (sign-off document, section 3.15). The top has no release run: its
pending rows would fail every bar that ``--release`` holds, and its drc item
was not run on r14a.

10 Not done
===========

- No top was routed with this session's flow changes (electrical repair at
  the tree and at global route, constraints after the wires at global
  route, gated ``scan_out``, the scan input exception). Their effect is
  measured at global route and, for the exception, by sign-off on r14a.
- The drc item and the checks of function and structure were not run on
  r14a. Of the own checks only the scan input check (passed) and the flat
  timing check at SS in the functional mode were run on it. The flat check
  failed with setup -361.0 ps (TNS -11,412.7 ps) and hold -98.6 ps on the
  whole die, and its worst paths were not read.
- The four-state simulation of the final netlists was not run on r14a.
- The clean ``make signoff`` from an empty build folder was not run.
