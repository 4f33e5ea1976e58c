.. ===========================================================================
.. r20_mend_route.rst : mend patch with a late start, release 1.0 rebuilt
.. ===========================================================================

==============================================================
r20 Mend patch with a late start, and release 1.0 rebuilt
==============================================================

Run r20 shortens the mended ready term of the window control, proves the
new mutant survivor that the change draws, and rebuilds the closed
databases of both levels, from which the mend ECO starts, on a new
machine. The mend ECO itself did not run in r20: no mended database has
been routed, extracted or judged.

1 Ready term for both values of start
=====================================

In r19 the mended ``ready_q`` stayed at -162.6 ps by the flow's timing, from
``u_candidate_gen/plan_group1[3]`` through the plan's strip check
(``strips_full``), ``start``, the write slot and the release, the
scoreboard's next state, and the mend's ``last_beat_waits`` term. The patch
now forms the scoreboard's next state and both ready candidates for
``start`` = 0 and 1 (``g_start``) and selects them by ``start`` last, so
that ``start`` meets two gates before the flop and ``ref_valid`` one, as
before. The registers' next state comes through the same selection.

Yosys (``equiv_make``, ``equiv_simple -seq 2``) proved the new window
control equal to the previous patch's, with registers matched by name: 1,019
of 1,019 equivalence cells proved. The same script with the compare
``beat_index_next == 7'd127`` changed to 126 in the new copy left 2 cells
unproved and failed. The script was run by hand and is not in the tree.

OpenSTA on the two syntheses of the patched RTL (``make
coburg_me-mend-synth``, SS, ideal clock, no wires, every input at 0 ns):

=====================================  ==============  ==============
Arrival at ``ready_q``                 previous patch  this patch
=====================================  ==============  ==============
worst path                             658.9 ps        536.6 ps
from ``plan_group1``                   658.9 ps        429.6 ps
=====================================  ==============  ==============

The worst path now starts at ``plan_empty`` and runs through the row count
compare of the release (17 gates), without the strip check.

``signoff run signoff/coburg_me.mend.toml --only
lock,design,bench,coverage,mutants`` on the patched copy (signoff 1.6d, 4
jobs, beside the tile's flow) passed: bench 15 of 15 items, coverage 1,242
of 1,242 lines and 473 of 473 branches, mutants 29 of 30 (1 set aside) and
18 of 20 in 1,211 s. The lock item had no locked limits to compare in that
folder. The draw moved with the window control's new expressions:

::

   survivor 15 (all): rtl/common/me_pkg.sv:34: g_tile[6].u_tile.u_scaler.u_scaler_x.quotient_s4[5] stuck at 0 in 'magnitude < 64'
   survivor 97 (control): rtl/tile/tile_scaler.sv:88: g_tile[3].u_tile.g_reference[0].u_interp_h.promote inverted as the condition of 'if (promote) begin'
   survivor 104 (control): .../mend/src/rtl/top/window_ctrl.sv:91: u_window_ctrl.accept stuck at 1 in 'accept & (fifo_write_pointer == 1'(entry))'

Survivors 15 and 97 are release 1.0's mutants 15 and 94. Survivor 104 loads
entry 0 of the port buffer without a handshake. ``make prove-port-buffer``
proves by k-induction that the head of a full buffer always leaves in the
same cycle or is flushed, so the extra load never replaces a beat still to
be written (verification document, section 6.5):

::

   SBY [build/formal/port_buffer_prove] DONE (PASS, rc=0)
   SBY [build/formal/port_buffer_claim_one] DONE (FAIL, rc=0)
   port_buffer_claim_one: FAIL as required, on line 108
   port_buffer: PROVED by k-induction, the wrong run failed on its own claim

The target also failed, as it must, with the flush left out of the claim
(``port_buffer_prove: not proved``). The same claim holds on the frozen
window control, so the proof does not separate the two.

2 Release 1.0 rebuilt
=====================

The closed databases are not in the tree, so the build folder began empty
on a new machine: Debian 13.6, an Intel Xeon at 2.00 GHz (family 6, model
85) with 15 cores and 47 GB, OpenROAD 26Q2 (``openroad.bin`` md5
ea1e7aa1c70fe015734c02e6ba753ac9, the same binary as r18's), Yosys
0.69+post and signoff 1.6d. At commit fc22e14:

::

   make coburg_me-final THREADS=14

Every OpenROAD stage ran at 14 threads; synthesis and the GDS stream run on
one. r18 ran the same command with the same binary on an AMD EPYC machine
and did not come out as release 1.0.

The tile came out as release 1.0's. Its final netlist, LEF and three
Liberty views are the same files as r17's (``md5sum``; r17 recorded the
same sums, and r16, release 1.0, was byte for byte equal to r13t):

::

   156d9b3b2b9fd9cbc59ccafa84e82eef  build/me_tile/final.v
   7f03b9ca6c68096e94bff4015b0f9cec  build/me_tile/me_tile.lef
   9b68e3e8ad33dad1d1a3ed1c76db5df2  build/me_tile/me_tile_SS.lib
   f81c3c1c5b99249f6291e80fa3e61a5a  build/me_tile/me_tile_TT.lib
   ad42efdd4d288fb321e3e945f3300a39  build/me_tile/me_tile_FF.lib

Its route report reads r13t's figures (setup -72.5 / -643.0 ps and hold
-13.4 ps at SS, hold -3.9 ps at FF; r18 read r15t's -46.2 / -421.7 ps), and
the ECO's second route again ended with 328 markers (r18: 349). The tune
stage's report reads setup +3.2 ps at SS after its swaps and hold +6.7 ps
at FF, release 1.0's figures, and the final report reads setup +5.2 ps at
SS and hold +13.6 ps at SS and +6.7 ps at FF.

The top's synthesis to global route ran on those views. Its global route
report reads release 1.0's figures to the last digit (r16a, the same report
as r15a's):

=======================  ==================  ==================
Global route, final      SS                  FF
=======================  ==================  ==================
setup WNS / TNS, ps      -96.3 / -7,161.6    +118.0 / 0
hold WNS / TNS, ps       -41.7 / -485.8      -72.9 / -11,167.5
=======================  ==================  ==================

The stage times, against r18's at the same thread count on the AMD
machine:

================  ==========  ==========
Stage             r20, s      r18, s
================  ==========  ==========
tile synthesis    305         about 180
tile global       332         302
place
tile place        57          46
tile stitch       41          37
tile tree         249         212
tile global       237         158
route
tile detailed     3,318       1,824
route
tile ECO          5,805       2,772
tile tune         315         151
tile final        158         118
tile GDS          18          n/a
top synthesis     63          27
top global place  1,116       747
top place         187         183
top stitch        65          45
top tree          703         505
top global route  1,382       1,010
================  ==========  ==========

The top's detailed route started at 04:40 UTC; release 1.0's took about
11,120 s at 11 threads. Its first pass ended with 33,361 markers, as
release 1.0's did, in 30 minutes (peak 20.0 GB), and its second and third
with 11,684 and 9,139. The route ended after eight passes with 3,460
markers, release 1.0's count, and the build folder was lost with its
machine before the final stage's figures were read, so the top's final
database, its figures and the mend ECO are not recorded here.

