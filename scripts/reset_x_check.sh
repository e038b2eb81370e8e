#!/usr/bin/env bash
# ============================================================================
# reset_x_check.sh : Icarus four-state reset check of xpic_rls
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

SOURCE=${SOURCE_DIR:+${SOURCE_DIR%/}/}
RTL_DIR=${RESET_X_RTL:-${SOURCE}rtl}
WORK=${RESET_X_WORK:-build/ref/reset_x}
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
mkdir -p "$WORK"

# ----------------------------------------------------------------------------
# Kit cells in the wrappers
# ----------------------------------------------------------------------------
# Cells that a wrapper instantiates directly, such as the tie cells of the
# version field, are named in RESET_X_KIT_CELLS (none before release 1.3).
# Their models are cut from the kit's Verilog.
KIT_CELLS=()
for cell in ${RESET_X_KIT_CELLS:-}; do
  sed -n "/^module $cell\b/,/^endmodule/p" "$CELL_MODELS" > "$WORK/$cell.v"
  if [[ ! -s $WORK/$cell.v ]]; then
    echo "RESET_X FAIL: no model of $cell in $CELL_MODELS"
    exit 1
  fi
  KIT_CELLS+=("$WORK/$cell.v")
done

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
# Concurrent assertions are outside what Icarus supports, so only the
# supported subset is compiled.
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL \
  -o "$WORK/sim" -s xpic_reset_x_tb \
  "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM_MODELS/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$SRAM_MODELS/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "${SOURCE}tests/reset_x/sg13g2_slgcp_1.v" "${KIT_CELLS[@]}" \
  "$RTL_DIR"/ihp/*.sv "$RTL_DIR"/*.sv \
  "${SOURCE}tests/reset_x/xpic_reset_x_tb.sv" > "$WORK/compile.log" 2>&1 || {
  grep -i "error" "$WORK/compile.log" | head -20
  echo "RESET_X FAIL: compile, see $WORK/compile.log"
  exit 1
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
timeout 300 vvp -n "$WORK/sim" > "$WORK/run.log" 2>&1 || true
grep "^ERROR" "$WORK/run.log" | head -10 || true
result=$(grep "^RESET_X " "$WORK/run.log" | tail -n 1 || true)
echo "${result:-RESET_X FAIL: no result line, see $WORK/run.log}"
[[ $result == "RESET_X PASS"* ]]
