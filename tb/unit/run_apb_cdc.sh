#!/usr/bin/env bash
# ============================================================================
# run_apb_cdc.sh : build and run the register and crossing unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/hist/unit_apb_cdc}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module xpic_apb_cdc_tb --Mdir "$build/obj" \
  "$root/rtl/ihp/xpic_sync.sv" "$root/rtl/ihp/xpic_reset_sync.sv" \
  "$root/rtl/xpic_apb_regs.sv" "$root/rtl/xpic_cdc.sv" \
  "$root/tb/unit/xpic_apb_cdc_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "BENCH FAIL: build"; exit 1; }

"$build/obj/Vxpic_apb_cdc_tb" | tee "$build/run.log"
# Verilator appends its own report lines after $finish
grep -v "^- " "$build/run.log" | tail -n 1 | grep -qx "BENCH PASS"
