#!/usr/bin/env bash
# ============================================================================
# run_filter.sh : unit benches of the filter and the tap-load output
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
BUILD=$ROOT/build/filter
THREADS=4
failed=0

mkdir -p "$BUILD"

# ----------------------------------------------------------------------------
# One bench build and run
# ----------------------------------------------------------------------------
run_bench() {
  local name=$1
  local top=$2
  shift 2
  local dir=$BUILD/$name
  rm -rf "$dir"
  if ! verilator --binary --timing -j $THREADS -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$top" -Mdir "$dir" "$@" > "$BUILD/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $BUILD/$name.build.log"
    failed=1
    return
  fi
  if ! timeout 60 "$dir/V$top" > "$BUILD/$name.log" 2>&1; then
    echo "FAIL $name: run ended abnormally, see $BUILD/$name.log"
    failed=1
    return
  fi
  grep -v '^- ' "$BUILD/$name.log" | grep -E 'phase|saturations|loads' | sed "s/^/  $name: /"
  if [ "$(grep -v '^- ' "$BUILD/$name.log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "FAIL $name, see $BUILD/$name.log"
    failed=1
    return
  fi
  echo "PASS $name"
}

# ----------------------------------------------------------------------------
# Filter at each supported cell count
# ----------------------------------------------------------------------------
for cells in 1 2 3; do
  run_bench "filter_cells$cells" xpic_filter_tb -GROT_CELLS=$cells \
    "$RTL_DIR/xpic_filter.sv" "$ROOT/tb/unit/xpic_filter_tb.sv"
done

# ----------------------------------------------------------------------------
# Tap-load
# ----------------------------------------------------------------------------
run_bench tapload xpic_tapload_tb \
  "$RTL_DIR/xpic_tapload.sv" "$ROOT/tb/unit/xpic_tapload_tb.sv"

if [ $failed -ne 0 ]; then
  echo "UNIT FAIL"
  exit 1
fi
echo "UNIT PASS"
