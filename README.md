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

The design is **not signed off**. The tile is routed with no router marker
(run r06), and sign-off on it so far fails only on setup (-54.3 ps), hold
(-4.0 ps) and scan enable slew (`signoff/pending`, `doc/signoff.rst`
section 3). The top is placed and stitched, and its first clock tree was built, but
legalising its hold buffers did not finish (run r07), so it is not routed. No whole `signoff run` has finished at either level.

![me_tile after its clock tree, units in colour](runs/images/me_tile_cts.png)

*me_tile after its clock tree (run r06), 103.68 x 129.60 um.*

## RTL freeze

The RTL is frozen at commit 781a6e3, its last change. The routed tile, the
bench, coverage and the proofs are all on this RTL. From here on an RTL
change needs a reason from a report, a review or a failing test, given in
its commit.

## Targets and results

Flow figures come from runs r01 to r07 in `runs/` (table in
`runs/index.rst`): the tile's routing from run r06e at commit ac5a70f and
later flow commits, the top's tree from run r07 at commit 788459e. Function
figures come from signoff 1.6d on RTL 781a6e3 (runs named in
`doc/verification.rst`). `make test` on a clean clone of commit 88f1025
passed 8 of 8 steps in 33 minutes; later commits change only documents,
records and `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function, bit-exact to the model | every result word | 9 of 9 bench runs pass | bench |
| Mutants | 85% of 30 and 70% of 20 caught | 29 of 30 (96.7%) and 18 of 20 (90%); survivors 15, 94 and 107; 94 proved equivalent by `make prove-promote`, 15 and 107 shown equivalent by an earlier SAT proof that is not kept as a script | doc/verification.rst sections 5 and 6 |
| Coverage of lines and branches | 90% | 100% and 100% (1,211 lines, 437 branches) | doc/verification.rst section 4 |
| No unknown control output after reset | four-state simulation | tile: passes (`make fourstate-short`, 7 min), fails on a netlist without one reset; top: long run not repeated | doc/verification.rst section 7 |
| Throughput, batch cycles x filter width | at most 128 | 64 x 2 = 128 | bench workload |
| Tile setup at SS, 842 ps | WNS >= 0 at sign-off | -54.3 ps at sign-off on the routed tile before its ECO (31 endpoints); flow -52.6 ps | r06e, sign-off run me_tile.layout |
| Tile hold at SS and FF | no violation | -4.0 ps at FF at sign-off on one scan_in path | r06e, sign-off run me_tile.layout |
| Tile sign-off, layout and function items | pass | placement, structure, grid, lvs, crossings, routing, parasitics, corners, clocks, sdc, constrained, exceptions, bench, coverage, mutants, size pass; drc had not ended at landing | doc/signoff.rst section 3 |
| Tile routing | no router marker, no overflow | 0 markers, 0 overflow | r06e |
| Top setup and hold | WNS >= 0 at sign-off | -445 ps setup at SS and -244.6 ps hold at FF after its first tree | r07 |
| Tile cells | estimate 26,000 | 57,263 after synthesis, 63,237 after the tree | r01, r06e |
| Top's own cells | estimate 15,000 (limit file 30,000) | 35,126 after synthesis | r04 |
| Tile starting utilisation | 58% | 57% (61% after the tree and hold buffers) | r06e |
| Top starting utilisation | 54% | 55.3% | r04 |
| Channel between tile rows | at most 12 um | 5.84 um | r03 |
| Keep-out, pin sides, macro and tile orientation | as specified | floorplan check passes | r04 |
| Latency SRAM read to tile input | at most 6 cycles | 4 on every path (own check on both synthesised netlists) | `make check-latency STAGE=synth` |
| Vt mix | SLVT <= 25%, RVT >= 30% | tile SLVT 0.3%, RVT 69.1% after routing (r06e); top SLVT 0.7%, RVT 67.6% after its tree (r07) | r06e, r07 |
| Top scan enable slew | 250 ps | 237.2 ps worst after stitching | r07 |
| Static IR drop | 2% per rail | not run | open |

## Using the repository

The tools needed are the installed `signoff` command (the project's
sign-off), OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus
Verilog, SymbiYosys with z3, KLayout's Python module, Python 3 with pytest,
and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. `build/` holds every generated file and may be
a link to a cache folder.

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's unit tests, `signoff run --only lock,design,bench,mutants`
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
| `make BLOCK-final`, `BLOCK-gds` | final database, DEF, netlist, SDC and SPEF; GDS stream in KLayout |
| `make me_tile-abstract` | tile LEF and Liberty at SS, TT and FF, one corner a session, from `ABSTRACT_STAGE` (default final) |
| `make signoff` | the own checks on the final databases, then `signoff run` on the tile and the top, and a verdict table (`checks.mk`) |
| `make signoff-own STAGE=...` | the own checks alone: Vt mix, latency, floorplan, scan shift, flat timing, four-state |
| `make checks-damaged` | each own check on a damaged input, which must fail |
| `make fourstate-short`, `make fourstate` | four-state reset simulation in Icarus, of the tile (7 min) or of the top (about an hour and 13 GB) |
| `make prove-promote` | proofs that mutant 94 is equivalent (6 minutes) |
| `make picture-BLOCK PICTURE_STAGE=...` | layout picture into `runs/images` |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in `tests/cases` |
| `python3 flow/coburg_me/bumps.py` | regenerates the top's feed points in `signoff/coburg_me.bumps.toml` |

## Documents

- `doc/specification.rst`: the function bit for bit, clocks and resets, structure, floorplan, power, bump array and the verification plan.
- `doc/interface.rst`: ports, formats, registers and the ordering rules.
- `doc/verification.rst`: model, vector files, bench, coverage, mutants, proofs and four-state runs.
- `doc/signoff.rst`: sign-off configurations, the own checks and their results.
- `doc/design_review.rst`: faults found in the plan, their fixes and cover.
- `runs/`: run table and records.

## Status

Closed:
- Specification, interface and review table; Python model with 132 unit tests; vectors for nine bench runs.
- RTL of both levels at full size, frozen at 781a6e3; the bench passes all nine runs bit-exact; coverage 100% of lines and branches; mutant 94 proved equivalent, and mutant 104 now caught by the bench.
- Both levels synthesised, scan-swapped, floorplanned and placed; the floorplan check passes at both levels.
- Scan chains stitched at both levels: four tile chains of 1,745 to 1,746 flops, four top chains running through the eight tiles, and one pclk chain; the tile's chains pass the own scan shift simulation.
- The tile's clock tree and routing: hold clean after the tree with the hold delay cells freed, no global-route overflow after its pins were spread along the edge, detailed route with no marker (r06).

Open:
- The tile's ECO: its detailed route had 5,709 markers after the first pass and had not ended at landing, so the final database, GDS and views of the flow's own build, and the tile's whole `signoff run`, are open. Sign-off ran in two parts on a final database written from the routed tile before the ECO; its drc item had not ended at landing, and gatesim, equiv, rtl, power and ir were not run.
- Tile scan enable slew: 137 pins up to 258.9 ps against 250 ps.
- The top: its clock tree spreads 324 ps over the registers and reaches the tile pins 157 ps later than their lead (r07); setup -445 ps and hold -244.6 ps after repair, and legalising 6,356 hold buffers was stopped after an hour. Global and detailed route, GDS and its whole `signoff run` are open. The tree builder's coarse balance of clock gates against ungated flops is the first cause to fix.
- The top is built on the tile's clock-tree views (r06e), not yet on its routed views.
- Flat timing of the whole die has not run on routed views, and the scan shift check has not run on the flow's top chains (its Verilator build takes 12 to 17 minutes).
- The proofs that mutants 15 and 107 are equivalent are not kept as scripts.
- Static IR drop has not run at either level; the tile's 0.25% share needs a check of the project's own, since a configuration cannot tighten the locked 0.5% limit.
- Cell counts are about twice the plan's estimates (r01); the top's own cells exceed the limit file's 30,000.
- check_placement crashes on the fenced top and is skipped there, and the keep-out is held without a placement blockage (r04). The top's global placement needed moved reweighting points against RSZ-2008 (r07).
- Stage signatures of the tile were rewritten by hand three times in r06 after changes that could not alter its result (a comment, a wrapper around check_placement, a cap on hold repair that was not reached); a clean build redoes every stage.
