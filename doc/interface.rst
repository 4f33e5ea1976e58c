.. ===========================================================================
.. interface.rst : ports, formats, registers and ordering rules
.. ===========================================================================

==========================
Coburg-ME interface
==========================

This document gives everything that can be seen at the ports and registers
of ``coburg_me``, and of the hardened tile ``me_tile`` where the top drives it.
A testbench can be written from it together with the function in the
specification (section 2). Bit ranges are little-endian. Signed fields are
two's complement.

1 Ports of coburg_me
====================

1.1 Clocks, resets and test
---------------------------

The clock, reset and scan ports are listed below.

============  =====  =====  ==================================================
Port          Dir    Width  Description
============  =====  =====  ==================================================
clk           in     1      compute clock, 1,188 MHz (842 ps)
rst_n         in     1      reset of the clk domain, active low, asynchronous
pclk          in     1      APB clock, 100 MHz, asynchronous to clk
presetn       in     1      reset of the pclk domain, active low, asynchronous
scan_en       in     1      scan shift enable, 0 in functional operation
scan_in       in     5      scan chain inputs (chains 0 to 3 clk, chain 4 pclk)
scan_out      out    5      scan chain outputs, driven 0 until chains are stitched
============  =====  =====  ==================================================

1.2 Reference write (west)
--------------------------

The fetch DMA writes reference rows through a valid/ready interface. A beat
is transferred in a cycle of ``clk`` in which ``ref_valid`` and ``ref_ready``
are both 1. The source may lower valid, or change the beat, before the beat
is accepted.

============  =====  =====  ==================================================
Port          Dir    Width  Description
============  =====  =====  ==================================================
ref_valid     in     1      beat valid
ref_ready     out    1      beat accepted when 1 together with ref_valid
ref_first     in     1      beat is the first of a strip
ref_data      in     256    32 pixels, pixel i in bits [8i+7:8i]
============  =====  =====  ==================================================

1.3 Job and source (west)
-------------------------

A job is one descriptor beat followed by four source beats on the job
interface, with the same handshake as the reference interface.

============  =====  =====  ==================================================
Port          Dir    Width  Description
============  =====  =====  ==================================================
job_valid     in     1      beat valid
job_ready     out    1      beat accepted when 1 together with job_valid
job_first     in     1      beat is a descriptor
job_data      in     128    descriptor (section 2.1) or source beat (2.2)
============  =====  =====  ==================================================

1.4 Result (east)
-----------------

One result per job leaves on the result interface, in job order.

============  =====  =====  ==================================================
Port          Dir    Width  Description
============  =====  =====  ==================================================
res_valid     out    1      result valid, held until accepted
res_ready     in     1      result accepted when 1 together with res_valid
res_data      out    64     result word (section 2.3)
============  =====  =====  ==================================================

1.5 APB (south)
---------------

The register interface is an APB3 slave on ``pclk``. PSTRB and PPROT are not
implemented. Every access takes at least one wait state.

============  =====  =====  ==================================================
Port          Dir    Width  Description
============  =====  =====  ==================================================
paddr         in     12     byte address, bits [1:0] ignored
psel          in     1      select
penable       in     1      access phase
pwrite        in     1      1 for a write
pwdata        in     32     write data
prdata        out    32     read data, valid in the cycle PREADY is 1
pready        out    1      access completes
pslverr       out    1      access failed (section 3.3)
============  =====  =====  ==================================================

2 Formats
=========

2.1 Descriptor
--------------

The descriptor beat (``job_first`` = 1) carries the fields below. Window
coordinates are logical (specification, section 4.2) and in whole pixels.
Bits not listed are reserved and ignored.

=========  ============  ======  =============================================
Bits       Field         Type    Description
=========  ============  ======  =============================================
[6:0]      p0_x          u7      block column in window 0
[12:7]     p0_y          u6      block row in window 0
[19:13]    p1_x          u7      block column in window 1
[25:20]    p1_y          u6      block row in window 1
[37:26]    centre_x      s12     centre MVD0, x, in 1/8 pel
[49:38]    centre_y      s12     centre MVD0, y, in 1/8 pel
[55:50]    td0           s6      temporal distance of reference 0
[61:56]    td1           s6      temporal distance of reference 1
[63:62]    batches       u2      1 or 2 (pattern entries 0 to 7, then 8 to 15)
[67:64]    tag           u4      returned in the result
[68]       release       u1      free the oldest strip after this job
=========  ============  ======  =============================================

