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

The design is **not signed off**. Both levels have reached detailed
placement and meet setup there in the flow's estimate. The tile's scan chains
are stitched and its first clock tree was built; routing, the GDS and the
sign-off run are still open.

![me_tile after detailed placement, units in colour](runs/images/me_tile_place.png)

*me_tile after detailed placement (run r02), 103.68 x 129.60 um.*

## Targets and results

Flow figures come from runs r01 to r05 in `runs/` (table in
`runs/index.rst`): the tile's placement from run r03c at commit 770439e, the
top's from run r04 at commit f3bdf2b. Bench, mutant and latency figures
come from `make test` on a clean clone of commit e580fc3 (8 passed, 0
failed, 26 minutes).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function, bit-exact to the model | every result word | 9 of 9 bench runs pass | bench |
| Mutants | 26 of 30 and 14 of 20 caught | check passes, 4 survivors (2 shown equivalent by SAT proof, 2 open) | bench, doc/verification.rst section 5 |
| Coverage of lines and branches | 90% | 99.83% and 99.77% on the RTL of 6f038d4, not repeated since | doc/verification.rst section 4 |
| No unknown control output after reset | four-state simulation | passes on a netlist of the RTL of 6f038d4, not run since | doc/verification.rst section 6 |
| Throughput, batch cycles x filter width | at most 128 | 64 x 2 = 128 | bench workload |
| Filter width | 2 to 4 | 2 | r01 |
| Tile setup at SS, 842 ps | WNS >= 0 at sign-off | +12.0 ps after placement (estimate) | r03c |
| Top setup at SS, 842 ps | WNS >= 0 at sign-off | +13.5 ps after placement (estimate) | r04 |
| Hold at SS and FF | no violation | tile after its first tree -49.4 ps at SS, repair not finished | r05 |
| Tile cells | estimate 26,000 | 57,263 after synthesis | r01 |
| Top's own cells | estimate 15,000 (limit file 30,000) | 35,126 after synthesis with the column repeater banks, 4,866 um2 | r04 |
| Tile starting utilisation | 58% | 57.1% | r02 |
| Top starting utilisation | 54% | 55.3% | r04 |
| Channel between tile rows | at most 12 um | 5.84 um | r03 |
| Keep-out, pin sides, macro and tile orientation | as specified | floorplan check passes | r04 |
| Latency SRAM read to tile input | at most 6 cycles | 4 on every path (own check on both synthesised netlists) | `make check-latency STAGE=synth` |
| Vt mix at placement | SLVT <= 25%, RVT >= 30% | tile SLVT 0%, RVT 67.3% (r03c); top SLVT 0.5%, RVT 66.9% (r04) | r03c, r04 |
| Static IR drop | 2% per rail | not run | open |

## Using the repository

The tools needed are the installed `signoff` command (the project's
sign-off), OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. `build/` holds every generated file and may be
a link to a cache folder.

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's unit tests, `signoff run --only lock,design,bench,mutants`
on the top and `--only lock,design,bench` on the tile, the tile's flow
through global placement with the constraint and floorplan checks (and the
floorplan check on a damaged database, which must fail), the own Vt mix
check on the tile and the own latency check on both synthesised netlists
(each also on a damaged input, which must fail), and `signoff run --early` on
both levels. Other targets:

| Target | Effect |
|---|---|
| `make me_tile-place`, `make coburg_me-place` | flow of one level through detailed placement |
| `make me_tile-stitch`, `make me_tile-cts` | scan chains by location, then the clock tree with repair at SS and FF |
| `make me_tile-abstract` | tile LEF and Liberty at SS, TT and FF for the top |
| `make check-floorplan-BLOCK` | floorplan and scan targets on a placed database |
| `make picture-BLOCK` | layout picture into `runs/images` |
| `make signoff-own STAGE=...` | the project's own checks: Vt mix, latency, scan shift simulation, flat timing (`checks.mk`) |
| `make checks-damaged` | each own check on a damaged input, which must fail |
| `make fourstate` | four-state reset simulation in Icarus on a Yosys netlist of the RTL (about an hour and 13 GB) |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in `tests/cases` |

## Documents

- `doc/specification.rst`: the function bit for bit, clocks and resets, structure, floorplan, power and the verification plan.
- `doc/interface.rst`: ports, formats, registers and the ordering rules.
- `doc/verification.rst`: model, vector files and bench.
- `doc/design_review.rst`: faults found in the plan, their fixes and cover.
- `runs/`: run table and records.

## Status

Closed:
- Specification, interface and review table; Python model with 132 unit tests; vectors for nine bench runs.
- RTL of both levels at full size; the top-level bench passes all nine runs bit-exact at a filter width of 2, and the mutant check passes.
- Both levels synthesised, scan-swapped, floorplanned and placed on their designed floorplans with setup met in the flow's estimate (tile +12.0 ps in r03c, top +13.5 ps in r04, both within the -42 ps bar); the floorplan check passes at both levels.

Open:
- The tile's scan chains are stitched (four of 1,745 to 1,746 flops), but no shift simulation has run on them. Its first clock tree has 252 ps of setup skew between the clock gates and the registers, and hold repair did not finish (r05).
- Routing, GDS, hand-off views and the first full `signoff run` at both levels; the top's stitching and tree.
- The project's own checks exist for the Vt mix, latency, scan shift and flat timing (`checks.mk`), and each fails on its damaged input. Scan shift has passed only on a scratch stitch of the tile, not on the flow's chains or the top, and flat timing has not run on routed views (none exist). The tile's IR share has no check yet.
- The four-state simulation and the coverage figure come from the RTL before commit 781a6e3 and have not been repeated.
- 483 scan enable pins of the top are up to 61 ps over the SDC's 250 ps slew limit after placement (r04), and 177 of the tile's up to 9.4 ps; scan enable is a shift-mode net that the second electrical repair does not see.
- Cell counts are about twice the plan's estimates (r01); the tile's filter points dominate.
- Two mutant survivors without a killing test: the tile scaler's promote of the vertical phase and the negate load of the vertical filter's coefficient table, both in the cycles around row 0 of a batch. Two more survive but were shown equivalent by SAT proof (the snap step select bit and the window select's row hit under the offsets that scored candidates can have).
- The bench's nine runs took 36 s in a run of their own on the RTL of 6f038d4; the mutant check's Yosys read of the whole RTL takes about 13 minutes, so the sign-off time-outs are doubled.
- A configuration cannot tighten the tile's locked IR limit of 0.5% to its 0.25% share, so that share needs a check of the project's own.
- check_placement crashes on the fenced top and is skipped there, and the keep-out is held without a placement blockage (r04).
