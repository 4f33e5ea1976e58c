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