A descriptor is invalid when td0 or td1 is 0 or -32, or when batches is 0 or
3. An invalid job is not scored (section 2.3).

2.2 Source beats
----------------

The four source beats (``job_first`` = 0) that follow a descriptor carry the
8x8 source block, two rows a beat. Source beat b holds rows 2b and 2b+1, and
pixel (x, y) lies in bits [8k+7:8k] with k = 8 (y mod 2) + x.

2.3 Result word
---------------

Each job returns one result word. For status 'none' and 'invalid', cost is
all ones and every other field but tag and status is 0.

=========  ============  ======  =============================================
Bits       Field         Type    Description
=========  ============  ======  =============================================
[3:0]      tag           u4      the descriptor's tag
[5:4]      status        u2      0 scored, 1 none, 2 invalid
[9:6]      index         u4      pattern index of the winning candidate
[21:10]    mvd0_x        s12     winning MVD0, x, after snapping, 1/8 pel
[32:22]    mvd0_y        s11     winning MVD0, y, after snapping, 1/8 pel
[47:33]    satd          u15     SATD of the winning pair
[63:48]    cost          u16     cost of the winning pair
=========  ============  ======  =============================================

2.4 Reference beats
-------------------

Reference beats fill physical strips in the order 0, 1, 2, 3, 0 and so on.
A strip takes 128 beats. Beat j of a strip carries row j of window 0 for j
from 0 to 63, then row j - 64 of window 1. Pixel i of the beat is column
32s + i of the physical strip s. ``ref_first`` is 1 on beat 0 and 0 on the
others.

3 Registers
===========

3.1 Register map
----------------

The registers lie in the clk domain and are reached through the APB bridge.
Every register is 32 bits wide and word aligned. Reset values apply after
either ``rst_n`` or the power-up reset of both domains.

=======  ============  ====  =======  ========================================
Offset   Name          Acc   Reset    Fields
=======  ============  ====  =======  ========================================
0x000    CTRL          W     0        [0] FLUSH, reads as 0
0x004    STATUS        R     0        [7:0] ref framing errors, [15:8] job
                                      framing errors, [16] idle
0x008    LAMBDA        RW    0        [11:0] lambda
0x00C    ID            R     see      0x434D4531
0x040    RATE[n]       RW    0        [7:0] rate of magnitude class n,
                                      n = 0 to 15 at 0x040 + 4n
0x080    PATTERN[n]    RW    0        [3:0] dx, [7:4] dy (signed, in steps),
                                      n = 0 to 15 at 0x080 + 4n
=======  ============  ====  =======  ========================================

Unused bits read as 0. The framing error counters saturate at 255. STATUS
idle is 1 when no job is outstanding (section 4.2).

3.2 Register writes and jobs
----------------------------

A write to LAMBDA, RATE or PATTERN is held until every job accepted before it
has returned its result. From the next descriptor boundary on (at once if no
job is between its descriptor and its last source beat), ``job_ready`` is 0.
When the last accepted job's result has been taken on the result interface,
in cycle r, the write lands, ``job_ready`` is 1 again in cycle r + 3, and
PREADY rises. Every job whose descriptor is accepted before the write lands
uses the old values, and every later job the new ones. Reads and failed
writes (section 3.3) never wait for jobs.

A write of 1 to CTRL.FLUSH proceeds the same way. ``job_ready`` falls at the
next descriptor boundary while ``ref_ready`` keeps working, so that jobs that
wait for reference data can finish. Once every accepted job has returned its
result, in one cycle every strip becomes free, the write pointer returns to
strip 0, the oldest strip becomes strip 0, the STATUS counters are kept, and
the reference interface drops beats until a beat with ``ref_first``. A strip
that was partly written is lost. ``ref_ready`` is 0 in that cycle. PREADY
rises after it, and ``job_ready`` is 1 again in cycle r + 5. A write with
FLUSH = 0 completes at once, and the other bits of CTRL are ignored.

3.3 Errors
----------

PSLVERR is 1 for a write to a read-only register, an access to an unmapped
offset, and every access while the clk domain is in reset (section 5). A
failed access has no effect, and a failed read returns 0.

4 Ordering where requests meet
==============================

4.1 Strips and batches
----------------------

The window buffer is a circular buffer of four strips of 32 columns, each
free, filling or full. A beat is written to the strip under the write
pointer. ``ref_ready`` is 0 while that strip is not free or filling. When a
strip's beat 127 is written the strip becomes full and the write pointer
advances. A batch starts only when every strip that its two batch windows
touch is full. A job therefore never reads a strip that is being written,
and a write never lands in a strip that a started batch reads.

