# Coburg-ME

Coburg-ME is the joint motion-vector-difference search engine of an 8K
encoder SoC. For each bi-predicted 8x8 luma block it derives the second
vector difference from the first by the ratio of temporal distances, snaps
both to their magnitude's precision, interpolates both references with a
6-tap, 16-phase filter, and scores up to 16 candidate pairs by Hadamard SATD
plus a rate term. The top level `coburg_me` holds the job intake, candidate
generator, an eight-macro reference window buffer, the broadcast feeder, cost
compare, result queue and APB registers, and drives eight copies of the
hardened scoring tile `me_tile`. The kit is ASAP7 and the compute clock is
1,188 MHz (842 ps).

This is **release 1.0, and the block is not signed off**. The tile is
signed off (SIGNOFF PASS); the top is not (SIGNOFF FAIL). Three routed
attempts on the current floorplan (runs r13a, r14a and r15a) left the top's
timing, routing, clock skew, drop, DRC and LVS open, so the Vt recovery, the hand-off
views and this release were made from the top's best routed database, as
the requirements allow, and every missed target stays in `signoff/pending`
with its best figure and cause.

Release 1.0 carries two faults of the reference write port, which the
section Reference port mend describes: a beat taken while every strip of
the window buffer is full, or filled by the beat in the port's buffer, is
lost at a FLUSH or reset, and a beat that restarts a strip is written to
the wrong row. A DMA that keeps streaming across a FLUSH therefore loses a
strip, and every later result is wrong with no error reported. Their mend
is a functional ECO on the top's routed database. It has not yet been
routed and judged in a database, so no delivered view carries it: the last
finished layout is release 1.0's (flow stages of commit fcaa555, release
pieces of commit e600b68), and its views carry both faults.

<img src="runs/images/coburg_me_final_r16a.png" alt="coburg_me of run r16a after its final stage" width="450">

*coburg_me after its final stage (run r16a), 414.72 x 311.04 um: the band
with the SRAM bank, feeder and cost compare at the north edge, eight tiles
in two rows, and the repeater spine between them.*

## Release 1.0

Release 1.0 is run r16 (`runs/r16_closing.rst`). It was built by one
`make -j2 signoff THREADS=11 SIGNOFF_JOBS_me_tile=4
SIGNOFF_JOBS_coburg_me=8` from an empty build folder, with no `-o`, from
synthesis to GDS for both levels. Its flow stages ran on the flow of commit
fcaa555, and the run was resumed at commit bdd26b1 after it was stopped
(the run record gives the details). The tile came out byte for byte as run
r13t and the top's final netlist as run r15a's. The release pieces were
then built in the same folder at commit e600b68 (the tile's recovery
database before the stop, from inputs that have not changed since): the Vt
recovery of both levels, its reports and hand-off sets, the own checks on
the recovery databases, the four-state simulation of the final netlists,
and `signoff run --release` on both recovery configurations (signoff 1.6d),
the top's at commit c9ad1a1:

| Level | Run | Verdict |
|---|---|---|
| me_tile | `signoff run signoff/me_tile.toml` (r16) | SIGNOFF PASS, 28 checks |
| coburg_me | `signoff run signoff/coburg_me.toml` (r16a) | SIGNOFF FAIL: 21 passed; failed: record; open: placement, routing, ir, drc, lvs, slack, clocks, electrical |
| me_tile | `signoff run signoff/me_tile.eco.toml --release` (r16) | SIGNOFF PASS me_tile-eco, 29 checks (3,641 s at 4 jobs) |
| coburg_me | `signoff run signoff/coburg_me.eco.toml --release` (r16a) | SIGNOFF FAIL coburg_me-eco (not signed off): 22 passed; failed: placement, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: antenna, rebuilt, faults (4,794 s at 8 jobs) |

