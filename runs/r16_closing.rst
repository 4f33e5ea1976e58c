.. ===========================================================================
.. r16_closing.rst : clean make signoff of both levels
.. ===========================================================================

======================================
r16 Clean make signoff of both levels
======================================

Run r16 is the first build of both levels from an empty build folder with
no ``-o``: synthesis to GDS for the tile and the top, the tile's views, the
sign-off run of each level and the own checks, all from one command in a
fresh clone of the repository:

::

   make -j2 signoff THREADS=11 SIGNOFF_JOBS_me_tile=4 SIGNOFF_JOBS_coburg_me=8

The clone was taken at commit fcaa555 and the command started at 22:56 UTC.
At 00:12 UTC, while the tile's detailed route ran, the clone was moved to
commit 486829f, which changes only the README, the documents and the bench
(``tb/``); no input of a flow stage changed, and no sign-off run had
started. Every flow stage therefore ran on the flow of commit fcaa555, and
both sign-off runs read the bench of commit 486829f, with the job port
checks of the verification document, section 3.5. The thread count of every
OpenROAD stage is 11; synthesis and the GDS stream run on one thread. Under
``make -j2`` the tile's sign-off run went beside the top's flow, as
``make signoff`` now allows.

1 Tile
======

Every stage of the tile ran from synthesis at 11 threads. The databases
after the tree, global route, detailed route, ECO, tune and final stages
are the same files, byte for byte, as r12t's and r13t's, which ran at 8
threads (``md5sum``), and so are the tile's LEF and its Liberty views. The
GDS differs from r13t's only in the dates of its library and structure
records, which the stream writes from the clock. The detailed route needed
the same nine passes to reach no marker, and the ECO again ended with 328
markers after its first reroute stopped on the same scan input without
access point (``DRT-1231``).

The stage times were:

================  ==========  ==========================
Stage             r16, s      r12t and r13t, s (8 thr.)
================  ==========  ==========================
synthesis         271         255
global place      356         338
place             74          57
stitch            48          43
tree              287         269
global route      282         312
detailed route    3,466       4,162
ECO               6,324       6,103
tune              277         285
final             228         135 (r12t), 165 (r13t)
views, 3 corners  not timed   n/a
sign-off run      2,916       n/a
(4 jobs)
================  ==========  ==========================

``signoff run signoff/me_tile.toml`` (signoff 1.6d, 4 jobs) ended
``SIGNOFF PASS me_tile: 28 passed; not applicable: frozen, macros, antenna,
rebuilt, levels, faults`` in 2,916 s. Its figures equal r13t's:

=================================  ======================================
Item                               r16 tile
=================================  ======================================
setup, func, SS                    +3.7 ps
hold, func, SS / FF                +19.9 / +6.7 ps
static drop VDD / VSS              0.164% / 0.176% against 0.5%
worst slew                         242.8 ps against 250 ps
clock slew                         31.5 ps
router shorts, opens, rules        0, 0, 0
mutants                            28 of 30 caught (93.3%, 1 proved
                                   equivalent), control 20 of 20
bench                              9 of 9 runs, with the job port checks
=================================  ======================================

The mutant draw's two survivors, 2 (``scale_s2[0]`` inverted in the vertical
scaler) and 19 (bit 6 of a carry term of the horizontal scaler's first
level stuck at 1), are the same as in every tile run since r13; the bar of
85% is met with them.

Beside the top's flow, the tile's part of ``make release`` then ran at 4
threads in the same folder: ``make me_tile-vt-eco-gds vt-report-me_tile
handoff-me_tile`` and ``signoff run signoff/me_tile.eco.toml --release
--out build/signoff/me_tile-eco -j 4``. The recovery database and the
hand-off Liberty views at SS, TT and FF are again the same files as r13t's,
and the report reads the same: RVT from 68.8% to 87.1% of the cells and
standard-cell leakage at TT from 25.43 to 14.43 uW (43.3% less). The release
run ended ``SIGNOFF PASS me_tile-eco: 29 passed; not applicable: macros,
antenna, rebuilt, levels, faults`` in 3,727 s, with setup +3.7 ps at SS,
hold +6.7 ps at FF and a drop of 0.176%. It read the bench and vectors of
commit 486829f, so its mutant item again found the survivors 2 and 19 (28
of 30).

2 Top
=====

The top started once the tile's views were written. Its synthesis, scan,
floorplan, grid and global placement databases are the same files as
r15a's, and the logs of its place, stitch, tree and global route stages
equal r15a's line for line apart from times, but from the place stage on
the database files differ in their bytes. The global route report is the
same file as r15a's:

=======================  ==================  ==================
Global route, final      SS                  FF
=======================  ==================  ==================
setup WNS / TNS          -96.3 / -7,161.6    +118.0 / 0
hold WNS / TNS           -41.7 / -485.8      -72.9 / -11,167.5
overflow                 5,685 segments (M6: 4,773)
=======================  ======================================

By the rule of judging at global route, r16a does not meet the condition for
detailed routing (no overflow and setup nearly met), and is routed only
because the closing run builds the whole flow. The overflow map below
(written by ``flow/lib/congestion_picture.py`` from the stage's congestion
report) has the same bands as r15a's: the SRAM bank's east end in the band
and the rows above and below the spine.

