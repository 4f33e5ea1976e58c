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

The design is **not signed off**: the tile is, the top is not. Run r16
(`runs/r16_closing.rst`), the first `make -j2 signoff` from an empty build
folder with no `-o`, rebuilt the tile from synthesis byte for byte as r13t
and its sign-off run ended SIGNOFF PASS again (28 checks); its top repeated
r15a's logs up to global route and its route's eight passes ended with
r15a's 3,460 markers; the top's later stages, its sign-off run and the own
checks had not ended at this commit. The tile's
whole `signoff run --record` (me_tile, signoff 1.6d) on run r13t ends
**SIGNOFF PASS** with 27 checks (setup +3.7 ps at SS, hold +6.7 ps at FF),
and its Vt recovery, which raised RVT from 68.8% to 87.1% of the cells and
cut leakage at TT by 43.3%, ends SIGNOFF PASS in its own configuration (28
checks). The tile's ECO reroute still leaves 328 router markers, which
sign-off's routing, drc and lvs items pass. Run r14a
(`runs/r14_closure.rst`) routed the top's trunk tree in eight passes to
2,169 router markers. A partial sign-off run on it (slack,
electrical, clocks, lvs, routing, ir and placement) reads setup -124.5 ps
at SS on a scan link between two tiles, hold -75.2 ps at FF, 1,254 pins
over the slew limit, port register skew 96.4 ps, 75 shorts and a drop of
1.47% on VDD and 1.70% on VSS against 1.5%; clock slew (38.1 ps at TT) and
the tile leads pass. The functional constraints now take setup off the
tiles' scan inputs, which the tile's view times whatever its scan enable,
with a proof (`make check-scan-inputs`), and sign-off then reads r14a's
setup at -76.9 ps, on the port input `res_ready`. The top's only whole
sign-off run is still r10c's (SIGNOFF OPEN with 20 checks passed,
`doc/signoff.rst` section 3.10). Since r14a the flow repairs slew again
after the tree's timing repair and on the global route's parasitics, reads
the global route's constraints after its wires, so that the port budgets
count from the register that sign-off picks, and gates each `scan_out`
with `scan_en`. Run r15a is the first top routed with all of these, and
its global route stage repairs setup and hold once more on its own
parasitics (`runs/r15_closure.rst`). A partial sign-off run on it reads
hold -57.2 ps at FF on 592 endpoints (r14a: -75.2 ps on 1,117), 684 slew
pins (1,254) and a drop of 1.501% on VSS (1.70%), but setup -111.0 ps at
SS, port register skew 116.0 ps, clock slew 154.7 ps at TT on two job port
registers and 3,460 router markers (2,169); the four-state simulation of
its final netlists passes. The late port registers hang on a tree branch
that crosses the SRAM bank with wire delay that the tree builder's
estimate misses; two trials that gave them branches of their own on the
global route's parasitics were not adopted, nor two tree trials on the
long clock wires that the tree builder buffers after its balance.

![coburg_me of run r15a after its final stage, units in colour](runs/images/coburg_me_final_r15a.png)

*coburg_me of run r15a after its final stage, 414.72 x 311.04 um, units in colour.*

![me_tile after its ECO, units in colour](runs/images/me_tile_final_r12t.png)

*me_tile after its ECO (run r12t), 103.68 x 129.60 um, units in colour. The signed-off r13t differs only in the masters of 57 cells.*

## RTL freeze

The RTL was frozen at commit 781a6e3. It has changed three times since,
each with a report as its reason: 639f957 (the top's ready and valid
outputs come straight from flops that clear one cycle before the logic
behind them, since r10c's `ref_ready` ran from the reset synchroniser
through the reset tree, -384.5 ps at sign-off), and 1eb5eba and d103f34
(the port ready is formed for both outcomes of the handshake, proved
equal to the RTL before by Yosys `equiv_induct`, since `ref_valid` met
seven gates before its flop in r11). The bench models the new reset window
and passes all nine runs on this RTL, the mutant draw still meets its bars
(29 of 30 and 18 of 20), and the tile's RTL has not changed. Routed tiles
and tops of r08 and r10c are on the RTL of 781a6e3, and coverage was last
measured there.

