.. ===========================================================================
.. r21_closed_databases.rst : release 1.0 rebuilt again, databases kept
.. ===========================================================================

=================================================================
r21 Release 1.0 rebuilt again, and its databases kept in the tree
=================================================================

Run r21 rebuilds release 1.0 from an empty build folder for the third time
(after r18 and r20) and keeps the tile's final database and the top's
global route database in the tree, so that a later build starts at the
top's detailed route. The mend ECO did not run in r21: no mended database has been
routed, extracted or judged.

1 Why databases are kept
========================

The closed databases were not in the tree, and the build folder was empty
again on a new machine. The rebuild takes about seven hours at 14 threads
(r20: 3.0 hours for the tile, then the top), the mend ECO about two more,
and each sign-off run of the top 50 to 90 minutes, so on the last two
machines the folder was lost before the mend could start on the rebuilt
release 1.0. With the tile's final database and the top's global route
database in the tree, the top's detailed route (about 3 hours), its last
stages and the mend are what is left to run.

2 Rebuild
=========

At commit 342c6eb, on Debian 13.6 with an Intel Xeon at 2.00 GHz (family 6,
model 85, 15 cores, 47 GB), OpenROAD 26Q2 (``openroad.bin`` md5
ea1e7aa1c70fe015734c02e6ba753ac9, r18's and r20's binary), from an empty
build folder:

::

   make coburg_me-final THREADS=14

The tile came out as release 1.0's for the second time. Its final netlist,
LEF and three Liberty views have the sums that r17 and r20 recorded:

::

   156d9b3b2b9fd9cbc59ccafa84e82eef  build/me_tile/final.v
   7f03b9ca6c68096e94bff4015b0f9cec  build/me_tile/me_tile.lef
   9b68e3e8ad33dad1d1a3ed1c76db5df2  build/me_tile/me_tile_SS.lib
   f81c3c1c5b99249f6291e80fa3e61a5a  build/me_tile/me_tile_TT.lib
   ad42efdd4d288fb321e3e945f3300a39  build/me_tile/me_tile_FF.lib

Its detailed route ended with no marker and the ECO's second route with
328, as release 1.0's did. The final report (``build/me_tile/final.rpt``):

::

   instances  124948
   Vt mix     R 68.7%, L 31.0%, SL 0.3%

   corner      setup WNS      setup TNS     hold WNS       hold TNS      arrival
   SS                5.2            0.0         13.6            0.0        331.1
   FF              181.9            0.0          6.7            0.0        184.8

Stage times of the tile, at 14 threads (synthesis on one):

=============  ======  =============  ======
Stage          s       Stage          s
=============  ======  =============  ======
synthesis      272     tree           251
scan           13      global route   217
floorplan      10      detailed       3,198
                       route
grid           12      ECO            5,350
global place   257     tune           190
place          71      final          147
stitch         49
=============  ======  =============  ======

In r20 the top's detailed route had ended with 3,460 markers after eight
passes, release 1.0's count, when that build folder was lost with its
machine; its final stage's figures were not read.

3 Databases in the tree
=======================

``make closed-keep KEEP=me_tile:final`` wrote ``closed/me_tile/final`` from
this build: the final stage's database, netlist with and without supplies,
SDC, SPEF, report and scan chains, and the abstract views from which the
top is built, each compressed with xz (31 MB in all, 11.8 MB of it the
database and 18.1 MB the SPEF), with the sums of every file and of the
final DEF. ``make CLOSED="me_tile:final ..." ...`` takes the tile's final
database and views from there instead of running its stages: it unpacks
the files, writes the DEF again from the database (``flow/lib/closed.tcl``),
and stops unless every file has its kept sum. In a clean copy of the tree
the restore took 5 s, every restored file, ``final.odb`` among them, was
the kept build's byte for byte, and ``make -n CLOSED=me_tile:final
coburg_me-final`` listed no stage of the tile. The same restore of the
tile's global route database, kept in a scratch copy and not in the tree,
gave the kept database byte for byte, and ``make -n`` then listed only the
tile's route, ECO, tune and final stages.