When a job with the release flag has read its last row, the oldest strip
becomes free and the next strip becomes the oldest. A job that reads no row
(status 'none' with no candidate in the loaded window, or 'invalid') applies
its release in job order, once every earlier job has read its last row.

While a batch reads, reads take the even cycles and writes the odd cycles,
so the reference interface accepts at most one beat in two cycles. With no
batch reading, it accepts a beat every cycle.

4.2 Results
-----------

Results leave in job order, including 'none' and 'invalid' results, and no
result is dropped. The result queue has four entries. A job takes one when it
starts, before it is scored, and frees it when its result is taken on the
result interface. Behind the started jobs the intake holds one whole job, and
its port register one further beat.

A job is outstanding from the cycle after its last source beat is accepted up
to and including the cycle in which its result is taken. A job cut short by a
framing error is never outstanding. With five jobs outstanding, four hold the
queue's entries and the fifth waits in the intake. The table below gives
``job_ready`` from then on. Cycle n is the cycle in which the next beat is
accepted, and cycle r is the first cycle from n on in which a result is taken.
A result taken before cycle n leaves four jobs outstanding, and the table
then no longer applies.

===============================================  ==============================
Cycles                                           ``job_ready``
===============================================  ==============================
up to and including n                            1
n + 1 to r + 1                                   0
r + 2, when the four jobs ahead have finished    1
and their results wait in the queue
from r + 2, while the candidate generator still  0 until the held job starts,
works on the fourth job ahead                    then 1. It is 1 at the latest
                                                 in the cycle in which the last
                                                 of the four results ahead is
                                                 taken
===============================================  ==============================

With ``res_ready`` held at 0 from an idle engine, the interface therefore
accepts five whole jobs and one beat, 26 beats in all. Once the four results
wait, the first of them is taken in the cycle in which ``res_ready`` rises
(r), and ``job_ready`` is 1 in cycle r + 2. Because a job keeps its entry
while it is scored, five jobs can be outstanding with ``res_ready`` at 1 as
well, and the same rules apply.

With fewer jobs outstanding, ``job_ready`` is 0 in the cycle after a beat
is accepted while the intake holds a whole job that does not start in that
cycle, and 1 again in the cycle after that job starts.
A whole job starts at the earliest in the second cycle after its last beat is
accepted, and later while the candidate generator is busy with the job ahead.
The generator is busy at most until the last batch of the job ahead starts
reading or, where that batch reads no row, until the result of the job ahead
reaches the result queue, and the held job starts in that cycle at the
latest. Once the engine has finished every job that it can start,
``job_ready`` is 1 unless five jobs are outstanding and the beat after them
has been accepted. Register writes that wait for jobs (section 3.2) and
resets (section 5) lower ``job_ready`` by their own rules.

4.3 Framing
-----------

After a reset or a framing error an interface drops beats until a marked one
(``ref_first`` or ``job_first``). Dropped beats are accepted as usual.

==============================================  ================================
Event                                           Outcome
==============================================  ================================
job_first = 1 while source beats are expected   error counted; the partial job
                                                is dropped and the beat starts a
                                                new job
job_first = 0 while a descriptor is expected    error counted once; beats are
                                                dropped until job_first = 1
ref_first = 1 within a strip                    error counted; the strip starts
                                                again with this beat as beat 0
ref_first = 0 on a strip's first beat           error counted once; beats are
                                                dropped until ref_first = 1
==============================================  ================================

Beats dropped after a reset or a FLUSH are not counted as errors.

5 Resets
========

5.1 Lengths
-----------

Each reset is asserted asynchronously and released asynchronously. ``pclk``
and ``clk`` must both run during any reset. The minimum lengths are given
below. They cover the two-stage synchronisers on each side and the toggle
handshake of the APB bridge (specification, section 3.3).

================================  ===========================================
Reset                             Minimum length
================================  ===========================================
rst_n alone                       8 pclk periods (80 ns)
presetn alone                     8 pclk periods (80 ns)
both together                     overlapping for at least 8 pclk periods
================================  ===========================================

5.2 rst_n alone
---------------

The clk domain is in reset from the third rising edge of ``clk`` after
``rst_n`` falls until the third rising edge after it rises. While it is in
reset, ``ref_ready``, ``job_ready`` and ``res_valid`` are 0, and it clears
the engine, the result queue, the registers (to their reset values) and the
strip scoreboard. Results of accepted jobs are lost. After it, both input
interfaces drop beats until a marked beat.