## Targets and results

Flow figures come from runs r01 to r14 in `runs/` (table in
`runs/index.rst`). The tile's signed-off database is r13t: r12t, built by
make from synthesis with no `-o` at commit f4001f4 up to its detailed route
and with its ECO at commit 1ceea6b, then the tune stage, final database,
GDS and views at commit 1b8be26; a rebuild at commit fb41098 reproduced it
byte for byte and wrote its Vt recovery (commit e1ef91b's recovery script,
report format aside) and hand-off set. The top's two latest routed databases are
r14a: r13a's placement on r13t's views (commit 3c82c01, no `-o`), the tree
stage of commit e1312fb with the supply connection of commit 161f764, and
global route to GDS at commit 8c7d3c1. Run r15a is the top placed again at
commit ab59f6c on r13t's views (the tile's view targets taken with
`make -o`), its global route at commit c34f923 and its route to GDS on that
database. The top's only whole sign-off run is r10c's, at commit f62e3b8. Tile sign-off figures come from the runs
`me_tile` and `me_tile-eco` of signoff 1.6d on r13t and its recovery, and
the top's from the partial run `coburg_me_r14a` of signoff 1.6d on r14a's
final database (commit 8c7d3c1), its slack again with the constraints of
commit cb62033 (`coburg_me_r14a_fp`), the partial run `coburg_me_r15a` on
r15a's final database (commit f3e0074), and the whole run `coburg_me` on r10c
(`doc/signoff.rst` sections 3 and 4, `runs/r14_closure.rst`). Function
figures come from signoff 1.6d on RTL 781a6e3 (runs named in
`doc/verification.rst`), and the bench and mutant figures of the current
RTL from signoff 1.6d's `--only bench` and `--only mutants` runs
(`doc/verification.rst` sections 3 and 8).
`make test` on a clean clone of commit 1813550 passed 9 of 9 steps in 1,275 s (and of commit f3e0074 in 1,429 s). Later commits change the README only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function, bit-exact to the model | every result word | 9 of 9 bench runs pass (37.7 s of simulation in run bench_jr2; 44 and 46 s with the rounding-edge job, on a machine busy with a route, over the 40 s at which sign-off warns), reset_clk with resets while one result and a full queue wait, and `job_ready` behind a full result queue checked to the cycle of the interface document's section 4.2 | bench, run bench_jr2 |
| Mutants | 85% of 30 and 70% of 20 caught | tile's draw: 30 of 30 and 20 of 20 (run tile_mutants_tm1), after a two_batch job at a rounding edge of the distance scale caught its survivors 2 and 19 of r16 (28 of 30); top's draw: 29 of 30 (96.7%) and 18 of 20 (90%); survivors 15, 94 and 107; 94 and 15 proved equivalent (`make prove-promote`, `make prove-survivors`); 107: every step of its equivalence, 1 to 7h, checked by machine, step 7h (the order in which a batch refills its stores) by k-induction at depth 30 (`make prove-batch-refill`, 498 s); the mapping of the proofs' row order onto the tile's buses and the composition of the steps are argued | doc/verification.rst sections 5 and 6 |
| Coverage of lines and branches | 90% | 100% and 100% (1,211 lines, 437 branches), in the top's sign-off run of r10c | doc/verification.rst section 4, sign-off run coburg_me |
| No unknown control output after reset | four-state simulation | tile: passes (`make fourstate-short`, 7 min), fails on a netlist without one reset; top on the final netlists of r15a, whose stitch stage gates `scan_out` with `scan_en` (`make fourstate-final`): passes, no unknown control output to 1,078.181 ns; a netlist without one reset fails as required (1,090 unknown samples); r13a's final netlists failed on `scan_out` alone (592 samples) | doc/verification.rst sections 7.4 and 7.5 |
| Throughput, batch cycles x filter width | at most 128 | 64 x 2 = 128 | bench workload |
| Tile setup at SS, 842 ps | WNS >= 0 at sign-off | +3.7 ps at sign-off (`bus_data[349]` to `beat_data[349]`), after the tune stage's 57 swaps; r12t before it: -7.9 ps | r13t, sign-off run me_tile |
| Tile hold at SS and FF | no violation | +6.7 ps at FF and +19.9 ps at SS at sign-off, in both modes | r13t, sign-off run me_tile |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (slack, electrical with 242.8 ps worst slew against 250, ir at 0.176%, rtl, equiv, gatesim, bench, coverage, mutants, drc, lvs, routing, clocks, crossings, sdc and the die area goal among them); after the Vt recovery SIGNOFF PASS me_tile-eco, 28 checks with frozen; figures in `runs/signoff.csv`; `signoff run --release` on r13t: SIGNOFF PASS me_tile, 28 checks (2,376 s); clean `make -j2 signoff` of r16: SIGNOFF PASS me_tile, 28 checks (2,916 s at 4 jobs), on the same databases, and its recovery's release run `signoff run signoff/me_tile.eco.toml --release`: SIGNOFF PASS me_tile-eco, 29 checks (3,727 s) | r13t, sign-off runs me_tile, me_tile-eco and me_tile_release; r16 |
| Tile routing | no router marker, no overflow | r12t: global route without overflow, detailed route without marker after 9 passes (4,162 s at 8 threads); 328 router markers after the ECO's reroute (r11t: 321), which sign-off's routing, drc and lvs items pass; the tune stage changes no wire | r12t, r13t |
| Top setup and hold | WNS >= 0 at sign-off | r15a at sign-off: setup -111.0 ps at SS (window control into the reference buffer, 397 endpoints, -6.88 ns in all); hold -43.9 ps at SS and -57.2 ps at FF (592 endpoints, -10.42 ns); no repair after the route. r14a: setup -76.9 ps with the tiles' scan inputs out of setup (403 endpoints, -13.07 ns), hold -53.4 ps at SS and -75.2 ps at FF (1,117 endpoints, -34.1 ns); r13a: -164.4 ps and -118.1 ps; r10c: -339.8 ps and -216 ps at SS | r15a, sign-off run coburg_me_r15a; r14a, sign-off runs coburg_me_r14a and coburg_me_r14a_fp |
| Top routing | no overflow, no marker | r15a: global route 5,685 overflowing segments, detailed route ended after eight passes with 3,460 markers (1,412 shorts, 2,029 on M6), most in the band at the SRAM bank's east end; sign-off counts 73 shorts in its lvs item and 4,755 routing breaks. r14a: 5,343, 2,169 markers, 75 shorts and 2,193 breaks; r10c: 62,551 and 19,710 | r15a, r14a, r10c |
| Top sign-off | SIGNOFF PASS | not signed off. r15a, partial run of slack, electrical, clocks, lvs, routing, ir and placement: all seven open (placement a 'tool:' row); the tile leads and the drop at VDD (1.28%) pass, port register skew 116.0 ps at SS and clock slew 154.7 ps at TT fail on the job port's registers, 684 slew pins, 73 shorts. r14a's same run: all seven open, clock slew 38.1 ps. The only whole run, r10c's, ended SIGNOFF OPEN with 20 checks passed | r15a, sign-off run coburg_me_r15a; r14a, sign-off run coburg_me_r14a; r10c, sign-off run coburg_me |
| Tile cells | estimate 26,000 | 57,263 after synthesis, 63,237 after the tree | r01, r06e |
| Top's own cells | estimate 15,000 (limit file 30,000) | 35,312 after synthesis (35,126 before it kept the array names) | r10c |
| Tile starting utilisation | 58% | 57% (61% after the tree and hold buffers) | r06e |
| Top starting utilisation | 54% | 55.3% | r04 |
| Channel between tile rows | at most 12 um | 5.84 um | r03 |
| Keep-out, pin sides, macro and tile orientation | as specified | floorplan check passes | r04 |
| Latency SRAM read to tile input | at most 6 cycles | 4 on every path (own check on both synthesised netlists) | `make check-latency STAGE=synth` |
| Vt mix | SLVT <= 25%, RVT >= 30% | tile SLVT 0.33%, RVT 68.76% signed off (r13t), and SLVT 0.18%, RVT 87.13% after its Vt recovery (leakage at TT 25.43 to 14.43 uW); top SLVT 2.7%, RVT 70.7% on r14a's final database, and SLVT 1.9%, RVT 77.4% after its Vt recovery (standard-cell leakage at TT 35.72 to 28.56 uW, `make vt-report-coburg_me`) | r13t, r14a |
| Top scan enable slew | 250 ps | 237.2 ps worst after stitching | r07 |
| Static IR drop | 2% per rail; tile 0.5%, of which 0.25% inside | tile: sign-off's ir passes at VDD 0.164% and VSS 0.176% against 0.5% (r13t); own check of the 0.25% share passes at VDD 0.165% (1.155 mV) and VSS 0.180% (1.261 mV) on r13t and after its Vt recovery (r08 failed at 0.318%); top: sign-off's ir reads VDD 1.47% (10.3 mV, pass) and VSS 1.70% (11.9 mV) against 1.5% on r14a, both at a repair buffer in a channel of the SRAM bank; r15a: VDD 1.28% (8.98 mV, pass) and VSS 1.501% (10.5 mV, fails by 0.001 points) at a register tree buffer (r10c: 8.68% and 6.45%) | r13t, r15a, r14a, r10c |

