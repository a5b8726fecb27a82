#!/usr/bin/env bash
# ==============================================================================
# ci.sh : checks run on every landing
# ==============================================================================

set -u

cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

# Each step writes its log and a status file; a step that cannot run fails.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if timeout 5400 "$@" > "$out/$name.log" 2>&1; then
    echo pass > "$out/$name.status"
  else
    echo fail > "$out/$name.status"
  fi
  echo "$(cat "$out/$name.status") $name ($((SECONDS - start)) s)"
}

# Model and unit checks
step model     python3 model/test_model.py
step tile_unit tests/tile/run.sh
step ring_unit env FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" tests/ring/run.sh

# Testbench, mutants and coverage on the RTL, beside the tile flow
step signoff_function signoff run signoff/bullhead_rtu.toml --only lock,design,bench,mutants,coverage \
  -j 6 --out "$out/signoff-function" &
function_job=$!

step tile_place       make place-tile THREADS="$threads"
step tile_floorplan   make check-tile THREADS="$threads"
step tile_early       signoff run signoff/box_tile.toml --early build/box_tile/9_detail_place.odb \
  --out "$out/signoff-tile-early"
step top_synth        make synth-top THREADS="$threads"
step top_early        signoff run signoff/bullhead_rtu.toml \
  --early build/bullhead_rtu/orfs/results/asap7/bullhead_rtu/base/1_2_yosys.v \
  --out "$out/signoff-top-early"

wait "$function_job"

# Summary
passed=$(grep -l '^pass' "$out"/*.status | wc -l)
failed=$(grep -L '^pass' "$out"/*.status | wc -l)
for status in $(grep -L '^pass' "$out"/*.status); do
  log=${status%.status}.log
  echo "---- $(basename "$log")"
  tail -n 30 "$log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
