#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh : the checks of every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
export TMPDIR=/tmp

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# Model and vectors
step model          make model
step vectors        bash -c 'python3 tests/gen_vectors.py && git diff --exit-code -- tests/cases'

# Unit benches
step units          make units

# ----------------------------------------------------------------------------
# Sign-off benches beside placement
# ----------------------------------------------------------------------------
# Placement keeps 4 cores busy for about 14 minutes, so the function checks
# of release 1.0 and of the 1.1 ECO run in the background on 5 cores each,
# and their results are collected once placement is done.
background_names=()
background_pids=()

background() {
  local name="$1"
  shift
  step "$name" "$@" > "build/ci/$name.step" &
  background_names+=("$name")
  background_pids+=($!)
}

collect() {
  local index name
  for index in "${!background_pids[@]}"; do
    name=${background_names[$index]}
    wait "${background_pids[$index]}"
    cat "build/ci/$name.step"
    if grep -q "^PASS  $name " "build/ci/$name.step"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
}

step resend_sources make eco-resend-sources

background signoff_bench  signoff run signoff/xpic_rls.toml --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/ci_bench
background resend_bench   signoff run signoff/xpic_rls_resend.toml --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/ci_resend

# Flow through placement with its checks, then the early sign-off
step place          make place
collect
step signoff_early  signoff run signoff/xpic_rls.toml --early build/xpic_rls/placed.odb --out build/signoff/ci_early
step wrappers       bash scripts/check_wrappers.sh
step reset_x        bash scripts/reset_x_check.sh

echo "ci: $passed passed, $failed failed"
if ((failed)); then
  echo "failed: ${failures[*]}"
  exit 1
fi
