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
0x06   res_ready held at 0 (arg = 1), or back to its random pattern (arg = 0)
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
0x01   reference beat: ref_first = arg[0], ref_data = data[255:0]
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
the segment that arrived before it must match the leading expected records,
and the rest of the segment's records (up to the next 0x04 marker) are
dropped.

=====  ====================================================================
Op     Meaning
=====  ====================================================================
0x01   expected res_data = data[63:0]
0x04   segment marker for reset number data[7:0]
0xFF   end
=====  ====================================================================

3 Bench runs
============

The bench has nine runs, listed in the specification (section 7). The
two_batch run ends with 24 one-batch jobs whose footprints reach the last row
of a 16-row batch in one reference or the other. Consecutive batches follow at
once and alternate the vertical phase between 0 and 8, and each job's source
equals the prediction of one candidate, so that the winner has SATD 0. The
window_edges run holds a job at td1 = 3 td0 whose row spread exceeds 19, so
the batch stops at 32 rows and its lowest loaded footprints are not scored.

Register programming dominates the simulated time, because every APB access
takes several pclk periods. Pattern entries that already hold their value are
therefore not written again, and runs whose rate classes stay low write 4 or 8
rate entries instead of 16. The jobs and checks of every run are unchanged.

On the RTL of commit 6f038d4, a bench run of the bench group alone, one run
at a time, passed all nine runs. Their times are given below, with the
simulated time of each.

==============  ===========  =========
Run             Simulated    Wall time
==============  ===========  =========
workload        6 us         3.6 s
two_batch       10 us        6.2 s
window_edges    9 us         5.3 s
backpressure    6 us         3.5 s
params_flush    7 us         3.6 s
reset_clk       7 us         3.8 s
reset_apb       5 us         2.4 s
reset_both      10 us        5.1 s
framing         6 us         2.6 s
total           66 us        36.0 s
==============  ===========  =========

The earlier vector set simulated 77 us and took 67 s in the mutant run,
which shared the machine with its own Yosys read, so the two wall times are
not taken under the same load.

4 Coverage
==========

The coverage check of sign-off (bench, lock, design and coverage groups, on
the RTL of commit 6f038d4 and the vector set that added the bottom-row jobs)
reported the figures below. It has not been repeated on the RTL of commit
781a6e3, which changed the APB bridge and the feeder. That run did not yet hold the 32-row job of window_edges, which is
aimed at the one line left uncovered. The figure before these changes was not
measured.

==========  ================  ==========
Measure     Covered           Percent
==========  ================  ==========
lines       1188 of 1190      99.83
branches    428 of 429        99.77
==========  ================  ==========

The point left was the cap of the row count at 32 rows in ``candidate_gen``
(the branch taken for a spread above 19).

5 Mutants
=========

The mutant check passed in its last run, with four survivors. They are listed
below with what was done about each.

======================================  ======================================
Survivor                                Outcome
======================================  ======================================
quotient bit 5 stuck at 0 in the        equivalent: a SAT proof of the
``magnitude < 64`` step select of the   package's step select against the
MVD1 snap (tile 6, x)                   mutated one finds no difference,
                                        because bit 5 never decides ``< 64``
``row >= offset_y`` stuck at 1 in the   differs only for an offset of 20 or
window select (tile 2, reference 1)     more, which only an unscored candidate
                                        has (a SAT proof under offset <= 19
                                        finds no difference)
promote inverted for the active         not killed. The copy is read only 3
vertical phase (tile 3, reference 0)    cycles after row 0, and the next
                                        context cannot reach the tile before
                                        then, because C0 and C1 follow row 0
                                        in odd slots
negate load inverted for tap slot 9 of  not killed by the bottom-row jobs of
the vertical filter (tile 1,            two_batch, which were run against a
reference 0)                            copy of the RTL with this change
======================================  ======================================

The last two survivors remain open. Both change a control only in the few
cycles around row 0 of a batch, and no bench run has shown a result that
depends on those cycles.

6 Four-state simulation
=======================

Icarus Verilog 13.0 cannot parse the RTL, because it rejects the named
struct assignment patterns in ``cost_compare``. The four-state simulation
therefore runs on a generic-gate netlist that Yosys writes from the RTL with
the tile hierarchy kept (``make fourstate``, with ``include verif.mk``). Every
register without a reset starts at X, the SRAM model returns X on a read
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
55 minutes and 13 GB of memory to write, and Icarus then needs about
5 minutes to compile and run it.

The simulation passed on the netlist of the RTL of commit 6f038d4, with the model's result word
at 767 ns and no unknown sample up to 1,078 ns. To show that it can fail, the
synchronous reset of the result queue's valid register was removed in a
scratch copy of the netlist. That run ended with ``FOURSTATE FAIL: 5912
unknown samples, 3 other errors`` and exit status 1, with ``res_valid`` at X
from the first cycle after the reset.

The simulation has not been run on the RTL of commit 781a6e3 or later, and
the make recipe has not yet been run from start to end: the passing run
used a netlist written by the same Yosys commands outside make.
