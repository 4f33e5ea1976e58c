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
placement; the tile meets setup there and the top does not. The clock trees,
routing and the sign-off run are still open.

![me_tile after detailed placement, units in colour](runs/images/me_tile_place.png)

*me_tile after detailed placement (run r02), 103.68 x 129.60 um.*

## Targets and results

Flow figures come from runs r01 to r03 in `runs/` (table in
`runs/index.rst`), the placement figures from run r03c at commit 770439e.
Bench and mutant figures come from `make test` on a clean clone of commit
770439e (6 passed, 0 failed, 25 minutes).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function, bit-exact to the model | every result word | 9 of 9 bench runs pass | bench |
| Mutants | 26 of 30 and 14 of 20 caught | check passes, 4 survivors | bench |
| Throughput, batch cycles x filter width | at most 128 | 64 x 2 = 128 | bench workload |
| Filter width | 2 to 4 | 2 | r01 |
| Tile setup at SS, 842 ps | WNS >= 0 at sign-off | +12.0 ps after placement (estimate) | r03c |
| Top setup at SS, 842 ps | WNS >= 0 at sign-off | -1,220 ps after placement (estimate) | r03c |
| Hold at SS and FF | no violation | not run (no clock tree) | open |
| Tile cells | estimate 26,000 | 57,263 after synthesis | r01 |
| Top's own cells | estimate 15,000 | 30,831 after synthesis | r01 |
| Tile starting utilisation | 58% | 57.1% | r02 |
| Top starting utilisation | 54% | 50.9% | r03 |
| Channel between tile rows | at most 12 um | 5.84 um | r03 |
| Keep-out, pin sides, macro and tile orientation | as specified | floorplan check passes | r03 |
| Latency SRAM read to tile input | at most 6 cycles | 3 by construction (RTL) | no own script yet |
| Vt mix at placement | SLVT <= 25%, RVT >= 30% | tile SLVT 0%, RVT 67.3%; top SLVT 3.8%, RVT 63.6% | r03c |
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
floorplan check on a damaged database, which must fail), and
`signoff run --early` on both levels. Other targets:

| Target | Effect |
|---|---|
| `make me_tile-place`, `make coburg_me-place` | flow of one level through detailed placement |
| `make me_tile-abstract` | tile LEF and Liberty at SS, TT and FF for the top |
| `make check-floorplan-BLOCK` | floorplan and scan targets on a placed database |
| `make picture-BLOCK` | layout picture into `runs/images` |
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
- Tile synthesised, scan-swapped, floorplanned and placed with setup met in the flow's estimate.
- Top floorplanned and placed on its designed floorplan; the floorplan check passes.

Open:
- Top timing after placement is 1.2 ns short (r03c). Result banks in the spine and at the band and one tie cell per load took it from -2.7 ns; the cost compare's comparison tree still spreads along the band, and the APB bridge's clk side sits far from the registers. Legalisation was widened to 108 um to place the repair buffers over the tiles, which treats the symptom only.
- Clock trees, routing, GDS, hand-off views and the first full `signoff run` at both levels.
- The project's own scripts for scan shift simulation, four-state simulation, flat timing, latency, IR share of the tile and the Vt mix.
- Cell counts are about twice the plan's estimates (r01); the tile's filter points dominate.
- Four mutant survivors without a better test yet: MVD1 bit 5 in the snap step select of the scaler, and three in tile control (coefficient sign select, scaler promote, window select row hit).
- The bench takes 41 to 58 s for its nine runs on a loaded machine, above the 40 s aim, and the mutant check's Yosys read of the whole RTL takes about 13 minutes, so the sign-off time-outs are doubled.
- 177 scan enable pins of the tile are up to 9.4 ps over the SDC's 250 ps slew limit after placement.
- A configuration cannot tighten the tile's locked IR limit of 0.5% to its 0.25% share, so that share needs a check of the project's own.
