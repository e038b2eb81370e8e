#!/usr/bin/env bash
# ============================================================================
# scan_shift_check.sh : gate-level scan shift through every chain
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

: "${PDK_ROOT:?SCAN FAIL: PDK_ROOT is not set}"
WORK=${SCAN_WORK:-build/scan}
# Spare flops that may stay off the chains, a name pattern such as spare_*.
# Empty, every flop must be on a chain.
EXEMPT=${SCAN_EXEMPT:-}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ----------------------------------------------------------------------------
# Tools and kit files
# ----------------------------------------------------------------------------
for tool in openroad iverilog vvp timeout; do
  if ! command -v $tool > /dev/null; then
    echo "SCAN FAIL: $tool not found"
    exit 1
  fi
done
for file in "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [[ ! -f $file ]]; then
    echo "SCAN FAIL: $file not found"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# A run-time copy of the kit's models, with two edits. Icarus rejects the
# ifnone edge paths, which are dropped. Every flop and latch output gets
# 0.1 ns, because with zero delay a flop behind more clock buffers than its
# neighbour sees its edge after the neighbour's Q has changed, and the chain
# loses bits.
mkdir -p $WORK
sed -e '/^\s*ifnone\s*$/{N;d}' \
    -e 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #0.1 (\2, /' \
    "$CELLS/sg13g2_stdcell.v" > $WORK/sg13g2_stdcell.v.$$
mv $WORK/sg13g2_stdcell.v.$$ $WORK/sg13g2_stdcell.v
if ! grep -q 'buf #0.1 (Q, int_fwire_IQ)' $WORK/sg13g2_stdcell.v; then
  echo "SCAN FAIL: the flop models did not take the output delay"
  exit 1
fi

# ----------------------------------------------------------------------------
# One check: trace, compile, shift
# ----------------------------------------------------------------------------
run_check() {
  local netlist=$1 run=$2
  shift 2
  mkdir -p "$run"
  rm -f "$run"/scan_chains.* "$run"/sim "$run"/*.log

  if [[ ! -s $netlist ]]; then
    echo "SCAN FAIL: netlist $netlist not found"
    return 1
  fi

  if ! SCAN_NETLIST=$netlist SCAN_OUT=$run SCAN_EXEMPT=$EXEMPT \
       timeout 300 openroad -no_splash -threads 4 -exit tb/scan/scan_trace.tcl > "$run/trace.log" 2>&1; then
    grep "^SCAN FAIL" "$run/trace.log" || echo "SCAN FAIL: chain trace stopped, see $run/trace.log"
    return 1
  fi
  grep "^Scan trace" "$run/trace.log"
  local chains
  chains=$(grep -c "^Scan trace: chain" "$run/trace.log")

  local macros=()
  local macro
  for macro in $(grep -o "^ *RM_IHPSG13_[A-Za-z0-9_]*" "$netlist" | sort -u); do
    macros+=("$SRAMS/$macro.v")
  done

  if ! iverilog -g2012 -o "$run/sim" -s xpic_scan_tb -I "$run" \
       "$CELLS/sg13g2_udp.v" $WORK/sg13g2_stdcell.v \
       "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${macros[@]}" \
       "$netlist" tb/scan/xpic_scan_tb.sv > "$run/compile.log" 2>&1; then
    grep -i "error" "$run/compile.log" | head -10
    echo "SCAN FAIL: compile, see $run/compile.log"
    return 1
  fi

  timeout 900 vvp -n "$run/sim" "$@" > "$run/run.log" 2>&1
  local status=$?
  grep "^ERROR" "$run/run.log" | head -20
  if ((status == 124)); then
    echo "SCAN FAIL: simulation timed out after 900 s, see $run/run.log"
    return 1
  elif ((status != 0)); then
    echo "SCAN FAIL: simulation exited with $status, see $run/run.log"
    return 1
  fi
  grep "^SCAN chain" "$run/run.log"
  local result
  result=$(grep "^SCAN \(PASS\|FAIL\)" "$run/run.log" | tail -n 1)
  if [[ $(grep -c "^SCAN chain" "$run/run.log") -ne $chains ]]; then
    echo "SCAN FAIL: $chains chains traced, $(grep -c "^SCAN chain" "$run/run.log") reported, see $run/run.log"
    return 1
  fi
  echo "${result:-SCAN FAIL: no result line, see $run/run.log}"
  [[ $result == "SCAN PASS"* ]]
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
run_check "${1:-build/xpic_rls/final.v}" $WORK/run "${@:2}"
