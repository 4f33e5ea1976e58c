.. ===========================================================================
.. signoff.rst : sign-off runs, own checks and their results
.. ===========================================================================

=========================
Coburg-ME sign-off
=========================

1 Sign-off
==========

Both levels are signed off by the installed ``signoff`` command, the tile
first and then the top. The top reads the tile as a hardened macro through
its LEF, its Liberty views and its routed GDS, and its levels check accepts
the tile only after a whole tile run has passed on the same GDS and RTL.
The checks that the command does not make are the project's own scripts in
``checks/``, which run on the same final databases. The design is signed off
when one ``make signoff`` gives SIGNOFF PASS at both levels and every own
check passes.

1.1 Configurations
------------------

Each level has a configuration, ``signoff/LEVEL.toml``, that includes its
locked limits in ``signoff/LEVEL.limits.toml``. The locked files hold the
specification's figures and are never edited in the project. The databases
that each configuration judges are given below.

==========  ==========================  ==============================================
Level       Configuration               Databases
==========  ==========================  ==============================================
me_tile     ``signoff/me_tile.toml``    ``build/me_tile/final.odb``, ``final.gds``,
                                        ``synth.v``
coburg_me   ``signoff/coburg_me.toml``  ``build/coburg_me/final.odb``, ``final.gds``,
                                        ``synth.v``, and the tile's LEF, Liberty
                                        and GDS
==========  ==========================  ==============================================

The top's closed database is frozen at release 1.0. The reference port mend
is an ECO on it (section 5) with a configuration of its own,
``signoff/coburg_me.mend.toml`` (``coburg_me-mend``), which judges
``build/coburg_me/mend.odb``, ``mend.gds`` and the synthesis of the patched
RTL, ``build/coburg_me/mend/synth.v``, with the same limits and the tile's
same views. Its design description, ``designs/coburg_me.mend.json``, reads
the patched copies of the window control and of the bench, and its
``[frozen]`` table holds the ports, pins, outline, clock tree and cell
places of ``final.odb``. The cells that the mend removes or moves, the
clock buffers of section 5 among them, belong in its exceptions, which
stay empty until a mended database has been judged.

Both levels are timed in the modes ``func`` and ``shift``. ``func`` holds
``scan_en`` at 0 by case analysis, and ``shift`` runs every clock at
100 MHz with ``scan_en`` at 1. The scan ports are listed as inserted at
layout, with ``scan_en`` held at 0, because the flops become scan flops
after synthesis and are stitched after placement.

Only the top has clock-domain crossings. Its entries are given below. The
tile runs on ``clk`` alone, so it lists none. Its ``rst_n`` comes from a
register of the top, which its SDC times as a ``clk`` input. Its
``tile_index`` comes from ties of the top and never switches, so its SDC
bounds it to one period from the pin to any register, without clock
latency, and gives it no hold check. ``make check-static-index`` is the
proof: it elaborates the top's RTL with the tile as a black box and passes
only when each of the eight tiles' ``tile_index`` is a constant equal to
its copy number. On a copy of the RTL that feeds tile 5's index from a bus
row it fails (``make damaged-static-index``), and both run in CI.

==============  ===============================================  ============
Scheme          Signals                                          Modes
==============  ===============================================  ============
reset           ``rst_n``, ``presetn``                           func
synchroniser    bridge toggles ``request`` and ``acknowledge``   all
qualified       request fields ``access_write``,                 all
                ``access_address``, ``access_wdata``
qualified       response fields ``response_error``,              all
                ``response_data``
==============  ===============================================  ============

The crossing check does not search ``shift``, which only moves the chains.
The resets therefore have no entry for ``shift``.

Power is taken from the bench's ``workload`` run in ``func``, which streams
jobs back to back with the reference refill alongside. The tile's power is
that of tile 0 in this run, and the top counts each tile with its own run's
power and each SRAM at 3 mW. The tile's M5 straps are its supply pins, so
its drop is taken with every strap fed along its length.

The top is fed at the bumps of the specification's array (section 6), a
checkerboard of 12 by 9 sites at 34.56 um, 16 um pads on the M9 straps.
Each pad gives five feed points 4 um apart along its strap, 270 a net, which
``flow/coburg_me/bumps.py`` writes into ``signoff/coburg_me.bumps.toml``.

1.2 Running
-----------

``make signoff`` first brings both levels to their final database, GDS,
netlist and parasitics at SS and FF through the flow's own targets. It then
runs, in this order and on to the end after any failure:

1. the own checks of section 2 with ``STAGE=final`` (``make signoff-own``),
2. ``signoff run signoff/me_tile.toml --out build/signoff/me_tile``,
3. ``signoff run signoff/coburg_me.toml --out build/signoff/coburg_me``,
4. ``signoff run signoff/coburg_me.mend.toml --out
   build/signoff/coburg_me-mend`` on the mended top,
5. ``checks/verdict_table.py``, which writes the table of every verdict to
   ``build/signoff/verdicts.md`` and fails unless every row passes.

The tile's run must stay in ``build/signoff/me_tile``, where the top's
levels check reads it. Each run takes ``-j THREADS``. A run of one check
group while working, such as ``signoff run signoff/me_tile.toml --only
timing``, writes to the same folder and empties it first.

2 Own checks
============

Each own check prints one PASS or FAIL line per item and ends with a line
that says it has all passed. A missing input, a tool that does not start or
a report that cannot be read is a failed item, so a check that cannot run
fails. ``make signoff-own STAGE=...`` runs them all, one at a time, and
lists the failures at the end. The checks and their pass rules are given
below.

================  ======================  ===========================================
Check             Target                  Passes when
================  ======================  ===========================================
Vt mix            ``check-vt-LEVEL``      SLVT is at most 25% and RVT at least 30% of
                                          the standard cells of the level's database,
                                          taps, fill and decaps aside
floorplan         ``check-plan-LEVEL``    ``flow/check_floorplan.tcl`` passes: starting
                                          utilisation within 5 points of 58% (tile)
                                          or 54% (top, over the core less the tile
                                          outlines and the keep-out), spine and SRAM
                                          channels at most 12 um, nothing in the
                                          keep-out below M6, pin sides, orientations
placement         ``check-legal-LEVEL``   every standard cell lies on a row, on its
                                          site grid, over no macro and overlapping
                                          no other cell (fences are not checked)
latency           ``check-latency``       every path from an SRAM read output to a
                                          tile input register, through the top's and
                                          the tile's netlists, has at most 6 register
                                          stages, and all eight SRAMs reach all eight
                                          tiles
scan shift        ``check-scan-LEVEL``    every flop of the netlist is on a listed
                                          chain, and every chain shifts a random
                                          stream out after exactly its listed length,
                                          inverted once a flop, and at the top out
                                          of each listed tile after the flops
                                          listed before it
tile IR drop      ``check-ir-me_tile``    the static drop at every cell supply pin
                                          of the tile is at most 0.25% of 0.7 V
                                          (1.75 mV) on VDD and on VSS, with every M5
                                          strap fed along its length
flat timing       ``check-flat-C-M``      setup and hold slack are not negative on
                                          the whole die at corner C (SS, FF) in mode
                                          M (func, shift), with every driver of the
                                          top and of every tile that reaches a load
                                          annotated from SPEF
