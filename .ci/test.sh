#!/usr/bin/env bash
# ============================================================================
# test.sh : the project's test command, independent steps side by side
# ============================================================================
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

# One step: a name, then its command; its log and verdict land in build/ci
step() {
  local name=$1
  shift
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo pass > "build/ci/$name.status"
  else
    echo fail > "build/ci/$name.status"
  fi
}

THREADS=${THREADS:-6}

# Model and the proof of the tile's static index, the top's early run on
# its netlist, the frozen top's bench, and the tile's own configuration on
# the top's bench. The tile's run starts last, so that its bench and
# coverage builds of the whole bench (about 6 GB each in Verilator) do not
# start with the top's.
(
  step model    python3 -m pytest -q model
  step static_index bash -c "make --no-print-directory check-static-index \
    && make --no-print-directory damaged-static-index"
  step early_top make --no-print-directory early-coburg_me THREADS=2
  step bench_frozen signoff run signoff/coburg_me.toml --only lock,design,bench \
    --out build/signoff/coburg_me.ci -j 2
  step bench_tile signoff run signoff/me_tile.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/me_tile.ci -j 2
) &

# The mended top's bench with coverage and mutants, on the patched copy of
# the RTL and bench: the bench exercises both levels
step bench_top bash -c "make --no-print-directory coburg_me-mend-sources \
  && signoff run signoff/coburg_me.mend.toml --only lock,design,bench,coverage,mutants \
     --out build/signoff/coburg_me-mend.ci -j 6" &

# The tile's flow through global placement with the checks on the placed
# database, then the top placed on the tile's placed views with the
# floorplan check
(
  step flow_tile   make --no-print-directory ci THREADS=$THREADS
  step early_tile  make --no-print-directory early-me_tile THREADS=$THREADS
  step tile_views  make --no-print-directory me_tile-abstract ABSTRACT_STAGE=place THREADS=$THREADS
  step flow_top    make --no-print-directory ci-top THREADS=$THREADS
) &

# The tile's closed database read back from the tree, with its own checks,
# and the same restore on four damaged copies, each of which must fail
step closed bash -c "make --no-print-directory CLOSED=me_tile:final build/me_tile/final.odb THREADS=1 \
  && make --no-print-directory closed-damaged" &

wait

# Latency from SRAM read to the tile inputs on both synthesised netlists,
# which the steps above have built, and once on a damaged copy
step latency bash -c "make --no-print-directory check-latency STAGE=synth THREADS=2 \
  && make --no-print-directory damaged-latency STAGE=synth THREADS=2"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

passed=0
failed=0
for name in model static_index early_top bench_frozen bench_top bench_tile flow_tile early_tile tile_views flow_top closed latency; do
  verdict=$(cat "build/ci/$name.status" 2>/dev/null || echo missing)
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($verdict), last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log" 2>/dev/null
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