.. image:: images/coburg_me_congestion_r16a.png

*Global route overflow of r16a, 414.72 x 311.04 um, darker squares hold
more overflowing segments.*

Stage times of the top so far:

================  ==========  ==========================
Stage             r16a, s     r15a, s (6 and 10 thr.)
================  ==========  ==========================
synthesis         47          n/a
global place      1,145       927
place             233         185
stitch            63          45
tree              778         574
global route      1,391       1,002
================  ==========  ==========================

The stages before the route took longer than r15a's at 6 threads, since the
tile's sign-off run and the tile's Vt recovery ran beside them.

3 Stop and resume
=================

The top's detailed route started at 03:17 UTC and wrote its database at
06:22 UTC, after eight passes that counted the same markers as r15a's
(33,361 after the first, 3,460 after the last). All processes were stopped
four minutes later, while the stage extracted the routed wires for its
timing report, and the run stopped there. Its last log lines were:

::

   [INFO DRT-0267] cpu time = 24:08:48, elapsed time = 02:58:59, memory = 18136.59 (MB), peak = 21503.06 (MB)
   [INFO ANT-0002] Found 0 net violations.
   Design area 120577 um^2 93% utilization.
   [INFO RCX-0442] 56% of 534778 wires extracted

The route database was complete, so the route was not repeated. The two
commands of ``flow/lib/route.tcl`` after its ``write_db`` (extraction and
the timing report) were run once by hand on that database at 11 threads
(247 s). Their report is the same as r15a's line for line. The route stage
therefore took about 11,120 s to its database, which ``runtimes.txt`` does
not list.

The run then resumed with the same command in the same folder, at commit
bdd26b1. That commit and the ones before it since 486829f change no input
of a flow stage, but the first attempt to resume showed a fault in the
Makefile: the tile abstract's signature listed the final SPEF by a file
name that make matched when it started. In the empty folder of the first
start the file did not yet exist, so the signature left it out; on resume
it was there, the signature changed, the tile's views were written again
and the top's scan stage, which lists that signature, would have started
again. The views came out byte for byte as before and the attempt was
stopped before any top stage ran. Commit bdd26b1 takes the SPEF out of the
signature, since the database's checksum already stands for both files
written by the final stage, and the resumed run went on from the ECO.

4 Top
=====

The ECO stage does not route again while the route keeps markers, so it
repaired nothing, and the tune stage kept no swap (476 setup endpoints
below margin, 1,969 swaps taken back for hold). The final netlist is the
same file as r15a's, and the final report equals r15a's:

=======================  ==================  ==================
Final, flow's timing     SS                  FF
=======================  ==================  ==================
setup WNS / TNS, ps      -111.0 / -8,253.7   +64.2 / 0
hold WNS / TNS, ps       -38.1 / -457.4      -47.5 / -6,110.3
router markers           3,460
=======================  ======================================

The layout after the route and after the final stage:

.. image:: images/coburg_me_route_r16a.png

*coburg_me of r16a after its detailed route, 414.72 x 311.04 um, units in
colour.*

.. image:: images/me_tile_route_r16.png

*me_tile of r16 after its detailed route, 103.68 x 129.60 um, units in
colour.*

The stage times after the route were:

================  ==========  ==========================
Stage             r16a, s     r15a, s (10 thr.)
================  ==========  ==========================
detailed route    ~11,120     7,469
ECO               276         249
tune              247         193
final             205         161
GDS (1 thread)    31          25
================  ==========  ==========================

The detailed route took longer than r15a's at 10 threads, because the tile's
release run (4 jobs) went beside its first hour.

5 Sign-off and own checks
=========================

Under ``make -j2`` the tile's sign-off run went again beside the top's ECO
and final stages, since each level's run is a target of its own, and the
top's run followed the tile's. Both read the bench and vectors of commit
bdd26b1, so the tile's mutant item now caught 30 of 30 and 20 of 20.

=================================  ======================  ======================
Item                               me_tile                 coburg_me
=================================  ======================  ======================
verdict                            SIGNOFF PASS, 28        SIGNOFF FAIL, 21 passed
run time, jobs                     3,585 s, 4              5,184 s, 8
setup, func, SS                    +3.7 ps                 -111.0 ps (397 endpoints)
hold, SS / FF                      +19.9 / +6.7 ps         -43.9 / -57.2 ps
port register skew, SS             27.2 ps                 116.0 ps (117 of 918)
clock slew, TT                     31.5 ps                 154.7 ps (2 pins)
slew pins over 250 ps, SS          0                       684
static drop VDD / VSS              0.164% / 0.176%         1.31% / 1.513%
routing breaks                     0                       4,755 in 32 of 36 items
lvs shorts / opens                 0 / 0                   73 / 0
drc breaks (windows read)          0 (36 of 143)           2,216 (269 of 1,344)
coverage, lines / branches         100% / 100%             100% / 100%
mutants, all / control             30 of 30 / 20 of 20     29 of 30 / 18 of 20
=================================  ======================  ======================