scan inputs       ``check-scan-inputs``   each tile ``scan_in`` reaches only SI pins
                                          of scan flops whose SE is the tile's
                                          ``scan_en``, those flops' state functions
                                          ignore SI while SE is 0, and the top
                                          drives every tile's ``scan_en`` from its
                                          ``scan_en`` port (the proof of the
                                          functional mode's setup exception on the
                                          tiles' scan inputs)
four-state        ``check-fourstate``     ``make fourstate-short`` passes
static index      ``check-static-index``  the top's RTL, elaborated with the tile and
                                          the SRAM model as black boxes, holds eight
                                          tiles, and each tile's ``tile_index`` is a
                                          constant equal to its copy number
================  ======================  ===========================================

The scan shift check builds a Verilator model of the level's netlist from
the kit's Liberty functions at TT, with a model of its own for the clock
gate. ``scan_en`` is 1 and both clocks share one 100 MHz clock. At the top,
the chain list names the tiles on each of chains 0 to 3 with a block line at
their place in the shift order, and every such chain must pass each of the
eight tiles once. Each tile adds the tile's chain of that number to the
length. The model also samples the net on every listed tile's
``scan_out[k]``, and the stream must come out of each tile after exactly the
flops listed ahead of it, tiles included, as well as out of the port after
the whole chain. At the top the tile is verilated once as a block of its own
(Verilator's hierarchical mode), because a model with all eight tiles
flattened into the top did not finish building in over half an hour. The
check reads the flow's ``chains.txt`` and the stitched netlist
(``stitch.v``) up to placement, and ``final.v`` at ``STAGE=final``.

The flat timing check reads the top's ``final.v`` and the tile's, links the
tile netlist under every tile instance, and reads the tile's SPEF once for
each instance (``read_spef -path``) beside the top's SPEF. The clocks are
propagated, and the committed SDC of the mode is read with
``clock_tree_built`` set, so that port delays count from the mean clock
arrival as in sign-off. Note that the mean is taken over every register of
the die, the tiles' included, while the top's sign-off run takes only the
top's own registers.

The functional SDC takes setup off the tiles' scan inputs with
``set_false_path -setup -to`` on the tile pins. In the flat netlist those are
hierarchical pins, which cannot end a path, so OpenSTA drops the exception
with a warning for each pin. The check therefore applies the same exception
through them (``-through``) in mode ``func`` and fails its
``tile_scan_inputs`` item unless it finds four such pins on every tile.
Before this, the flat runs timed setup into the first scan flop of every
chain of every tile in the functional mode: on r16a's final netlists the
worst setup path at SS then ran from tile 3 into tile 4's chain 3 at
-265.0 ps, and with the exception it is the top's own path of sign-off's
slack item (-111.0 ps, the window control into the reference buffer).

A driver that reaches no load needs no wire, so the routed database has
none for it and the SPEF no net. Such drivers are counted apart in the
parasitics items and do not fail them. On the routed views of r09b they
are the open outputs of the clock tree's dummy loads (``clkload``, 557 at
the top and 142 in the tile), the 23 unread APB inputs (``paddr[0]``,
``paddr[1]``, ``penable``, ``pwdata[12]`` to ``pwdata[31]``), and cell
outputs that nothing reads (9 at the top, such as the candidate
generator's ``mvd1_x[0]``, and 28 in the tile, in the scaler and the
filters' coefficient tables). The top's database holds 32 nets without
wires and the tile's 28, each with its driver as the only pin. A port of a
tile counts as a load, because the level outside it wires the net to the
port, so a routed net that is missing from either SPEF still fails its
item.

The tile's drop check holds the share of the drop inside the tile that the
specification gives in section 6, since sign-off judges only the tile's
whole 0.5%. Its current comes from the bench's workload run, as in
sign-off. A module bound
into the bench (``checks/tile_inputs.sv``) writes tile 0's inputs in every
cycle of that run on the RTL, and ``checks/tile_workload.tcl`` replays them
on the tile's netlist in Verilator, with zero delay at the functional
period, into a SAIF file. ``checks/tile_ir.tcl`` gives every cell output and
input port its toggle rate and duty from that file, takes the power at TT
from the database and its SPEF in mode ``func``, and runs PSM on each net.
Every M5 strap of the net is fed at each rail crossing of that net, one
square feed point every 0.54 um (twice the row height), so that the strap
holds the supply over its whole length. The worst drop is read at the cell
supply pins. The supply is the 0.7 V of the kit's TT Liberty, because the
locked limits give none. Note that PSM joins each feed point to the supply
through 1 Ohm, and that resistance is included in the figures.

2.1 Damaged inputs
------------------

Every own check has a target that runs it on a damaged copy of its input
and passes only when the check fails on the expected item. ``make
checks-damaged`` runs them all. They are given below.

===============================  ==========================================  ===================
Target                           Damage                                      Expected failure
===============================  ==========================================  ===================
``damaged-vt``                   every cell of a level swapped to SLVT       ``vt_slvt_share``
``damaged-latency``              four registers ahead of one tile's bus      ``latency_max``
                                 input
``damaged-scan``                 the first listed flop of the tile's chain   ``chain_0``
                                 0 bypassed
``damaged-scan-top``             the first listed top flop of chain 0        ``chain_0``
                                 bypassed
``damaged-flat``                 every tenth net dropped from the tile's     ``parasitics_tiles``
                                 SPEF
``damaged-flat-scan-inputs``     the tiles' scan inputs renamed in copies    ``tile_scan_inputs``
                                 of both netlists, with no SPEF
``damaged-utilisation``          the top's starting cell area raised by 30%  ``utilisation``
``damaged-channel``              the south tile row moved 8 um down          ``spine_channel``
``damaged-keepout``              one top cell moved into the keep-out        ``keepout_cells``
``damaged-keepout-wire``         an M2 path of ``clk`` drawn across the      ``keepout_wires``
                                 middle of the keep-out on the routed top
``damaged-fourstate``            ``make fourstate-short-damaged``            ``FOURSTATE FAIL``
``damaged-ir``                   three of every four M5 straps of each tile  ``ir_VSS``
                                 net removed, with their via stacks and pin
                                 shapes
``damaged-static-index``         tile 5's index taken from a bus row of its  ``tie/g_tile[5]``
                                 column in a copy of the top's RTL
``damaged-scan-inputs``          the SE pin of the first flop behind the     ``tile_scan_in[0]``
                                 tile's ``scan_in[0]`` moved onto its D net
``damaged-scan-inputs-liberty``  the RVT scan flops' state taken as ``!SI``  ``flop_SDFHx1_``
                                 in a copy of the kit's Liberty file         ``ASAP7_75t_R``
===============================  ==========================================  ===================

3 Results
=========

The tile's whole run, ``signoff run signoff/me_tile.toml --record``
(output ``build/signoff/me_tile``, signoff 1.6d), read the final database,
GDS and views of run r08, written by the make flow after the ECO. It ended
SIGNOFF OPEN: 24 checks passed, and slack and rtl failed with rows in
``signoff/pending``. An earlier run of the same configuration, before the
pending list was updated and without ``--record``, gave the same figures. The run took about an hour at four
cores, most of it in parasitics, gatesim, rtl and drc. Its figures are in
``runs/signoff.csv``, which ``signoff run --record`` writes and later runs
compare within 2%.

============  ======  ===========================================================
Check         Result  Figure
============  ======  ===========================================================
slack         open    setup -2.9 ps at SS on 2 of 14,012 endpoints, bus_data[290]
                      to beat_data[290]; hold +5.8 ps
rtl           open    33 of 33 outputs, every register's clock and reset proved
                      equal; 372 of 6,335 registers' next states differ, because
                      823 RTL registers find no partner by name
record        N/A     14 figures written to ``runs/signoff.csv``, not compared
drc           pass    3 of 3 on 36 of 143 windows; 12,732 markers in 12 rules
                      that stock blocks break too, which are not judged
lvs           pass    7 of 7 (no LVS deck: metal and vias traced to pins)
routing       pass    6 of 6
electrical    pass    20 of 20 (the ECO's 129 buffers cleared the scan enable
                      slew)
power, ir     pass    14.30 mW; drop within the tile's 0.5% with the M5 pins
                      as ideal supplies
gatesim       pass    18 of 18
equiv         pass    5 of 5, with scan_en at 0
============  ======  ===========================================================

The rtl item pairs registers by name. Synthesis names the bits of unpacked
arrays otherwise than the RTL: the SATD unit's ``stored`` rows of eight
12-bit entries appear as ``stored[0][12]`` to ``stored[0][47]`` and
``stored[1][...]``. The registers that read those rows then see free
inputs and differ. The flow's extraction read -0.4 ps of setup where
sign-off read -2.9 ps. The router left 313 markers (section 4 of run
r08), which neither routing nor drc finds in the streamed GDS.

The top's whole runs read its final databases of r09b (section 3.8) and
r10c (section 3.10). An earlier stand-in run read a database written from
the top's global route of run r08, with no detailed route and no fill
(section 3.9).

The runs below were made on the databases of the flow's earlier stages,
built from commit 077a2c9. Each names its target or command.

3.1 Configurations
------------------

Both configurations pass ``signoff validate``. The early runs judge the
constraints of every mode and corner with ideal clocks, and both stop at
SIGNOFF PARTIAL, which is the best verdict such a run gives. Their items
are given below.

==========  ===================================  ============================================  ======
Level       Command                              Items                                         Time
==========  ===================================  ============================================  ======
me_tile     ``signoff run signoff/me_tile.toml   lock 2/2, placement (taps) 2/2, sdc 20/20,    325 s
            --early build/me_tile/               constrained 19/19, exceptions 3/3,
            global_place.odb``                   28,090 endpoints
coburg_me   ``signoff run signoff/coburg_me.     lock 2/2, sdc 21/21, constrained 19/19,       217 s
            toml --early build/coburg_me/        exceptions 3/3, placement not
            synth.v``                            applicable, 27,398 endpoints
==========  ===================================  ============================================  ======

The crossing check needs a final netlist, so it was run with ``--only
crossings`` from copies of the two configurations whose ``[files]`` named
the placed top (``build/coburg_me/place.odb``) and the stitched tile
(``build/me_tile/stitch.odb``). The tile passed with no entry (2 of 2
items, no crossing found). The top first failed on an entry for the resets
in ``shift``, which matched nothing because that mode is not searched. With
that entry removed it passed 6 of 6 items over 61 crossings: 3 reset, 2
synchroniser and 56 qualified.

3.2 Own checks on placed databases
----------------------------------

``make signoff-own STAGE=place THREADS=2`` ran every own check on the placed
databases, with the tile's stitched netlist for the scan check. The results
are given below. The failures are expected at this stage, and each is a
missing input rather than a fault of the design.

====================  =======  ==============================================
Check                 Verdict  Figure
====================  =======  ==============================================
Vt mix, me_tile       pass     SLVT 0.00%, RVT 67.38% of 58,126 cells
Vt mix, coburg_me     pass     SLVT 0.54%, RVT 66.97% of 40,426 cells
floorplan, me_tile    pass     starting utilisation 57.1% against 58%
floorplan, coburg_me  pass     starting utilisation 55.3% against 54%, spine
                               5.84 um, SRAM channels 10.00 um, keep-out
                               empty
latency               pass     4 register stages on every path from all eight
                               SRAMs to all eight tiles
scan shift, me_tile   pass     chains of 1,746, 1,746, 1,746 and 1,745 flops,
                               6,983 of 6,983 scan flops listed
scan shift, top       fail     no stitched top netlist yet
flat timing (4 runs)  fail     no SPEF at placement, so the item
                               ``parasitics_missing`` fails by design
four-state            fail     ``fourstate-short`` is not yet a target
====================  =======  ==============================================

The flat runs without parasitics and with ideal clocks gave a setup WNS of
+111.1 ps (SS, func) and a hold WNS of -13.3 ps at FF in both modes. These
figures say nothing about sign-off, because the clock tree and the wires are
missing. With ``ALLOW_MISSING_PARASITICS=0`` the same run stops at once with
``FAIL input: TOP_SPEF`` and the missing file's name. The flow now writes
one extracted SPEF a level (``final.spef``), read at both corners.

The path with parasitics was tried once at SS in ``func`` with SPEF files
that ``estimate_parasitics -placement`` wrote from the two placed databases
(``make check-flat-SS-func STAGE=place ALLOW_MISSING_PARASITICS=0``, about
10 minutes on one thread). It linked all eight tiles, read the tile's SPEF
under each of them and timed 204,932 endpoints. The estimates left 33 of the
top's drivers (input ports such as ``paddr[0]``) and 28 drivers in each tile
(outputs in the coefficient tables of the filters) without parasitics, and
both parasitics items failed on them. Its slack (setup WNS -156,010.8 ps)
means nothing, because the propagated clock of a placed database runs
through an unbuffered net to every register. Whether the extracted SPEF of
a routed level annotates every driver is not known yet.

3.3 Scan shift on the flow's chains
-----------------------------------

``make check-scan-me_tile STAGE=stitch`` ran on the tile's ``stitch.v`` and
``chains.txt`` from the flow's stitching stage. It shifted 3,620 cycles, and
every chain gave its stream out after exactly its listed length with the
expected polarity (chain 3, of odd length, inverted). The Verilator build
took 227 s and the run under a second.

``make check-scan-coburg_me STAGE=stitch THREADS=3`` ran on the top's
``stitch.v`` and ``chains.txt`` from the flow's stitching stage of run r07,
with the tile's ``stitch.v`` and ``chains.txt`` of run r06e under all eight
tiles. The top lists 8,814 scan flops, all on its five chains, and its
chains 0 to 3 run on through chains 0 to 3 of the eight tiles. Every chain
passed, as given below. The Verilator build took 518 s with three jobs and
the run 44 s over 32,440 shift cycles. The top's list also names the order
in which each chain passes the tiles, which the check does not compare.

=======  ==============  ================================================
Chain    Length (flops)  Result
=======  ==============  ================================================
0 to 2   16,156          out after exactly 16,156 cycles, true
3        16,147          out after exactly 16,147 cycles, inverted
4        63              out after exactly 63 cycles, inverted
=======  ==============  ================================================

Each length of chains 0 to 3 is the top's own flops (2,188, 2,188, 2,188
and 2,187) and eight times the tile's chain (1,746, 1,746, 1,746 and
1,745). Chain 4 holds the 63 ``pclk`` flops. The same figures came from a
scratch stitch made outside the project before the flow could stitch the
top.

