.. ===========================================================================
.. verification.rst : reference model, vectors and testbench
.. ===========================================================================

================================
Coburg-ME verification
================================

1 Model and vectors
===================

The reference model in ``model/`` implements the function of the
specification (section 2) and the ordering rules of the interface document.
Its generator writes one set of vector files per bench run into
``tests/cases``. The bench drives the streams with its own timing and checks
every result word and register read against them. Expected results are never
typed into the bench.

2 Vector files
==============

Every file is read with ``$readmemh``. A file starts with a ``//`` comment
line that names its generator, then holds one record per line. A run named
RUN has three files.

=================  ===========  ================================================
File               Record bits  Content
=================  ===========  ================================================
RUN.ctl.hex        272          job beats, APB accesses, resets and controls
RUN.ref.hex        272          reference beats, sync points and markers
RUN.res.hex        72           expected result words and segment markers
=================  ===========  ================================================

A 272-bit record is {op[7:0], arg[7:0], data[255:0]}. A 72-bit record is
{op[7:0], data[63:0]}. Every file ends with a record of op 0xFF.

2.1 Control stream
------------------

The bench takes the control records in order. The ops are given below.

=====  ====================================================================
Op     Action
=====  ====================================================================
0x01   job beat: job_first = arg[0], job_data = data[127:0]
0x02   APB write of data[31:0] to paddr = data[43:32], expected PSLVERR in
       arg[0]. The bench first waits until every earlier job beat has been
       accepted, then starts the write. It waits for the write to complete
       before the next descriptor or APB op, but goes on with the source
       beats of a job whose descriptor came before the write, because a
       held write can land only after that job.
0x03   APB read of paddr = data[43:32], expected PRDATA in data[31:0] and
       PSLVERR in arg[0]. The bench first waits until every earlier job beat
       has been accepted and every earlier expected result has arrived.
0x04   wait until the reference stream has passed sync point arg
0x05   end of segment by reset: arg 0 rst_n, 1 presetn, 2 both. The reset is
       asserted data[15:0] clk cycles after the previous op completes, for
       data[31:16] pclk periods (at least the minimum length). The bench
       stops the streams of the segment where they stand, then goes on.
       With res_ready held, data[39:32] gives the results that wait in the
       result queue as rst_n falls and data[47:40] the jobs behind them in
       the intake, as the model counts them (section 3.3). Both are 0
       otherwise.
0x06   res_ready held at 0 (arg = 1), or back to its random pattern (arg = 0).
       A reset ends the hold, and one with rst_n ends it only once the clk
       domain is in reset. A hold that ends with five jobs outstanding is
       kept 1,700 cycles longer (section 3.5).
0x07   APB write of data[31:0] to data[43:32] that presetn cancels: the bench
       starts the write, asserts presetn for data[63:48] pclk periods after
       data[47:44] pclk cycles, and expects no effect
0xFF   end
=====  ====================================================================

2.2 Reference stream
--------------------

The reference driver runs beside the control stream with the ops below.

=====  ====================================================================
Op     Action
=====  ====================================================================
0x01   reference beat: ref_first = arg[0], ref_data = data[255:0]. With
       arg[1] = 1 the beat is offered in the cycle after the previous
       transfer, with no gap.
0x02   sync point arg: the control stream may wait for it
0x03   wait until the control stream has completed data[7:0] writes of 1 to
       CTRL.FLUSH in all
0x04   segment marker: the records that follow belong to the segment after
       reset number arg (resets are numbered from 1 in control stream
       order). The driver waits here until that reset has occurred, and at
       that reset it skips to here.
0xFF   end
=====  ====================================================================

2.3 Expected results
--------------------

Results are checked in order. At a reset that ends a segment, the results of
the segment that arrived before the clk domain entered reset (section 3.1)
must match the leading expected records, and the rest of the segment's
records (up to the next 0x04 marker) are dropped.

=====  ====================================================================
Op     Meaning
=====  ====================================================================
0x01   expected res_data = data[63:0]
0x04   segment marker for reset number data[7:0]
0xFF   end
=====  ====================================================================

2.4 Tile bus stream
-------------------

The short four-state simulation (section 7.1) drives one tile directly from
the run fourstate_tile, which has two files. The generator builds them from
the model's own C0, C1 and row beats for one two-batch job, with row 0 of each
batch 8 cycles or more after its C1 and rows every ROW_CYCLES cycles as the
interface document gives them (section 6.2).

=======================  ===========  ==========================================
File                     Record bits  Content
=======================  ===========  ==========================================
fourstate_tile.bus.hex   536          one record a clk cycle
fourstate_tile.res.hex   72           expected result of tile 5 per batch
=======================  ===========  ==========================================

A bus record is {op[7:0], kind[7:0], row[7:0], data[511:0]}. Op 0x01 drives
a beat with ``bus_kind`` = kind[1:0], ``bus_row`` = row[4:0] and ``bus_data``
= data, op 0x00 is a cycle with ``bus_valid`` at 0, and op 0xFF ends the
stream. An expected result is {0x01, data[63:0]} with the scored flag in
bit 31, the cost in bits [30:15] and the SATD in bits [14:0]. Cost and SATD
are compared only for a scored result. Tile 5 is scored in the first batch
and not in the second, whose candidate 13 lies one pixel left of column 0 in
reference 0.

3 Bench runs
============

The bench has eleven runs, listed in the specification (section 7). The
frozen top of release 1.0 is judged by the first nine. The reference port
mend (section 3.6) is a patch to a copy of the RTL and the bench, so the
last two runs and the monitor rule of section 3.6 run only in the mended
configurations (``coburg_me-mend`` and the recovery configuration), on the
patched RTL and on their netlists. The window_edges run holds a job at td1 = 3 td0 whose row spread exceeds 19, so
the batch stops at 32 rows and its lowest loaded footprints are not scored.
The bench's sources hold valid and the beat until it is accepted, and the
interface monitor flags a change before then, so no run lowers valid or
changes a beat before acceptance, which the interface document allows
(section 1.2).

The two_batch run ends with 24 one-batch jobs of 16 rows that follow each
other at once. Odd candidates reach the last batch row in reference 0 and
even candidates in reference 1, and each job's source equals the prediction
of one candidate, so that the winner has SATD 0. The vertical phase of every
footprint alternates between 8 and 0 (1/16 pel) from job to job. A tile loads
its vertical filter controls for the next batch three cycles after that
batch's row 0, while the last row of the batch before is still in the
filter, so a control that loads early corrupts the last output row of the
earlier batch. Every candidate therefore wins once before a change from 8 to
0 and once before a change from 0 to 8. The generator checks both, and that
each winner reaches the last row.

A last job at td0 = 12 and td1 = 2 follows them. Its vector lies two
below a rounding point of the scaler, so that an error of one in the
distance scale moves MVD1 (section 5.2).

Register programming dominates the simulated time, because every APB access
takes several pclk periods. Pattern entries that already hold their value are
therefore not written again, and runs whose rate classes stay low write 4 or 8
rate entries instead of 16. The jobs and checks of every run are unchanged.

3.1 Ports at reset
------------------

The interface monitor samples the ports at every rising edge of their own
clock and takes the value that each port held in the cycle before that edge,
as a receiving flop does. The clk domain is in reset from the third rising
edge of ``clk`` after ``rst_n`` falls until the third rising edge after it
rises (interface document, section 5.2). The monitor models this with three
flops on ``rst_n``, so the samples in reset are those from the fourth rising
edge after the fall up to and including the third rising edge after the rise.
The pclk domain keeps its model of two flops (interface document, section
5.3).

The bench's own reset steps wait on the same model. Once the clk domain is in
reset, the bench drops the expected results of the segment that the reset
cuts, forgets the jobs in flight and clears its copy of the registers. Only
then does it start the APB accesses that must end with PSLVERR = 1, and it
starts none of them later than six pclk periods before ``rst_n`` rises. The
first access after the reset starts in the first pclk cycle after the domain
has left it.

The checks below apply at the power-up reset and at every reset that
asserts ``rst_n``. Each of them fails the run, and the verdict line names the
first failure.

==============  ==============================================================
Check           Rule
==============  ==============================================================
in reset        ``ref_ready``, ``job_ready`` and ``res_valid`` are 0 at every
                sample in reset
ready again     ``ref_ready`` and ``job_ready`` are each 1 at one of the first
                two samples after the domain leaves reset, that is by the fifth
                rising edge after ``rst_n`` rises
resets judged   the monitor has judged one reset of the clk domain more than
                the bench asserted ``rst_n`` (the power-up reset)
==============  ==============================================================

The bound of two cycles follows from the specification (section 3.2). The
flops that drive the ready outputs take their reset from the synchroniser's
output, one cycle ahead of the logic behind them. They can therefore load from
the cleared state at the third rising edge after ``rst_n`` rises, and at the
latest from the first cycle of running logic at the fourth. Nothing else may
hold either ready at 0 then, because the reset empties the intake, the result
queue and every strip and drops any held register write (interface document,
sections 3.2, 4.1 and 4.2). The bench offers no beat until the first access
after the reset has completed.

3.2 Damaged design
------------------

Each check of section 3.1 that the design can break was shown to fail on a
damaged copy of the RTL, built outside the repository with the bench of
section 3.1. Plusargs switched each damage on alone, so that one build served
them all. With every damage off, the runs reset_clk, reset_apb, reset_both and
framing passed on that copy. The failing runs printed the verdicts below.

=============================================  ==========  ==================================================
Damage                                         Run         Verdict line
=============================================  ==========  ==================================================
``ref_ready`` flop cleared by the register     reset_both  BENCH FAIL interface rule at 2404.331 ns:
after the synchroniser, so that it stays 1                 ref_ready is 1 while the clk domain is in reset
one cycle longer into reset                                (interface rule violations: 5)
``job_ready`` flop cleared by the register     reset_clk   BENCH FAIL interface rule at 2154.257 ns:
after the synchroniser                                     job_ready is 1 while the clk domain is in reset
                                                           (interface rule violations: 2)
``ref_ready`` flop released by the first       reset_clk   BENCH FAIL interface rule at 119.985 ns:
synchroniser stage, so that it rises one                   ref_ready is 1 while the clk domain is in reset
cycle before the domain leaves reset                       (interface rule violations: 3)
``res_valid`` flop set to 1 by its reset       reset_clk   BENCH FAIL interface rule at 38.311 ns:
                                                           res_valid is 1 while the clk domain is in reset
                                                           (interface rule violations: 195)
``job_ready`` held at 0 for one more cycle     reset_clk   BENCH FAIL interface rule at 121.669 ns:
after reset, so that it rises at the third                 job_ready is still 0 2 clk cycles after the clk
sample after the domain leaves it                          domain left reset (interface rule violations: 3)
``ref_ready`` never released from reset        reset_clk   BENCH FAIL interface rule at 121.669 ns:
                                                           ref_ready is still 0 2 clk cycles after the clk
                                                           domain left reset (interface rule violations: 1)
