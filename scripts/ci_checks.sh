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

# Releases 1.0 and 1.1 are signed off and their sources frozen, so only the
# lock is checked for them. Release 1.2 has its own sources and flow
# settings, and is checked from its sources to global placement.
step lock           signoff lock

# The release 1.2 sources, and the release 1.1 copy whose vectors its bench
# reads
step lp_vectors     make lp-vectors

# ----------------------------------------------------------------------------
# Sign-off bench beside placement
# ----------------------------------------------------------------------------
# Placement keeps 4 cores busy for about 14 minutes, so the function checks
# of release 1.2 run in the background on 5 cores, and their result is
# collected once placement is done.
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

background lp_bench signoff run signoff/xpic_rls_lp.toml --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/ci_lp

# Flow through placement with its checks, then the early sign-off. make
# lp-place writes the sources again while the bench reads them, which is safe
# only because lp-sources rewrites no file whose content is unchanged.
step lp_place       make lp-place
collect
step lp_early       signoff run signoff/xpic_rls_lp.toml --early build/xpic_rls_lp/placed.odb --out build/signoff/ci_lp_early
step lp_wrappers    make lp-ref-wrappers
step lp_reset_x     make lp-reset-x

echo "ci: $passed passed, $failed failed"
if ((failed)); then
  echo "failed: ${failures[*]}"
  exit 1
fi
