#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the testbench with Verilator and run every test
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
build=${BENCH_BUILD:-build/bench}
threads=${BENCH_THREADS:-3}
period_ns=${PERIOD_NS:-0.943}
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

runs=(
  "+test=workload"
  "+test=backpressure"
  "+test=collisions"
  "+test=floating_point"
  "+test=core_reset"
  "+test=ring_reset"
  "+test=registers"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=traversal"
  "+test=readback"
)

# sources
if [ -n "${RTL_FILES:-}" ]; then
  read -r -a rtl <<< "$RTL_FILES"
else
  rtl=(rtl/*.sv)
fi
for file in "$cell_model" tb/models/*.v tb/bullhead_rtu_tb.sv "${rtl[@]}"; do
  [ -f "$file" ] || { echo "BENCH FAIL missing source $file"; exit 1; }
done

# build
mkdir -p "$build"
start=$(date +%s.%N)
verilator --binary --timing -j "$threads" --top-module bullhead_rtu_tb \
  --timescale 1ns/1ps --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -Mdir "$build/obj" -o bullhead_rtu_tb \
  tb/bullhead_rtu_tb.sv "${rtl[@]}" tb/models/*.v "$cell_model" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "BENCH FAIL build"; exit 1; }
echo "build $(echo "$(date +%s.%N) - $start" | bc) s"

# runs
failed=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bullhead_rtu_tb" $plusargs +verilator+rand+reset+2 +verilator+seed+7 \
    +period_ns=$period_ns > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  # Verilator's own trailer lines start with a dash
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    status=pass
  else
    status=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %-5s %6.2f s  %s\n' "$name" "$status" "$seconds" \
    "$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | sed 's/FIGURE //' | tr '\n' ' ')"
done
printf 'runs together %.2f s\n' "$total"

if [ "$failed" -ne 0 ]; then
  echo "BENCH FAIL $failed runs"
  exit 1
fi
echo "BENCH PASS"