=============================================  ==========  ==================================================

The first damage passed reset_clk, because the strip under the write pointer
was full at both of the resets that the run then had, so that the correct
``ref_ready`` was 0 there as well. It raised ``ref_ready`` at the second
sample after the domain left reset, which the bound allows. The same damage on
the ``res_valid`` flop passed reset_clk, reset_both and framing, and a
``res_valid`` flop without any reset passed reset_clk. At that time no run
asserted ``rst_n`` while a result waited on the result interface, and the
simulator started every register at 0 in these runs, so neither damage showed
at the port. Both now fail reset_clk (section 3.3). The resets-judged check
was not shown failing, because it guards the bench itself and no change to
the design can make it fail.

3.3 Results held at a reset
---------------------------

The run reset_clk ends its third and fourth segments with ``rst_n`` while
``res_ready`` is held at 0. Each of these segments programs the registers,
fills two strips and sends two jobs, then reads STATUS, which waits for every
result, so the result queue is empty when the hold starts. One job follows
under the hold in the third segment. Five follow in the fourth, so four
results fill the queue and the fifth job waits in the intake (interface
document, section 4.2). ``rst_n`` falls 400 clk cycles after the last job
beat has been accepted, which leaves every job that can start time to finish.
The hold lasts until the clk domain is in reset. ``res_ready`` then returns to
its random pattern, so a result offered during the reset or after it is taken
at once. The segment after each of these resets programs the registers, fills
strips and sends new jobs, whose results are compared with the model as in
every other run.

The checks below are added to those of section 3.1. Each of them fails the
run.

==============  ==============================================================
Check           Rule
==============  ==============================================================
held            as ``rst_n`` falls, ``res_valid`` is 1 and the bench owes
                exactly the results that the vectors give as waiting and in
                the intake
cut results     no result of a job accepted before a reset arrives after it.
                The bench keeps every expected result that a reset dropped and
                names the reset when a later result matches one of them
                instead of its own expected record
full queue      as ``rst_n`` falls with a job in the intake, the monitor is
                judging five outstanding jobs (section 3.5)
==============  ==============================================================

The generator requires every result word of reset_clk to be distinct, so
that a result from before a reset cannot pass as a later one. The number of
results that wait cannot be seen at the ports and rests on the model and the
delay. In the fourth segment no beat follows the fifth job, so ``job_ready``
must stay 1 until the clk domain is in reset (interface document, section
4.2), and the monitor checks this at every sample.

Each check was shown to fail on a damaged copy of the RTL, built outside the
repository with plusargs that switched each damage of the result queue on
alone. With every damage off, reset_clk passed on that copy. With each damage
on, the current bench passed reset_clk with its earlier vectors, which have
no held segment, and failed it with the current vectors as below.

=============================================  =================================================
Damage                                         Verdict line of reset_clk
=============================================  =================================================
``res_valid`` flop without any reset           BENCH FAIL interface rule at 6430.775 ns:
                                               res_valid is 1 while the clk domain is in reset
                                               (interface rule violations: 7)
``res_valid`` flop cleared by the register     BENCH FAIL interface rule at 6430.775 ns:
after the synchroniser                         res_valid is 1 while the clk domain is in reset
                                               (interface rule violations: 2)
count of waiting entries kept through every    BENCH FAIL result 16 (tag 10 status 0 index 2
reset after power-up, so that the queue        mvd0 (14, 36) satd 9061 cost 9061) belongs to a
keeps its contents                             job accepted before reset 4 and arrived after it
credit counter kept through a reset after      BENCH FAIL watchdog: no progress for 10000 clk
power-up while it is 0, that is with the       cycles while waiting for control record 258:
queue full                                     job_ready (16 results in, result record 32 next)
``res_valid`` raised only in a cycle with      BENCH FAIL reset 3: res_valid is 0 as rst_n falls
``res_ready`` at 1                             with 1 results owed
=============================================  =================================================

The queue that kept its contents delivered the same word four times after
reset 4, because its entries shifted towards the output during the reset.
With the credit counter at 0, the first job after reset 4 never started, and
the bench stalled on the first source beat of the second job. That is how a
design fails that takes no new job after such a reset.

3.4 Run times
-------------

All nine runs passed in the bench item of run signoff_bench (signoff 1.6d,
RTL of commit 954f522 with the bench and vectors of section 3.3, output
folder ``build/signoff_bench``). Each run judged the power-up reset and every
reset with ``rst_n`` (20 in all), and both ready outputs were 1 at the first
sample after each of them. The wall times below are those that each run
printed, on a machine busy with other jobs. signoff reported 29.2 s of RTL
simulation and gave no warning of the 40 s limit.

==============  ===========  =========  =================  ===========
Run             Simulated    Wall time  clk domain resets  Results cut
==============  ===========  =========  =================  ===========
workload        6 us         2.3 s      1                  0
two_batch       10 us        4.1 s      1                  0
window_edges    9 us         3.7 s      1                  0
backpressure    6 us         2.5 s      1                  0
params_flush    7 us         3.0 s      1                  0
reset_clk       11 us        4.7 s      5                  12
reset_apb       5 us         2.0 s      1                  0
reset_both      10 us        4.4 s      7                  11
framing         6 us         2.4 s      2                  0
total           70 us        29.2 s     20                 23
==============  ===========  =========  =================  ===========

Of the 12 results that resets cut in reset_clk, 5 waited in the result queue
at resets 3 and 4, and none of the 23 arrived after its reset. The times of
the current bench, with the checks of section 3.5, are given there.

3.5 Job port behind a full queue
--------------------------------

The interface monitor also applies the rules for ``job_ready`` behind a full
result queue (interface document, section 4.2). It frames whole jobs as the
intake does, with a descriptor and four source beats, and counts the results
taken, so it knows in every cycle how many jobs are outstanding. It reads
only the ports, so the checks run unchanged on a netlist. In the table below,
cycle n is the cycle in which the port accepts the beat after the fifth
outstanding job, and cycle r is the first cycle from n on in which a result
is taken. Each check fails the run.

==============  ==============================================================
Check           Rule
==============  ==============================================================
fifth job       while five jobs are outstanding and no beat has followed the
                fifth, ``job_ready`` is 1
one more beat   ``job_ready`` is 0 from cycle n + 1 up to and including cycle
                r + 1
latest return   ``job_ready`` is 1 again at the latest in the cycle in which
                the fourth result from cycle n on is taken
exact return    if no result was taken in the 1,500 cycles from cycle n,
                ``job_ready`` is 1 in cycle r + 2
still ports     after 1,500 cycles without a beat on the job, reference or
                result interface, ``job_ready`` is 0 only from cycle n + 1 to
                its return
kept hold       a run in which the bench kept a hold (below) has judged at
                least one exact return
==============  ==============================================================

A write of LAMBDA, RATE or PATTERN, or of 1 to CTRL, lowers ``job_ready`` by
its own rule (interface document, section 3.2). The monitor therefore judges
no ``job_ready`` of 1 and no return while such a write is under way on APB
and for 8 clk cycles after it, and the count of still cycles starts again.
The 8 cycles cover a write that ``presetn`` cancels, which the clk domain
sees through two synchroniser stages.

The exact return and the still ports assume that the engine finishes every
job that it can start within 1,500 cycles, the settling time. Four jobs of two batches of 32
rows take 1,024 cycles of rows at a filter width of 2, which leaves 476
cycles for candidate generation and for the tiles and the cost compare
behind the last row. A job that waits longer for a strip makes these checks
fail, not pass.

The vectors of backpressure end their second and fifth holds of ``res_ready``
with five jobs outstanding. The bench keeps each of these holds for 1,700
more cycles before ``res_ready`` returns to its random pattern, 200 more
than the settling time, so that the next descriptor can arrive first. After
the second hold the next burst's descriptor is accepted at once and the
return is judged exactly. The fifth hold is followed by a STATUS read, which
offers no beat.

All nine runs passed in the bench item of run bench_jr2 (signoff 1.6d, RTL of
commit edbf771 with the bench of this section, output folder
``build/bench_jr2``). The bench item took 450 s with two jobs, most of it
building the simulation, and signoff printed no warning of its 40 s limit.
The table below gives what each run judged and the wall time that it
printed, on a machine busy with other jobs.

==============  ===========  ===============  =========  ===========  =========
Run             Simulated    Five jobs        Held jobs  Exact        Wall time
                             outstanding      returned   returns
==============  ===========  ===============  =========  ===========  =========
workload        6 us         60               59         0            2.6 s
two_batch       10 us        20               19         0            4.4 s
window_edges    9 us         23               22         0            4.1 s
backpressure    9 us         7                3          1            4.8 s
params_flush    7 us         0                0          0            3.5 s
reset_clk       11 us        3                1          0            6.0 s
reset_apb       5 us         0                0          0            3.5 s
reset_both      10 us        1                0          0            5.4 s
framing         6 us         0                0          0            3.4 s
total           73 us        114              104        1            37.7 s
==============  ===========  ===============  =========  ===========  =========

Five jobs are outstanding often with ``res_ready`` at 1, because a job keeps
its queue entry while it is scored. In workload every result is taken at
once, yet the intake waited behind the queue 60 times. The exact return in
backpressure came 2 cycles after the first result was taken (4,576.691 ns).
The kept holds lengthen backpressure from 6 to 9 us of simulated time.

The checks were shown to fail on a damaged copy of the RTL, built outside the
repository with this bench. Plusargs switched each damage on alone, so that
one build served them all, and with every damage off the nine runs passed on
that copy. The build took 7 min 14 s, and each failing run printed the
verdict below in the wall time given.

=============================================  ==============  =================================================
Damage                                         Run, time       Verdict line
=============================================  ==============  =================================================
``job_ready`` held at 1 for one more cycle     backpressure,   BENCH FAIL interface rule at 2450.641 ns:
after the beat behind five outstanding jobs    4.9 s           job_ready is 1 in cycle n + 1, where cycle n
                                                               took a beat behind 5 outstanding jobs, with no
                                                               result taken since (interface rule violations: 2)
the same                                       workload,       BENCH FAIL interface rule at 1736.625 ns:
                                               5.7 s           job_ready is 1 in cycle n + 1, where cycle n
                                                               took a beat behind 5 outstanding jobs, with no
                                                               result taken since (interface rule violations: 2)
queue credits starting at 3, so that           backpressure,   BENCH FAIL interface rule at 4341.773 ns:
``job_ready`` falls one job early              5.6 s           job_ready is 0 after 1500 cycles without a beat
                                                               on any interface, with 4 jobs outstanding
                                                               (interface rule violations: 1)
the same                                       reset_clk,      BENCH FAIL interface rule at 9290.207 ns:
                                               10.2 s          job_ready is 0 after 1500 cycles without a beat
                                                               on any interface, with 4 jobs outstanding
                                                               (interface rule violations: 1)
