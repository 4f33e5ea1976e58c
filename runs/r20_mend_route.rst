.. ===========================================================================
.. r20_mend_route.rst : mend patch with a late start, mend ECO routed
.. ===========================================================================

=====================================================
r20 Mend patch with a late start, and the ECO routed
=====================================================

Run r20 shortens the mended ready term of the window control, proves the
new mutant survivor that the change draws, rebuilds r18a on a new machine
and runs the mend ECO on it through its route.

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