`make test` (CI's command, through `.ci/run` with an empty HOME) passed
all twelve steps in 36 minutes on a clean clone of commit 4a43923, beside
the top's flow of run r21. On a clean clone of commit 2a1d508, run beside
the top's detailed route, eleven steps passed and `bench_top` failed: the
kernel's out-of-memory killer ended the Yosys of its mutant item (6.8 GB),
while its bench and coverage items passed. The commits after 2a1d508
change documents only. The bench, coverage
and mutant figures below come from CI's earlier run at commit e55f930,
whose code is the same.

## Targets and results

Figures come from the release runs above and from the own checks on the
same databases, unless the last column names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function, bit-exact to the model | every result word | release 1.0: 9 of 9 bench runs on its RTL, on the synthesised netlists and on the final netlists of both levels (bench and gatesim items), with `reset_clk` resets while one result and a full result queue wait, and `job_ready` behind a full result queue checked to the cycle (interface document, section 4.2); the same nine pass on the RTL in `rtl/`; the patched RTL of the reference port mend passes 11 of 11, among them full_flush and strip_restart with the port's full-window rule checked to the cycle | r16a, sign-off run coburg_me; CI's steps `bench_frozen` and `bench_top` at commit e55f930 |
| Coverage of lines and branches | 90% | top, patched RTL: 100% and 100% (1,242 lines, 473 branches); top, release 1.0: 100% and 100% (1,227 lines, 449 branches); tile: 100% and 100% (464 lines, 155 branches) | r20 (patched RTL of commit 6aff7ae); CI's step `bench_tile` at commit e55f930; r16a |
| Mutants | 85% of 30 and 70% of 20 caught | tile: 30 of 30 and 20 of 20; top, patched RTL: 29 of 30 (1 set aside) and 18 of 20, survivors 15, 97 and 104 of its own draw, each proved equivalent (`make prove-survivors`, `make prove-promote`, `make prove-port-buffer`); top, release 1.0: the same counts with survivors 15, 94 and 107, of which 94 and 15 are proved equivalent and 107 is checked by machine step by step, with the composition of the steps argued (verification document, sections 5.1 and 6) | r20 (patched RTL of commit 6aff7ae); CI's step `bench_tile` at commit e55f930; r16a |
| No unknown control output after reset | four-state simulation | passes on the final netlists of both levels: no unknown control output from reset to 1,078.181 ns; a netlist without one reset fails as required (`fourstate-final-damaged`, run on r15a) | `make fourstate-final` on r16a |
| Throughput, batch cycles x filter width | at most 128 | 64 x 2 = 128 (goals item) | r16a |
| Setup | 1,188 MHz (842 ps) at SS, 0.63 V, 100 C, 5% OCV | tile: setup +3.7 ps at SS (`bus_data[349]` to `beat_data[349]`); top: setup -111.0 ps at SS (window control read pointer into the reference buffer, 394 of 22,692 endpoints, -6.85 ns in all) | r16, r16a release runs |
| Hold at SS and FF | no violation | tile: +19.9 ps at SS, +6.7 ps at FF; top: -43.9 ps at SS and -57.2 ps at FF (585 endpoints at FF, worst `ref_data[62]` into the window FIFO) | r16, r16a release runs |
| Port budgets and port register skew | skew at most 42 ps | tile: 27.2 ps; top: 116.0 ps at SS on the job port's registers (117 of 918 port registers over) | r16, r16a |
| Clock slew | at most 60 ps at TT | tile: 31.5 ps; top: 154.7 ps at two job port registers, the other 8,813 clock pins within it | r16, r16a |
| Slew, capacitance, fanout | 250 ps, Liberty limits, 32 | tile: clean, worst slew 246.2 ps after the recovery (242.8 ps before); top: 684 pins over the slew limit at SS (worst 442.2 ps at the reference buffer's capture registers) and one pin 0.02 fF over its capacitance limit | r16, r16a |
| Routing | no overflow, no router marker | tile: no overflow, no marker after its detailed route, 328 markers after the ECO's reroute, which sign-off's routing, drc and lvs items pass; top: 5,685 overflowing segments at global route, 3,460 markers after eight passes, 4,755 routing breaks in 32 of 36 items at sign-off | r16, r16a |
| LVS and DRC | clean; no class of break beyond a stock block's | tile: clean; top: 73 shorts (VDD to VSS among them), no open; DRC 2,216 breaks in 16 rules in the 269 of 1,344 windows that the deck read, 1,339 of them M6 shapes over the maximum vertical width of 640 nm | r16, r16a |
| Static IR drop | 2% per rail; tile 0.5%, of which 0.25% inside; top 1.5% | tile: VDD 0.164%, VSS 0.176% (own share check VDD 0.165%, VSS 0.180%); top: VDD 1.31% (pass), VSS 1.513% against 1.5% at a register tree buffer in the band (x 171.3, y 298.6 um) | r16, r16a |
| Vt mix | SLVT at most 25%, RVT at least 30% | after the Vt recovery: tile SLVT 0.18%, RVT 87.13%; top SLVT 2.18%, RVT 77.67% (own check) | r16, r16a |
| Leakage at TT, 25 C, before and after the recovery | reported | tile: 25.43 to 14.43 uW (43.3% less); top's standard cells: 34.96 to 30.86 uW (11.7% less); the eight SRAMs add 1,031 uW, an estimate from their typical-only model | r16, r16a |
| Latency, SRAM read to tile input | at most 6 cycles | 4 on every path (own check) | r16a |
| Flat timing across the hierarchy | met at SS and FF in both modes | fails with the top's own misses, on the recovery databases: setup -111.0 ps at SS in func (the path of sign-off's slack item), hold -79.8 ps at SS func, -69.5 ps at SS shift, -92.3 ps at FF func and -89.7 ps at FF shift; setup passes in shift and at FF | r16a |
| Scan shift through every chain | every flop in order | passes on the tile's 4 chains and the top's 5 chains (own check) | r16a |
| Die area | at most 129,000 um2 (top) and 13,440 um2 (tile) | 128,995 and 13,437 um2 | r16a, r16 |
| Top's own cells | 30,000 in the limits (sign-off's bar 45,000) | 33,454, buffers and ties aside (size item passes); tile 57,390 after synthesis | r16a, r16 |
| Starting utilisation | tile 58%, top 54% | tile 57%, top 55.3% | r06e, r04 |
| Channel between tile rows | at most 12 um | 5.84 um | r03 |