The top's record item failed on seven figures that moved since r10c's
record (``doc/signoff.rst`` section 3.17). The own checks on the final
databases passed 13 of 17; the four flat timing runs failed, one of them
(FF func) killed for memory while both sign-off runs went beside it.

Checked on the top's GDS, the V6 spacing breaks, which were 40,462 in r10c
in the same number of windows, are down to 198 with the grid's cut pitch.
The largest class is now M6 vertical width (1,339 breaks, such as an M6
shape 54 nm wide and 1.97 um high at x 200.3, y 270.0 um), spread over the
die; its cause is not traced. Most of the other classes lie in the band
over the SRAM bank's east part, where the router markers are.

6 Release
=========

The release pieces ran in the same folder after the sign-off runs, as the
steps of ``make release`` one at a time, so that they could go beside each
other: ``make coburg_me-vt-eco-gds THREADS=4`` (1,789 s), ``make
vt-report-me_tile vt-report-coburg_me`` and ``make handoff-me_tile
handoff-coburg_me THREADS=4``, the own checks on the recovery databases
(``make signoff-own STAGE=vt_eco CHECK_LOGS=build/checks_vt_eco``),
``make fourstate-final``, and the two release runs. The tile's recovery
database, report and hand-off views are again the files of r13t's
recovery. The top's recovery moved 2,990 cells to RVT:

=======  ===========  ==========  ============  ===========  ==========  ============
Flavour  Cells,       um2,        Leakage uW,   Cells,       um2,        Leakage uW,
         final        final       final         recovered    recovered   recovered
=======  ===========  ==========  ============  ===========  ==========  ============
SLVT     1,160        155.0       16.98         1,011        139.4       15.48
LVT      12,206       1,265.3     11.96         9,365        996.2       9.05
RVT      33,110       5,961.8     6.02          36,100       6,246.4     6.33
=======  ===========  ==========  ============  ===========  ==========  ============

Standard-cell leakage at TT fell from 34.96 to 30.86 uW (11.7%); RVT rose
from 71.2% to 77.7% of the logic cells. The report reads every pin at a
duty of 0.5, since no activity was given, and the eight SRAMs add
1,031.2 uW from their typical-only model, an estimate.

The own checks on the recovery databases passed 13 of 17, with the same
four flat timing runs failing on the top's own misses (setup -111.0 ps at
SS func; hold -79.8 ps at SS func, -69.5 ps at SS shift, -92.3 ps at FF
func and -89.7 ps at FF shift). A first start of the flat runs was ended by
a memory guard while the top's release run built its simulators, and the
runs were started again once memory was free. ``make fourstate-final`` on
the final netlists of both levels passed: ``FOURSTATE PASS: no unknown
control output from reset to 1078.181 ns``.

The tile's release run, ``signoff run signoff/me_tile.eco.toml --release
-j 4``, ended ``SIGNOFF PASS me_tile-eco: 29 passed; not applicable:
macros, antenna, rebuilt, levels, faults`` in 3,641 s, with 30 of 30 and 20
of 20 mutants caught. A first start of it was ended by the kernel's
out-of-memory killer after 920 s, while the top's sign-off run, the flat
timing checks and the hand-off views ran beside it.

The top's first release run stopped with no verdict on power and ir: the
recovery configuration named the tile's report folder where sign-off reads
a file (``macro.report: build/signoff/me_tile-eco is empty or is not a
file``). Commit c9ad1a1 names the report file, and the run was started
again (``signoff run signoff/coburg_me.eco.toml --release -j 8``). It
ended ``SIGNOFF FAIL coburg_me-eco (not signed off): 22 passed; failed: placement, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: antenna, rebuilt, faults`` in 4,794 s.

==============================  ==========================  ==========================
Item, top                       final (sign-off run)        recovery (release run)
==============================  ==========================  ==========================
setup, func, SS                 -111.0 ps, 397 endpoints    -111.0 ps, 394 endpoints
hold, func, SS / FF             -43.9 / -57.2 ps            -43.9 / -57.2 ps
hold endpoints at FF            592, -10.42 ns              585, -10.24 ns
port register skew, SS          116.0 ps                    116.0 ps
clock slew, TT                  154.7 ps                    154.7 ps
slew pins over 250 ps, SS       684                         684
static drop VSS                 1.513%                      1.513%
frozen                          n/a                         24 of 24 items pass
==============================  ==========================  ==========================

7 Outcome
=========

The closing run rebuilt both levels from an empty folder with one command
and reproduced r13t's tile and r15a's top. The tile is signed off and its
recovery passes its release run. The top repeats r15a's misses, which three
routed attempts (r13a, r14a, r15a) did not remove: setup and hold, port
register skew and clock slew on the job port's registers, slew, the drop at
VSS by 0.013 points, 3,460 router markers with 73 shorts, and 2,216 DRC
breaks. These stand in the pending list with their best figures, and
release 1.0 is made from this run with the block not signed off. The top's
record item failed against r10c's figures; a ``--record`` run on r16a's
final database renewed them afterwards (1,338 s).