The top's stitching now keeps the RTL's tile links, so that each of chains
0 to 3 runs from ``scan_in`` through tiles 0 to 7 and then through the top's
own flops, and its chain list names the tiles in that order.
``make check-scan-coburg_me STAGE=stitch SCAN_me_tile=build/me_tile/final.v
THREADS=4`` ran on that stitch of the r09b placement, with the tile's
``final.v`` and ``chains.txt`` under all eight tiles. Every chain passed
with the lengths of the table above, and the stream left each tile of
chains 0 to 3 after exactly its place in the list (1,746 flops a tile, or
1,745 on chain 3). The Verilator build took 443 s with four jobs and the
run 56 s over 32,440 shift cycles.

3.4 Damaged inputs
------------------

The damaged runs made so far are given below, each with the line that the
check printed.

=========================  ==============  =============================================
Target                     Database        Failure seen
=========================  ==============  =============================================
``damaged-vt``             tile placement  ``vt_slvt_share``: SLVT 100.00% (58,126 of
                                           58,126), at most 25.0%
``damaged-latency``        top and tile    ``latency_max``: smallest 4, largest 8 clk
                           placement       cycles, at most 6
``damaged-scan``           tile stitch     ``chain_0``: 910 of 1,874 bits wrong, the
                                           stream matches a chain of 1,745 flops inverted
``damaged-scan-top``       top stitch of   ``chain_0``: at ``scan_out[0]`` 8,075 of
                           r09b            16,284 bits wrong, the stream matches a
                                           chain of 16,155 flops inverted, while every
                                           tile's ``scan_out[0]`` passed
``damaged-utilisation``    top placement   ``utilisation``: starting 63.6% against
                                           54.0% +- 5.0
``damaged-channel``        top placement   ``spine_channel``: 13.84 um between the tile
                                           rows, at most 12.0
``damaged-keepout``        top placement   ``keepout_cells``: 1 instance in the keep-out
``damaged-keepout-wire``   top final       ``keepout_wires``: 43,056 routed signal
                           (r09b)          nets, 1 with wires below M6 in the
                                           keep-out (``clk`` on M2)
``damaged-flat``           tile final      ``parasitics_tiles``: 6,211 drivers without
                           (r08), top      parasitics in each tile; ``parasitics_top``:
                           final (r09b)    228 drivers of nets into the tiles
``damaged-ir``             tile route      ``ir_VSS``: worst 18.289 mV (2.613%) at
                           (r06e)          ``beat_data[247]``, at most 1.750 mV
=========================  ==============  =============================================

The damaged tile keeps 5 of the 20 straps of each net. Its VDD item failed
as well, with 14.014 mV (2.002%), but VDD fails on the undamaged tile too
(section 3.5), so the target expects the VSS item, which passes there.

``damaged-flat`` was not run on the placed databases, because the placement
estimates already leave drivers of every tile without parasitics, so the
damage would not be the only cause of its failure. ``damaged-fourstate``
cannot run until verif.mk has the target ``fourstate-short-damaged``.

3.5 Drop inside the tile
------------------------

``make check-ir-me_tile STAGE=final THREADS=3`` ran on the routed tile of
run r06e before its ECO, that is the ``final.odb`` and ``final.spef`` that
run ``me_tile.layout`` read, with its ``final.v`` for the replay. The
workload run gave 6,665 cycles of ``clk`` (5.61 us). The check annotated
all 529 inputs and 61,249 of 62,084 cell outputs. The 835 others, mostly
inverters that Verilator merged away, took OpenSTA's propagated activity.
The tile's power at TT came to 14.48 mW (internal 8.84 mW, switching
5.62 mW, leakage 0.025 mW), which is 20.7 mA at 0.7 V. Each net had 20
straps and 4,780 feed points. The results are given below.

=====  =================  ===========================  =======  ======
Net    Worst drop         Cell                         Limit    Result
=====  =================  ===========================  =======  ======
VDD    2.228 mV (0.318%)  ``clkbuf_leaf_47_clk_regs``  1.75 mV  fail
VSS    1.701 mV (0.243%)  ``clkbuf_4_2__f_clk_regs``   1.75 mV  pass
=====  =================  ===========================  =======  ======

