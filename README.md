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

Since release 1.0 the top's RTL has changed once (commit 9ca84aa, section
RTL freeze): the reference port no longer takes a beat while every strip of
the window buffer is full or about to be, and a beat that restarts a strip is
written to row 0. Run r17 (`runs/r17_reference_port.rst`) laid out both
levels again on this RTL with release 1.0's flow: the tile again gives
SIGNOFF PASS, and the top SIGNOFF FAIL with the same open items and worse
timing, which the table after the targets gives. The Vt recovery and the
release runs of both recovery configurations were run on r17 as well
(SIGNOFF PASS me_tile-eco, SIGNOFF FAIL coburg_me-eco), but no hand-off set
was built from them, so the block's release is still release 1.0, built
from the RTL before that commit and carrying the two reference port faults
that it mends. The targets table gives release 1.0's figures. The bench,
coverage and mutant figures are measured on the current RTL.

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

The steps of `make test` were run on a clean clone of commit c848f9b, one
by one beside the top's detailed route of r17a, with the two sign-off runs
at 2 jobs in place of 6 and 2 and the flow steps at 3 threads in place of
6, because the whole `.ci/run` beside that route was stopped by the memory
limit: all ten steps passed (the top's bench, coverage and mutants in
2,471 s, the tile's in 900 s, the top's placement with its floorplan checks
in 1,186 s). The same `make test` at CI's own settings passed 10 of 10
steps in 1,838 s on commit 8b96e66, the CI change before it was joined
with the reference port change, on a loaded machine. Later commits than
c848f9b change the documents only.

## Targets and results

Figures come from the release runs above and from the own checks on the
same databases, unless the last column names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function, bit-exact to the model | every result word | 11 of 11 bench runs pass on the current RTL, among them full_flush and strip_restart with the reference port's full-window rule checked to the cycle; in release 1.0, 9 of 9 runs passed on the RTL of that time, on the synthesised netlists and on the final netlists of both levels (bench and gatesim items), with `reset_clk` resets while one result and a full result queue wait, and `job_ready` behind a full result queue checked to the cycle (interface document, section 4.2) | CI's steps at commit c848f9b; r16a, sign-off run coburg_me |
| Coverage of lines and branches | 90% | top: 100% and 100% (1,228 lines, 451 branches); tile: 100% and 100% (464 lines, 155 branches) | CI's steps at commit c848f9b; r17 tile sign-off |
| Mutants | 85% of 30 and 70% of 20 caught | tile: 30 of 30 and 20 of 20; top: 29 of 30 and 18 of 20, survivors 15, 94 and 107, of which 94 and 15 are proved equivalent (`make prove-promote`, `make prove-survivors`, both passed again on the current RTL) and 107 is checked by machine step by step, with the composition of the steps argued (verification document, section 6) | r17 tile sign-off; CI's steps at commit c848f9b |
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

