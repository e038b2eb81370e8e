#!/usr/bin/env bash
# ============================================================================
# check_vectoring_cycles.sh : vectoring cycles per column in simulation
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/checks/vectoring}
limit=11
source=${SOURCE_DIR:+${SOURCE_DIR%/}/}
cells=$(sed -nE 's/^ *parameter int ROT_CELLS *= *([0-9]+).*/\1/p' "$root/${source}rtl/xpic_rls.sv" | head -n 1)

fail() {
  echo "FAIL  $1"
  echo "VECTORING CYCLES CHECK FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --limit) limit=$2; shift 2 ;;
    --cells) cells=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
[[ $limit =~ ^[0-9]+$ ]] || fail "limit '$limit' is not a cycle count"
[[ $cells =~ ^[0-9]+$ ]] || fail "no ROT_CELLS in ${source}rtl/xpic_rls.sv"
for tool in verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$build"
cd "$root"
echo "Vectoring cycles check at $cells rotation cells, limit $limit cycles per column"

# ----------------------------------------------------------------------------
# Vectors and bench
# ----------------------------------------------------------------------------
# The bench times columns only in its first 24 updates, where the cells
# present every partial sum at once and take every coefficient at once. A
# patched copy of the sources has no scripts/, so the table generator is
# always taken from the project.
PYTHONPATH="$root/scripts" python3 "${source}tb/unit/gen_vectoring_vectors.py" --cells "$cells" --updates 40 --seed 1 \
  --out "$build/vectors.hex" > "$build/vectors.log" 2>&1 \
  || { tail -n 5 "$build/vectors.log"; fail "vector generation"; }

# Further files below the vectoring unit, such as a clock gate wrapper and a
# model of its cell, from VECTORING_EXTRA_FILES (none in releases 1.0 and 1.1)
read -r -a extra <<< "${VECTORING_EXTRA_FILES:-}"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
  -GCELLS="$cells" --top-module xpic_vectoring_tb --Mdir "$build/obj" \
  "${source}rtl/xpic_rsqrt_table.sv" "${extra[@]}" "${source}rtl/xpic_vectoring.sv" "${source}tb/unit/xpic_vectoring_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -n 20 "$build/build.log"; fail "bench build"; }

"$build/obj/Vxpic_vectoring_tb" +vectors="$build/vectors.hex" +verilator+quiet > "$build/run.log" 2>&1
status=$?

# ----------------------------------------------------------------------------
# Figure
# ----------------------------------------------------------------------------
figure=""
verdict=""
while IFS= read -r line; do
  case $line in
    "FIGURE vectoring_cycles_per_column "*) figure=${line##* } ;;
    "BENCH PASS" | "BENCH FAIL") verdict=$line ;;
    "updates "* | "ERROR "* | "- "*) ;;
    *) fail "unparsed line in $build/run.log: '$line'" ;;
  esac
done < "$build/run.log"
grep "^ERROR" "$build/run.log" | head -n 5

[[ $figure =~ ^[0-9]+$ ]] || fail "the bench gave no cycles per column (exit $status, '$verdict')"
[ "$verdict" = "BENCH PASS" ] && [ $status -eq 0 ] \
  || fail "the bench failed (exit $status, '$verdict'), $figure cycles per column"
if [ "$figure" -gt "$limit" ]; then
  fail "$figure cycles per column, limit $limit"
fi
echo "PASS  $figure cycles per column, limit $limit"
echo "VECTORING CYCLES CHECK PASS"
