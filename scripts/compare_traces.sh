#!/usr/bin/env bash
# ============================================================================
# compare_traces.sh : gate-level bench and kit-to-kit trace comparison
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

MODE=${1:-all}
SOURCE=${SOURCE_DIR:+${SOURCE_DIR%/}/}
DESIGN=${DESIGN_JSON:-design.json}
WORK=${TRACES_WORK:-build/ref/traces}
SKY130_NETLIST=${SKY130_NETLIST:-build/ref/xpic_rls_sky130.v}
if [[ -z ${IHP_NETLIST:-} ]]; then
  IHP_NETLIST=build/xpic_rls/synth.v
  [[ -f $IHP_NETLIST ]] || IHP_NETLIST=build/ref/xpic_rls_ihp.v
fi
CORE_NS=12.5
APB_NS=20.0
mkdir -p "$WORK"

SKY130_HD=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
SKY130_SRAM=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
IHP_STDCELL=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
IHP_SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kits' cell models are not used. Verilator runs their sequential UDPs
# with blocking updates, so two sky130 flops in series take the same data at
# one edge, and the IHP models clock their flops through $setuphold delayed
# signals that Verilator never drives. Models are written from the slow
# Liberty of each kit instead, which has no function for the clock gates, so
# those two cells have small behavioural models of their own.
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $SKY130_HD/lib/sky130_fd_sc_hd__ss_100C_1v60.lib; write_verilog -noattr $WORK/sky130_cells.v"
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $IHP_STDCELL/lib/sg13g2_stdcell_slow_1p08V_125C.lib; write_verilog -noattr $WORK/ihp_cells.v"

SKY130_MODELS=(
  "$WORK/sky130_cells.v"
  "${SOURCE}tests/traces/sky130_fd_sc_hd__sdlclkp_1.v"
  "$SKY130_SRAM/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  "$SKY130_SRAM/sky130_sram_1kbyte_1rw1r_32x256_8.v"
)
IHP_MODELS=(
  "$WORK/ihp_cells.v"
  "${SOURCE}tests/reset_x/sg13g2_slgcp_1.v"
  "$IHP_SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$IHP_SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$IHP_SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
)

build() {
  local name=$1 top=$2 bench=$3 netlist=$4
  shift 4
  [[ -f $netlist ]] || { echo "TRACES FAIL: netlist $netlist is missing"; exit 1; }
  echo "build $name from $netlist"
  verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL \
    --Mdir "$WORK/$name" --top-module "$top" -o sim \
    "$@" "$netlist" "$bench" > "$WORK/$name.build.log" 2>&1 ||
    { grep "%Error" "$WORK/$name.build.log" | head; echo "TRACES FAIL: build of $name"; exit 1; }
}

status=0

# ----------------------------------------------------------------------------
# Top-level bench on the sky130 netlist
# ----------------------------------------------------------------------------
if [[ $MODE == bench || $MODE == all ]]; then
  build bench_sky130 xpic_rls_tb "${SOURCE}tb/xpic_rls_tb.sv" "$SKY130_NETLIST" "${SKY130_MODELS[@]}"
  runs=0
  while read -r plusargs; do
    runs=$((runs + 1))
    log=$WORK/bench_sky130.run$runs.log
    # shellcheck disable=SC2086
    timeout 600 "$WORK/bench_sky130/sim" +verilator+seed+1 $plusargs +period_ns=$CORE_NS > "$log" 2>&1 || true
    last=$(grep -v "^- \|^$" "$log" | tail -n 1 || true)
    if [[ $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL\|%Error\|%Fatal\|Assertion failed" "$log"; then
      echo "PASS  $plusargs"
    else
      echo "FAIL  $plusargs: $last (see $log)"
      status=1
    fi
  done < <(jq -r '.bench.plusargs[]' "$DESIGN")
  [[ $runs -gt 0 ]] || { echo "no bench run listed in $DESIGN"; status=1; }
fi

# ----------------------------------------------------------------------------
# Trace comparison at equal clock periods
# ----------------------------------------------------------------------------
if [[ $MODE == traces || $MODE == all ]]; then
  build trace_sky130 xpic_trace_tb "${SOURCE}tests/traces/xpic_trace_tb.sv" "$SKY130_NETLIST" "${SKY130_MODELS[@]}"
  build trace_ihp xpic_trace_tb "${SOURCE}tests/traces/xpic_trace_tb.sv" "$IHP_NETLIST" "${IHP_MODELS[@]}"

  for kit in sky130 ihp; do
    timeout 600 "$WORK/trace_$kit/sim" +core_ns=$CORE_NS +apb_ns=$APB_NS \
      +trace="$WORK/trace_$kit.txt" > "$WORK/trace_$kit.log" 2>&1 || true
    grep -q "^TRACE DONE" "$WORK/trace_$kit.log" ||
      { echo "TRACES FAIL: $kit run did not finish (see $WORK/trace_$kit.log)"; exit 1; }
  done

  lines=$(wc -l < "$WORK/trace_sky130.txt")
  loads=$(grep -c "^C [0-9]* 1 1 " "$WORK/trace_sky130.txt" || true)
  if cmp -s "$WORK/trace_sky130.txt" "$WORK/trace_ihp.txt"; then
    echo "TRACES PASS: $lines cycles identical, $loads tap-loads completed"
  else
    diff "$WORK/trace_sky130.txt" "$WORK/trace_ihp.txt" > "$WORK/trace.diff" || true
    first=$(awk '/^[<>]/ && n < 2 { printf "%s  ", $0; n++ }' "$WORK/trace.diff")
    count=$(grep -c '^<' "$WORK/trace.diff" || true)
    echo "TRACES FAIL: $count of $lines cycles differ, first: $first"
    status=1
  fi
  [[ $loads -gt 0 ]] || { echo "TRACES FAIL: no tap-load in the trace"; status=1; }
fi

exit $status