The APB side keeps running. An access that the clk side has answered before
the clk domain enters reset completes with that answer. The clk side answers
an access that does not wait for jobs (section 3.2) within two pclk periods
of the start of its setup phase, and never within the first. Any other
access that is under way when the clk domain enters reset, or whose setup
phase starts after that and at least two pclk periods before ``rst_n`` rises,
completes with PSLVERR = 1. One whose setup phase starts later, while
the clk domain is still in reset, may complete either way, because its
request reaches the clk side across the synchroniser. No access is repeated
or lost when the clk domain leaves reset, and an access in the first pclk
cycle after that completes normally.

5.3 presetn alone
-----------------

The pclk domain is in reset from the second rising edge of ``pclk`` after
``presetn`` falls until the second rising edge after it rises. While it is in
reset, PREADY and PSLVERR are 0. A register write or FLUSH
that waits for jobs (section 3.2) and has not landed when the clk domain sees
the reset is cancelled and has no effect, and ``job_ready`` is restored. One
that has landed stays. Jobs, reference writes and results go on. An access
in the first pclk cycle after ``presetn`` rises completes normally.

5.4 Both resets
---------------

With both resets asserted together for their minimum overlap, from any
state, both domains start clean and an access in the first cycle after
either reset rises completes, with PSLVERR = 1 while the clk domain is still
in reset (section 5.2).

6 Tile interface
================

The top drives eight copies of ``me_tile`` with one broadcast bus. The
tile's ports are listed below.

==============  =====  =====  ================================================
Port            Dir    Width  Description
==============  =====  =====  ================================================
clk             in     1      compute clock
rst_n           in     1      synchronous reset from the top, active low
tile_index      in     3      copy number, tied at the top; static, so the
                              tile's SDC gives it no hold check
bus_valid       in     1      beat valid
bus_kind        in     2      0 row, 1 context C0, 2 context C1, 3 unused
bus_row         in     5      row number within the batch, for row beats
bus_data        in     512    beat (section 6.1)
result_valid    out    1      one cycle per batch
result_scored   out    1      the candidate was scored
result_cost     out    16     cost
result_satd     out    15     SATD
scan_en         in     1      scan shift enable
scan_in         in     4      scan chain inputs
scan_out        out    4      scan chain outputs, 0 until stitched
==============  =====  =====  ================================================

6.1 Bus beats
-------------

A row beat carries row r of the batch for both references. Bits [255:0] hold
window 0 row oy0 + r, columns ox0 to ox0 + 31 (pixel i in bits [8i+7:8i]),
and bits [511:256] hold window 1 row oy1 + r, columns ox1 to ox1 + 31.
Columns past logical 127 and rows past 63 carry unspecified data that no
scored candidate uses.

C0 carries the source block, pixel (x, y) in bits [8k+7:8k] with k = 8y + x.

C1 carries the rest of the batch context as below.

============  ======  =========================================================
Bits          Type    Field
============  ======  =========================================================
[26i+25:26i]  2x s13  MVD0 of candidate i (i = 0 to 7), x in the low 13 bits,
                      y in the high 13 bits, after snapping
[214:208]     u7      p0_x
[220:215]     u6      p0_y
[227:221]     u7      p1_x
[233:228]     u6      p1_y
[239:234]     s6      td0
[245:240]     s6      td1
[252:246]     u7      ox0
[258:253]     u6      oy0
[265:259]     u7      ox1
[271:266]     u6      oy1
[277:272]     u6      rows n of the batch (16 to 32)
[289:278]     u12     lambda
[417:290]     16x u8  rate table, entry j in bits [290+8j+7:290+8j]
[425:418]     u8      scored mask, bit i for candidate i
============  ======  =========================================================

6.2 Batch order on the bus
--------------------------

For each batch the top sends C0 and C1, then rows 0 to n-1 in even cycles,
one every ROW_CYCLES = 8 / FILTER_PIXELS cycles (2 at a filter width of 4). C0 and C1 of a batch are sent after row 0 of the
previous batch and at least 8 cycles before row 0 of their own batch. A tile
takes the last received context when it sees row 0. Each copy scores the
candidate that its ``tile_index`` names. ``result_valid`` pulses once for
every batch, at a fixed number of cycles after the batch's last row, and at
the same cycle in every copy.