The top's sign-off run on the current RTL (r17a, `signoff run
signoff/coburg_me.toml`, signoff 1.6d, 8 jobs, about 2,510 s) ended
`SIGNOFF FAIL coburg_me (not signed off): 21 passed; failed: record; open:
placement, routing, ir, drc, lvs, slack, clocks, electrical`:

| Item | r17a | Release 1.0 (r16a) |
|---|---|---|
| Setup at SS | -255.4 ps, `res_ready` into the result queue through hold delay cells (673 endpoints); `job_ready` output -84.7 ps | -111.0 ps |
| Hold at SS and FF | -69.1 and -103.6 ps (700 endpoints at FF, worst `job_data[22]` into the job port register) | -43.9 and -57.2 ps |
| Port register skew at SS | 128.9 ps (186 of 918 over) | 116.0 ps |
| Clock slew at TT | 44.4 ps, passes | 154.7 ps |
| Slew pins over the limit at SS | 805 | 684 |
| Static drop VDD and VSS | 1.78% and 2.04% at a channel of the SRAM bank | 1.31% and 1.513% |
| Router markers, LVS shorts | 3,951 and 83 | 3,460 and 73 |
| DRC breaks | 2,133 (1,323 of them M6 over the maximum vertical width) | 2,216 (1,339) |
| Bench, gate simulation, coverage, mutants | pass: 11 of 11 runs, 22 of 22 netlist runs, 100% of 1,228 lines and 451 branches, 29 of 30 and 18 of 20 | pass |

On r17's databases, `signoff run signoff/me_tile.eco.toml --release` ended
`SIGNOFF PASS me_tile-eco: 29 passed` (about 1,560 s at 4 jobs), and
`signoff run signoff/coburg_me.eco.toml --release` ended `SIGNOFF FAIL
coburg_me-eco (not signed off): 22 passed; failed: placement, routing, ir,
drc, lvs, slack, clocks, electrical, record` (about 3,420 s at 6 jobs),
frozen 24 of 24, with the final database's figures. The Vt recovery took the
top's RVT share from 71.6% to 77.8% and its standard-cell leakage from 30.02
to 26.06 uW, and the tile's from 25.43 to 14.43 uW. The own checks on r17's
final databases passed 13 of 17 (the four flat timing runs fail, worst
setup -203.3 ps at SS and hold -155.3 ps at FF), and `make fourstate-final`
passed on r17's final netlists.

## RTL freeze

The RTL was frozen at commit 781a6e3. It has changed three times since,
each with a report as its reason: 639f957 (the top's ready and valid
outputs come straight from flops, since r10c's `ref_ready` ran from the
reset synchroniser through the reset tree, -384.5 ps at sign-off), and
1eb5eba and d103f34 (the port ready is formed for both outcomes of the
handshake, proved equal to the RTL before by Yosys `equiv_induct`, since
`ref_valid` met seven gates before its flop in r11). Release 1.0 is built
from that RTL. The fourth change, 9ca84aa, came after the release, with the
bench runs full_flush and strip_restart as its reason, which failed on the
RTL before it: the port's ready now counts a beat that waits in the port
buffer to fill the last free strip, and a beat with `ref_first` within a
strip is written to row 0 (interface document, sections 4.1 and 4.3). The
proofs of `make prove-promote` and `make prove-survivors`, two of which read
the window control, pass on it. The tile's RTL has not changed.

## Using the repository

The tools needed are the installed `signoff` command (the project's
sign-off), OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus
Verilog, SymbiYosys with z3, KLayout's Python module, Python 3 with pytest,
and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. `build/` holds every generated file and may be
a link to a cache folder.

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's unit tests, the static index proof (and the same check on a damaged copy of the RTL, which must fail), `signoff run --only lock,design,bench,coverage,mutants`
on both levels, the tile's flow through global placement with the
constraint and floorplan checks (and the floorplan check on a damaged
database, which must fail), the own Vt mix check on the tile and the own
latency check on both synthesised netlists (each also on a damaged input,
which must fail), the tile's views from its placed database, the top's flow
through detailed placement on those views with the floorplan check (`make
ci-top`, also on a copy with one SRAM unmirrored and on one with a cell in
the keep-out, each of which must fail), and `signoff run --early` on both
levels. CI does not route the top, so the floorplan check's `keepout_wires`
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
| `make -j2 signoff` | both levels from synthesis to GDS, `signoff run` on the tile (beside the top's flow) and on the top, the own checks on the final databases (beside the top's run), and a verdict table in `build/signoff/verdicts.md` (`checks.mk`); `SIGNOFF_JOBS_me_tile` and `SIGNOFF_JOBS_coburg_me` set each run's jobs |
| `make signoff-own STAGE=...` | the own checks alone: Vt mix, floorplan, placement, latency, scan shift, the tiles' scan inputs (`check-scan-inputs`, the proof of the functional mode's exception on them), tile drop share, flat timing, four-state |
| `make checks-damaged` | each own check on a damaged input, which must fail |
| `make fourstate-short`, `make fourstate`, `make fourstate-final` | four-state reset simulation in Icarus, of the tile (7 min), of the top's RTL netlist (about an hour and 13 GB) or of the final netlists of both levels (about 8 minutes and 8.2 GB); `fourstate-final-damaged` must fail |
| `make prove-promote` | proofs that mutant 94 is equivalent (6 minutes) |
| `make prove-survivors` | proofs and structure checks for mutants 15 and 107, each with a run that must fail (about 20 minutes) |
| `make prove-batch-refill` | the k-induction proof of step 7h of mutant 107 and its four wrong runs, each of which must fail on its own claim (8 minutes) |
| `make check-static-index`, `damaged-static-index` | proof that the top ties each tile's `tile_index` to its copy number, and the same check on a damaged copy of the RTL, which must fail |
| `make picture-BLOCK PICTURE_STAGE=...` | layout picture into `runs/images` |
| `make congestion-picture-coburg_me RUN=...` | map of the top's global route overflow into `runs/images` |
| `make BLOCK-vt-eco`, `BLOCK-vt-eco-gds`, `vt-report-BLOCK` | Vt recovery ECO on the closed database, its GDS, and cells, area and leakage by flavour before and after (`doc/signoff.rst` section 4) |
| `make release` | after the final databases: the Vt recovery of both levels, its reports and hand-off sets, the own checks on the recovery databases, `fourstate-final`, and `signoff run --release` on both recovery configurations, with a verdict table in `build/signoff/release.md` |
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
- RTL of both levels at full size. The bench passes all eleven runs bit-exact on the current RTL, with coverage of 100% of lines and branches at both levels and the mutant bars met at both levels. The netlists of release 1.0 passed the nine runs of that time; the netlists of the current top RTL have not yet been simulated.
- The tile is signed off: `make signoff` from an empty build folder gives SIGNOFF PASS on it (28 checks), its Vt recovery gives SIGNOFF PASS in its own configuration, and the own checks pass on both databases (drop share, Vt mix, placement, floorplan, latency, scan shift).
- Vt recovery at both levels as a scripted stage on the final database, with its own sign-off configurations (`doc/signoff.rst` section 4) and its report of cells, area and leakage by flavour.
- Hand-off views of both levels from the recovery databases (`make handoff-BLOCK`): GDS, LEF and Liberty at SS, TT and FF, each Liberty view in a session of its own from an SDC without port drivers, the netlist, SPEF and the SDC of each mode; `doc/integration.rst` gives what chip integration needs.
- The top's floorplan, wire budget, grid and bump array, and clock tree, each reviewed by a reviewer with no part in it (`doc/design_review.rst` section 2). The grid's V6 cut pitch took the V6 spacing breaks from 40,462 (r10c) to 198 (r16a).
- Own checks with damaged inputs that fail them (`make checks-damaged`), among them the flat timing check, which now applies the functional mode's exception on the tiles' scan inputs through their hierarchical pins.
- Mutant 107: every step of its equivalence checked by machine, step 7h by k-induction (`make prove-batch-refill`).
- Reference port (commit 9ca84aa): the port no longer takes a beat while every strip is full or filled by the beat in its buffer, and a restart beat is written to row 0. The bench runs full_flush and strip_restart and the interface monitor's full-window rule fail on the RTL before it and pass on it (`doc/verification.rst` sections 3.6 and 3.7).
- CI holds coverage and mutants on both levels and the top's floorplan targets (keep-outs, pin sides, SRAM and tile orientation, spine channel) on the top placed on the tile's placed views, with two damaged copies that must fail.
- Interface document: the APB access answered before the clk domain enters reset, the values of jobs accepted around a register write, the cycle in which `job_ready` returns after a held write, CTRL bits beside FLUSH, failed writes, STATUS idle, withdrawing valid, and the start of a held job, each checked against the RTL in simulation.

Open (the block is not signed off; each miss stands in `signoff/pending` with its best figure and cause):
- The top on the current RTL: r17a, the layout of commit 9ca84aa with release 1.0's flow, is signed off FAIL with worse timing than release 1.0 (setup -255.4 ps, hold -103.6 ps at FF; hold delay cells that the tree and global route stages put on pins shared with long paths), and its record item fails against release 1.0's row of `runs/signoff.csv`. Its recovery configuration fails in the same items; no hand-off set was built from r17, so release 1.0, which carries the two reference port faults, stays the block's release. `runs/signoff.csv` holds no row for the recovery configuration, so that run's record item fails.
- Top timing, routing, clock and drop after three routed attempts on the current floorplan (r13a, r14a, r15a; r16a repeats r15a). Best figures: setup -76.9 ps (r14a, with the tiles' scan inputs out of setup), hold at FF -57.2 ps (r15a, r16a), port register skew 84.3 ps at SS (r13a), 2,169 router markers (r14a), 73 shorts (r15a, r16a), drop at VSS 1.501% (r15a). What limits them: the clock arrivals of regions whose tree branches run long wires across the SRAM bank and the north tile row (the job port's registers and the spine's repeaters), which the tree builder balances on placement estimates and then buffers after its balance, and the routing congestion in the band at the SRAM bank's east end, where the band's cut carries 931 nets on 735 tracks (127%). The top has no repair after its route, because an ECO's reroute would start from the route's 3,460 markers.
- Top DRC: 2,216 breaks in 16 rules in the 269 windows read (r16a). 1,339 of them are M6 shapes over the deck's maximum vertical width of 640 nm (such as one 54 nm wide and 1.97 um high), spread over the die, whose cause is not traced; most of the rest lie in the band over the SRAM bank's east part, where the router markers are.
- The tile's ECO leaves 328 router markers against the requirement of none, though sign-off's routing, drc and lvs items pass on its database.
- Flat timing (own check): fails at SS and FF with the top's own misses; setup at SS in func reads -111.0 ps, the path of sign-off's slack item, and hold reads up to 36 ps worse than sign-off's on the same reference port paths, whose port delays count from the mean clock arrival over every register of the die. The cause of that difference is not traced. The check's new `tile_scan_inputs` item was seen to fail on a damaged input (`damaged-flat-scan-inputs`).
- `check_placement` stops with a vector range error on the top, in the flow and in sign-off's placement item (a 'tool:' row, tried again on r16a under signoff 1.6d with the same stop); the own placement check stands in and passes.
- The record item failed in the top's runs of r16a: `runs/signoff.csv` held the top's figures of r10c and holds no row for its recovery configuration. The top's row was renewed from r16a's final database after the release runs (`signoff run signoff/coburg_me.toml --record --only placement,routing,power,slack,exceptions`, 1,338 s); none was written for the recovery configuration.
- Mutant 107: the proofs reach RTL internals by hierarchical name, the mapping of the refill proof's row order onto the tile's buses is argued, and the steps are put together in prose (`doc/verification.rst` section 6.3).
- Interface facts found in simulation and not yet written in the interface document: with no job outstanding, a held LAMBDA, RATE or PATTERN write still lowers `job_ready` for one cycle and a FLUSH for three; and with no reference data the port takes three jobs and a beat of one-batch jobs, but two jobs and a beat of two-batch jobs.
- The bench's sources never withdraw valid before acceptance, which the interface allows, and the full-window rule of the interface monitor never checks that `ref_ready` returns to 1 after a release (`doc/verification.rst` sections 3 and 3.6).
- The views have known limits (`doc/integration.rst` section 9): the Liberty views are written with `scan_en` free, and the block LEF obstructs the keep-out below M6 too.
- The top's own cells (33,454 at sign-off) exceed the plan's estimate of 15,000 and the 30,000 planned in the limits, within the limit of 45,000.
- A clean run takes about nine hours of machine time: the tile's route and ECO about 2.7 hours at 11 threads, the top's route about 3 hours, and each sign-off run about 50 to 90 minutes.
