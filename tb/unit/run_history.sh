#!/usr/bin/env bash
# ============================================================================
# run_history.sh : build and run the sample history unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/hist/unit_history}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module xpic_history_tb --Mdir "$build/obj" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$root/rtl/ihp/xpic_sram_512x64.sv" "$root/rtl/ihp/xpic_reset_sync.sv" \
  "$root/rtl/xpic_history.sv" "$root/tb/unit/xpic_history_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "BENCH FAIL: build"; exit 1; }

"$build/obj/Vxpic_history_tb" | tee "$build/run.log"
# Verilator appends its own report lines after $finish
grep -v "^- " "$build/run.log" | tail -n 1 | grep -qx "BENCH PASS"
