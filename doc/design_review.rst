.. ===========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ===========================================================================

=============================
Coburg-ME design review
=============================

1 Findings
==========

The plan was reviewed against the requirements by reviewers who had no part
in it, in three passes: ordinary operation, limits and mode changes, and the
budgets. A second review of the plan then worked five more cases (SR1 to SR5)
through it. Each row gives the failing case, its severity, the fix that the
specification now carries, and the bench run or flow run that covers it. The
bench runs are those of the specification, section 7.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR1
     - td0 = 1, td1 = -2 and a 3x3 pattern of 1 pel move reference 1 rows by
       2 pel, so footprints span 17 rows against a window of 16 and three
       candidates drop out.
     - high
     - Every candidate is scaled, and a batch reads max(16, 13 + spread) rows,
       up to 32.
     - two_batch, model unit test
   * - DR2
     - td0 = 1, td1 = -2, MVD0 x = 17 eighths. Scaling before snapping gives
       MVD1 = -34, but a decoder derives -36 from the snapped 18.
     - high
     - MVD0 snaps first, MVD1 is derived from it and snaps in turn.
     - model unit test, all bench runs
   * - DR3
     - After the first fill, P0.x = 118 with a zero vector reads column 128,
       which is physical column 0 of the circular buffer.
     - high
     - Window coordinates are logical, and a footprint outside logical
       columns 0 to 127 is out of window.
     - window_edges
   * - DR4
     - rst_n alone after an odd number of APB accesses zeroes the clk-side
       toggle, and the last access is performed again.
     - high
     - Toggles are never reset on one side alone. In reset a side's toggle
       follows the other's synchronised toggle.
     - reset_clk
   * - DR5
     - rst_n mid-strip or mid-job while the senders go on shifts every later
       strip or misframes every later job.
     - high
     - ref_first and job_first mark the first beat. After a reset or a
       framing error an interface drops beats until a marked one.
     - framing, reset_clk
   * - DR6
     - FLUSH under a steady job stream never finds the engine idle.
     - high
     - FLUSH lowers job_ready at a descriptor boundary and waits for the
       accepted jobs only (see SR1).
     - params_flush
   * - DR7
     - Band 46 + two rows of 86.4 + spine 12 = 230.8 um exceeds the 222 um
       die.
     - high
     - Tile reshaped to 74.0 x 84.8 um, spine about 6.4 um.
     - floorplan check of the placed top
   * - DR8
     - The typical-only SRAM view asks 50 ps of hold, which a channel
       register's clock-to-output at FF (35 to 44 ps) does not cover.
     - high
     - The SRAM clock pins get their own branch, about 40 ps ahead of the
       channel registers.
     - hold at FF in the first clock tree run of the top
   * - DR9
     - A window step of 8 pixels needs 32 beats, 64 odd slots, against a
       32-cycle job.
     - medium
     - The job order covers at least two block rows per strip.
     - workload
   * - DR10
     - FILTER_PIXELS = 3 gives 48 x 3 = 144 cycles x pixels, over the bound.
     - medium
     - Only 2 and 4 are offered, and a goal holds the figure to 2 to 4.
     - signoff goals
   * - DR11
     - With the centre at 40 pel, pattern entries of 1/8 to 1/2 pel snap back
       to the centre.
     - medium
     - Pattern entries count in steps of the centre's class.
     - model unit test
   * - DR12
     - No result was defined for a job with no scored candidate or a bad
       descriptor.
     - medium
     - Status 'none' or 'invalid', all-ones cost, release acts, order kept.
     - window_edges
   * - DR13
     - A parameter write between a descriptor and its source beats splits
       the job between old and new values.
     - medium
     - job_ready falls only at a descriptor boundary.
     - params_flush
   * - DR14
     - 0.14 um2 a cell is low for this flop content.
     - low
     - The outline is redone after the first synthesis.
     - first synthesis record
   * - DR15
     - The drop along a tile's M5 strap between two via stacks falls in
       neither level's figure.
     - low
     - Same-net M8 straps over the tiles at most 25 um apart.
     - power grid record (see SR4)
   * - DR16
     - West ports lie behind the first SRAM.
     - low
     - A port-register strip at the band's west edge.
     - global route of the top
   * - DR17
     - The cell ceilings admit 1.5 times twice each estimate.
     - not adopted
     - The ceilings stay at twice the estimates, because synthesis settings
       alone move the count by half. The estimate is the goal.
     - first synthesis record
   * - SR1
     - FLUSH while 57 of 128 beats of a strip are in: ref_ready falls, the
       strip never completes and the flush never ends. An accepted job that
       waits for a later strip deadlocks it too.
     - high
     - ref_ready keeps working until every accepted job has returned its
       result. The flush then frees every strip in one cycle, a part-written
       strip is lost, and the reference interface drops beats until
       ref_first.
     - params_flush
   * - SR2
     - presetn during a register write that waits for jobs: req follows ack
       back, the write later lands and toggles ack, and the next access
       completes unexecuted.
     - high
     - presetn is synchronised into clk, where it cancels a waiting write,
       holds ack and restores job_ready.
     - reset_apb
   * - SR3
     - The batch window's origin was undefined. Footprints at columns 7 and
       25 fit origin 0 or 8 but not both, and one footprint at column -5
       pulls an origin taken from all footprints to -8.
     - high
     - The origin is the lowest start among the candidates in the loaded
       window, rounded down to 8 in x. A spread of 12 columns always fits.
     - window_edges, model unit test
   * - SR4
     - Top 1.5%, tile 0.5% and the strap drop between via stacks up to 0.5%
       add to 2.5%, while every check passes.
     - medium
     - The tile's 0.5% is split into 0.25% inside the tile and 0.25% along
       the strap. Sign-off's limit for the tile stays at the locked 0.5%,
       because a configuration cannot tighten a locked limit, so the 0.25%
       share needs a check of the project's own.
     - power grid record; the own IR check is not written yet
   * - SR5
     - With both resets asserted each toggle copies the other, and the two
       pclk synchroniser stages and req rotate for ever. A stale 1 then
       completes the first access with old data.
     - high
     - With both resets asserted the clk side holds ack at 0 and req
       follows it.
     - reset_both