``job_ready`` held at 0 for one more cycle     backpressure,   BENCH FAIL interface rule at 4576.691 ns:
after a job held behind the queue starts       3.8 s           job_ready is still 0 in the second cycle after a
                                                               result was taken behind a full queue that had
                                                               been still for 1700 cycles (interface rule
                                                               violations: 1)
once the queue has no credit free, no job      workload,       BENCH FAIL interface rule at 1921.023 ns:
starts until all four credits have returned    3.8 s           job_ready is still 0 as the last of the four
                                                               results ahead of the held job is taken
                                                               (interface rule violations: 15)
the same                                       backpressure,   BENCH FAIL interface rule at 2633.355 ns:
                                               5.5 s           job_ready is still 0 as the last of the four
                                                               results ahead of the held job is taken
                                                               (interface rule violations: 2)
=============================================  ==============  =================================================

With ``job_ready`` held at 1, the port took a second beat that overwrote
the first, so later results differed from the model (from result 9 in
backpressure), and backpressure then stopped on the watchdog. With three
credits the control stream waited for ``job_ready``, and both runs stopped on
the watchdog. The damage that returns one cycle late meets the latest return
and every other check but the exact return, and backpressure also failed its
kept-hold check, as a second error. The damage that waits for all four
credits also failed the exact return and the kept-hold check in backpressure,
and the batch time of workload (83.5 cycles against 64).

The full-queue check of section 3.3 guards the bench itself, as the
resets-judged check does, and was not shown failing. The damages were made
in ``job_intake`` and ``result_queue`` only, and each acts only behind a
queue without a free credit, except the three credits, so that normal flow
control in the intake stays as built.

3.6 Reference port with every strip full
----------------------------------------

The rule and the two runs of sections 3.6 and 3.7 come with the mend of the
window control in ``eco/reference_port_mend.patch``. On the frozen RTL every
run of the bench breaks the full-window rule, and full_flush and
strip_restart also end with results that differ from the model.

The interface monitor also applies the rule that ``ref_ready`` is 0 while
the strip under the write pointer is full (interface document, section 4.1).
It counts strips from the beats accepted, framed as the interface document
gives it (section 4.3), so a strip counts as full from the cycle after its
beat 127 is accepted. Every job with the release flag counts as one freed
strip once its last beat is accepted, so the count of full strips is a lower
bound, and the monitor never checks that ``ref_ready`` returns to 1 after a
release. It reads only the ports. The checks are given below, and
each fails the run.

=============  ===============================================================
Check          Rule
=============  ===============================================================
full window    while all four strips are full by this count, ``ref_ready`` is
               0, from the cycle after beat 127 of the last free strip is
               accepted
offered beat   in full_flush, a beat was offered in that first cycle at least
               twice
=============  ===============================================================

The ports do not show the cycle in which a FLUSH lands, only that
``ref_ready`` is 0 in it (interface document, section 3.2). From the cycle in
which a write of 1 to CTRL.FLUSH is seen on APB until PREADY completes it,
the monitor therefore keeps two counts: the count without the FLUSH, and the
count restarted at the latest cycle with ``ref_ready`` at 0, which gives the
fewest strips of all cycles in which the FLUSH can have landed. A window is
judged full only when both counts are full. After a write completed without
PSLVERR the restarted count is kept. A FLUSH that ``presetn`` cancels may
have landed or not, so nothing is judged after it until the next reset of the
clk domain. In reset_apb that leaves the part after the cancelled FLUSH
unjudged.

The run full_flush programs the registers and sends four strips, then beat 0
of a fifth strip with arg[1] = 1, so that it is offered in the cycle after
the window fills. Two jobs read the full window, and a FLUSH follows while
that beat is still offered. The beat then starts strip 0 of the new window.
Three more strips fill it, beat 0 of the next strip is again offered at
once, and no job is sent until every strip is full. Four jobs read strip 0,
the last with the release flag, and four more read all four strips,
including the one filled after the release. A port that takes the beat
offered after the window fills loses it at the FLUSH and drops the rest of
its strip, which shifts the window by one strip, so the results after the
FLUSH differ from the model.

3.7 Restarted strips
--------------------

The run strip_restart sends strip 0 as beat 0 with every pixel 0, 39 random
beats, and then a restart beat with ``ref_first`` = 1 and every pixel 255,
followed by the 127 beats of the restarted strip. Strip 1 restarts the same
way after 80 beats, where the count has passed into window 1. Each restart
beat is beat 0 of its strip (interface document, section 4.3), so row 0 of
window 0 holds 255 in both strips. Every PATTERN entry is 0, and nine jobs
in each strip with p0 = (x, 2) for x from 2 to 10, centre MVD0 (0, 1) and
td0 = td1 = 1 place every footprint of reference 0 on row 0 at vertical
phase 2. Each source equals the model's prediction, so every job returns
SATD 0. The generator checks that the first beat 0, if left in row 0, would
change the SATD of every job. Both STATUS reads must count two reference
framing errors.

4 Coverage
==========

The coverage item of run coverage_r1 (signoff 1.6d, RTL of commit 077a2c9
with the vectors of section 3, output folder ``build/signoff/coverage_r1``)
passed with the figures below. Its list of points not reached is empty. The
item leaves out 7 points in constant functions or in code that constants
switch off, and no point is excluded by the configuration.

==========  ================  ==========  ==========
Measure     Covered           Percent     Bar
==========  ================  ==========  ==========
lines       1211 of 1211      100.0       90
branches    437 of 437        100.0       90
==========  ================  ==========  ==========

The run took 36 minutes with two jobs (bench item 1,461 s, coverage item
2,132 s) and at most 9.4 GB of memory. Its bench item reported the nine runs
at 45 s in all, over the 40 s at which signoff warns that gate simulation and
mutants slow down, on a machine busy with other jobs.