The same check on the tile after its ECO of run r08 (``final.odb`` and
``final.spef`` of that run) annotated 61,493 of 62,328 cell outputs and
gave 14.49 mW, and VDD 2.226 mV (0.318%, fail) and VSS 1.707 mV (0.244%,
pass), at the same two clock buffers.

Both worst points are clock buffers, which toggle twice a cycle. The VDD
point (68.36, 78.84) lies between two VDD straps 5.4 um apart, 2.3 um from
the nearer, and its current reaches them over the 18 nm M1 and M2 rails.
The mean drop is 0.127 mV on each net. Fed by PSM itself from every node
of the M5 pin shapes instead of the feed points, VDD gave the same
2.228 mV (mean 0.125 mV). The check itself took 219 to 276 s on three
threads in four runs. Before it, the RTL bench with the recording module
builds in about 7 minutes and runs in 2.5 s, once for every stage, and the
replay builds in 515 to 587 s and runs in 21 s, with three jobs. Remade
with ``make -B``, the two steps took 14.7 minutes together and gave the
same inputs and SAIF file as before.

With activity set at the inputs alone and propagated through the netlist by
OpenSTA, the same grid gave 105 mW and 14.8 mV on VDD, with the worst cells
in the Hadamard adder trees (``u_satd``) at about 38 toggles a cycle.
OpenSTA adds the toggle densities of both inputs at every exclusive-or, so
its estimate grows with the depth of those trees. Those figures are
therefore not used.

3.6 Placement on the top
------------------------

Sign-off's legal item gives no verdict on the top: its check_placement
stops with a vector range error (1038 >= 182), as the flow's does, on the
die that holds the cost compare's fence. ``check-legal-LEVEL`` stands in.
On the database written from the top's global route of run r08 it found
51,935 placed cells on rows and sites, with no overlap and none over a
macro, and on the tile's final database of r08 the same for 124,361 cells.
On the top's final database of r09b it found the same for 99,204 cells,
and sign-off's legal item stopped again with the same error under
signoff 1.6d.
``make damaged-legal`` moves one tile cell by half a site, and the check
then fails on its on_site item (and on overlap with the filler beside it).

3.7 Open points
---------------

The points below stand between these checks and a signed-off design.

- The top's final database, GDS, netlist and SPEF of r09b come from a
  first pass: no timing repair after the tree, and a detailed route that
  stopped after three router passes with 25,781 markers.
