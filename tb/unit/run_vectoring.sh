#!/usr/bin/env bash
# ============================================================================
# run_vectoring.sh : build and run the vectoring unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/vectoring}
mkdir -p "$build"
cd "$root"

# Table RTL matches its generator
python3 scripts/gen_rsqrt_table.py --out "$build/xpic_rsqrt_table.sv"
diff -q "$build/xpic_rsqrt_table.sv" rtl/xpic_rsqrt_table.sv \
  || { echo "BENCH FAIL: rtl/xpic_rsqrt_table.sv is not the generator's output"; exit 1; }

# Vectors, golden against the reference model
for cells in 1 2 3; do
  updates=60
  [ "$cells" = 2 ] && updates=300
  python3 tb/unit/gen_vectoring_vectors.py --cells "$cells" --updates "$updates" --seed "$cells" \
    --out "$build/vectors_$cells.hex" | tee "$build/vectors_$cells.log"
done
python3 tb/unit/gen_vectoring_vectors.py --cells 2 --updates 40 --seed 9 --corrupt \
  --out "$build/vectors_corrupt.hex" > /dev/null

# Bench at each cell count
for cells in 1 2 3; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
    -GCELLS="$cells" --top-module xpic_vectoring_tb --Mdir "$build/obj_$cells" \
    rtl/xpic_rsqrt_table.sv rtl/xpic_vectoring.sv tb/unit/xpic_vectoring_tb.sv > "$build/build_$cells.log" 2>&1 \
    || { cat "$build/build_$cells.log"; echo "BENCH FAIL: build"; exit 1; }
  "$build/obj_$cells/Vxpic_vectoring_tb" +vectors="$build/vectors_$cells.hex" +verilator+quiet | tee "$build/run_$cells.log"
  grep -qx "BENCH PASS" "$build/run_$cells.log" || exit 1
  ! grep -q "BENCH FAIL\|^ERROR" "$build/run_$cells.log" || exit 1
done

# The bench must reject a wrong expected value
"$build/obj_2/Vxpic_vectoring_tb" +vectors="$build/vectors_corrupt.hex" +verilator+quiet > "$build/run_corrupt.log" || true
grep -qx "BENCH FAIL" "$build/run_corrupt.log" \
  || { echo "BENCH FAIL: corrupted vectors were not detected"; exit 1; }
echo "corrupted vectors detected"
echo "BENCH PASS"
