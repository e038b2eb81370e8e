#!/usr/bin/env bash
# ============================================================================
# run_rotation_cell.sh : build and run the rotation cell unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/cell
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"
mkdir -p "$build"

# The kit's clock gate model needs timing checks to drive its delayed nets,
# so a behavioural model of the cell stands in under Verilator.
wrappers=(rtl/ihp/xpic_sram_64x64.sv rtl/ihp/xpic_clock_gate.sv tb/unit/sg13g2_slgcp_1_model.sv)

status=0
for cells in ${CELLS:-2 1 3}; do
  obj=$build/obj_$cells
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module xpic_rotation_cell_tb -GROT_CELLS=$cells -Mdir "$obj" \
    "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "${wrappers[@]}" rtl/xpic_rotation_cell.sv tb/unit/xpic_rotation_cell_tb.sv > "$build/build_$cells.log" 2>&1 \
    || { echo "build failed for ROT_CELLS=$cells, see $build/build_$cells.log"; exit 1; }

  for source in random model; do
    for seed in 1 2; do
      vectors=$build/vectors_${cells}_${source}_$seed
      python3 tb/unit/xpic_rotation_cell_golden.py --cells "$cells" --source "$source" --seed "$seed" \
        --updates 10 --root "$root" --out "$vectors" || status=1
      for stall in 0 1 2; do
        log=$build/run_${cells}_${source}_${seed}_$stall.log
        "$obj/Vxpic_rotation_cell_tb" +vectors="$vectors" +seed="$seed" +stall="$stall" > "$log" 2>&1 || true
        summary=$(grep -m 1 '^updates' "$log" || echo "no summary")
        result=$(grep -m 1 '^BENCH \(PASS\|FAIL\)' "$log" || echo "BENCH FAIL no verdict")
        echo "ROT_CELLS=$cells $source seed $seed stall $stall: $summary: $result"
        [ "$result" = "BENCH PASS" ] || { status=1; grep -m 5 'BENCH ERROR' "$log" || true; }
      done
    done
  done
done
exit $status
