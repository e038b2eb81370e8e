#!/usr/bin/env bash
# ============================================================================
# compare_outputs.sh : release 1.2 output traces against release 1.1
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
ROOT=$PWD

REFERENCE=${REFERENCE:-build/xpic_rls_resend/synth.v}
CANDIDATE=${CANDIDATE:-build/xpic_rls_lp/final.v}
CANDIDATE_NAME=${CANDIDATE_NAME:-candidate}
SOURCE=$(realpath -m "${SOURCE_DIR:-build/xpic_rls_lp/src}")
DESIGN=${DESIGN_JSON:-lp/design.json}
WORK=$(realpath -m "${OUTPUTS_WORK:-build/lp_traces}")
RUN_SECONDS=${OUTPUTS_RUN_SECONDS:-900}
JOBS=${OUTPUTS_JOBS:-2}
# Samples at which the candidate differs on purpose, each PORT=REFERENCE/
# CANDIDATE in hex (apb_rdata=58500101/58500104). Empty, every sample of
# every port must be equal.
ACCEPT=${OUTPUTS_ACCEPT:-}
# Plusargs that only the candidate's runs of the sign-off bench take, such as
# the ID that it reads (+id=58500104). Empty, both netlists run alike.
CANDIDATE_PLUSARGS=${OUTPUTS_CANDIDATE_PLUSARGS:-}
APB_NS=20.0
started=$SECONDS

