#!/usr/bin/env bash
# ============================================================================
# run.sh : compile and run the register ring testbench
# ============================================================================

set -u

repository=$(cd "$(dirname "$0")/../.." && pwd)
work=$repository/build/ring
seeds=${SEEDS:-$(seq 1 12)}
cell_models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "ring_check: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Tools and cell models
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$cell_models" ] || fail "missing $cell_models"
mkdir -p "$work"

# Compile
# Icarus reports every ifnone path of the cell library as unsupported, and
# warns that an always_comb with a constant part-select is sensitive to the
# whole vector. Neither changes the results, so exactly those messages are
# dropped.
sources=(
  "$repository/rtl/sync_2ff.sv"
  "$repository/rtl/clock_gate.sv"
  "$repository/rtl/ring_stage.sv"
  "$repository/rtl/ring_registers.sv"
  "$repository/rtl/snapshot_requester.sv"
  "$repository/rtl/snapshot_responder.sv"
  "$repository/rtl/readback_requester.sv"
  "$repository/rtl/readback_responder.sv"
  "$repository/rtl/event_counters.sv"
  "$repository/rtl/register_ring.sv"
  "$repository/tests/ring/ring_check.sv"
)
iverilog -g2012 -s ring_check -o "$work/ring_check.vvp" "$cell_models" "${sources[@]}" \
  > "$work/compile.log" 2>&1
status=$?
grep -v -e "sorry: ifnone with an edge-sensitive path" \
  -e "sorry: constant selects in always_\* processes are not fully supported" "$work/compile.log"
[ $status -eq 0 ] || fail "compilation failed"

# Seeds, two at a time
printf '%s\n' $seeds | xargs -P 2 -I {} sh -c \
  'vvp -n "$1/ring_check.vvp" +seed={} > "$1/seed_{}.log" 2>&1' sh "$work"

# Totals
passed=0
failed=0
for seed in $seeds; do
  log=$work/seed_$seed.log
  grep -E "^(ERROR|FAIL)" "$log"
  result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  if [ -z "$result" ]; then
    echo "seed $seed: no result line, see $log"
    failed=$((failed + 1))
    continue
  fi
  grep -E "^seed $seed[ :]" "$log"
  passed=$((passed + $(echo "$result" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$result" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