- The keep-out check of routed signal wires stopped on the first routed
  top (``Wrong # args`` from this OpenROAD's wire shape accessor). It now
  reads each wire with OpenDB's wire decoder, passes on r09b and fails on
  ``damaged-keepout-wire``.
- The scan shift check sees each chain at its ports and, at the top, at
  every tile's ``scan_out``. Within a run of a level's own flops it compares
  only the length and polarity, so a run of the listed number of flops in
  another order passes.
- The tile fails its own 0.25% share of the drop on VDD, with 2.226 mV
  against 1.75 mV after its ECO (section 3.5). The current is tile 0's in the workload
  run, and tiles with other data were not simulated.

3.8 Sign-off run of the top (r09b)
----------------------------------

``signoff run signoff/coburg_me.toml --record`` (signoff 1.6d, 8 jobs)
read the top's final database and GDS of run r09b, its first pass, with the
tile's final views of r08 and the tile's report of its run ``me_tile``.
The run took 74 minutes and ended ``SIGNOFF FAIL coburg_me (not signed
off): 13 passed; failed: coverage, macros, power, drc, corners,
parasitics; open: equiv, rtl, placement, routing, ir, lvs, slack, clocks,
electrical, levels``. Its figures are in ``runs/signoff.csv`` (power
182.5 mW, 874,109 um of wire, 45,408 timed endpoints). Four of the failed
checks failed only on pending rows that the first routed top made stale,
and those rows are taken out; drc has a row since; coverage gave no
verdict.

============  ======  =============================================================
Check         Result  Figure or cause
============  ======  =============================================================
lock, size    pass    2 of 2, 2 of 2
grid, design  pass    7 of 7, 14 of 14
structure     pass    7 of 7 (the 23 unread APB inputs allowed with their reason)
crossings     pass    6 of 6
bench         pass    13 of 13 (46 s)
gatesim       pass    18 of 18
sdc           pass    21 of 21
constrained   pass    19 of 19
exceptions    pass    3 of 3
coverage      error   the coverage build of the bench was killed (``Verilator threw
                      signal 9``) while the own scan check built the final top
                      beside it; the machine had 47 GB (passed alone since, see
                      below)
placement     open    legal: tool (section 3.6)
equiv, rtl    open    27 of 4,856 tile ``scan_in`` pins differ; rtl also 102 of
                      8,885 registers (the cost compare's unpacked arrays)
parasitics    fail    every item passed; the check failed only on its pending row,
                      written before the top had wires, and the row is taken out
corners       fail    as parasitics
macros        fail    as parasitics (the tile LEF row)
power         fail    as parasitics
electrical    open    2,392 slew violations at SS, no repair in this pass
slack         open    setup -1,041.7 ps at SS (TT -449.7, FF -134.4), hold
                      -245.6 ps at SS, output setup -348.0 ps on ``scan_out[3]``
clocks        open    port register skew 145.8 ps at SS (limit 42.1 ps), clock
                      slew 171 ps at 119 of 8,814 pins
lvs           open    237 shorts traced in the GDS
routing       open    25,703 rule breaks in 39 rules, from the route's markers
ir            open    VDD 8.54% (59.8 mV at ``delaybuf_80_clk``), VSS 6.78%, at
                      most 1.5%
mutants       pass    2 of 2
drc           fail    20 of 23 items: M4 spacing (776 and 476), M4 bends (587),
                      M6 width (637), M6 spacing (560 and 226), M5 spacing (328)
                      and others, from the route's markers; a row was added after
                      the run
levels        open    the tile's own run says OPEN
goals         pass    3 of 3
============  ======  =============================================================

Coverage was run again alone, with ``signoff run signoff/coburg_me.toml
--only coverage`` on a machine without other jobs. A first such run was
stopped at a 25-minute limit while it built its second model. The second
ran to its end in 29 minutes (the line model's Verilator build took 11 of
them at 9.2 GB) and passed 3 of 3 items: lines 100% (1,211 of 1,211),
branches 100% (437 of 437), no pragma switching coverage off. Seven points
in constant functions or in code that constants switch off are not counted.

The own checks of section 2 on the top's final database of r09b:
``check-vt-coburg_me`` passes (SLVT 0.61%, RVT 70.15% of 42,391 cells),
``check-legal-coburg_me`` passes (99,204 cells), and ``check-scan-coburg_me``
passes on the final netlist: chains 0 to 2 of 16,156 flops and chain 3 of
16,147 through all eight tiles, and chain 4 of 63 ``pclk`` flops, each out
after exactly its length. ``check-plan-coburg_me`` passed its utilisation,
outline, layer, orientation, channel and keep-out items and then stopped
on its keep-out wire item (section 3.7); the changed check's run and the
flat timing runs are given in the runs record "r09 Top floorplan rework,
detailed route and first sign-off run".

After the stitching change of section 3.3, ``signoff run --only equiv`` and
``--only rtl`` read the new stitch database of the r09b placement through a
scratch copy of the top's configuration whose ``files.odb`` names
``build/coburg_me/stitch.odb``. Both compare with ``scan_en`` at 0. equiv
passed 6 of 6 items in 50 s, with all 4,856 macro inputs proved equal to
the synthesised netlist. rtl proved the same 4,856 inputs equal to the RTL
and failed only its registers item, on the 102 registers of the cost
compare's unpacked arrays, in 212 s. The tile ``scan_in`` pins of the
pending rows thus no longer differ at the stitching stage. No whole run on
a routed top has been made with the new stitching yet.

3.9 Stand-in run of the top (r08)
---------------------------------

Before the top had a detailed route, a stand-in run read a database and
GDS written from its global route of r08. Its function and logic items
passed as above (gatesim 18 of 18, coverage 3 of 3, bench 13 of 13), and
it found the tile ``scan_in`` pins and the 102 registers that the run of
section 3.8 finds again.

3.10 Sign-off run of the top (r10c)
-----------------------------------

``signoff run signoff/coburg_me.toml --record -j 8`` (signoff 1.6d) read
the top's final database and GDS of run r10c with the tile's final views
of r08 and the tile's report of its run ``me_tile``. The run took 70
minutes beside the own checks and ended ``SIGNOFF OPEN coburg_me (not
signed off): 20 passed; open: placement, routing, ir, drc, lvs, slack,
clocks, electrical, levels``. Every failing item is on the pending list.
Its figures are in ``runs/signoff.csv`` (power 181.7 mW, 957,446 um of
wire, 45,518 timed endpoints).

============  ======  =============================================================
Check         Result  Figure or cause
============  ======  =============================================================
lock, size    pass    2 of 2, 2 of 2
grid, design  pass    7 of 7, 14 of 14
structure     pass    7 of 7
crossings     pass    6 of 6
equiv         pass    6 of 6, with ``scan_en`` at 0; every tile ``scan_in`` pin is
                      driven as in the synthesised netlist
rtl           pass    7 of 7; the cost compare's array registers pair by name
parasitics    pass    3 of 3
corners       pass    11 of 11
power         pass    4 of 4 (181.7 mW)
sdc           pass    21 of 21
constrained   pass    19 of 19
exceptions    pass    3 of 3
macros        pass    11 of 11
bench         pass    13 of 13 (50 s)
gatesim       pass    18 of 18
coverage      pass    3 of 3: lines 1,211 of 1,211, branches 437 of 437
mutants       pass    2 of 2
goals         pass    3 of 3
placement     open    legal: tool (section 3.6)
electrical    open    2,182 slew violations at SS, worst 0.94 ns at the pad buffers
                      ahead of the bank gates' clock pins; 3 fanouts of 36 and 37
slack         open    setup -339.8 ps at SS (1,515 endpoints), output setup -384.5
                      ps on ``ref_ready``, hold -216 ps at SS, 2,179 hold endpoints
                      at FF
clocks        open    port register skew 238 ps at SS (limit 42.1 ps), clock slew
                      369 ps at TT at 2,718 of 8,814 pins (limit 60 ps)
lvs           open    321 shorts traced in the GDS
routing       open    19,796 rule breaks in 37 of 41 rules, 6,150 of them shorts
ir            open    VDD 8.68% (60.7 mV), VSS 6.45%, at most 1.5%
drc           open    20 of 23 items, 44,859 breaks in the 269 of 1,344 windows
                      that the deck read, 40,462 of them V6 spacing
levels        open    the tile's own run says OPEN
============  ======  =============================================================

The own checks of section 2 on the final database of r10c are given in the
runs record "r10 Top clock tree rework, repair and second route": Vt mix,
legality, floorplan and scan shift pass, and flat timing fails its slack
items in every corner and mode but shift setup.

3.11 Sign-off run of the tile (r11t)
------------------------------------

``signoff run signoff/me_tile.toml --record -j 8`` (signoff 1.6d) read
the tile's final database and GDS of run r11t, built by make from
synthesis with no ``-o``. The run took 25 minutes beside the own drop
check and ended ``SIGNOFF FAIL me_tile (not signed off): 25 passed;
failed: rtl; open: slack``. The rtl item failed only because the pending
row written for r08's register names no longer had anything to hold: its
six items otherwise pass, so the row was removed. The slack item misses
setup by 28.6 ps at SS on 7 of 14,012 endpoints, the worst from the input
``tile_index[2]`` through a hold buffer that repair at global route
placed on it. Its figures are in ``runs/signoff.csv`` (power 14.3 mW,
cell area 8,201 um2, 264,510 um of wire, hold +4.7 ps).

============  ======  =============================================================
Check         Result  Figure or cause
============  ======  =============================================================
lock, goals   pass    2 of 2; die area 13,437 um2 against 13,440 um2
placement     pass    4 of 4
routing       pass    6 of 6, although the flow's own check keeps 321 router
                      markers after the ECO
drc, lvs      pass    3 of 3, 7 of 7
ir            pass    2 of 2
electrical    pass    19 of 19
slack         open    setup -28.6 ps at SS, 7 endpoints; hold +4.7 ps
rtl           fail    5 of 6; the failing item is the stale pending row
equiv         pass    5 of 5, with ``scan_en`` at 0
function      pass    bench 12 of 12, coverage 3 of 3, mutants 2 of 2,
                      gatesim 18 of 18
power         pass    3 of 3, 14.3 mW
============  ======  =============================================================

The own drop check (``make check-ir-me_tile STAGE=final``) passed on the
same database: VDD 1.129 mV (0.161%) at ``clkbuf_4_5__f_clk_regs`` and
VSS 1.050 mV (0.150%), with 32 M5 straps of each net fed at 7,648 points
0.54 um apart, against 1.75 mV. On r08, with straps 5.4 um apart, VDD read
2.226 mV (0.318%).


3.12 Sign-off run of the tile (r12t)
------------------------------------

``signoff run signoff/me_tile.toml --record -j 10`` (signoff 1.6d) read
the tile's final database and GDS of run r12t, built by make from
synthesis with no ``-o``, with ``tile_index`` timed as a static input.
The run took 1,522 s and ended ``SIGNOFF FAIL me_tile (not signed off):
24 passed; failed: crossings, electrical; open: slack``. Its results are
listed below.

============  =======  =====================================================
Check         Verdict  Finding
============  =======  =====================================================
slack         open     setup -7.9 ps at SS on 7 of 14,012 endpoints, the
                       listed ones from ``bus_data`` inputs to ``beat_data``
                       registers (flow +1.4 ps); hold +6.7 ps
electrical    fail     4 pins over the 250 ps slew limit at SS, worst
                       257.1 ps at ``u_satd/g_store[1].stored[4][6]``/SI
crossings     fail     ``tile_index`` unlisted once the SDC stopped clocking
                       it; listed since as a static crossing, and
                       ``--only crossings`` then passed 3 of 3
others        pass     rtl, equiv, gatesim, bench, coverage, mutants, drc,
                       lvs, routing, ir, power, clocks, sdc, constrained,
                       exceptions, grid, placement and the die area goal
                       among the 24
============  =======  =====================================================

On the same database the own checks of section 2 for the tile passed:
drop share VDD 1.155 mV (0.165%) and VSS 1.261 mV (0.180%), Vt mix RVT
68.85% and SLVT 0.33%, placement and floorplan. The scan shift check had
not ended when the run was recorded.

3.13 Sign-off run of the tile (r13t)
------------------------------------

Run r13t is r12t's ECO database after the tune stage, which swaps cells to
a faster flavour of the same footprint where setup or slew needs it, with
port budgets taken from the reference register that sign-off picks (runs
record r13). ``signoff run signoff/me_tile.toml --record -j 10`` (signoff
1.6d) read its final database and GDS and ended ``SIGNOFF PASS me_tile: 27
passed`` in 1,327 s. The figures that the run recorded are listed below.

============  =======  =====================================================
Check         Verdict  Finding
============  =======  =====================================================
slack         pass     setup +3.7 ps at SS (``bus_data[349]`` to
                       ``beat_data[349]``), hold +6.7 ps at FF and +19.9 ps
                       at SS, in both modes
electrical    pass     worst slew 242.8 ps at SS against 250 ps
ir            pass     VDD 0.164%, VSS 0.176% against 0.5%
crossings     pass     ``tile_index`` listed as a static crossing
others        pass     rtl, equiv, gatesim, bench, coverage, mutants, drc,
                       lvs, routing, power, clocks, sdc, constrained,
                       exceptions, grid, placement and the die area goal
============  =======  =====================================================

On the same database the own checks of section 2 for the tile passed:
drop share VDD 1.155 mV (0.165%) and VSS 1.261 mV (0.180%), Vt mix RVT
68.76% and SLVT 0.33%, placement, floorplan, and the scan shift of all
four chains. The ECO's reroute left 328 router markers, which the routing,
drc and lvs items pass and which stay open against the requirement of none.

3.14 Partial runs of the top (r14a)
-----------------------------------

Run r14a is the top with the trunk tree, routed in eight passes to 2,169
router markers on the views of r13t, with no repair after the route (run
record r14). ``signoff run signoff/coburg_me.toml --only slack,electrical,
clocks,lvs,routing,ir,placement -j 8`` (signoff 1.6d, run
``coburg_me_r14a``) read its final database and GDS at commit 8c7d3c1 and
ended ``SIGNOFF PARTIAL`` in 1,068 s with all seven checks open. Run
``coburg_me_r14a_fp`` read slack, sdc, constrained and exceptions again
with the functional constraints of commit cb62033, which take setup off the
tiles' scan inputs, in 1,525 s with 2 jobs: sdc (21 items), constrained (19)
and exceptions (3) passed with the new exception, and slack stayed open. The
findings are listed below.

============  =======  =====================================================
Check         Verdict  Finding
============  =======  =====================================================
slack         open     setup -124.5 ps at SS (tile 3's ``scan_out[0]`` into
                       tile 4's ``scan_in[0]``), 410 of 22,724 endpoints,
                       -13.56 ns in all; with the scan input exception
                       -76.9 ps (``res_ready`` into the result queue), 403
                       endpoints, -13.07 ns; hold -53.4 ps at SS, -64.8 ps
                       at TT and -75.2 ps at FF (1,117 endpoints)
electrical    open     1,254 pins over the slew limit at SS, 178 at TT and
                       103 at FF, worst 661.1 ps on tile 4's ``scan_in[0]``
clocks        open     port register skew 96.4 ps at SS (52 of 918 over),
                       86.9 ps at TT, 80.9 ps at FF; clock slew 38.1 ps at
                       TT and the tile leads pass
lvs           open     75 shorts, VDD to VSS among them
routing       open     2,193 breaks in 30 of 34 rules, 679 of them shorts
ir            open     VDD 1.47% (pass), VSS 1.70% against 1.5%, both at a
                       repair buffer in a channel of the SRAM bank
placement     open     legal: check_placement stops with its vector range
                       error (the 'tool:' row)
============  =======  =====================================================

The drc item and the checks of function, structure and the rest were not
run on r14a. Every failing item is on the pending list with r14a's figure.

3.15 Release run of the tile (r13t)
-----------------------------------

``signoff run signoff/me_tile.toml --release -j 4`` (signoff 1.6d, run
``me_tile_release``, output folder ``build/signoff/me_tile_release``) read
r13t's final database and GDS with the repository at commit 5e4009e, whose
tile sources, constraints and configuration equal those of r13t's run. It
ended ``SIGNOFF PASS me_tile: 28 passed`` in 2,376 s, with frozen, macros,
antenna, rebuilt, levels and faults not applicable, and its report carries
the release flag. Setup was +3.7 ps, hold +6.7 ps and the drop 0.176%, as in
section 3.13. A first start of the run was stopped after 190 s, once a
memory guard had ended one of its OpenROAD sessions while the router of the
tile ECO trial (run record r14, section 8) held 20 GB, and its partial
output was discarded.

3.16 Partial run of the top (r15a)
----------------------------------

Run r15a is the top with the setup and hold repair on the global route's
own parasitics, routed in eight passes to 3,460 router markers on the views
of r13t, with no repair after the route (run record r15). ``signoff run
signoff/coburg_me.toml --only slack,electrical,clocks,lvs,routing,ir,
placement --out build/signoff/coburg_me_r15a -j 8`` (signoff 1.6d) read its
final database and GDS with the constraints of commit f3e0074 and ended
``SIGNOFF PARTIAL`` in 822 s with all seven checks open.

============  =======  =====================================================
Check         Verdict  Finding
============  =======  =====================================================
slack         open     setup -111.0 ps at SS (the window control's FIFO read
                       pointer into the reference buffer), 397 of 22,692
                       endpoints, -6.88 ns in all; hold -43.9 ps at SS,
                       -53.9 ps at TT and -57.2 ps at FF (592 endpoints,
                       -10.42 ns), worst on the reference port into the
                       window FIFO
electrical    open     684 pins over the slew limit at SS, 65 at TT and 22
                       at FF, worst 442.2 ps at the reference buffer's
                       capture registers; one pin 0.02 fF over its
                       capacitance limit
clocks        open     port register skew 116.0 ps at SS (117 of 918 over),
                       104.9 ps at TT, 97.5 ps at FF, and clock slew
                       154.7 ps at TT at 2 pins, all on the job port's
                       registers; the tile leads pass
lvs           open     73 shorts, VDD to VSS among them
routing       open     4,755 breaks in 32 of 36 rules, 1,513 of them shorts
ir            open     VDD 1.28% (pass), VSS 1.501% against 1.5%, at a
                       register tree buffer (x 171.3, y 298.6 um)
placement     open     legal: check_placement stops with its vector range
                       error (the 'tool:' row)
============  =======  =====================================================

The drc item and the checks of function, structure and the rest were not
run on r15a. Every failing item is on the pending list with r15a's figure.

3.17 Closing run (r16)
----------------------

Run r16 is the first ``make -j2 signoff`` from an empty build folder with
no ``-o`` (run record r16). Its sign-off runs read the final databases and
GDS of both levels with signoff 1.6d. On the tile, ``signoff run
signoff/me_tile.toml -j 4`` ended ``SIGNOFF PASS me_tile: 28 passed`` in
3,585 s with the figures of section 3.13, and with the bench of the current
commit the mutant item caught 30 of 30 and 20 of 20. On the top,
``signoff run signoff/coburg_me.toml -j 8`` ended ``SIGNOFF FAIL coburg_me
(not signed off): 21 passed; failed: record; open: placement, routing, ir,
drc, lvs, slack, clocks, electrical`` in 5,184 s. Its first whole run since
r10c read the function, structure and drawn checks too:

============  =======  =====================================================
Check         Verdict  Finding
============  =======  =====================================================
bench         pass     9 of 9 runs, 45 s of simulation
gatesim       pass     every run on the synthesised and final netlists
coverage      pass     100% of 1,227 lines and 449 branches
mutants       pass     29 of 30 and 18 of 20; survivors 15, 94 and 107
equiv, rtl    pass     6 of 6 and 7 of 7
crossings     pass     6 of 6
slack         open     as r15a (section 3.16): setup -111.0 ps at SS, hold
                       -43.9 ps at SS and -57.2 ps at FF
electrical    open     as r15a: 684 slew pins at SS, one capacitance pin
clocks        open     as r15a: port register skew 116.0 ps at SS, clock
                       slew 154.7 ps at TT at 2 pins
lvs           open     73 shorts, no open net
routing       open     4,755 breaks in 32 of 36 items
ir            open     VDD 1.31% (pass), VSS 1.513% against 1.5%, at the
                       register tree buffer of r15a
drc           open     2,216 breaks in 16 of 19 items in 269 of 1,344
                       windows: M6 vertical width 1,339, M6 bends 200, V6
                       spacing 198, M6 spacing 116 and 114, and 11 smaller
                       classes
placement     open     legal: check_placement stops (the 'tool:' row)
record        fail     seven figures moved from r10c's record: setup and
                       hold slack, cell area, power, wire length and the
                       exception counts
============  =======  =====================================================

The drop at VSS reads 0.012 points over r15a's at the same point on the
same final netlist. The item takes its power from the bench's workload
run, and the cause of the difference is not traced. The record item compares with the figures of r10c,
the top's last ``--record`` run. A first run of ``signoff run
signoff/coburg_me.toml --record --only placement,routing,power,slack,
exceptions`` on r16a was stopped after 35 minutes, when the machine ran out
of memory with the release runs beside it. Started again after the release
runs, it renewed the top's figures in 1,338 s, so that the next run of
the top compares with r16a.

The own checks on the final databases (``make signoff-own STAGE=final``)
passed 13 of 17: Vt mix, floorplan and placement at both levels, latency,
scan shift of every chain at both levels, the tiles' scan inputs, the
tile's drop share, four-state on the tile and the static index. The four
flat timing runs failed. SS func read setup -265.0 ps on scan links into
the tiles, before the check applied the scan input exception through the
tiles' hierarchical pins (section 2), and -111.0 ps with it; hold read
-79.8 ps at SS func, -67.4 ps at SS shift and -89.7 ps at FF shift. The FF
func run was ended by the kernel's out-of-memory killer while two sign-off
runs went beside it, so it gave no verdict and counts as failed.

4 Vt recovery
=============

Each level is handed over after a Vt recovery on its closed database. The
closed design keeps its RTL, constraints and scripts, so that make rebuilds
``final.odb`` as before, and the recovery is a stage of its own after it,
``flow/lib/vt_eco.tcl``. It swaps logic cells to a higher threshold voltage
(SLVT to LVT, LVT to RVT) wherever the slack allows, critical paths
included, and writes ``build/LEVEL/vt_eco.odb``. The kit's three flavours of
a cell have the same outline and pin shapes, so a swap needs no placement
and no routing, only a new GDS.

4.1 Stage
---------

The stage reads ``final.odb`` with ``final.spef`` at SS and FF (the top's
reads ``mend.odb`` and ``mend.spef``, section 5) and the flow's constraints, with ``scan_en`` held at 0 for setup as in the flow's
ECO stage. Every logic cell at SLVT or LVT is a candidate, except clock tree
cells (cells that drive a clock net), cells marked dont_touch, and taps, fill
and decaps. Flops are clock sinks and may be swapped, and their data inputs
then count towards their slack.

A cell's slack is the worst setup slack at SS over its signal pins. The
stage works in rounds at falling thresholds of cell slack: 300, 150, 80, 50,
35, 25, 18, 13, 10, 8 and 6 ps. In a round, every candidate at or above the
threshold moves one flavour up, and the timing is updated once. A round
repeats at the same threshold until it finds no candidate, so that a cell
can move two steps. The cells with the most room therefore go first, and
the near-critical cells see the slack that is left.

Each endpoint has a floor, the smaller of its margin and its slack in the
closed database, so that a path that closed short of the margin is never
made worse. The margins are those of the flow's ECO stage and are given
below.

============  =======  ======================================
Check         Margin   Corners
============  =======  ======================================
setup         5 ps     SS, ``scan_en`` at 0
hold          8 ps     SS and FF, ``scan_en`` at 0 and free
============  =======  ======================================

After each round the swaps of that round are taken back where an endpoint
fell below its floor by more than 0.01 ps. The swaps on the endpoint's worst
path go first. If none lies there, those on the nets of the path and of its
capture clock are taken, because a flop's clock pin load moves its clock
leaf, and failing that those in the endpoint's fan-in. If none is found
at all, the whole round is taken back. A swap that adds a
slew or capacitance violation is taken back too. The check repeats until no
floor is broken, and a swap that was taken back is not tried again at that
step. After the last round, hold is read once more with ``scan_en`` free,
for the shift paths into SI, and any swap on a path below its floor is taken
back. The stage stops with an error, before writing any database, when the
worst slack of a check ends below its floor.

The stage writes the files below.

=========================  =====================================================
File                       Content
=========================  =====================================================
``vt_eco.odb``             the recovered database
``vt_eco.def``, ``.v``     its DEF for streaming and its netlist
``vt_eco.spef``            parasitics extracted from the recovered database
``vt_eco.rpt``             cells and area by flavour before and after, swaps
                           tried, kept and taken back by step and by round,
                           cells left below RVT by cause, and timing before,
                           after and extracted
``vt_eco_timing.rpt``      the flow's corner report on the extracted parasitics
=========================  =====================================================

The targets are given below. ``LEVEL-vt-eco`` depends on the level's
``final.odb``, so it first rebuilds the closed design when its sources
change.

========================================  ==========================================
Target                                    Result
========================================  ==========================================
``make LEVEL-vt-eco``                     ``build/LEVEL/vt_eco.odb`` and its reports
``make LEVEL-vt-eco-gds``                 ``build/LEVEL/vt_eco.gds``, streamed by
                                          ``flow/lib/stream.py``, and at the top
                                          with the recovered tile's GDS
``make vt-report-LEVEL``                  the Vt report of section 4.3
``make check-vt-LEVEL STAGE=vt_eco``      the Vt mix check of section 2 on the
                                          recovered database
========================================  ==========================================

``stream.py`` reads ``final.def`` by name, so the GDS target streams the
recovered DEF in a scratch folder where it stands under that name.

4.2 Configurations
------------------

Each level has a sign-off configuration of its own for the recovered
database, with the same locked limits as the closed design. Each names the
closed database in a ``[frozen]`` table, which must show no change of ports,
logic, clock tree, placement, pins, pin order or outline, and no change of
wires and vias on any routing layer. A Vt swap counts as a resized cell.
They are given below.

=================================  ===============================  ==================================
Configuration                      Name and output                  Databases
=================================  ===============================  ==================================
``signoff/me_tile.eco.toml``       ``me_tile-eco``,                 ``build/me_tile/vt_eco.odb``,
                                   ``build/signoff/me_tile-eco``    ``vt_eco.gds``, ``synth.v``;
                                                                    frozen against ``final.odb``
``signoff/coburg_me.eco.toml``     ``coburg_me-eco``,               ``build/coburg_me/vt_eco.odb``,
                                   ``build/signoff/coburg_me-eco``  ``vt_eco.gds``, ``mend/synth.v``,
                                                                    the recovered tile's GDS and run;
                                                                    frozen against ``mend.odb``
=================================  ===============================  ==================================

The top's configuration reads the tile's sign-off run from
``build/signoff/me_tile-eco``, so the tile's run must be written there
(``signoff run signoff/me_tile.eco.toml``, without ``--out``). The top is
timed with the closed tile's LEF and Liberty views, from which it was built.
A swap keeps the LEF exactly, while the tile's arcs may move within the port
budgets that its own run holds.

4.3 Vt report
-------------

``checks/vt_report.tcl`` counts the cells and area of each flavour of one
level and takes its leakage at TT (0.7 V, 25 C) from the kit's TT Liberty.
``make vt-report-LEVEL`` runs it on ``final.odb`` and then on
``vt_eco.odb``, and writes the table of both to
``build/LEVEL/vt_report/vt_eco.rpt``. Taps, fill and decaps are counted
apart from the flavours, as in the Vt mix check.

The tile's activity is the workload trace of its drop check (section 2),
read as that check reads it. A swap keeps every instance and net, so the
trace of the closed netlist also serves the recovered one. Leakage follows
it only through the state-dependent tables of the Liberty. This is a model
of the project's own, while sign-off's power figure comes from its own run
of the workload. The top has no trace, so its pins take OpenSTA's default
duty of 0.5. The top's SRAM figures rest on the macro's typical-only
Liberty model and are estimates. The tiles at the top are read through
their abstract, which carries no leakage, so each counts with the tile's
own report.

4.4 Results on the tile
-----------------------

The stage ran on copies of the tile's ``final.odb``, ``final.spef``,
``final.v`` and ``final.sdc`` of run r08, first by hand and then as
``make me_tile-vt-eco me_tile-vt-eco-gds THREADS=3`` with the closed
database taken as given. Both runs gave the same swaps and figures. The
make run took 810 s to the database and 979 s with extraction on three
threads, and the first run used at most 2.8 GB of memory. The GDS was
streamed in 10 s. The cells by flavour are given below, from
``vt_eco.rpt`` and ``make vt-report-me_tile`` (leakage at TT).

=======  ========  ========  ===========  ========  ========  ===========
Flavour  Closed                           Recovered
-------  -------------------------------  -------------------------------
\        Cells     um2       Leakage uW   Cells     um2       Leakage uW
=======  ========  ========  ===========  ========  ========  ===========
SLVT     255       39.1      3.87         175       30.0      2.83
LVT      18,998    2,016.5   17.44        7,815     839.1     6.89
RVT      43,075    6,118.9   4.84         54,338    7,305.5   5.94
Total    62,328    8,174.5   26.15        62,328    8,174.6   15.66
=======  ========  ========  ===========  ========  ========  ===========

RVT rose from 69.1% to 87.2% of the logic cells, and the leakage of the
logic cells fell by 40.1%. ``make check-vt-me_tile STAGE=vt_eco`` passed
with SLVT 0.28% and RVT 87.18%. Of 18,928 swaps tried, 11,343 were kept and
7,585 taken back, none of them by the shift paths. 11,278 cells changed
master (65 of them from SLVT to RVT in two steps), and every one kept its
footprint. Below 13 ps of cell slack almost every swap was taken back (15
of 649 kept at 10 ps, none at 8 and 6 ps).

The cells that stayed below RVT are given below by cause.

======================================  =====
Cause                                   Cells
======================================  =====
clock tree cell                         87
swap to the next flavour taken back     7,585
cell slack under 6 ps                   318
dont_touch, or no higher-Vt master      0
======================================  =====

The timing, read by the stage on the closed SPEF before and after and on
the recovered database's own extraction, is given below. The extracted
parasitics equal the closed ones to the figures shown, since no wire moved.

=========================================  ======  =====  =========
Item                                       Closed  After  Extracted
=========================================  ======  =====  =========
setup WNS at SS, ps                        -0.4    -0.4   -0.4
setup TNS at SS, ps                        -0.4    -0.4   -0.4
hold WNS at SS, ps                         17.4    17.4   17.4
hold WNS at FF, ps                         5.8     5.8    5.8
hold WNS at SS and FF, scan_en free, ps    5.8     5.8    5.8
slew and capacitance violations            0       0      0
=========================================  ======  =====  =========

The closed tile already misses the setup margin (-0.4 ps at SS) and the
hold margin (5.8 ps at FF), so those endpoints keep their closed slack as
their floor. ``signoff run signoff/me_tile.eco.toml --only lock,frozen
--out build/signoff_eco -j 3`` (signoff 1.6d), on the database of the
first run, passed lock 1 of 1 and frozen
16 of 16 in 137 s, with 11,278 cells resized and none added, removed or
moved, and no net rerouted.

The whole tile run was not made, and neither was any sign-off run of the
top, whose configuration was only validated.

4.5 Trial on the top
--------------------

The top has no closed database yet. The stage was tried on its final
database and SPEF of run r10c, which miss timing by far (setup WNS
-502.4 ps at SS, hold WNS -207.9 ps at FF), with the closed tile's views of
r08. It found 14,210 candidates. In each of the first three rounds (300,
150 and 80 ps) the endpoint checks took back most swaps as planned, but a
few floors stayed broken with no swap of the round on the path, its nets or
its fan-in, so each round was taken back whole. The log shows these lines
at the end of the rounds.

.. code-block:: text

   vt_eco:   u_ref_buffer/capture_data[85]$_DFF_P_/D at -55.70 ps, floor -55.69 ps: no swap on the path or its nets, none in its fan-in
   vt_eco:   pass 4, 1 setup and 3 hold endpoints below their floor, 4 more slew or capacitance violations, 0 swaps to take back
   vt_eco: round at  80.0 ps,   2092 swaps tried,      0 kept,  2092 taken back, setup WNS -502.4 ps, 715 s

The endpoints that could not be explained are the SRAM capture registers,
each 0.01 to 0.02 ps below its floor, and a few added slew or capacitance
violations whose swaps were not found. A likely cause is a swapped flop on
the SRAM clock branch, which moves the clock slew at the macro pins, but it
was not confirmed. The trial was stopped after the third round, and no
database was written. The top's recovery therefore stays open.

``checks/vt_report.tcl`` was run once on the same database of r10c, without
a trace. Its figures are given below, before any recovery.

==================  ======  =====  ========  ==========
Group               Cells   Share  um2       Leakage uW
==================  ======  =====  ========  ==========
SLVT                2,405   5.1%   363.3     42.97
LVT                 11,834  25.3%  1,204.5   11.91
RVT                 32,492  69.5%  5,573.7   4.86
SRAM (estimate)     8              5,617.9   1,031.20
==================  ======  =====  ========  ==========

The SRAM leakage of 128.9 uW a macro comes from the macro's typical-only
Liberty model and is an estimate.

4.6 Recovery of the signed-off tile (r13t)
------------------------------------------

The stage ran on r13t's final database, which passed sign-off (section
3.13), as ``make me_tile-vt-eco me_tile-vt-eco-gds THREADS=6``, and took
811 s to the database and 975 s with extraction. It now reads the SPEF
before the SDC, so that its floors count the port budgets from the
reference register that sign-off picks. The cells and leakage at TT by
flavour, from ``make vt-report-me_tile`` with the workload's activity, are
given below.

=======  ========  ========  ===========  ========  ========  ===========
Flavour  Closed                           Recovered
-------  -------------------------------  -------------------------------
\        Cells     um2       Leakage uW   Cells     um2       Leakage uW
=======  ========  ========  ===========  ========  ========  ===========
SLVT     206       26.8      2.58         114       15.5      1.46
LVT      19,413    2,069.7   18.01        7,968     860.5     6.99
RVT      43,182    6,128.0   4.84         54,719    7,348.6   5.99
Total    62,801    8,224.5   25.43        62,801    8,224.6   14.43
=======  ========  ========  ===========  ========  ========  ===========

RVT rose from 68.8% to 87.1% of the logic cells, and their leakage fell by
43.3%. Of 19,190 swaps tried, 11,629 were kept and 7,561 taken back, none
by the shift paths. 80 clock tree cells and 441 cells with under 6 ps of
slack stayed below RVT. Setup (+3.2 ps at SS) and hold (+6.7 ps at FF)
read the same before and after in the stage's own session, since the
stage's floors kept every endpoint at or above its slack in the closed
database.

``signoff run signoff/me_tile.eco.toml --record -j 8`` (signoff 1.6d) on
the recovered database and its GDS ended ``SIGNOFF PASS me_tile-eco: 28
passed`` in 1,760 s, frozen 16 of 16 among them (every cell, net, wire and
pin of r13t kept, masters aside). A first run without ``--record`` had
passed the same 28 checks and failed only on the missing record of the new
configuration. Sign-off read setup +3.7 ps at SS, hold +6.7 ps at FF and
14.23 mW (14.32 mW before). The own checks on the recovered database
passed: Vt mix RVT 87.13% and SLVT 0.18%, drop share VDD 1.155 mV and VSS
1.260 mV, and the scan shift of all four chains.

4.7 Release runs (r16)
----------------------

Release 1.0 takes the recovery of both levels from the clean build of run
r16. The tile's recovery database and hand-off views are the files of
section 4.6. The top's recovery on r16a's final database (``make
coburg_me-vt-eco-gds THREADS=4``, 1,789 s) moved 2,990 cells to RVT, which
then held 77.7% of the logic cells (71.2% before) and 2.2% SLVT, and cut
standard-cell leakage at TT from 34.96 to 30.86 uW. The report of ``make
vt-report-coburg_me`` reads every pin at a duty of 0.5, and the eight SRAMs
add 1,031.2 uW from their typical-only model, an estimate. The tiles count
in their own report.

``signoff run signoff/me_tile.eco.toml --release -j 4`` ended ``SIGNOFF
PASS me_tile-eco: 29 passed`` in 3,641 s, with setup +3.7 ps at SS, hold
+6.7 ps at FF, a drop of 0.176% and 30 of 30 mutants. ``signoff run
signoff/coburg_me.eco.toml --release -j 8`` ended ``SIGNOFF FAIL coburg_me-eco (not signed off): 22 passed; failed: placement, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: antenna, rebuilt, faults`` in 4,794 s. Its
frozen item passed 24 of 24 (every cell, net, wire and pin of the final
database kept, masters aside), and its figures equal the final database's
to the picosecond at the worst endpoints: setup -111.0 ps at SS (394
endpoints against 397), hold -43.9 ps at SS and -57.2 ps at FF (585
endpoints against 592), port register skew 116.0 ps and a drop of 1.513% at
VSS. A first start of the top's run stopped with no verdict on power and
ir, because the configuration named the tile's report folder where
sign-off reads the report file; commit c9ad1a1 corrects it.

5 Reference port mend
=====================

The mend of the window control (interface document, sections 4.1 and 4.3)
is a functional ECO on the top's closed database, which stays that of
release 1.0. ``eco/reference_port_mend.patch`` changes
``rtl/top/window_ctrl.sv`` and, with it, the bench: the interface monitor's
full-window rule and the runs full_flush and strip_restart (verification
document, sections 3.6 and 3.7). make applies it to copies in
``build/coburg_me/mend/src`` and synthesises the patched RTL with the flow's
own script in a scratch folder (``make coburg_me-mend-synth``), so that no
input of a closed stage changes.

``eco/mend.tcl`` (``make coburg_me-mend``) then works on ``final.odb``:

1. ``eco/functional_patch.py`` compares the window control of the two
   netlists. Registers, module inputs and clock gate outputs are cut
   points, and every net takes 262,144 random values from a seed of its
   name, so that both netlists see the same states. A register input or
   module output whose values differ is a changed end point. Its cone is
   copied from the new netlist back to the first nets whose values equal
   those of a net that the closed layout still holds.
2. The copied cells join the database under the prefix
   ``u_window_ctrl/mend_``, the changed end points move to them (for a
   module output, every load outside the window control, through the
   flow's buffers), and cells that then drive nothing are removed.
3. The new cells are placed at the mean place of their neighbours and
   legalised with every other cell locked.
4. The whole top is repaired on the extracted wires of ``final.spef``,
   with the patch's nets and every net that the repair changes estimated
   from the placement: slew with ``scan_en`` free, then setup and hold
   with ``scan_en`` held at 0. The top's route gets no repair in the
   flow, and the start database keeps its route's setup, hold and slew
   misses, which the mend must not leave worse than release 1.0's.
5. A load of a delay cell with negative setup slack through it moves
   ahead of the cell, unless hold at FF through it then falls below the
   margin. An HB1xp67 goes before each end point that the hold repair
   leaves under the margin at FF, and comes out again where setup at SS
   falls below its margin.
6. Every ungated clock buffer that stands more than half a strap pitch
   beyond the last M5 strap of its row moves to that strap, since it is
   fed along the M1 and M2 rails from there.
7. New, resized and moved cells are legalised with every other cell
   locked, and the cells of ``final.odb`` that were removed or moved are
   written to ``build/coburg_me/mend/removed_cells.txt`` and
   ``moved_cells.txt`` for the ``[frozen]`` table. The nets whose pins
   changed lose their wires and are routed again with the route stage's
   passes, and fill goes back into the gaps.

The result is ``mend.odb`` with its DEF, netlist, SDC and SPEF, and
``make coburg_me-mend-gds`` streams it. Random simulation only picks the
cut points. Sign-off's equiv item proves the mended netlist equal to the
synthesis of the patched RTL, and the bench and gatesim items run the eleven
runs on both.

