#!/usr/bin/env bash
# ============================================================================
# run_smoke.sh : integration smoke runs of xpic_rls against the model
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build_root=${BUILD_DIR:-$root/build/seq/smoke}
macros=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Build at one cell count, with the kit's SRAM models
build_bench() {
  local cells=$1
  local out=$build_root/cells$cells
  local rtl=(
    "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$macros/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$macros/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  )
  for module in $(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))"); do
    rtl+=("$root/$module")
  done

  # The kit's clock gate model relies on timing-check delayed nets, which
  # Verilator leaves undriven, so a latch model stands in for it.
  rtl+=("$root/tb/unit/sg13g2_slgcp_1_model.sv")

  mkdir -p "$out"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
    --top-module xpic_smoke_tb -GROT_CELLS="$cells" --Mdir "$out/obj" \
    "${rtl[@]}" "$root/tb/unit/xpic_smoke_tb.sv" > "$out/build.log" 2>&1 \
    || { tail -n 40 "$out/build.log"; echo "BENCH FAIL: build at $cells cells"; return 1; }
}

# One case: name, cells, symbols, stimulus options, plusargs
run_case() {
  local name=$1 cells=$2 symbols=$3 stimulus=$4
  shift 4
  local out=$build_root/$name
  local status=0
  mkdir -p "$out"
  python3 "$root/tb/unit/smoke_model.py" stimulus "$out" --symbols "$symbols" $stimulus || return 1
  "$build_root/cells$cells/obj/Vxpic_smoke_tb" +stim="$out" +symbols="$symbols" "$@" > "$out/run.log" 2>&1 || status=1
  grep -qx "BENCH PASS" "$out/run.log" || status=1
  grep -q "BENCH FAIL" "$out/run.log" && status=1
  python3 "$root/tb/unit/smoke_model.py" check "$out/run.log" --rot-cells "$cells" > "$out/check.log" || status=1
  printf "%-10s cells %s  %-22s %s  %s\n" "$name" "$cells" "$(grep -h '^FIGURE' "$out/run.log")" \
    "$(tail -n 1 "$out/check.log")" "$([ $status -eq 0 ] && echo PASS || echo FAIL)"
  [ $status -eq 0 ] || grep -h "BENCH FAIL" "$out/run.log" | head -n 5
  [ $status -eq 0 ] || head -n 20 "$out/check.log"
  return $status
}

failed=0

# Single run with the given plusargs
if [ $# -gt 0 ]; then
  cells=${ROT_CELLS:-2}
  build_bench "$cells" || exit 1
  run_case single "$cells" "${SYMBOLS:-6000}" "${STIMULUS_ARGS:-}" "$@" || failed=1
  exit $failed
fi

# Standard cases
for cells in 1 2 3; do
  build_bench "$cells" || exit 1
done
run_case workload 2 6000  "--seed 1"            +updates=20 || failed=1
run_case hold     2 6000  "--seed 2 --silent 3" +updates=30 +forget=7090 +init_after=24 || failed=1
run_case resets   2 6000  "--seed 3"            +updates=24 +forget=2000 +core_reset_after=6 +apb_reset_after=16 +stall=1 || failed=1
run_case stall    2 6000  "--seed 4"            +updates=10 +stall=2 || failed=1
run_case reads    2 6000  "--seed 5"            +updates=16 +read_during=1 +decim=1 || failed=1
run_case lambda   2 16000 "--seed 7"            +updates=90 +forget=66 || failed=1
run_case one      1 12000 "--seed 8 --silent 0" +updates=24 +forget=7090 || failed=1
run_case three    3 6000  "--seed 9"            +updates=20 +core_reset_after=5 || failed=1
exit $failed
