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

# Releases 1.0 to 1.4 are signed off and their sources frozen, so only the
# lock is checked for them. Release 1.5 is checked by its bench, coverage and
# mutants, and from its sources to global placement at 8.0 ns.
step lock           signoff lock

# The release 1.5 sources, whose vectors its bench reads
step fast_sources   make fast-sources

# ----------------------------------------------------------------------------
# Sign-off bench beside placement
# ----------------------------------------------------------------------------
# Placement keeps 8 cores busy, so the function checks of release 1.5 run in
# the background on 5 cores, and their result is collected once placement is
# done.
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

background fast_bench signoff run signoff/xpic_rls_fast.toml --only lock,design,bench,coverage,mutants -j 5 \
  --out build/signoff/ci_fast

# Flow through placement with its checks, then the early sign-off. The bench
# reads the same copy of the sources, which make fast-place leaves as it is.
step fast_place     make fast-place
collect
step fast_early     signoff run signoff/xpic_rls_fast.toml --early build/xpic_rls_fast/placed.odb --out build/signoff/ci_fast_early
step fast_wrappers  make fast-ref-wrappers
step fast_reset_x   make fast-reset-x

echo "ci: $passed passed, $failed failed"
if ((failed)); then
  echo "failed: ${failures[*]}"
  exit 1
fi