The top's sign-off run of release 1.0 (run r16a, signoff 1.6d, the RTL and
bench of commit bdd26b1) gave the same result on the RTL of that time: 1,227
of 1,227 lines and 449 of 449 branches, with the same 7 points left out. On
the patched RTL and bench of the reference port mend (run r20, ``signoff run
signoff/coburg_me.mend.toml --only lock,design,bench,coverage,mutants``,
the patch of commit 6aff7ae) the top covers 1,242 of 1,242 lines and 473 of
473 branches, and the tile (CI's step ``bench_tile`` at commit e55f930) 464
of 464 lines and 155 of 155 branches.

5 Mutants
=========

5.1 Draw of the top
-------------------

The mutant item of run mutants_r1 (signoff 1.6d, RTL of commit 077a2c9,
output folder ``build/signoff/mutants_r1``) passed. Its figures are given
below.

==========  ==========================  ========  =========
Draw        Caught                      Percent   Bar
==========  ==========================  ========  =========
all         29 of 30 (1 set aside)      96.7      85
control     18 of 20                    90.0      70
==========  ==========================  ========  =========

The three survivors, and the one that the current vectors catch, are listed
below with their outcome. The numbers are those of run mutants_r1.

==========================================  ==================================
Mutant                                      Outcome
==========================================  ==================================
104: load of the slot 9 negate control of   caught by two_batch (result 24,
the vertical filter inverted (tile 1,       winner 1 with SATD 222 in place
reference 0, ``filter_coefficients.sv``     of 0). With the earlier vectors
line 126)                                   it survived, because tile 1 only
                                            won jobs at phase 0 followed by
                                            phase 8, where the early control
                                            adds a lone -1 that the rounding
                                            hides
94: promote inverted for the active         equivalent, proved in two steps
vertical phase copy (tile 3, reference 0,   (section 6.1). The bench cannot
``tile_scaler.sv`` line 88)                 catch it
15: quotient bit 5 stuck at 0 in the        equivalent, proved for every
``magnitude < 64`` step select of the MVD1  18-bit magnitude (section 6.2),
snap (tile 6, x, ``me_pkg.sv`` line 34)     because bit 5 never decides
                                            ``< 64``
107: ``row >= offset_y`` stuck at 1 in the  differs only at an offset of 20
window select (tile 2, reference 1,         or more, and candidate_gen
``window_select.sv`` line 34)               scores no candidate at such an
                                            offset. Every step of the
                                            argument, 1 to 7h, is checked
                                            by machine (section 6.3)
==========================================  ==================================

``make prove-survivors`` holds the proofs of mutants 15 and 107, except
step 7h of mutant 107, which ``make prove-batch-refill`` holds. The mutant
descriptions above are the notes of the mutant item of run mutants_r1.
``make prove-promote`` and ``make prove-survivors`` pass on the RTL in
``rtl/`` (both run at commit f3cbf26).

The patched RTL of the reference port mend holds more expressions in the
window control, so its draw is numbered differently. Its mutant item in run
r20 caught 29 of 30 (1 set aside) and 18 of 20. The survivors are listed
below with the numbers of that draw.

==========================================  ==================================
Mutant                                      Outcome
==========================================  ==================================
15: quotient bit 5 stuck at 0 in the        equivalent, the mutant 15 of the
``magnitude < 64`` step select (tile 6, x,  table above (section 6.2)
``me_pkg.sv`` line 34)
97: promote inverted for the active         equivalent, the mutant 94 of the
vertical phase copy (tile 3, reference 0,   table above (section 6.1)
``tile_scaler.sv`` line 88)
104: ``accept`` stuck at 1 in the clock     equivalent, proved by k-induction
enable of entry 0 of the reference port     on the patched window control
buffer (``window_ctrl.sv`` line 91 of the   (section 6.5)
patched copy)
==========================================  ==================================

The same mutant binary of run mutants_r1 was run by hand on two_batch with
the vectors of commit 077a2c9 and with the current ones. With mutant 104 on,
the earlier vectors pass and the current ones fail at result 24. With no
mutant on, both pass.

5.2 Draw of the tile
--------------------

The tile's own configuration draws 30 mutants of the tile's RTL and runs the
top's bench against each. Its mutant item in run r16 passed with the figures
below.

==========  ==========================  ========  =========
Draw        Caught                      Percent   Bar
==========  ==========================  ========  =========
all         28 of 30 (1 equivalent)     93.3      85
control     20 of 20                    100.0     70
==========  ==========================  ========  =========

Two mutants survived every run of the tile's draw from r13 to r16. Both
lie in stage 2 of ``mvd_scaler``, which forms the distance scale
s = abs(td1) x R[abs(td0)]. Both can change MVD1 at legal inputs, so the
two_batch run now holds a job that catches them. They are listed below.

==========================================  ==================================
Mutant                                      Outcome
==========================================  ==================================
2: bit 0 of ``scale_s2`` inverted at the    caught by two_batch (result 48,
register output (y scaler,                  winner 1 with SATD 691 in place
``mvd_scaler.sv`` line 78)                  of winner 0 with SATD 0)
19: bit 6 of the first two terms of the     caught by two_batch (result 48,
majority of scale rows 0 to 2 stuck at 1    winner 4 with SATD 83 in place
(x scaler, ``mvd_scaler.sv`` line 67)       of winner 0 with SATD 0)
==========================================  ==================================

Mutant 2 changes s by one, and mutant 19 adds 128 to s whenever fewer than
two of the three row bits at bit 6 are 1, because the majority bit enters
the sum shifted by one place. Stage 3 multiplies s by abs(MVD0) and rounds
at 2^13, so the product moves by abs(MVD0) or by 128 abs(MVD0). q changes
only when the exact product lies within that distance of a rounding
point, and a change of one in q then survives snapping only at magnitudes
below 16 or where it crosses a snapping boundary. In the earlier vectors,
297 of the 299 scored jobs had td1/td0 of 1, -1, 2 or -2, and in the model
neither mutant changes the MVD1 of any scored candidate of the nine runs.

The two_batch run now ends with one job at td0 = 12 and td1 = 2, centre
(3, -3). Its candidate 0 has MVD0 (3, -3), and with R[12] = 1365 the product
of each axis is 3 x 2 x 1365 = 8190, two below 2^13, so q and MVD1 are 0. The
values under each mutant are given below.

======  ========  ========  =======  ============
Mutant  Axis      s         Product  MVD1
======  ========  ========  =======  ============
none    x and y   2730      8190     (0, 0)
2       y         2731      8193     (0, -1)
19      x         2858      8574     (1, 0)
======  ========  ========  =======  ============

Only row 1 of stage 2 is non-zero at td1 = 2, so the majority bit of
mutant 19 is always 0 there, and the mutant adds 128 in either of the two
row groups. The job's source equals candidate 0's prediction and LAMBDA is
0, so candidate 0 wins with SATD 0, and a move of MVD1 by one unit in
either axis changes the winner or its SATD. The generator checks that
candidate 0 wins with SATD 0 and MVD1 (0, 0), and that its prediction
differs from those with MVD1 one unit off in either axis.

Each mutant was applied by hand to a copy of the RTL outside the
repository, in a second copy of ``mvd_scaler`` that only the tile's
scalers use, so that the scalers of ``candidate_gen`` stay as designed. A
plusarg selects the mutant at run time. Mutant 19 names bit 6 of a 17-bit
cell, which fits rows 0 to 2 (bits 0 to 16), and it was also run on rows 3
to 5. The copy was built with the bench item's Verilator command and run on
two_batch with the earlier and the current vectors.

==============  ===============  ================================================
Vectors         Mutant           Result
==============  ===============  ================================================
earlier         none             BENCH PASS, 48 results
earlier         2                BENCH PASS
earlier         19, rows 0 to 2  BENCH PASS
earlier         19, rows 3 to 5  BENCH PASS
current         none             BENCH PASS, 49 results
current         2                BENCH FAIL, result 48 mismatch, got index 1
                                 SATD 691, expected index 0 SATD 0
current         19, rows 0 to 2  BENCH FAIL, result 48 mismatch, got index 4
                                 SATD 83, expected index 0 SATD 0
current         19, rows 3 to 5  BENCH FAIL, as for rows 0 to 2
==============  ===============  ================================================

The added job lengthens two_batch from 9.72 us to 9.87 us of simulated
time in the hand runs above. ``make bench`` with the current vectors passed
all nine runs in runs bench_tm1 and bench_tm2 (signoff 1.6d, RTL of commit
486829f, output folder ``build/signoff/coburg_me.bench``, which holds
bench_tm2). signoff reported 44 s and 46 s of RTL simulation in all, over
the 40 s at which it warns, with a place and route job on the same machine.
The eight runs whose vectors did not change took 38.4 s and 39.0 s, against
33.3 s in run bench_jr2 (section 3.5), so the excess comes from the load and
not from the added job. The bench has not been timed on an idle machine
with the current vectors.

The tile's mutant item was then run again with the current vectors in run
tile_mutants_tm1 (signoff 1.6d, RTL of commit 486829f, output folder
``build/signoff/tile_mutants``), in 476 s with two jobs. It drew the same
mutants as run r16 and passed with the figures below. Mutants 2 and 19 were
both caught by two_batch at result 48, with the same results as the hand
runs above.

==========  ==========================  ========  =========
Draw        Caught                      Percent   Bar
==========  ==========================  ========  =========
all         30 of 30 (1 equivalent)     100.0     85
control     20 of 20                    100.0     70
==========  ==========================  ========  =========

6 Proofs of surviving mutants
=============================

6.1 Promote mutant
------------------

Mutant 94 loads the active copy of the vertical phase in every cycle except
the one in which row 0 promotes the context. The copy has exactly one reader,
the coefficient registers of the vertical filter, which load it three cycles
after row 0 and hold their value otherwise. The mutant's copy at that load
equals the pending phase of two cycles after row 0, and the design's copy the
pending phase of row 0's cycle. They differ only if a C1 beat reaches the tile
in the cycle just before row 0, or if two row 0 beats come within three
cycles. ``make prove-promote`` shows that neither happens, in two steps with
SymbiYosys and the solver z3.

==================  ===================================================  ==========
Proof               Claim                                                Method
==================  ===================================================  ==========
promote_tile        in ``me_tile``, a register loaded like the mutant's   k-induction
                    copy equals ``active_phase0_y`` in every cycle in     depth 24
                    which the vertical coefficients load, provided that
                    no row 0 beat comes one cycle after a C1 beat or
                    within three cycles of another row 0 beat
context_lead        ``window_ctrl``, ``ref_buffer`` and ``feeder`` as     k-induction
                    the top connects them send row 0 at least 8 cycles    depth 40
                    after a C1 beat, with a C1 beat since the previous
                    row 0, and each repeater bank repeats the band
                    register one cycle later
==================  ===================================================  ==========

Both proofs start from a reset and leave every other input free, except that
candidate_gen's row count is held to 16 to 32 rows. The kit's clock gate is
replaced by a latch and gate model (``tests/formal/icg_model.sv``), and the
arithmetic blocks of the tile that no asserted signal depends on are black
boxes. The second step proves the rule at the band register's input and the
repeat of that register on every bus, because the rule on the buses alone is
not inductive. Each step also has a cover, and the tile's proof is run once
without its bus rule, where it must find a counterexample.

``make prove-promote`` passed on the RTL of commit 077a2c9 in 6 min 20 s
with at most 0.9 GB of memory, with the results below. A solver step is half
a clk cycle, because the clock gates need both edges.

==========================  =========  ==================================================
Task                        Time       Result
==========================  =========  ==================================================
promote_tile, prove         118 s      PASS, successful proof by k-induction
promote_tile, cover         119 s      PASS, new phase loaded after an earlier one at
                                       step 19
promote_tile, without rule  87 s       FAIL as expected, assertion fails at step 15
context_lead, prove         47 s       PASS, successful proof by k-induction
context_lead, cover         6 s        PASS, context ready 8 cycles after C1 at step 27
==========================  =========  ==================================================

The cover of context_lead stops at the context lead, because a batch starts
only on full strips, and filling one takes 128 reference beats, beyond the
depth that a cover reaches in minutes. Every bench run reaches row 0.

6.2 Step select mutant
----------------------

Mutant 15 ties bit 5 of the quotient to 0 at the input of the
``magnitude < 64`` comparison of ``step_shift`` in ``me_pkg``, where the x
scaler of tile 6 selects the snapping step of MVD1. The comparison is true
exactly when bits 17 to 6 are 0, so bit 5 never decides it. The step select
is a function of the quotient alone, so two copies of it that agree on every
18-bit magnitude make the mutant's scaler equal to the design's in every
cycle.

The proof ``step_select`` builds two copies of the package's step select and
lets Yosys tie the bit in one of them with its ``mutate`` command, on the
comparison cell of line 34 of ``me_pkg.sv``. The copies must agree for every
18-bit magnitude. A second run ties bit 6 instead, which does decide the
comparison, and must find a counterexample.

6.3 Window select mutant
------------------------

Mutant 107 holds ``row >= offset_y`` at 1, so a row beat is picked whenever
(row - offset_y) modulo 32 is 12 or less. The design and the mutant differ
only when row + 32 - offset_y is 12 or less, which needs an offset of 20 or
more. A candidate is scored only when sy - oy <= n - 13 in both references
(specification, section 2.5), and a batch has at most 32 rows, so a scored
candidate has an offset of at most 19. The steps of the argument are listed
below with what covers each.

====  ==================================================  ======================
Step  Claim                                               Covered by
====  ==================================================  ======================
1     the mutant's ``window_select`` equals the           proof window_offset
      design's in every output and every cycle, as long
      as every row beat is picked at an offset of 19 or
      less
2     with offsets up to 20 the two differ                window_offset, run
                                                          limit_20, which must
                                                          fail
3     every candidate in the scored mask of a plan whose  proof scored_offset
      C1 beat is still to be sent has a row offset of at
      most 19 in both references, and such a plan has
      16 to 32 rows
4a    for such a candidate, the offset in reference 1     proof scaled_offset
      that the tile forms from the C1 fields equals the
      offset of step 3, for every function that gives
      MVD1 from MVD0, td0 and td1 five cycles later
4b    every path from an input of ``mvd_scaler`` to       check scaler_stages
      ``mvd1`` passes exactly five registers, each
      loaded in every cycle, so MVD1 is such a function
4c    the tile picks row 0 with the offsets and scored    proof tile_offset
      flag that it forms from the latest C1 beat on its
      bus, and every later row of the batch with the
      copy that row 0 loads
5     C1 leaves only for a plan with candidates whose     proof context_batch
      C1 is still to be sent, every bus carries its
      word unchanged, and each row 0 reaches the buses
      after the C1 of its own batch and before the next
      C1
6a    an unscored result leaves the tile with cost and    proof unscored_result
      SATD of 0
6b    ``result_valid`` and ``result_scored`` do not       check pick_cone
      depend on the pick
7a    row beats on every bus come at least ROW_CYCLES     proof row_spacing
      cycles apart, and row k of a batch comes exactly
      ROW_CYCLES cycles after row k - 1
7b    where the design's ``window_select`` has a chunk,   proof extra_chunks
      the mutant's has the same one, chunk c of a pick
      comes c + 1 cycles after it, and a mutant chunk
      that the design lacks belongs to a pick at a row
      of 0 to offset - 20
7c    the row test of reference 1 reaches only the        check pick_reach
      registers listed in the trace below, and of these
      only eight groups hold a value across cycles
7d    with every average chunk c at 3 - c cycles before   proof column_pass
      column_start or later, the column pass reads the
      store as it stood after the batch's last row, and
      the accumulator takes exactly its eight columns
7e    two vertical filters that take the same chunks      proof window_refill
      hold the same window after 20 chunks
7f    two average units that take the same chunks read    proof buffer_refill
      the same partner from every entry written since
      they started
7g    two SATD units that take the same load and chunks   proof source_refill
      hold the same source copy after the load, and the
      same residual entry for every chunk taken after
      the cycle of the load
7h    a batch with a scored candidate refills the filter  proof batch_refill
      windows, row buffer, source copy and store from
      its own rows before it reads them
====  ==================================================  ======================

Every step is checked by machine under the conditions given with each proof
below.

The proof window_offset starts the two copies of ``window_select`` in the
same state, which is otherwise free, because every register of the module is
an output. Its counterexample with offsets up to 20 is row 0 picked at offset
20.

The proof scored_offset runs ``candidate_gen`` from a reset with every input
free. Its ``candidate_mvd`` and ``mvd_scaler`` are replaced by units with
free outputs (``tests/formal/free_vectors.sv``), so the claim holds for every
vector. The context flag is kept as the feeder keeps it, set once C1 of a
plan with candidates is sent and cleared when the plan is taken, with the
send itself free. For reference 0 the offset is formed from the C1 fields as
the tile forms it (p0_y + MVD0 / 8 - 2 - oy0, low five bits). For reference
1 it is candidate_gen's own row less oy1. The proof also asserts the steps
that k-induction needs: the candidate pipeline from ``feed_index`` to the s
stage holds one run of consecutive indices, every slot written in the batch
lies at or above the running minimum, and the window registers equal that
minimum. A run with a row limit of 18 must fail on that limit, and the
proof's cover reaches a scored candidate at offset 19 in both references.
The row count of 16 to 32 is the one that context_lead assumes (section
6.1).

The proof scaled_offset covers the offset in reference 1. It runs the same
generator and context flag as scored_offset, and takes the steps of
scored_offset as assumptions, because that proof shows them for scaler
outputs that are free in every cycle. Its ``mvd_scaler``
(``tests/formal/point_vectors.sv``) keeps its inputs for five cycles and then
returns a fixed value for one fixed argument and any value for every other.
Argument and value are solver constants, so the claim holds for every
function of the inputs five cycles back. For each candidate of the scored
mask whose C1 fields give that argument, the offset p1_y + MVD1[7:3] - 2 -
oy1 that the tile forms must equal candidate_gen's stored row less oy1. The
proof also asserts that each stage of the stand-in holds the MVD0 of the
candidate in the matching pipeline stage with the job's td0 and td1, that
the s stage and every written slot keep the row p1_y + MVD1[7:3] - 2, and
that all eight slots are written while C1 is still to be sent. A run whose
stand-in returns its value one cycle early leaves out these steps and must
fail on the offset itself, and the cover reaches a scored candidate at the
fixed argument with offset 19.

The induction of scaled_offset had not closed in the earlier runs because
the fixed point was not constant. read_slang keeps the ``anyconst``
attribute of a wire but leaves the wire undriven, and SymbiYosys then gives
an undriven wire a new free value in every step. A slot written for one
point was therefore compared with another, which the induction reported as
two slots with the same MVD0 y and different rows. The stand-ins now take
their constants and free values from ``tests/formal/free_values.v``, which
Yosys reads with ``read_verilog -formal``, and ``make prove-survivors``
checks that the model of every task that uses the point holds its two
``$anyconst`` cells. With a constant point the induction closes at a depth
of 4 steps, and no further step had to be asserted. The earlier cover and
wrong run of scaled_offset used the free point as well, and the results
below replace them.

The stand-in of ``candidate_mvd`` in scaled_offset registers its free value,
as the RTL unit does. With an unregistered free value the value could change
between the two clock edges of a solver cycle, and the generator's delay line
then took another sample than the scaler stand-in, which no hardware does.

The check scaler_stages justifies that stand-in for the RTL scaler. Yosys
reads ``mvd_scaler``, maps its reciprocal table to logic and requires every
register to be a plain rising-edge register on ``clk``, with no enable,
reset or latch. From the register of ``mvd1`` back, it collects the logic in
front of each stage up to the registers of the stage before. The logic in
front of stages 5 to 2 must reach no input port, and the logic in front of
stage 1 must reach input ports and no register. Every path from ``mvd0``,
``td0`` or ``td1`` to ``mvd1`` then holds exactly five registers, so from
the fifth cycle on MVD1 is a function of the inputs five cycles earlier. The
stages hold 1, 2, 3, 3 and 4 register cells, counted from ``mvd1``. A run
that claims 4 stages must fail, and fails because the logic in front of its
last stage still reaches a register. An earlier attempt at this step with
two copies of the scaler, whose inputs agree five cycles back, had not
finished its base case at step 5 after 15 minutes in z3, because the solver
must show two copies of the 13 by 20 bit product equal.

The proof tile_offset runs ``me_tile`` from a reset with every bus input
free, except for the rule that context_lead proves for every bus (section
6.1). Row 0 comes at least 8 cycles after the latest C1 beat, with a C1 beat
since the previous row 0. Its ``mvd_scaler`` is the stand-in of
scaled_offset, its tile index is a solver constant, and the datapath blocks
that no offset depends on are black boxes. At every row 0, ``pending_dy`` of
reference 0 must equal p0_y + MVD0[7:3] - 2 - oy0 formed from the fields of
the latest C1 on the bus, and ``pending_dy`` of reference 1 must equal p1_y +
MVD1[7:3] - 2 - oy1 with the stand-in's value whenever those fields give its
argument. The pending scored flag must equal the tile's own bit of the C1
mask. In the cycles after a row 0, the active copies must hold what row 0
loaded. The proof also asserts the steps that induction needs, which follow
the C1 fields from the bus through the input register and the C1 registers
into each stage of the stand-in. A run that lets row 0 come 6 cycles after
C1 leaves out these steps and must fail on the offset of reference 1, and a
run by hand with 7 cycles passed, so the tile needs 7 cycles and the feeder
gives 8. The cover reaches row 0 at the fixed argument 8 cycles after C1.

The proof context_batch runs ``feeder`` from a reset. Its plan inputs
behave as candidate_gen's plan register, which holds a plan until it is
taken, and the take follows ``window_ctrl``, which takes a plan with
candidates only with ``context_ready`` and issues its row 0 in the cycle of
the take. Both are read from the RTL. The captured rows are free, except
that a row 0 arrives only while the feeder waits for one, which context_lead
proves. Plans with candidates are numbered in the order of their take. The
proof asserts that C1 leaves only while the plan is valid, has candidates
and has no C1 sent, which is the state in which scored_offset and
scaled_offset check the mask and the fields. Every C1 beat on a bus must
carry ``{86'd0, plan_mask, rate, lambda, context_fields}`` of the cycle in
which it left, no plan with candidates may be taken while the row 0 of the
one before has not reached the buses, and every row 0 on a bus must follow a
C1 of the batch taken last. A run that claims the C1 of the next batch for
row 0 must fail on that claim, and the cover reaches row 0 on the buses
after a C1.

The proof unscored_result runs ``cost_calc`` from a reset with every input
free and asserts that a result with ``result_scored`` at 0 has cost and SATD
of 0. A run that claims the same for a scored result must fail.

The check pick_cone reads ``me_tile`` with Yosys, flattens it with the
latch and gate model of the clock gate, and maps its memories to registers,
because the cone of a read port does not reach the writes of its memory. It
collects the input cone of ``result_valid`` and ``result_scored`` through
every input of every cell, clock and enable included, and requires that the
cone holds no cell of the two ``window_select`` copies and neither of their
``hit`` signals. The mutant changes a cell inside
``window_select``, so its flags come from the same logic as the design's.
The same check on ``result_cost`` must fail, and fails on the cells of
``window_select``.

Step 7 follows an extra pick through the tile. The pick loads the pick
registers of reference 1 in ``window_select`` and starts a sequence of
ROW_CYCLES chunks. Each chunk passes the horizontal filter, shifts the
vertical filter window and, for footprint rows 5 to 12, leaves the vertical
filter. The average unit parks it in the row buffer when reference 1 is the
early reference, and averages it with a partner when reference 1 is the late
one. Each average chunk shifts the SATD source copy and the residual, and
the last chunk of a row starts the row's transform, which writes a store row
unless the column pass runs. The check pick_reach lists the registers that
the row test reaches in the flat tile netlist, in the groups below. The
order flag of the average unit, the column sequence of the SATD unit, every
filter coefficient and the result flags are not reached.

==============  =======================================================  =========
Group           Registers                                                State
==============  =======================================================  =========
select          ``pixels``, ``chunk_valid``, ``chunk``,                  held
                ``footprint_row`` of ``window_select``
interp_h        filter stages and tags of ``interp_h``                   none
interp_v        filter stages and tags of ``interp_v``                   none
filter_window   ``window`` of ``interp_v`` and its clock gate            held
row_buffer      the 32 entries of ``compound_avg`` and their gates       held
average         late, partner and average registers                      none
source_copy     ``source_pixels`` and its gate                           held
residual        ``residual`` and its gate                                held
row_control     ``row_ready``, ``row_index``, ``row_valid1`` to 3,       none
                ``row1`` to 3
transform       ``stage1`` to ``stage3``                                 none
store           the 8 store rows and their gates                         held
absolute_sum    ``column_sum``, ``column_carry``                         none
accumulator     ``accumulator``                                          held
result          ``result_cost``, ``result_satd``                         held
==============  =======================================================  =========

A group marked none is loaded in every cycle on the tile clock, so it holds
nothing from one cycle to the next. An extra pick can reach another batch
only through the eight groups that hold state.

The extra picks of a batch come at its rows 0 to 11 (7b), so at least
ROW_CYCLES cycles after the last row of the batch before and ahead of row 0
of the batch after (7a, with the tile's input register repeating the bus one
cycle later, as read from the RTL). The batch that holds them gives an
unscored result (6a and 6b), and the batches on either side are covered as
follows.

For the batch before, let its last row sit in the input register in cycle L.
Its last average chunk leaves the average unit at L + 10 and its last store
row is written at the end of L + 14, both at the latest. Column_start comes
at L + 14, and the tile takes the SATD at L + 27. An extra pick comes at
L + 4 or later, and a chunk c of a pick reaches the SATD unit 7 + c cycles
after it, through the 6 registers from the pick registers to the average
outputs. Up to L + 10 the SATD unit
of the mutant therefore takes the same chunks as the design's, and from
L + 11 each chunk c comes at L + 11 + c or later. The proof column_pass
shows that under this rule the pass reads the store as it stood after the
batch's last row, and the accumulator sums exactly those eight columns. A
row whose last chunk comes with column_start meets the pass and is dropped,
and the wrong run shows that a row one cycle earlier is written into the
store during the pass.

For the batch after, the design and the mutant take the same inputs from
its row 0 on, and 7b shows that the chunks of reference 1 then agree too.
Step 7h gives the order in which the batch refills each group that holds
state, and 7e to 7g show that the refill removes any difference that the
batch before left. The pick registers are loaded in full at each pick. The
filter window takes 20 chunks of the batch before its first vertical result
(7e). Each row buffer entry is written by the early reference before the
late one reads it (7f). The source copy is loaded before the first average
chunk, and the residual of every row is formed after that load (7g). Every
store row is written from the transform of such a residual row before the
pass, and the transform stages hold nothing (7c). The accumulator starts
from 2 at the first column (7d), and the result registers load at the
result strobe.

Step 7h rests on the following stage counts, read from the RTL of
``me_tile`` and its blocks. Reference k of a batch with row 0 in cycle R0
picks footprint row f at R0 + 4 (dy_k + f), since rows come every ROW_CYCLES
cycles (7a) and a scored candidate has dy_k <= n - 13. Chunk c of that pick
enters the filter window at 3 + c cycles after the pick, leaves the vertical
filter at 5 + c and leaves the average unit at 7 + c, and a row starts its
transform at 11 and writes its store row at the end of 14. The batch markers
load the horizontal coefficients at row 0, the vertical coefficients at
R0 + 3, the order flag at R0 + 5 and the source copy at R0 + 7, and
column_start comes 14 cycles after the last row. The batch before has its
last row at R0 - 4 or earlier, so its last chunk enters the window at
R0 + 2, leaves the vertical filter at R0 + 4 and leaves the average unit at
R0 + 6, and its column pass ends at R0 + 18, all at the latest. The first
vertical result of the batch belongs to footprint row 5, after the 20 chunks
of rows 0 to 4. The early reference writes entry (r, c) 4 (dy_late -
dy_early) cycles before the late one reads it, or in the same cycle, where
the read passes the buffer by, and no other chunk of the batch writes that
entry. The first average chunk of the batch comes at R0 + 27 or later and
its first transform at R0 + 31 or later, so no row of the batch meets the
pass of the batch before. With its own last row in cycle L, block row 7
(footprint row 12) is written at the end of L + 14 at the latest, and the
pass reads the store from L + 15 on.

The proof batch_refill covers step 7h on the reference path of the tile,
with the filters removed, the batch markers formed as ``me_tile`` forms
them, and rows in the order of 7a, which the proof takes as an assumption.
The run starts from a reset anywhere in or after an earlier batch. The reset
clears only valid flags and batch markers. A row other than the last sets
these for at most 14 cycles after it arrives, so a run that starts with six
rows of the earlier batch left holds every row that can still reach the
checked batch. The checked batch follows after a gap of any length, with
offsets of at most n - 13 in both references, and one later batch may follow
it. For each event of the checked batch the proof asserts that a vertical
result of reference k follows 20 window chunks of the batch, that a partner
read from the row buffer was written by the batch or passed by, and that an
average chunk follows the batch's source load. In the cycle after
column_start every store row must hold the transform of a residual row made
of chunks taken after the load.

The row buffer and the store are each followed at one entry and one row,
whose numbers are solver constants (``tests/formal/batch_refill_values.v``),
so the claims hold for each of the 32 entries and each of the 8 rows. The
count of cycles since the batch's last row stops at 16, because the claims
compare it with no value above 15. Otherwise the claims are those of the
earlier bounded check of this step, whose run started in the last six rows
of the earlier batch and allowed a gap of at most 32 cycles, so the proof
covers every run of that check.

Induction needs the stage counts above as assertions of their own. The row
sequence gives the cycle of the current batch since its row 0, and in the
checked batch this equals the count since its row 0. From that count and
the batch's offsets follow, in every cycle, the window chunks taken in each
reference, whether the watched entry has been written, the source load, the
chunks in the residual since the load, whether the watched store row holds
the batch's transform, and the order flag of the average unit. Each is
asserted as an equality and proved with the claims, so none of them is
assumed. With them, induction closes at a depth of 30 steps of one cycle
each. At depths of 20 and 25 it failed on the store row. In trials, each
of eight counts (the cycle since row 0 and since the last row, the window
chunks, the watched entry, the source load, the residual chunks, the store
row and the order flag) was put one off, or inverted for the flag, in a
copy of the model, and a bounded run with abc failed on that count each
time, at steps 2 to 62.

Each wrong run breaks one claim and must fail on it. They count average
chunks from 6 cycles after row 0, where the last chunk of the batch before
can still come, claim the window after 21 chunks, leave a partner passed by
in the cycle of its write out of the written entries, and read the store
with column_start, one cycle early, where the last store row can still be
written. The store run needs a whole batch of about 75 steps, so it runs
with the bounded model check of abc (bmc3). In trials, smtbmc with yices
had reached only step 65 of that run after 8 minutes, and abc found its
counterexample at step 75 in 4 min 22 s.

``make prove-batch-refill`` runs the proof and the four wrong runs with
SymbiYosys and the solver yices. It ends with exit 0 only when the proof
reports a successful proof by k-induction and each wrong run fails on the
line of its own claim. The whole sby run is held to 1,800 s by ``timeout``,
and a run stopped there ends the target with an error, because an earlier
run of sby with its own time limit reported its timeout but did not end,
with its solver process left as a zombie.

Before the stage counts were asserted, abc pdr was tried on the model of
the bounded check, with all 32 entries and 8 store rows, and had not
converged after 15 minutes, at frame 77. With one watched entry and row,
pdr proved the source claim alone in 24 s, but had not converged on the
window, row buffer or store claim after about 7 minutes each.

``make prove-batch-refill`` passed on the RTL of commit 8c7d3c1, whose tile
RTL equals that of commit 781a6e3, in 8 min 8 s with at most 63 MB of
memory, beside other jobs on the machine (output folder ``build/formal``,
measured with ``/usr/bin/time -v``), with the results below.

=============================  =========  ============================================
Task                           Time       Result
=============================  =========  ============================================
batch_refill, prove            119 s      PASS, successful proof by k-induction at
                                          depth 30
batch_refill, average_lead_6   3 s        FAIL as required, the source load fails at
                                          step 11
batch_refill, window_21        13 s       FAIL as required, the window fails at
                                          step 26
batch_refill, no_bypass        13 s       FAIL as required, the partner fails at
                                          step 26
batch_refill,                  337 s      FAIL as required, the store row fails at
store_at_column_start                     step 75
=============================  =========  ============================================

The proof was also run by hand with z3 in place of yices on the same RTL,
and gave a successful proof by k-induction at depth 30 in 10 min 53 s. abc
pdr on the same model, with the stage counts asserted, had proved 18 of its
27 assertions after 10 minutes and was stopped.

The target was also run on the same RTL with a bad input for each of its
checks, through a copy of the sby file where needed, and ended with an error
each time: with a time limit of 30 s, with the proof at depth 20, where
induction failed on the store row, with window_21 built as average_lead_6,
where it failed on the source load, and with average_lead_6 built without
its wrong count, where it passed.

The mutant survived the nine bench runs of run mutants_r1, and
window_edges holds unscored candidates more than 19 rows into the batch
window (section 3).

The proof row_spacing runs ``window_ctrl``, ``ref_buffer`` and ``feeder``
as context_lead connects them, from a reset with every input free except the
row count of 16 to 32. On every bus it asserts that a row beat comes at least
ROW_CYCLES cycles after the one before, also across a later reset, and that
row k > 0 comes exactly ROW_CYCLES cycles after row k - 1. Its wrong run
claims ROW_CYCLES + 1 cycles. A batch needs full strips, which take 128
reference beats and lie beyond a bounded run, so the wrong run starts in a
free state with no beat between ``window_ctrl`` and the buses.

The proof extra_chunks builds the design's and the mutant's
``window_select`` as window_offset does, with the same ``mutate`` command,
from one free state with a reset in the first step. The offsets are free, and
row beats come at least ROW_CYCLES cycles apart. Picks are read at the
outputs, since chunk 0 marks the cycle after a pick. The run with row beats
3 cycles apart must fail.

The proof column_pass runs one SATD unit from a free state 3 cycles before
column_start, the first cycle in which a row picked after the batch's last
row can reach it. Column_start comes in cycle 3 and no other, the reset is
held off, and every other input is free, except that an average chunk c
comes in cycle c or later. The
proof holds the store of cycle 4, the first cycle of the pass, and asserts
that the pass reads column k of the held store in cycle 4 + k, that its
transforms reach the absolute sum in cycles 7 to 14 with the first column
marked, and that the accumulator takes a sum in each of cycles 8 to 15 and
starts from its base in cycle 8. The transform and sum stages load in every
cycle (7c), so the accumulator of cycle 16, which the tile takes as the
SATD, depends on the held store alone. All assertions fall within 31 solver
steps of a free start, so the bounded run is a proof. It runs without the
solver's check of the assumptions in each step, which made it take about
3 minutes in place of 8 s. Its cover reaches a row whose last chunk comes with column_start and
meets the pass. The wrong run lets every chunk come one cycle earlier. A
two-copy form that compared the SATD of two units directly had not finished
its last step after 4 minutes in z3.

The proofs window_refill, buffer_refill and source_refill each build two
copies of one block, which take the same inputs, except that the chunk
values of the two copies may differ in cycles without a chunk. Registers
that hold data start free and may differ. Window_refill starts both
``interp_v`` copies with the same tags and asserts that the entries of the
last m chunks agree after m chunks, so all 40 agree after 20. Its filter
arithmetic is a black box. Its wrong run claims the whole window after 19
chunks. It starts from any count and windows that agree as far as the count
says, which the first run proves, because a bounded run to the twentieth
chunk took 11 minutes to find its counterexample in a trial. Buffer_refill starts both ``compound_avg`` copies with
the same order flag and tags, and asserts that every entry written since the
start agrees, and that the late and partner registers agree for every chunk
whose partner was written or passed by. The average and clip load in every
cycle from these registers (7c). Its wrong run claims every partner,
whatever entry it came from. Source_refill starts both ``satd`` copies in
free states and asserts that after a load the source copies agree, and that
every residual entry formed after the cycle of the load agrees. A chunk
taken in the cycle of the load still uses the old copy, and the wrong run
counts it as one after the load.

The check pick_reach reads ``me_tile`` as pick_cone does, folds the enables
of the mapped memories with ``opt -fast`` and ``opt_dff``, and selects the
forward reach of the row test of reference 1, through every input of every
cell. It requires every register and clock gate latch of the reach to lie in
one of the groups of the trace, and every group to be reached. A register is
taken to hold nothing when it is a plain register on ``clk`` without enable,
and each group must hold state or not as the trace says. The wrong run
leaves out the store and must fail on the registers outside the groups.

``make prove-survivors`` passed on the RTL of commit 954f522 in 15 min 5 s
with at most 1.31 GB of memory (output folder ``build/formal``), with the
results below for the proofs and checks of this section. A step of
scored_offset, scaled_offset, tile_offset and context_batch is half a clk
cycle, because their clock gates need both edges. In the other proofs a step
is one cycle.

===========================  =========  ==============================================
Task                         Time       Result
===========================  =========  ==============================================
window_offset, prove         under 1 s  PASS, successful proof by k-induction
window_offset, cover         under 1 s  PASS, row 31 picked at offset 19 at step 1
window_offset, limit_20      under 1 s  FAIL as required, assertion fails at step 1
scored_offset, prove         184 s      PASS, successful proof by k-induction
scored_offset, cover         45 s       PASS, scored candidate at offset 19 in both
                                        references at step 51
scored_offset, limit_18      88 s       FAIL as required, row limit fails at step 51
scaled_offset, prove         8 s        PASS, successful proof by k-induction
scaled_offset, cover         88 s       PASS, scored candidate at the fixed argument
                                        with offset 19 at step 51
scaled_offset,               188 s      FAIL as required, offset of reference 1 fails
short_latency                           at step 51
tile_offset, prove           21 s       PASS, successful proof by k-induction
tile_offset, cover           3 s        PASS, row 0 at the fixed argument 8 cycles
                                        after C1 at step 23
tile_offset, early_row_zero  19 s       FAIL as required, offset of reference 1 fails
                                        at step 19
context_batch, prove         2 s        PASS, successful proof by k-induction
context_batch, cover         4 s        PASS, row 0 on the buses after a C1 at step 31
context_batch, next_batch    26 s       FAIL as required, batch of row 0 fails at
                                        step 31 on all four buses
unscored_result, prove       under 1 s  PASS, successful proof by k-induction
unscored_result, cover       under 1 s  PASS, unscored result at step 2
unscored_result, scored      under 1 s  FAIL as required, zero cost of a scored result
                                        fails at step 2
pick_cone                    95 s       PASS, no cell of ``window_select`` in the cone
                                        of the flags
pick_cone, result_cost       121 s      FAIL as required, the cone holds cells of
                                        ``window_select``
scaler_stages                under 1 s  PASS, five stages from every input
scaler_stages, 4 stages      under 1 s  FAIL as required, the logic in front of stage 1
                                        reaches a register
===========================  =========  ==============================================

Yosys takes most of the time of pick_cone, in reading and flattening the
tile. A copy of tile_offset whose rule lets row 0 come 7 cycles after C1 was
run by hand with ``sby`` on the same RTL and passed in 15 s.

The checks of step 7 were added after that run. ``make prove-survivors``
with them passed on the RTL of commit 3c82c01, which equals that of commit
781a6e3, in 20 min 27 s with at most 1.35 GB of memory (output folder
``build/formal``, measured with ``/usr/bin/time -v``). Its results for those
checks are given below. A step of row_spacing, column_pass, window_refill,
buffer_refill and source_refill is half a clk cycle, and a step of
extra_chunks is one cycle. The bounded check of step 7h was in that run as
well, and has since been replaced by the proof batch_refill under its own
target, whose results are given with that proof. ``make prove-survivors``
without it passed on the same RTL in 1,406 s, beside other jobs on the
machine.

=============================  =========  ============================================
Task                           Time       Result
=============================  =========  ============================================
row_spacing, prove             8 s        PASS, successful proof by k-induction
row_spacing, spacing_5         5 s        FAIL as required, spacing fails at step 17
                                          on all four buses
extra_chunks, prove            under 1 s  PASS, successful proof by k-induction
extra_chunks, cover            under 1 s  PASS, last chunk of an extra pick at
                                          footprint row 12 at step 5
extra_chunks, spacing_3        under 1 s  FAIL as required, equal chunks fail at
                                          step 5
column_pass, prove             7 s        PASS, every assertion up to step 31
column_pass, cover             13 s       PASS, a row whose last chunk comes with
                                          column_start meets the pass at step 7
column_pass, early_chunks      24 s       FAIL as required, the column read fails at
                                          step 13
window_refill, prove           35 s       PASS, successful proof by k-induction
window_refill, cover           8 s        PASS, vertical result after 20 chunks at
                                          step 39
window_refill, short_fill      2 s        FAIL as required, the whole window fails at
                                          step 1
buffer_refill, prove           9 s        PASS, successful proof by k-induction
buffer_refill, cover           1 s        PASS, partner read from a written entry at
                                          step 3
buffer_refill, any_entry       1 s        FAIL as required, the partner fails at
                                          step 1
source_refill, prove           13 s       PASS, successful proof by k-induction
source_refill, cover           11 s       PASS, a whole residual row after a load at
                                          step 9
source_refill, load_cycle      10 s       FAIL as required, a residual entry fails at
chunk                                     step 1
pick_reach                     103 s      PASS, 14 groups reached, 8 of them hold
                                          state
pick_reach, store left out     3 s        FAIL as required, registers outside the
                                          groups
=============================  =========  ============================================

The earlier proofs and checks passed again in this run, each within 25% of
the time given for it above.

6.4 Runs
--------

``make prove-survivors`` runs thirteen proofs in turn with SymbiYosys and
the solver z3, and then the checks pick_cone, scaler_stages and pick_reach
with Yosys. It
checks in each Yosys log that the mutation was applied, that the point of
the scaler stand-in is a solver constant in every task that uses it, and
that each wrong run failed on its own claim, the row limit of scored_offset,
the offset of scaled_offset and tile_offset, the batch of context_batch, the
zero cost of unscored_result and the assertion of each Yosys check. The run
with the row limit of 18 takes the steps of the argument as assumptions,
because the first run proves them. With them as assertions, a trial run had
reached only step 41 after 6 minutes.

``make prove-survivors`` passed on the RTL of commit 954f522 in 15 min 5 s
with at most 1.31 GB of memory. Its results for mutant 107 are listed in
section 6.3, and those for mutant 15 below.

=========================  =========  ================================================
Task                       Time       Result
=========================  =========  ================================================
step_select, prove         under 1 s  PASS, successful proof by k-induction
step_select, cover         under 1 s  PASS, reached at step 0
step_select, wrong_bit     under 1 s  FAIL as required at step 0
=========================  =========  ================================================

6.5 Port buffer mutant
----------------------

Mutant 104 of the mended draw clocks entry 0 of the reference port buffer
whenever the buffer's write pointer is 0, with or without a handshake. An
entry holds a beat that has not been written only with two beats buffered,
when the write pointer equals the read pointer and that entry is the head.
The head then leaves the buffer in the same cycle, or a FLUSH clears the
buffer, so the extra load never replaces a beat that is still to be
written, and the mutant changes no output.

``make prove-port-buffer`` proves this with SymbiYosys and the solver z3 on
the patched window control (``tests/formal/port_buffer.sv``), with every
input free from a reset and ``reset_n`` one cycle behind the port reset, as
the top forms them. Beside the claim it asserts that the write pointer is
the read pointer plus the count, and three facts that hold the induction to
reachable states (no fourth count, no fourth strip state, row reads only in
even slots). The wrong run claims that the head leaves whenever a beat is
buffered, also during a FLUSH, and must fail on that assertion.

=====================  ===========  ==========================================
Task                   Time         Result
=====================  ===========  ==========================================
prove, depth 12        1 s          PASS, successful proof by k-induction
claim_one, depth 16    under 1 s    FAIL as required at step 7, on the claim
=====================  ===========  ==========================================

Two buffered beats need a full strip before a batch, at least 130 cycles
after reset, so no cover of that state was run: a bounded search of 290 steps
was stopped at step 49 after 5 minutes. The claim was also proved on the
frozen window control, so the proof does not tell the two apart.

7 Four-state simulation
=======================

7.1 Short simulation of the tile
--------------------------------

``make fourstate-short`` runs Icarus Verilog on a generic-gate netlist of
``me_tile``, which Yosys writes with the tile hierarchy kept and without any
reset or initial value added, with the kit's own clock gate model. The
testbench ``tb/fourstate_tile_tb.sv`` holds ``rst_n`` low for 96 clk cycles,
which covers the 8 pclk periods that the top holds the tile in reset, then
plays the stream of section 2.4 and waits 120 cycles. Kind, row and data of
the bus stay unknown until the first beat, as the top's repeater banks have no
reset. From the middle of the reset on it samples the outputs below at the
falling edge of clk and fails on any X or Z. Every result is also compared
with the model.

==================  ====================================
Output              Sampled
==================  ====================================
result_valid        every clk cycle
result_scored       every clk cycle
scan_out            every clk cycle
result_cost         while result_valid is 1
result_satd         while result_valid is 1
==================  ====================================

``make fourstate-short-damaged`` removes the synchronous reset of the tile's
``result_scored`` register from a copy of the netlist (``tb/remove_reset.py``)
and requires the simulation to fail with unknown samples after reset and a
report of ``result_scored``. The register holds its value between results, so
without its reset it stays unknown until the first result.

Both targets were run through make on the RTL of commit 077a2c9, the first
from an empty ``build/fourstate_short``, and measured with
``/usr/bin/time -v``. The damaged target reuses the netlist that the first
one wrote.

=========================  ==========  ===========  =========================
Target                     Wall time   Peak memory  Outcome
=========================  ==========  ===========  =========================
fourstate-short            6 min 51 s  1.82 GB      FOURSTATE PASS, both
                                                    results equal the model
fourstate-short-damaged    56 s        1.29 GB      FOURSTATE FAIL as
                                                    required, 154 unknown
                                                    samples, 106 after reset
=========================  ==========  ===========  =========================

Yosys takes nearly all of the first figure. The passing run printed the
lines below.

.. code-block:: text

   fourstate_tile: 80.511 ns: reset released after 96 clk cycles
   fourstate_tile: 170.084 ns: result 0 scored 1 cost 7795 satd 7767 as expected
   fourstate_tile: 223.972 ns: result 1 scored 0 cost 0 satd 0 as expected
   FOURSTATE PASS: no unknown tile output from mid-reset to 301.015 ns, 2 results

The short simulation covers the tile alone. The top's control outputs
(``ref_ready``, ``job_ready``, ``res_valid``, ``pready`` and ``pslverr``) are
judged only by the long simulation of section 7.2.

7.2 Long simulation of the top
------------------------------

Icarus Verilog 13.0 cannot parse the RTL, because it rejects the named
struct assignment patterns in ``cost_compare``. The long four-state
simulation therefore runs on a generic-gate netlist of the whole top that
Yosys writes from the RTL with the tile hierarchy kept (``make fourstate``).
Every register without a reset starts at X, the SRAM model returns X on a read
without chip enable, and the clock gates use the kit's own cell model.

The testbench ``tb/fourstate_tb.sv`` asserts both resets together for the
minimum of 8 pclk periods (81 ns), then leaves the engine idle for 400 clk
cycles, reads ID and STATUS, fills one strip, sends the job of the vector run
fourstate and waits 300 more cycles. From the middle of the reset on it
samples every output below at the falling edge of its clock, and fails on any
X or Z.

==============================  ====================================
Output                          Sampled
==============================  ====================================
ref_ready, job_ready            every clk cycle
res_valid, scan_out             every clk cycle
res_data                        while res_valid is 1
pready, pslverr                 every pclk cycle
prdata                          while PREADY completes an access
==============================  ====================================

The result word must also equal the model's. The netlist takes about
55 minutes and 13 GB of memory to write, because Yosys builds each of the
eight tiles as modules of its own, and Icarus then needs about 5 minutes to
compile and run it.

The simulation passed on a netlist of the RTL of commit 6f038d4, with the
model's result word at 767 ns and no unknown sample up to 1,078 ns. That
netlist was written by the same Yosys commands outside make, and a scratch
copy without the reset of the result queue's valid register failed with 5912
unknown samples. The long simulation has not been run on the RTL of commit
781a6e3 or later, nor through its make recipe, and it has no make target for
a damaged netlist. Its status is therefore open, and the short simulation of
section 7.1 is the one that ``make signoff`` can rely on. The same testbench
runs on the final netlists in section 7.3.

7.3 Simulation of the final netlists
------------------------------------

``make fourstate-final`` runs the testbench of section 7.2, unchanged, on the
top's final netlist with the tile's final netlist under each of the eight
tile instances. ``NETLIST_TOP`` and ``NETLIST_TILE`` name the netlists and
default to ``build/coburg_me/final.v`` and ``build/me_tile/final.v``. The
verdict is the testbench's own, a ``FOURSTATE PASS`` line with exit status 0.
Icarus was seen to end with status 0 when stopped by a signal, so the line is
required as well.

The kit has Verilog models of its RVT cells only. The script
``tb/fourstate_final_netlist.py`` therefore writes copies of both netlists
into ``build/fourstate_final``, in which every LVT and SLVT cell (suffixes
``_ASAP7_75t_L`` and ``_ASAP7_75t_SL``) takes the name of its RVT cell. It
first compares the pins and function of each renamed cell with those of the
RVT cell in the kit's TT Liberty files and stops on any difference. The
simulation therefore has no cell delays and does not tell the flavours apart.
It judges reset and unknown values only, not timing or layout.

The cells are modelled as the table below gives.

======================================  ========================================
Cells                                   Model
======================================  ========================================
logic, buffers, hold cells (HB*) and    the kit's RVT models
tie cells (TIEHI, TIELO)
scan flops (SDFH*) and clock gates      the kit's RVT sequential model
(ICG*)
tap, filler and decap cells (TAPCELL,   empty modules of the kit's ``empty.v``
FILLER, FILLERxp5, DECAPx1 to x10)
``fakeram_256x64``                      ``tb/models/fakeram_256x64.sv``
``me_tile``                             the copy of the tile's netlist
======================================  ========================================

The script stops the target with an error when a cell of either netlist has
no model, when a module is defined twice, or when a cell with an empty model
has any pin other than a supply pin in the kit's LEF. Tie cells drive an
output and keep the kit's models, so only the tap, filler and decap cells have
empty models. Icarus then fails on any module that is still unknown.

``make fourstate-final-damaged`` removes the synchronous reset of the result
queue's entry count (``u_result_queue/waiting_count``, 2 flops) from a copy of
the top's netlist with ``tb/fourstate_final_damage.py``. The script follows
the reset register ``reset_n`` through its buffers and inverters, ties each
pin of that tree in the data cone of the count to its value outside reset,
and stops if such a gate also feeds another register. Without its reset the
count stays unknown, and so do ``res_valid`` and the idle bit of STATUS. The
testbench then waits up to 5000 cycles on each stalled handshake, which takes
hours at gate level, so ``tb/fourstate_final_limit.sv`` stops the damaged run at
1,000 ns and prints the testbench's own counts. The undamaged run reaches
1,078 ns and both start from the same values, so the target requires the
damaged run to end with more unknown samples than the whole undamaged run.

7.4 Results on run r13a
-----------------------

Both targets were run on the final netlists of run r13a, whose tile is that
of run r13t, linked into ``build``. The RTL files equal those that r13a's
synthesis read. The netlists hold the cells below.

===========  =========  ======  ======  ==========================
Netlist      Cells      LVT     SLVT    Tap, filler and decap
===========  =========  ======  ======  ==========================
coburg_me    99,665     24,110  2,763   53,750
me_tile      124,948    39,279  398     62,147
===========  =========  ======  ======  ==========================

The script compared 65 LVT and 63 SLVT cell types with their RVT cells in the
Liberty files and found no difference. The other 7 types of each flavour are
decap and filler cells with supply pins only.

Each step was measured with ``/usr/bin/time -v`` in run fourstate_final_r1
(output folder ``build/fourstate_final``), as the table below gives.

==============================  ==========  ===========  ===============================
Step                            Wall time   Peak memory  Outcome
==============================  ==========  ===========  ===============================
netlist copies and model check  4 s         0.11 GB      every cell of 94 types has a
                                                         model
compile                         1 min 35 s  8.19 GB      no error
run                             5 min 58 s  3.53 GB      FOURSTATE FAIL, 592 unknown
                                                         samples, 0 other errors
damaged copy                    3 s         0.16 GB      2 pins tied
compile, damaged                1 min 46 s  8.19 GB      no error
run, damaged                    8 min 49 s  3.53 GB      FOURSTATE FAIL, 1682 unknown
                                                         samples, 1 other error, stopped
                                                         at 1,000 ns
==============================  ==========  ===========  ===============================

Run fourstate_final_r2 then ran ``make fourstate-final-damaged`` from an
empty output folder with the final scripts, which builds both simulations, in
17 min 19 s with at most 8.19 GB of memory, and ``make fourstate-final``
after it. Every log equals that of fourstate_final_r1. The damaged target
passed with the line ``four-state simulation failed the damaged netlist as
expected``, and ``make fourstate-final`` failed. The undamaged run printed
the lines below.

.. code-block:: text

   fourstate: 40.416 ns: scan_out is 0...01xxxx
   fourstate: 81.000 ns: both resets released after 8 pclk periods
   fourstate: 767.483 ns: result 0f861f0c00000001 as expected
   FOURSTATE FAIL: 592 unknown samples, 0 other errors

The final netlist of r13a therefore fails the four-state simulation, and the
failure stays listed as a miss. Every unknown sample lies on
``scan_out[3:0]``. Scan chains 0 to 3 end on flops of the window FIFO and the
job intake, which have no reset, and in ``func`` mode each ``scan_out``
follows its last flop. The table below gives the last flops and the first sample at which
each output was known.

==============  ===============================================  ===========
Output          Last flop of the chain                           Known from
==============  ===============================================  ===========
scan_out[0]     ``u_window_ctrl/g_fifo[1].stored[1]``            538.880 ns
scan_out[1]     ``u_job_intake/port_data[28]``                   84.200 ns
scan_out[2]     ``u_window_ctrl/g_fifo[0].stored[221]``          538.038 ns
scan_out[3]     ``u_window_ctrl/g_fifo[0].stored[99]``           538.038 ns
==============  ===============================================  ===========

The window FIFO entries load with the first reference beats. The netlist of
section 7.2 never showed this, because ``scan_out`` is driven 0 until the
chains are stitched after placement (interface document, section 1.1). The
miss stays open until the chains end on flops with a reset, ``scan_out`` is
gated by ``scan_en``, or the testbench's rule for ``scan_out`` is changed.

Two further runs were made to find the cause. In run fourstate_final_report,
a copy of the testbench with its report limit raised, compiled by hand on the
same netlist copies, reported all 592 samples, each of them on
``scan_out``, and no unknown value on any other output. The known-from times
above come from that run. In run fourstate_final_tied, a copy of the top's
netlist in which the four buffers that drive ``scan_out[3:0]`` take a constant
0 passed ``make fourstate-final`` with ``NETLIST_TOP`` and
``FOURSTATE_FINAL_DIR`` pointed at it. It printed the result as expected and
``FOURSTATE PASS: no unknown control output from reset to 1078.181 ns`` after
2 min 25 s of compile and 6 min 46 s of run. In ``func`` mode that copy
behaves as ``scan_out`` gated by ``scan_en`` would.

The same copy of the testbench, run on the damaged netlist up to 1,000 ns,
reported the 592 samples of ``scan_out`` again, 1089 samples of
``res_valid`` from 83.358 ns, the first sample after the port reset, to the
stop, and one of ``prdata``, in the STATUS read whose idle bit was unknown
(``000X0000``). A first damaged run without the time limit was stopped after
14 minutes without a verdict.

7.5 Results on run r15a
-----------------------

Run r15a's top carries the stitch stage's gate of each ``scan_out`` with
``scan_en`` (run record r14, section 4). ``make fourstate-final-damaged``
ran from an empty ``build/fourstate_final`` on r15a's final netlist with
r13t's tile netlist (the same file as in section 7.4) and built both
simulations in 869 s; ``make fourstate-final`` followed. The top's netlist
held 99,896 instances, of which 26,828 took the name of their RVT cell.

The undamaged run printed the lines below and ended with status 0, so the
top's final netlists pass the four-state simulation, for the first time.

.. code-block:: text

   fourstate: 81.000 ns: both resets released after 8 pclk periods
   fourstate: 767.483 ns: result 0f861f0c00000001 as expected
   FOURSTATE PASS: no unknown control output from reset to 1078.181 ns

The damaged netlist failed as required: ``FOURSTATE FAIL: 1090 unknown
samples, 1 other errors, stopped at 1000.000 ns``, against none in the
undamaged run, with the STATUS read's idle bit unknown (``000X0000``), and
the target printed ``four-state simulation failed the damaged netlist as
expected``. r15a is not signed off (sign-off document, section 3.16), so this
result stands for its netlists only.

8 Not run
=========

The items below were not run for this document.

- The long four-state simulation of the top on its generic-gate netlist
  (section 7.2), because that netlist takes about 55 minutes and 13 GB to
  write. Its last pass was on the RTL of commit 6f038d4. The same testbench
  ran on the final netlists of run r13a instead, through
  ``make fourstate-final`` in about 8 minutes, and failed on ``scan_out``
  (section 7.4). The final netlists of run r15a passed it (section 7.5).
- ``make test`` from start to end. The top's bench of sections 3.1, 3.3 and
  3.5 passed with the current vectors in run bench_jr2 (section 3.5), and
  the tile's configuration (lock, design and bench only) passed in run
  tile_bench_r1, where signoff reported the nine runs at 43 s in all.
- The coverage item with the bench of sections 3.1, 3.3 and 3.5. Its last run,
  coverage_r1 (section 4), had the bench that modelled a reset of two flops.
- Gate-level simulation of the bench (the gatesim item), which needs the
  synthesised and final netlists.
- The proofs of section 6 on the RTL of commit 639f957. They take the mutant
  numbers and descriptions from run mutants_r1 (signoff 1.6d), whose RTL
  equals that of commit 781a6e3. The mutant item of run signoff_mutants
  (signoff 1.6d, RTL of commit 954f522 with the bench and vectors of
  sections 3.1 and 3.3, output folder ``build/signoff_mutants``) passed in
  1,940 s with 29 of 30 caught in all (96.7%, 1 set aside, bar 85) and 18 of
  20 in control (90.0%, bar 70). Its survivors are again mutants 15, 94 and
  107, with the descriptions of section 5. With the job port checks of
  section 3.5 and the vectors of section 5.2, the top's mutant item of run
  top_mut_tm (signoff 1.6d, ``--only lock,design,bench,mutants``, RTL of
  commit 486829f, two jobs) passed in 2,424 s with the same figures and the
  same three survivors. Its bench item reported 56 s of simulation in all,
  on a machine busy with a route.
