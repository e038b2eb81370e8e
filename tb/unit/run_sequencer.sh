#!/usr/bin/env bash
# ============================================================================
# run_sequencer.sh : build and run the sequencer unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/seq/unit}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module xpic_sequencer_tb --Mdir "$build/obj" \
  "$root/rtl/xpic_sequencer.sv" "$root/tb/unit/xpic_sequencer_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "BENCH FAIL: build"; exit 1; }

"$build/obj/Vxpic_sequencer_tb" > "$build/run.log" 2>&1 || true
grep -E "^(BENCH|update)" "$build/run.log"
grep -qx "BENCH PASS" "$build/run.log"
! grep -q "BENCH FAIL" "$build/run.log"
