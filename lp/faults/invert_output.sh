#!/usr/bin/env bash
# ============================================================================
# invert_output.sh : deliberate test bug, one netlist output inverted
# ============================================================================
set -euo pipefail

NETLIST=$1
BROKEN=$2
PORT=${3:-tap_data[0]}
INNER=fault_$(tr -c 'A-Za-z0-9_\n' _ <<< "$PORT")

# The driver of the port bit is moved to a new net, and the port takes that
# net through an inverter, so that internal readers keep the true value.
awk -v port="($PORT)" -v inner="$INNER" -v bit="$PORT" '
  /^module xpic_rls[ (]/ { top = 1 }
  top && index($0, port) {
    while ((start = index($0, port)) > 0) {
      $0 = substr($0, 1, start) inner ")" substr($0, start + length(port))
      moved++
    }
  }
  top && /^endmodule/ {
    print " wire " inner ";"
    print " assign " bit " = ~" inner ";"
    top = 0
  }
  { print }
  END { if (moved == 0) exit 1 }
' "$NETLIST" > "$BROKEN" || {
  echo "no connection of $PORT in module xpic_rls of $NETLIST"
  exit 1
}
echo "$PORT inverted in $BROKEN"
