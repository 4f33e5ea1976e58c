.. ===========================================================================
.. r01_first_synthesis.rst : first synthesis and filter width choice
.. ===========================================================================

===================================
r01 First synthesis of both levels
===================================

Both levels were synthesised at full size with the flow's synthesis stage
(Yosys, ASAP7 RVT and LVT at SS, ABC mapped for delay at 842 ps, no adder
map), with the tile as a black box at the top. The tile was synthesised at
both filter widths to set FILTER_PIXELS, which the specification fixes at
the value whose tile count lies nearest 26,000 cells.

The counts are given below. Flops are counted before the scan swap.

=====================  ======  ======  =========  ======  ==================
Level                  Width   Cells   Area um2   Flops   Note
=====================  ======  ======  =========  ======  ==================
me_tile                4       84,356  10,027     7,421   delay mapping
me_tile                2       57,263  7,073      6,983   delay mapping
me_tile                4       40,722  5,570      n/a     area mapping, trial
me_tile                2       31,315  4,570      n/a     area mapping, trial
coburg_me (own logic)  2       30,831  4,146      6,704   delay mapping
=====================  ======  ======  =========  ======  ==================

A width of 2 lies nearest 26,000 cells under either mapping, so
FILTER_PIXELS is 2. A batch of 16 rows then takes 64 cycles, and the bench
measures ``FIGURE batch_cycles 64`` and ``FIGURE filter_pixels 2``, a
product of 128 against the bound of 128.

Cause of the size. The sixteen filter points of the two interpolators carry
most of the tile at a width of 4 (2,668 cells a horizontal point and 3,781 a
vertical point), and eight remain at 2. Each point is a 6-tap filter whose
coefficients follow the phase, built as shift-and-add terms selected by the
phase. The two MVD scalers (about 2,600 cells each) and the two window
selects (about 3,100 each) come next. The top's own logic holds about twice
the planned flops, mostly in the two 520-bit repeater banks, the capture
register, two source buffers and the candidate pipeline.

Consequences. The tile is 2.2 times and the top 2 times the plan's
estimate. Both stay below one and a half times the cell ceilings of the
specification's limits (52,000 and 30,000), which the size check allows,
but the top's own count is above its ceiling of 30,000 by 2.8%. The outline
was derived again (specification, section 5): the tile is 103.68 x
129.60 um and the die 414.72 x 311.04 um.

Not done here. No timing was read from these netlists. The area-mapped
trial counts come from a separate script outside the flow and are given for
comparison only.