## Using the repository

The tools needed are the installed `signoff` command (the project's
sign-off), OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus
Verilog, SymbiYosys with z3, KLayout's Python module, Python 3 with pytest,
and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. `build/` holds every generated file and may be
a link to a cache folder.

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's unit tests, the static index proof (and the same check on a damaged copy of the RTL, which must fail), `signoff run --only lock,design,bench,mutants`
on the top and `--only lock,design,bench` on the tile, the tile's flow
through global placement with the constraint and floorplan checks (and the
floorplan check on a damaged database, which must fail), the own Vt mix
check on the tile and the own latency check on both synthesised netlists
(each also on a damaged input, which must fail), the tile's views from its
placed database, and `signoff run --early` on both levels. Other targets:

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
- Specification, interface and review table; Python model with 133 unit tests; vectors for nine bench runs.
- RTL of both levels at full size; the bench passes all nine runs bit-exact on the current RTL, checks the ports' ready and valid through every reset, and resets while one result and a full result queue wait; coverage 100% of lines and branches on the RTL of 781a6e3 (r10c); mutants 94 and 15 proved equivalent, mutant 104 caught by the bench, mutant 107 checked by machine in every step of its equivalence.
- Both levels synthesised, scan-swapped, floorplanned and placed; the floorplan check passes at both levels.
- Scan chains stitched at both levels, with the RTL's tile links kept at the top; the own scan shift simulation passes on the tile's chains and on every chain of r10c's final netlist.
- Synthesis keeps the RTL's register names of unpacked arrays (the top's rtl item passes 7 of 7 on r10c).
- The tile's `tile_index` is timed as a static input, with its proof (`make check-static-index`) in CI.
- The repeater banks' bits stand in front of their tile pins (specification, section 5), which took the top's global route overflow from 44,004 to 4,699 segments (r12b).
- The global router's count of M6 over the tiles (specification, section 5.2), the wire budget (section 5.1), the top's grid and bump array from a drop study (section 6), the V6 cut pitch of the grid's stacks, and the top's clock tree on OpenROAD's builder (section 3.5), each reviewed by a reviewer with no part in it (`doc/design_review.rst` section 2).
- The tile's hand-off LEF keeps its M5 obstruction, and the top's view leaves it to the top's blockages.
- The Vt recovery ECO stage and its sign-off configurations (`doc/signoff.rst` section 4).
- The integration guide (`doc/integration.rst`), from the built views of r10c and r13t.
- The tile rebuilt from synthesis with no `-o` (r12t): global route without overflow, detailed route without marker; sign-off's rtl, drc, lvs, routing, ir and clocks items pass on it; views at SS, TT and FF and the hand-off LEF written from its final database.
- The tile is signed off: `signoff run` on r13t ends SIGNOFF PASS with 27 checks, and its release run (`--release`) ends SIGNOFF PASS with 28; the own checks pass on it (drop share, Vt mix, placement, floorplan, scan shift). The cause of the 9 ps gap between the flow's timing and sign-off's was found and removed (the port reference register, `runs/r13_closure.rst`).
- The tile's Vt recovery on its signed-off database: RVT 87.1%, leakage at TT 43.3% lower, SIGNOFF PASS me_tile-eco with 28 checks (frozen among them), and the own checks pass on it.
- `make handoff-BLOCK` builds the hand-off set of a level from its recovery database.
- Mutant 107: every step of its equivalence checked by machine, step 7h by k-induction (`make prove-batch-refill`).
- The functional mode's setup exception on the tiles' scan inputs, with its proof (`make check-scan-inputs`) and two damaged inputs that fail it.
- The interface document states when `job_ready` falls and returns behind a full result queue (section 4.2), and the bench checks it in every run, with damaged copies of the RTL that fail (`doc/verification.rst` section 3.5).
- `make fourstate-final` runs the top's four-state testbench on the final netlists of both levels and passes on r15a's (the stitch stage gates `scan_out` with `scan_en`); its damaged twin fails as required.
Open:
- The tile's ECO leaves 328 router markers (167 metal spacing, 63 rechecks, 45 shorts, 47 end-of-line, 6 cut spacing) against the requirement of none. Sign-off's routing, drc and lvs items pass on the same database. Its first reroute stops in its third pass on a scan input without access point (`DRT-1231`), and the second reroutes the whole tile, which takes 6,103 s. A trial that restarts each attempt from the saved incremental state met a new scan input without access point in each attempt (`runs/r14_closure.rst` section 8) and is not in the flow.
- Top closure after three routed attempts on the current floorplan (r13a, r14a, r15a), each with a different cause fixed: the best figures are setup -76.9 ps (r14a, with the tiles' scan inputs out of setup), hold at FF -57.2 ps (r15a), port register skew 84.3 ps at SS (r13a), 2,169 router markers (r14a), 73 shorts (r15a), and a drop at VSS of 1.501% (r15a). What limits them: the clock arrivals of regions whose tree branches run long wires across the SRAM bank and the north tile row (the job port's registers and the spine's repeaters), which the tree builder balances on placement estimates and then buffers after its balance, and the routing congestion in the band at the SRAM bank's east end.
- Top timing: r15a misses setup at sign-off by 111.0 ps (the window control into the reference buffer, 397 endpoints) and hold by 57.2 ps at FF (592 endpoints, worst on the reference port into the window FIFO); r14a missed by 76.9 ps and 75.2 ps (1,117 endpoints). The global route stage now repairs setup and hold on its own parasitics, which halved the hold misses of r15a against r14a, but the registers of `clk` still arrive over about 105 ps at global route (5th to 95th percentile at SS), and the top has no repair after its route, because a detailed route after an ECO would start from the route's 3,460 markers. Ten tree trials of r14 met port skew and slew at the tree stage but read worse at global route (`runs/r14_closure.rst`), and two trials of r15 that gave the port registers' leaves branches of their own on global route parasitics moved them away from the registers beside them (`runs/r15_closure.rst` section 4).
- Top route: r15a's detailed route ended with 3,460 router markers (r14a: 2,169, r13a: 2,321, r10c: 19,710), most in the band at the SRAM bank's east end and over the north tiles below it, where global route keeps about 5,700 overflowing segments; sign-off counts 73 shorts and 4,755 routing breaks. The band's cut carries 931 nets on 735 tracks (127%).
- Top clock: r15a misses port register skew (116.0 ps at SS against 42 ps, 117 of 918 registers over) and clock slew at TT (154.7 ps at two pins against 60 ps), all on the job port's registers at the west edge, whose tree branch crosses the SRAM bank on nets of 114 and 136 um with 54 and 73 ps of wire delay at SS on global route parasitics, which the tree builder's placement estimate missed; r14a passed clock slew (38.1 ps) and missed port skew by 96.4 ps. A chain of buffers from the clock input, which runs past those registers, cannot meet the mean at both SS and FF (one buffer falls from 20.9 to 10.7 ps, the tree's path from 1,021 to 692 ps), and a balance would have to move every leaf of that branch and of the spine.
- Top static drop: r15a reads VDD 1.28% and VSS 1.501% against 1.5%, at a register tree buffer in the band (x 171.3, y 298.6 um); r14a read 1.47% and 1.70%. The drop along a tile's M5 strap between two stacks (about 0.23% at the M8 pitch of 22.573 um) is not checked.
- Mutant 107: the proofs reach RTL internals by hierarchical name, the mapping of the refill proof's row order onto the tile's buses is argued, and the steps are put together in prose (`doc/verification.rst` section 6.3).
- Vt recovery on the top: the recovery stage ran on r14a, which is not signed off (RVT 70.7% to 77.4%, standard-cell leakage at TT 35.72 to 28.56 uW), and `make handoff-coburg_me` wrote its hand-off set; the top has no closed database to recover (`runs/r14_closure.rst` section 7).
- The views have known limits (`doc/integration.rst` section 9): the Liberty views are written with `scan_en` free, the block LEF obstructs the keep-out below M6 too, and r10c's block LEF carries no M9 pin shapes.
- Cell counts are about twice the plan's estimates (r01); the top's own cells exceed the limit file's 30,000.
- check_placement stops with a vector range error on the top, in the flow and in sign-off's placement item, a 'tool:' row. On r12b's global route database each of its three regions alone stops it, and without regions it passes; one fence on the placed tile does not.
- Stage signatures: the top of r10c was partly built with `make -o`, and the top's rounds r11 and r12a/b with `-o` on the r08 tile's final database, GDS and SPEF. A clean build redoes every stage of both levels.
- The route and final stages read their constraints before their extracted wires, so their reports count the ports from another register than sign-off does; the tune stage and sign-off read them in sign-off's order, and the global route stage of the top now does too. The ECO stage's report on r14a still reads `router markers 0`, a defect since fixed (it now reports the route stage's markers when it does not route).
- The tile rebuilt from its tree stage on the current flow (run r15t) is not byte-equal to r13t: the tree stage's mirroring pass mirrored 29,300 instances against 29,301. Its detailed route ended with no marker in 3,931 s (r12t: 4,162 s), with setup -46.2 ps before the ECO (r12t: -72.5 ps); its ECO, tune stage and sign-off were not run, so the top keeps r13t's views.
- The clean `make -j2 signoff` of run r16 has built the tile from synthesis through its sign-off run (SIGNOFF PASS, the same databases as r13t) and the top through global route (the same logs as r15a); the top's route, ECO, tune and final stages, the own checks on both final databases and the top's sign-off run had not ended at this commit, so release 1.0 is not done. The run's flow stages use commit fcaa555 and its tile sign-off run the bench of commit 486829f; the rounding-edge job of commit 8ba1445 is not in it. A clean run takes longer than one working session: the tile's route and ECO about 2.7 hours at 11 threads and the top's route about 2 hours, before the top's sign-off run (about 75 minutes).
- The top's flat timing check reads the functional mode's scan input exception on hierarchical pins, which OpenSTA ignores with a warning for each of the 32 pins; the scan flops' own case analysis covers those paths there.
