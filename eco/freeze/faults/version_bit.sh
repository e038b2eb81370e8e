#!/usr/bin/env bash
# ============================================================================
# version_bit.sh : deliberate test bug, one version bit tied high
# ============================================================================
set -euo pipefail

NETLIST=$1
BROKEN=$2
BIT=${3:-1}

# The tielo of the bit becomes a tiehi on the same net, so that ID reads a
# value that no release has.
awk -v cell="g_bit[$BIT].g_zero.u_tie " '
  index($0, "sg13g2_tielo ") && index($0, cell) { sub(/sg13g2_tielo/, "sg13g2_tiehi"); found = 1 }
  found == 1 && index($0, ".L_LO(") { sub(/\.L_LO\(/, ".L_HI("); found = 2 }
  { print }
  END { if (found != 2) exit 1 }
' "$NETLIST" > "$BROKEN" || {
  echo "no tielo of version bit $BIT in $NETLIST"
  exit 1
}
echo "version bit $BIT tied high in $BROKEN"
