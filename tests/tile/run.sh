#!/bin/bash
# ============================================================================
# run.sh : lint, then box_tile and ray_transform against the model vectors
# ============================================================================
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${WORK_DIR:-$ROOT/build/arith/tile_check}
SEED=${SEED:-1}
ICG_MODEL=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

COMMON_FILES="rtl/clock_gate.sv rtl/carry_save_tree.sv rtl/compound_adder.sv
  rtl/leading_zero_count.sv rtl/round_fp24.sv"
TILE_FILES="$COMMON_FILES rtl/fp24_order_key.sv rtl/fp24_mac.sv rtl/interval_test.sv rtl/box_tile.sv"
TRANSFORM_FILES="$COMMON_FILES rtl/fp32_sub_directed.sv rtl/transform_axis.sv rtl/ray_transform.sv"

fail() {
  echo "FAIL $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
[ -f "$ICG_MODEL" ] || fail "clock gate cell model not found at $ICG_MODEL"
for vectors in tile_vectors.hex transform_vectors.hex; do
  [ -s "$ROOT/tests/cases/$vectors" ] || fail "tests/cases/$vectors missing"
done

mkdir -p "$WORK"
cd "$ROOT"

# Each build lints its unit with every warning fatal, the benches themselves
# being waived in bench.vlt. Two compile jobs go to the tile and one to the
# transform.
build() {
  local bench=$1 files=$2 jobs=$3
  verilator --binary --timing -j "$jobs" -Wall -Wno-DECLFILENAME \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --timescale 1ns/1ps --top-module $bench -Mdir "$WORK/$bench" -o $bench \
    tests/tile/lint.vlt tests/tile/bench.vlt tests/tile/$bench.sv $files "$ICG_MODEL" \
    > "$WORK/build_$bench.log" 2>&1
}

build tile_check "$TILE_FILES" 2 &
tile_build=$!
build transform_check "$TRANSFORM_FILES" 1 &
transform_build=$!
wait $tile_build || fail "build or lint of tile_check, see $WORK/build_tile_check.log"
wait $transform_build || fail "build or lint of transform_check, see $WORK/build_transform_check.log"
echo "lint box_tile and ray_transform clean"

# run
status=0
for bench in tile_check transform_check; do
  if [ $bench = tile_check ]; then
    vectors=tests/cases/tile_vectors.hex
  else
    vectors=tests/cases/transform_vectors.hex
  fi
  "$WORK/$bench/$bench" +vectors=$vectors +seed="$SEED" > "$WORK/$bench.log" 2>&1
  grep "^MISMATCH\|^FAIL" "$WORK/$bench.log"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$WORK/$bench.log")
  if [ -z "$summary" ]; then
    echo "$bench: no result, see $WORK/$bench.log"
    status=1
  else
    echo "$bench: $summary"
    case "$summary" in
      *" 0 failed") ;;
      *) status=1 ;;
    esac
  fi
done
exit $status