abort() {
  echo "$*"
  echo "OUTPUTS FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in verilator yosys jq timeout cmp; do
  command -v $tool > /dev/null || abort "FAIL  setup  $tool not found"
done
[[ -n ${PDK_ROOT:-} ]] || abort "FAIL  setup  PDK_ROOT is not set"

CORE_PORTS=(tap_valid tap_last tap_data scan_out)
APB_PORTS=(apb_ready apb_slverr apb_rdata)

# Accepted pairs as DOMAIN:FIELD:PORT:REFERENCE:CANDIDATE, FIELD counted
# from 1 in a trace line
ACCEPT_PAIRS=()
for item in $ACCEPT; do
  [[ ${item,,} =~ ^([a-z_]+)=([0-9a-fxz]+)/([0-9a-fxz]+)$ ]] ||
    abort "FAIL  setup  accepted difference '$item' is not PORT=REFERENCE/CANDIDATE"
  port=${BASH_REMATCH[1]}
  field=""
  for index in "${!CORE_PORTS[@]}"; do
    [[ ${CORE_PORTS[$index]} == "$port" ]] && field=core:$((index + 3))
  done
  for index in "${!APB_PORTS[@]}"; do
    [[ ${APB_PORTS[$index]} == "$port" ]] && field=apb:$((index + 3))
  done
  [[ -n $field ]] || abort "FAIL  setup  accepted difference '$item' names no traced port"
  ACCEPT_PAIRS+=("$field:$port:${BASH_REMATCH[2]}:${BASH_REMATCH[3]}")
done

missing=0
for role in reference candidate; do
  netlist=${REFERENCE}
  [[ $role == candidate ]] && netlist=${CANDIDATE}
  if [[ ! -s $netlist ]]; then
    echo "FAIL  $role  netlist $netlist is missing"
    missing=1
  fi
done
[[ $missing == 0 ]] || abort "FAIL  setup  no comparison without both netlists"
REFERENCE=$(realpath "$REFERENCE")
CANDIDATE=$(realpath "$CANDIDATE")

SIGNOFF_BENCH=$SOURCE/tb/xpic_rls_tb.sv
TRACE_BENCH=$SOURCE/tests/traces/xpic_trace_tb.sv
GATE_MODEL=$SOURCE/tests/reset_x/sg13g2_slgcp_1.v
for file in "$SIGNOFF_BENCH" "$TRACE_BENCH" "$GATE_MODEL" "$SOURCE/tests/cases/samples.hex" "$DESIGN"; do
  [[ -s $file ]] || abort "FAIL  setup  $file is missing"
done

CORE_NS=$(jq -r '.clocks[0].period_ns' "$DESIGN")
mapfile -t PLUSARGS < <(jq -r '.bench.plusargs[]' "$DESIGN")
[[ ${#PLUSARGS[@]} -gt 0 ]] || abort "FAIL  setup  no bench run listed in $DESIGN"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Cells are modelled from the slow Liberty, as in the kit-to-kit trace
# comparison, because Verilator mishandles the kit's own flop models. The
# file is replaced only when its content changes, so that an unchanged
# netlist keeps its compiled model.
IHP_STDCELL=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
IHP_SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$WORK/models" "$WORK/logs"
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $IHP_STDCELL/lib/sg13g2_stdcell_slow_1p08V_125C.lib; write_verilog -noattr $WORK/models/ihp_cells.v.new" ||
  abort "FAIL  setup  yosys could not write the cell models"
if cmp -s "$WORK/models/ihp_cells.v.new" "$WORK/models/ihp_cells.v"; then
  rm "$WORK/models/ihp_cells.v.new"
else
  mv "$WORK/models/ihp_cells.v.new" "$WORK/models/ihp_cells.v"
fi

MODELS=(
  "$WORK/models/ihp_cells.v"
  "$GATE_MODEL"
  "$IHP_SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$IHP_SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$IHP_SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
)

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
# Each netlist is built with each bench and the bound output monitor, at
# most JOBS processes at a time. Verilator skips a model whose inputs are
# unchanged, so the reference is built once. The C++ is compiled without
# optimization, which takes a fifth of the time of -O1 for runs about 2.5
# times slower.
declare -A BENCH_TOP=([signoff]=xpic_rls_tb [trace]=xpic_trace_tb)
declare -A BENCH_FILE=([signoff]=$SIGNOFF_BENCH [trace]=$TRACE_BENCH)
declare -A NETLIST=([reference]=$REFERENCE [$CANDIDATE_NAME]=$CANDIDATE)
ROLES=(reference "$CANDIDATE_NAME")
BUILDS=()

throttle() {
  while [[ $(jobs -rp | wc -l) -ge $JOBS ]]; do
    wait -n
  done
}

verilate() {
  local name=$1 bench=$2 netlist=$3
  verilator --cc --exe --main --timing --timescale 1ns/1ps -j 1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL --Mdir "$WORK/$name" --top-module "${BENCH_TOP[$bench]}" -o sim \
    "${MODELS[@]}" "$netlist" "${BENCH_FILE[$bench]}" "$ROOT/lp/output_monitor.sv" \
    > "$WORK/logs/$name.verilate.log" 2>&1
  echo $? > "$WORK/logs/$name.verilate.status"
}

for role in "${ROLES[@]}"; do
  for bench in signoff trace; do
    name=${role}_$bench
    BUILDS+=("$name")
    rm -f "$WORK/logs/$name.verilate.status"
    throttle
    verilate "$name" "$bench" "${NETLIST[$role]}" &
  done
done
wait

# One make shares its job slots between the four models
{
  echo ".PHONY: all ${BUILDS[*]}"
  echo "all: ${BUILDS[*]}"
  for name in "${BUILDS[@]}"; do
    printf '%s:\n\t+$(MAKE) -s -C %s -f V%s.mk OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 sim > %s 2>&1\n' \
      "$name" "$WORK/$name" "${BENCH_TOP[${name##*_}]}" "$WORK/logs/$name.compile.log"
  done
} > "$WORK/compile.mk"

build_failed=0
for name in "${BUILDS[@]}"; do
  if [[ $(cat "$WORK/logs/$name.verilate.status" 2> /dev/null) != 0 ]]; then
    grep -m 5 "%Error" "$WORK/logs/$name.verilate.log"
    echo "FAIL  build  $name, see $WORK/logs/$name.verilate.log"
    build_failed=1
  fi
done
[[ $build_failed == 0 ]] || abort "FAIL  setup  a build failed"
if ! make --no-print-directory -k -j "$JOBS" -f "$WORK/compile.mk" all > "$WORK/logs/compile.log" 2>&1; then
  for name in "${BUILDS[@]}"; do
    grep -q "rror" "$WORK/logs/$name.compile.log" && echo "FAIL  build  $name, see $WORK/logs/$name.compile.log"
  done
  abort "FAIL  setup  a build failed, see $WORK/logs/compile.log"
fi
built=$SECONDS

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The locked bench reads its vectors from the release 1.1 copy's path,
# relative to the folder it starts in. The runs start in a folder where that
# path leads to SOURCE_DIR's vectors instead.
RUN_ROOT=$WORK/root
mkdir -p "$RUN_ROOT/build/xpic_rls_resend/src/tests"
ln -sfn "$SOURCE/tests/cases" "$RUN_ROOT/build/xpic_rls_resend/src/tests/cases"

run_name() {
  local words
  read -ra words <<< "$1"
  local IFS=,
  echo "${words[*]#+}"
}

# simulate ROLE BENCH RUN PLUSARGS...: one run, leaving RUN.log, .core and .apb
simulate() {
  local role=$1 bench=$2 run=$3
  shift 3
  local prefix=$WORK/$role/$run
  mkdir -p "$WORK/$role"
  rm -f "$prefix".{log,core,apb,bench.txt}
  [[ $bench == trace ]] && set -- "$@" +trace="$prefix.bench.txt"
  (cd "$RUN_ROOT" && timeout "$RUN_SECONDS" "$WORK/${role}_$bench/sim" +verilator+seed+1 "$@" +outputs="$prefix") \
    > "$prefix.log" 2>&1
}

# ended ROLE RUN BENCH: why a run is not usable, or nothing
ended() {
  local prefix=$WORK/$1/$2 domain
  for domain in core apb; do
    if [[ ! -s $prefix.$domain ]] || ! tail -n 1 "$prefix.$domain" | grep -q '^END [0-9]'; then
      echo "$1 run did not finish"
      return
    fi
    if [[ $(tail -n 1 "$prefix.$domain") == "END 0" ]]; then
      echo "$1 trace of $domain ports is empty"
      return
    fi
  done
  if [[ $3 == signoff ]]; then
    grep -q "^BENCH PASS$" "$prefix.log" || echo "$1 bench printed no BENCH PASS"
  else
    grep -q "^TRACE DONE" "$prefix.log" || echo "$1 trace bench printed no TRACE DONE"
  fi
}

# accept RUN: each candidate sample that differs from the reference's only
# by accepted pairs takes the reference's values. RUN.accepted counts them,
# a line a pair, and the raw traces stay as RUN.core.raw and RUN.apb.raw.
accept() {
  local run=$1 domain trace
  local prefix=$WORK/$CANDIDATE_NAME/$run
  rm -f "$prefix.accepted" "$prefix".*.raw
  [[ ${#ACCEPT_PAIRS[@]} -gt 0 ]] || return 0
  for domain in core apb; do
    trace=$prefix.$domain
    [[ -f $trace && -f $WORK/reference/$run.$domain ]] || continue
    mv "$trace" "$trace.raw"
    awk -v domain=$domain -v pairs="${ACCEPT_PAIRS[*]}" -v counts="$prefix.accepted" '
      BEGIN {
        for (i = split(pairs, list, " "); i > 0; i--) {
          split(list[i], pair, ":")
          if (pair[1] == domain) name[pair[2] SUBSEP pair[4] SUBSEP pair[5]] = pair[3]
        }
      }
      NR == FNR { reference[FNR] = $0; next }
      $0 != reference[FNR] && split(reference[FNR], want, " ") == NF {
        keys = ""
        for (i = 1; i <= NF; i++) {
          if ($i == want[i]) continue
          if (!((i SUBSEP want[i] SUBSEP $i) in name)) { keys = ""; break }
          keys = keys " " i SUBSEP want[i] SUBSEP $i
        }
        if (keys != "") {
          for (i = split(substr(keys, 2), hit, " "); i > 0; i--) {
            split(hit[i], part, SUBSEP)
            $(part[1]) = part[2]
            count[name[hit[i]] " " part[2] "/" part[3]]++
          }
        }
      }
      { print }
      END { for (key in count) print key, count[key] >> counts }
    ' "$WORK/reference/$run.$domain" "$trace.raw" > "$trace"
  done
}

# first_difference RUN: cycle, port and both values at the earliest
# differing sample of either clock
first_difference() {
  local run=$1 domain line best="" best_time=""
  for domain in core apb; do
    local said ref cand
    said=$(cmp "$WORK/reference/$run.$domain" "$WORK/$CANDIDATE_NAME/$run.$domain" 2>&1)
    line=$(sed -n 's/.* line \([0-9]*\).*/\1/p' <<< "$said")
    [[ -n $line ]] || continue
    # cmp names the last whole line of a trace that ends early
    [[ $said == *EOF* ]] && line=$((line + 1))
    ref=$(sed -n "${line}p" "$WORK/reference/$run.$domain")
    cand=$(sed -n "${line}p" "$WORK/$CANDIDATE_NAME/$run.$domain")
    ref=${ref:-END}
    cand=${cand:-END}
    local -a ref_fields cand_fields ports
    read -ra ref_fields <<< "$ref"
    read -ra cand_fields <<< "$cand"
    if [[ $domain == core ]]; then ports=("${CORE_PORTS[@]}"); else ports=("${APB_PORTS[@]}"); fi
    local text="" time=${ref_fields[1]:-0}
    if [[ ${ref_fields[0]} == END ]]; then
      text="${cand_fields[0]} trace_end ended running"
      time=${cand_fields[1]}
    elif [[ ${cand_fields[0]} == END ]]; then
      text="${ref_fields[0]} trace_end running ended"
    else
      local index
      for index in "${!ports[@]}"; do
        if [[ ${ref_fields[$((index + 2))]} != "${cand_fields[$((index + 2))]}" ]]; then
          text="${ref_fields[0]} ${ports[$index]} ${ref_fields[$((index + 2))]} ${cand_fields[$((index + 2))]}"
          break
        fi
      done
    fi
    if [[ -z $best_time ]] || awk -v a="$time" -v b="$best_time" 'BEGIN { exit !(a < b) }'; then
      best=$text
      best_time=$time
    fi
  done
  echo "$best"
}

# Every run of both netlists, JOBS at a time
RUN_NAMES=(trace)
RUN_BENCH=(trace)
RUN_ARGS=("+core_ns=$CORE_NS +apb_ns=$APB_NS")
for plusargs in "${PLUSARGS[@]}"; do
  RUN_NAMES+=("$(run_name "$plusargs")")
  RUN_BENCH+=(signoff)
  RUN_ARGS+=("$plusargs +period_ns=$CORE_NS")
done

# The longest runs of the last comparison start first, so that both job
# slots stay busy to the end.
mapfile -t ORDER < <(for index in "${!RUN_NAMES[@]}"; do
  last=$WORK/reference/${RUN_NAMES[$index]}.core
  if [[ -f $last ]]; then echo "$(wc -l < "$last") $index"; else echo "0 $index"; fi
done | sort -s -k 1,1nr | cut -d ' ' -f 2)

for index in "${ORDER[@]}"; do
  for role in "$CANDIDATE_NAME" reference; do
    throttle
    extra=""
    [[ $role == "$CANDIDATE_NAME" && ${RUN_BENCH[$index]} == signoff ]] && extra=$CANDIDATE_PLUSARGS
    # shellcheck disable=SC2086
    simulate "$role" "${RUN_BENCH[$index]}" "${RUN_NAMES[$index]}" ${RUN_ARGS[$index]} $extra &
  done
done
wait
for run in "${RUN_NAMES[@]}"; do
  accept "$run"
done

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
status=0

for index in "${!RUN_NAMES[@]}"; do
  run=${RUN_NAMES[$index]}
  reason=""
  for role in "${ROLES[@]}"; do
    said=$(ended "$role" "$run" "${RUN_BENCH[$index]}")
    [[ -z $said ]] || reason="${reason:+$reason and }$said"
  done
  first=""
  if [[ -f $WORK/reference/$run.core && -f $WORK/$CANDIDATE_NAME/$run.core &&
        -f $WORK/reference/$run.apb && -f $WORK/$CANDIDATE_NAME/$run.apb ]]; then
    first=$(first_difference "$run")
  fi

  # A trace that stops early is reported by its reason alone
  if [[ -n $first && $first != *" trace_end "* ]]; then
    echo "FAIL  $run  cycles differ, first: $first${reason:+ ($reason)}"
  elif [[ -n $reason ]]; then
    echo "FAIL  $run  $reason"
  elif [[ -n $first ]]; then
    echo "FAIL  $run  cycles differ, first: $first"
  else
    core=$(tail -n 1 "$WORK/reference/$run.core" | cut -d ' ' -f 2)
    apb=$(tail -n 1 "$WORK/reference/$run.apb" | cut -d ' ' -f 2)
    accepted=""
    if [[ -s $WORK/$CANDIDATE_NAME/$run.accepted ]]; then
      accepted=", accepted $(sort "$WORK/$CANDIDATE_NAME/$run.accepted" |
        awk '{ printf "%s%s %s in %s samples", (NR > 1 ? ", " : ""), $1, $2, $3 }')"
    fi
    echo "PASS  $run  $((core + apb)) cycles equal (clk_core $core, clk_apb $apb)$accepted"
    continue
  fi
  status=1
done

echo "INFO  ${#RUN_NAMES[@]} runs, builds $((built - started)) s, runs $((SECONDS - built)) s, logs and traces in ${OUTPUTS_WORK:-build/lp_traces}"
if [[ $status == 0 ]]; then
  echo "OUTPUTS PASS"
else
  echo "OUTPUTS FAIL"
fi
exit $status