## Reference port mend

`eco/reference_port_mend.patch` mends the window control and adds the
bench's checks of the mend: the port's ready counts a beat that waits in
the port's buffer to fill the last free strip, and a beat with `ref_first`
within a strip is written to row 0 (interface document, sections 4.1 and
4.3); the interface monitor's full-window rule and the runs full_flush and
strip_restart test it (verification document, sections 3.6 and 3.7). On
the RTL in `rtl/` every bench run breaks the full-window rule, and
full_flush and strip_restart also end with results that differ from the
model; on the patched copy all eleven runs pass (CI's step `bench_top`).

`make coburg_me-mend` carries the patch into the top's routed database as
a functional ECO (`doc/signoff.rst` section 5): it synthesises the patched
copy, compares the window control of both netlists, copies the cones of the
changed end points into `final.odb`, repairs the whole top on its extracted
wires (slew, setup, hold, and delay cells where the hold repair leaves the
reference port's inputs short), moves ungated clock buffers off row ends
beyond the last supply strap, legalises the new, resized and moved cells
with every other cell locked, and routes only the nets whose pins changed.
`signoff/coburg_me.mend.toml` (`coburg_me-mend`) judges the result with a
`[frozen]` table against `final.odb`, and the Vt recovery, its
configuration `coburg_me-eco` and the hand-off set start from it. A full layout of the patched RTL on
release 1.0's flow (run r17a, `runs/r17_reference_port.rst`) came out worse
than release 1.0 in timing, port register skew, slew, drop, router markers
and LVS shorts, since the changed netlist moved the whole placement, and is
not used.

The mend's layout stands as follows. Its one full run (r19,
`runs/r19_mend_repair.rst`, with the patch before commit 6aff7ae) was on
r18a, a rebuild of release 1.0 on an AMD EPYC machine that did not come out
as release 1.0 and missed its sign-off figures; that run stopped at the
route (`ODB-0370`, since mended in the script). Release 1.0 was then
rebuilt twice from an empty build folder on Intel Xeon machines with the
same OpenROAD binary, by `make coburg_me-final THREADS=14` (runs r20,
`runs/r20_mend_route.rst`, and r21, `runs/r21_closed_databases.rst`): both times
the tile's netlist, LEF and Liberty files were release 1.0's, and r20's top
global route report equalled release 1.0's to the last digit. r20's build
folder was lost with its machine before the mend started, and r21's top had
not reached its final stage at the commit that records it. The tile's
final database and the top's global route database of r21 are kept in the
tree (`closed/`, section Using the repository), so that a new build runs
only the top's detailed route and the stages after it before the mend. The mend ECO has not run on either rebuild, so no mended database has
been routed, extracted or judged.

## RTL freeze

The RTL was frozen at commit 781a6e3. It has changed three times since,
each with a report as its reason: 639f957 (the top's ready and valid
outputs come straight from flops, since r10c's `ref_ready` ran from the
reset synchroniser through the reset tree, -384.5 ps at sign-off), and
1eb5eba and d103f34 (the port ready is formed for both outcomes of the
handshake, proved equal to the RTL before by Yosys `equiv_induct`, since
`ref_valid` met seven gates before its flop in r11). Release 1.0 is built
from that RTL, and `rtl/` holds it. The reference port mend changes the
window control once more, with the bench runs full_flush and strip_restart
as its reason, but as a patch that only the mend ECO applies to a copy
(section Reference port mend), so that no input of a closed stage changes.
The proofs of `make prove-promote` and `make prove-survivors`, two of which
read the window control, pass on the RTL in `rtl/` (both run at commit f3cbf26). The
tile's RTL has not changed.

## Using the repository

The tools needed are the installed `signoff` command (the project's
sign-off), OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus
Verilog, SymbiYosys with z3, KLayout's Python module, Python 3 with pytest,
xz, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. `build/` holds every generated file and may be
a link to a cache folder.

`closed/` holds closed databases of run r21, each written by `make
closed-keep KEEP=LEVEL:STAGE` from that build and kept as generated data:
`closed/me_tile/final`, the tile's final database (release 1.0's tile: its
netlist, LEF and Liberty views have release 1.0's sums) with its netlists,
SDC, SPEF, report, scan chains and abstract views, and
`closed/coburg_me/global_route`, the top's global route database with its
report and scan chains. Each file is compressed with xz, beside the sums of
every file (for a final stage, of its DEF too). The top's mend ECO can be
kept the same way (`KEEP=coburg_me:mend`: the mended database, netlist,
SDC, SPEF, reports and the lists of removed and moved cells); no mended
database has been kept yet. `make
CLOSED="me_tile:final coburg_me:global_route" TARGET` restores the named
stages into `build/` instead of running them and the stages before them,
writes a final stage's DEF again from its database, and stops unless every
file has its kept sum: `make CLOSED="me_tile:final coburg_me:global_route"
coburg_me-final THREADS=14` runs only the top's detailed route and the
stages after it. Without `CLOSED` every level is built from its sources.
The databases hold the kit's technology and cell abstracts as read from
`$FLOW_HOME`, as every database of the flow does; no file of the kit is in
the tree.

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's unit tests, the static index proof (and the same check on a damaged copy of the RTL, which must fail), `signoff run --only lock,design,bench` on the top of `rtl/` (nine runs),
`signoff run --only lock,design,bench,coverage,mutants` on the tile and on the top's mended configuration (the patched copy, eleven runs), the tile's flow through global placement with the
constraint and floorplan checks (and the floorplan check on a damaged
database, which must fail), the own Vt mix check on the tile and the own
latency check on both synthesised netlists (each also on a damaged input,
which must fail), the tile's views from its placed database, the top's flow
through detailed placement on those views with the floorplan check (`make
ci-top`, also on a copy with one SRAM unmirrored and on one with a cell in
the keep-out, each of which must fail), `signoff run --early` on both
levels, and the restore of the tile's kept final database
(`CLOSED=me_tile:final`) with the same restore on three damaged copies,
each of which must fail (`make closed-damaged`). CI does not route the top, so the floorplan check's `keepout_wires`
item finds no signal wire to judge there, and signal wires below M6 in the
keep-out are caught only by `make signoff`. This miss is listed in
`signoff/pending`. Other targets:

| Target | Effect |
|---|---|
| `make BLOCK-place` | flow of one level through detailed placement |
| `make BLOCK-stitch`, `BLOCK-cts` | scan chains by location, then the clock tree with repair at SS and FF |
| `make BLOCK-global-route`, `BLOCK-route`, `BLOCK-eco` | global route with repair, fill and detailed route, repair on extracted parasitics |
| `make BLOCK-tune` | in-place repair of the ECO database by Vt swaps within a footprint, with port budgets read as sign-off reads them (`runs/r13_closure.rst`) |
| `make BLOCK-final`, `BLOCK-gds` | final database, DEF, netlist, SDC and SPEF; GDS stream in KLayout |
| `make me_tile-abstract` | tile LEF and Liberty at SS, TT and FF, one corner a session, from `ABSTRACT_STAGE` (default final) |
| `make coburg_me-abstract` | the block's hand-off LEF and Liberty at SS, TT and FF from its final database and SPEF, one corner a session |
| `make -j2 signoff` | both levels from synthesis to GDS, `signoff run` on the tile (beside the top's flow), on the top and on the mended top, the own checks on the final databases (beside the top's run), and a verdict table in `build/signoff/verdicts.md` (`checks.mk`); `SIGNOFF_JOBS_me_tile` and `SIGNOFF_JOBS_coburg_me` set each run's jobs |
| `make signoff-own STAGE=...` | the own checks alone: Vt mix, floorplan, placement, latency, scan shift, the tiles' scan inputs (`check-scan-inputs`, the proof of the functional mode's exception on them), tile drop share, flat timing, four-state |
| `make checks-damaged` | each own check on a damaged input, which must fail |
| `make fourstate-short`, `make fourstate`, `make fourstate-final` | four-state reset simulation in Icarus, of the tile (7 min), of the top's RTL netlist (about an hour and 13 GB) or of the final netlists of both levels (about 8 minutes and 8.2 GB); `fourstate-final-damaged` must fail |
| `make prove-promote` | proofs that mutant 94 is equivalent (6 minutes) |
| `make prove-survivors` | proofs and structure checks for mutants 15 and 107, each with a run that must fail (about 20 minutes) |
| `make prove-port-buffer` | the k-induction proof that mutant 104 of the mended draw is equivalent, and its wrong run, which must fail on its own claim (under a minute) |
| `make prove-batch-refill` | the k-induction proof of step 7h of mutant 107 and its four wrong runs, each of which must fail on its own claim (8 minutes) |
| `make check-static-index`, `damaged-static-index` | proof that the top ties each tile's `tile_index` to its copy number, and the same check on a damaged copy of the RTL, which must fail |
| `make picture-BLOCK PICTURE_STAGE=...` | layout picture into `runs/images` |
| `make congestion-picture-coburg_me RUN=...` | map of the top's global route overflow into `runs/images` |
| `make BLOCK-vt-eco`, `BLOCK-vt-eco-gds`, `vt-report-BLOCK` | Vt recovery ECO on the closed database, its GDS, and cells, area and leakage by flavour before and after (`doc/signoff.rst` section 4) |
| `make coburg_me-mend-sources`, `coburg_me-mend-synth` | the patched copy of the window control and bench in `build/coburg_me/mend/src`, and its synthesis |
| `make coburg_me-mend`, `coburg_me-mend-gds` | the reference port mend as an ECO on the top's `final.odb` (`doc/signoff.rst` section 5): `mend.odb` with its DEF, netlist, SDC, SPEF, timing and marker reports, and its GDS |
| `make release` | after the final databases and the mend: the Vt recovery of both levels (the top's from `mend.odb`), its reports and hand-off sets, the own checks on the recovery databases, `fourstate-final`, and `signoff run --release` on both recovery configurations, with a verdict table in `build/signoff/release.md` |
| `make closed-keep KEEP=LEVEL:STAGE` | keeps a level's global route or final database, or the top's mended one (`coburg_me:mend`), with the files that later steps read (and the tile's abstract views) in `closed/LEVEL/STAGE`, compressed, with their sums |
| `make CLOSED="LEVEL:STAGE ..." TARGET` | takes each named stage's database and files from `closed/LEVEL/STAGE`, checked against the kept sums, instead of running it and the stages before it |
| `make closed-damaged` | the restore on three damaged copies of `closed/me_tile/final`, each of which must fail (`flow/closed_damaged.sh`) |
| `make handoff-BLOCK` | hand-off views from the Vt recovery database into `build/handoff/BLOCK`: LEF and Liberty at SS, TT and FF, GDS, netlist, SPEF and the resolved SDC of each mode |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in `tests/cases` |
| `python3 flow/coburg_me/bumps.py` | regenerates the top's feed points in `signoff/coburg_me.bumps.toml` |

## Documents

- `doc/specification.rst`: the function bit for bit, clocks and resets, structure, floorplan, power, bump array and the verification plan.
- `doc/interface.rst`: ports, formats, registers and the ordering rules.
- `doc/verification.rst`: model, vector files, bench, coverage, mutants, proofs and four-state runs.
- `doc/signoff.rst`: sign-off configurations, the own checks and their results.
- `doc/design_review.rst`: faults found in the plan, their fixes and cover.
- `doc/integration.rst`: what chip integration needs to place, feed, clock and time the block, and the known limits of its views.
- `runs/`: run table and records.

## Status

Closed:
- Specification, interface and review table; Python model with 140 unit tests; vectors for eleven bench runs.
- The closing `make -j2 signoff` from an empty build folder with no `-o` (run r16), both levels from synthesis to GDS with their sign-off runs and the own checks, and release 1.0 built from it (`runs/r16_closing.rst`).
- RTL of both levels at full size. The bench passes its nine runs bit-exact on the RTL in `rtl/` and on the netlists of release 1.0, and all eleven on the patched RTL of the reference port mend, with coverage of 100% of lines and branches at both levels and the mutant bars met at both levels.
- The tile is signed off: `make signoff` from an empty build folder gives SIGNOFF PASS on it (28 checks), its Vt recovery gives SIGNOFF PASS in its own configuration, and the own checks pass on both databases (drop share, Vt mix, placement, floorplan, latency, scan shift).
- Vt recovery at both levels as a scripted stage on the final database, with its own sign-off configurations (`doc/signoff.rst` section 4) and its report of cells, area and leakage by flavour.
- Hand-off views of both levels from the recovery databases (`make handoff-BLOCK`): GDS, LEF and Liberty at SS, TT and FF, each Liberty view in a session of its own from an SDC without port drivers, the netlist, SPEF and the SDC of each mode; `doc/integration.rst` gives what chip integration needs.
- The top's floorplan, wire budget, grid and bump array, and clock tree, each reviewed by a reviewer with no part in it (`doc/design_review.rst` section 2). The grid's V6 cut pitch took the V6 spacing breaks from 40,462 (r10c) to 198 (r16a).
- Own checks with damaged inputs that fail them (`make checks-damaged`), among them the flat timing check, which now applies the functional mode's exception on the tiles' scan inputs through their hierarchical pins.
- Mutant 107: every step of its equivalence checked by machine, step 7h by k-induction (`make prove-batch-refill`).
- Reference port mend, in RTL and bench: `eco/reference_port_mend.patch` mends both faults, and the bench runs full_flush and strip_restart and the interface monitor's full-window rule fail without it and pass with it (`doc/verification.rst` sections 3.6 and 3.7). The ECO stage that carries it into the routed top (`make coburg_me-mend`) and its sign-off configuration are in place.
- The tile's final database and the top's global route database of run r21 in the tree, restored byte for byte by `make CLOSED=...`, with a CI step that restores the tile and runs three damaged copies that must fail.
- CI holds coverage and mutants on both levels and the top's floorplan targets (keep-outs, pin sides, SRAM and tile orientation, spine channel) on the top placed on the tile's placed views, with two damaged copies that must fail.
- Interface document: the APB access answered before the clk domain enters reset, the values of jobs accepted around a register write, the cycle in which `job_ready` returns after a held write, CTRL bits beside FLUSH, failed writes, STATUS idle, withdrawing valid, and the start of a held job, each checked against the RTL in simulation.

Open (the block is not signed off; each miss stands in `signoff/pending` with its best figure and cause):
- Reference port mend in a routed database: the last finished layout is release 1.0's (flow stages of commit fcaa555, release pieces of commit e600b68), and its views carry both faults. The mend ECO's one full run (r19, on the rebuild r18a) stopped at the route, and it has not run on the rebuilds r20 and r21 of release 1.0, whose tops had not reached or kept their final stage when their records were written. No mended database has been routed or judged, and the Vt recovery, sign-off runs, own checks, four-state run, hand-off set and release with the mend are not yet run.
- The `[frozen]` table of `signoff/coburg_me.mend.toml` lists no exception yet, so its placement and clock tree items will fail on the cells that the mend removes or moves (the ECO writes them to `build/coburg_me/mend/removed_cells.txt` and `moved_cells.txt`) until they are listed with their reason; no sign-off run has judged a mended database.
- Release 1.0 rebuilds from the committed files on one machine and not on another: on Intel Xeon machines (r20, r21) the tile's netlist, LEF and Liberty views are release 1.0's files and r20's top global route report equals release 1.0's, while on an AMD EPYC with the same OpenROAD binary (r18) the tile's ECO route and every top stage from global route on differed. The cause beyond the processor is not traced. The top's final database of neither Intel rebuild has been read.
- Top timing, routing, clock and drop after three routed attempts on the current floorplan (r13a, r14a, r15a; r16a repeats r15a). Best figures: setup -76.9 ps (r14a, with the tiles' scan inputs out of setup), hold at FF -57.2 ps (r15a, r16a), port register skew 84.3 ps at SS (r13a), 2,169 router markers (r14a), 73 shorts (r15a, r16a), drop at VSS 1.501% (r15a). What limits them: the clock arrivals of regions whose tree branches run long wires across the SRAM bank and the north tile row (the job port's registers and the spine's repeaters), which the tree builder balances on placement estimates and then buffers after its balance, and the routing congestion in the band at the SRAM bank's east end, where the band's cut carries 931 nets on 735 tracks (127%). The top has no repair after its route, because an ECO's reroute would start from the route's 3,460 markers.
- Top DRC: 2,216 breaks in 16 rules in the 269 windows read (r16a). 1,339 of them are M6 shapes over the deck's maximum vertical width of 640 nm (such as one 54 nm wide and 1.97 um high), spread over the die, whose cause is not traced; most of the rest lie in the band over the SRAM bank's east part, where the router markers are.
- The tile's ECO leaves 328 router markers against the requirement of none, though sign-off's routing, drc and lvs items pass on its database.
- Flat timing (own check): fails at SS and FF with the top's own misses; setup at SS in func reads -111.0 ps, the path of sign-off's slack item, and hold reads up to 36 ps worse than sign-off's on the same reference port paths, whose port delays count from the mean clock arrival over every register of the die. The cause of that difference is not traced. The check's new `tile_scan_inputs` item was seen to fail on a damaged input (`damaged-flat-scan-inputs`).
- `check_placement` stops with a vector range error on the top, in the flow and in sign-off's placement item (a 'tool:' row, tried again on r16a under signoff 1.6d with the same stop); the own placement check stands in and passes.
- The record item failed in the top's runs of r16a: `runs/signoff.csv` held the top's figures of r10c and holds no row for its recovery configuration. The top's row was renewed from r16a's final database after the release runs (`signoff run signoff/coburg_me.toml --record --only placement,routing,power,slack,exceptions`, 1,338 s); none was written for the recovery configuration.
- Mutant 107: the proofs reach RTL internals by hierarchical name, the mapping of the refill proof's row order onto the tile's buses is argued, and the steps are put together in prose (`doc/verification.rst` section 6.3).
- Interface facts found in simulation and not yet written in the interface document: with no job outstanding, a held LAMBDA, RATE or PATTERN write still lowers `job_ready` for one cycle and a FLUSH for three; and with no reference data the port takes three jobs and a beat of one-batch jobs, but two jobs and a beat of two-batch jobs.
- The bench's sources never withdraw valid before acceptance, which the interface allows, and the full-window rule of the interface monitor never checks that `ref_ready` returns to 1 after a release (`doc/verification.rst` sections 3 and 3.6).
- CI's step `early_top` runs beside the tile's flow and has so far ended before the step `tile_views` writes the tile's placed views, so it judges the top's constraints without the tile's timing (its note: no Liberty yet for me_tile). Run after `tile_views`, on those views, its exceptions item fails: the functional mode's `set_false_path -setup` to the tiles' scan inputs matches no path (seen on a clean clone of commit f5ef6c5, whose other CI steps passed). The step's verdict thus depends on the order in which the steps end.
- The views have known limits (`doc/integration.rst` section 9): the Liberty views are written with `scan_en` free, and the block LEF obstructs the keep-out below M6 too.
- The top's own cells (33,454 at sign-off) exceed the plan's estimate of 15,000 and the 30,000 planned in the limits, within the limit of 45,000.
- A clean run takes seven hours of machine time or more: the tile's stages 2.8 hours at 14 threads on r21's machine (its route and ECO 2.4 hours of it), the top's stages to global route about 1 hour and its route about 3 hours, and each sign-off run about 50 to 90 minutes. With the tile's final and the top's global route databases restored from `closed/`, the top's detailed route and the stages after it are what is left; the top's final database is not yet kept in the tree.