The top's mend ECO is a stage that can be kept the same way
(``KEEP=coburg_me:mend``). Its keep and restore were run in a scratch copy
on stand-in files only (the top's global route database under the mended
database's name, and one-line text files for the rest), which came back
with their sums; no mended database exists to keep.

``make closed-damaged`` (``flow/closed_damaged.sh``) runs the restore on
three damaged copies of ``closed/me_tile/final``, and each failed as
required:

::

   PASS changed: the restore failed as required (chains.txt: FAILED)
   PASS missing: the restore failed as required (No rule to make target 'closed/me_tile/final/final.v.xz')
   PASS def: the restore failed as required (final.def: FAILED)
   closed_damaged: all three damaged copies failed as required

CI restores the tile and runs the damaged copies (step ``closed``).

The databases hold the kit's technology and cell abstracts as they were
read from ``$FLOW_HOME``, as every database of the flow does; no file of
the kit is in the tree.

A keep of DEF alone, with the global route guides and the database's
state beside it, was tried first and dropped:

- DEF gives a restored database its cells and nets in another order, and
  carries neither the guides' flags nor the block's properties nor its
  supply connections. On the tile's global route database, 187,849 of the
  513,130 guides lost their "connected to a terminal" flag, and the
  restored database's detailed route at 4 threads counted 12,876 markers
  after its first pass, against 12,796 for the kept database at 14
  threads, which a route from such a keep therefore need not repeat.
- DEF loses the database's module hierarchy (72 module instances in the
  tile), so that ``read_spef`` found none of the tile's hierarchical names
  on the restored final database (``STA-1648`` on every such line), and
  the abstract LEF written from it had no supply pins.

4 The top's global route
========================

The top's synthesis to global route ran on the tile's views of this build,
beside CI's run of commit 4a43923 from the tree checkout, in 3,028 s
(synthesis 46 s, global place 873 s, place 202 s, stitch 63 s, tree 719 s,
global route 1,084 s, the rest 41 s). Its global route report
(``build/coburg_me/global_route.rpt``) reads release 1.0's figures to the
last digit, as r20's did:

::

   instances  49306
   Vt mix     R 71.2%, L 26.3%, SL 2.5%

   corner      setup WNS      setup TNS     hold WNS       hold TNS      arrival
   SS              -96.3        -7161.6        -41.7         -485.8        847.0
   FF              118.0            0.0        -72.9       -11167.5        544.8

``make closed-keep KEEP=coburg_me:global_route`` kept its database,
report and scan chains in ``closed/coburg_me/global_route`` (5.7 MB). In a
clean copy of the tree, ``make CLOSED="me_tile:final coburg_me:global_route"
build/coburg_me/global_route.odb`` restored the tile and then this
database in 8 s, with the kept sum (``c2a43cd340b8f9975dc8b49c3b9964a2``),
and ``make -n`` with the same ``CLOSED`` listed only the top's route, ECO,
tune and final stages for ``coburg_me-final``.

5 Where the mend stands
=======================

The top's detailed route of this rebuild started at 11:14 UTC. Its first
pass ended with 33,361 markers, release 1.0's and r20's count; the route
had not ended at the commit that records this section, and its final
database is not recorded here. No mend ECO has run since r19, no mended database has been
routed, extracted or judged, and the ``[frozen]`` table of the mend's
configuration lists no exception. The last finished layout is still
release 1.0's (run r16a), whose views carry both faults.

From the tree, ``make CLOSED="me_tile:final coburg_me:global_route"
coburg_me-final THREADS=14`` runs the top's detailed route and last stages
(about 3.5 hours on this machine); ``make closed-keep KEEP=coburg_me:final``
then keeps the top's final database too, and ``make CLOSED="me_tile:final
coburg_me:final" coburg_me-mend THREADS=14`` starts the mend from it, whose
result ``make closed-keep KEEP=coburg_me:mend`` keeps for the sign-off runs
and the release.
