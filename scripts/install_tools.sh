#!/usr/bin/env bash
# ============================================================================
# install_tools.sh : install or check the tools the build needs
# ============================================================================
set -euo pipefail

# Debian packages
missing=()
for command in make git time tclsh rsync; do
  command -v "$command" >/dev/null 2>&1 || missing+=("$command")
done
if ((${#missing[@]})); then
  packages=()
  for command in "${missing[@]}"; do
    case "$command" in
      tclsh) packages+=(tcl) ;;
      *)     packages+=("$command") ;;
    esac
  done
  apt-get update -q
  DEBIAN_FRONTEND=noninteractive apt-get install -y -q "${packages[@]}"
fi

# Python packages of the model
python3 -c 'import numpy' 2>/dev/null || python3 -m pip install -q numpy

# EDA tools of the machine image
for command in signoff yosys openroad verilator iverilog klayout; do
  if ! command -v "$command" >/dev/null 2>&1; then
    echo "missing tool: $command" >&2
    exit 1
  fi
done
test -n "${FLOW_HOME:-}" && test -d "$FLOW_HOME" || { echo "FLOW_HOME is not set to the ORFS flow folder" >&2; exit 1; }
test -n "${PDK_ROOT:-}" && test -d "$PDK_ROOT/ihp-sg13g2" || { echo "PDK_ROOT does not hold ihp-sg13g2" >&2; exit 1; }
