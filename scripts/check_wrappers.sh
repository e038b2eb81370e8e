#!/usr/bin/env bash
# ============================================================================
# check_wrappers.sh : only the kit wrappers differ between builds
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

SOURCE=${SOURCE_DIR:+${SOURCE_DIR%/}/}
DESIGN=${DESIGN_JSON:-design.json}
IHP_DIR=${1:-${SOURCE}rtl/ihp}
SKY130_DIR=${2:-${SOURCE}rtl/sky130}
WORK=${CHECK_WRAPPERS_WORK:-build/ref/wrappers}
mkdir -p "$WORK"
status=0

fail() {
  echo "ERROR: $*"
  status=1
}

# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------
# The IHP build reads the list in design.json, the sky130 build every file of
# rtl/ and of its wrapper folder.
jq -r '.files[]' "$DESIGN" | grep -v "^${SOURCE}rtl/ihp/" | sort > "$WORK/ihp_common.txt"
ls "${SOURCE}"rtl/*.sv | sort > "$WORK/sky130_common.txt"
diff "$WORK/ihp_common.txt" "$WORK/sky130_common.txt" > "$WORK/common.diff" ||
  fail "common RTL differs between the builds: $(tr '\n' ' ' < "$WORK/common.diff")"

jq -r '.files[]' "$DESIGN" | grep "^${SOURCE}rtl/ihp/" | xargs -n 1 basename | sort > "$WORK/ihp_listed.txt"
(cd "$IHP_DIR" && ls *.sv) | sort > "$WORK/ihp_wrappers.txt"
(cd "$SKY130_DIR" && ls *.sv) | sort > "$WORK/sky130_wrappers.txt"
diff "$WORK/ihp_listed.txt" "$WORK/ihp_wrappers.txt" > /dev/null ||
  fail "$DESIGN does not list exactly the files of $IHP_DIR"
diff "$WORK/ihp_wrappers.txt" "$WORK/sky130_wrappers.txt" > "$WORK/names.diff" ||
  fail "wrapper file names differ: $(tr '\n' ' ' < "$WORK/names.diff")"
[[ -s $WORK/ihp_wrappers.txt ]] || fail "no wrapper in $IHP_DIR"

# ----------------------------------------------------------------------------
# Module headers as written
# ----------------------------------------------------------------------------
# The text from "module" to the closing ");" is compared without comments and
# white space, so names, order, directions, types, widths and parameters all
# have to agree.
header() {
  sed -e 's://.*$::' "$1" | tr '\n' ' ' |
    grep -o 'module[^;]*;' | head -n 1 | tr -d ' \t'
}

for file in $(cat "$WORK/ihp_wrappers.txt"); do
  [[ -f $SKY130_DIR/$file ]] || continue
  ihp_header=$(header "$IHP_DIR/$file")
  sky130_header=$(header "$SKY130_DIR/$file")
  [[ -n $ihp_header ]] || fail "no module header in $IHP_DIR/$file"
  [[ $ihp_header == "$sky130_header" ]] || fail "module header of $file differs"
  count=$(grep -c '^\s*module\b' "$IHP_DIR/$file" || true)
  [[ $count == 1 ]] || fail "$IHP_DIR/$file holds $count modules"
done

# ----------------------------------------------------------------------------
# Elaborated ports
# ----------------------------------------------------------------------------
# Kit cells and macros come in as black boxes from their Liberty.
IHP_LIBS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
SKY130_LIBS="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

ports() {
  local folder=$1 name=$2 libs=$3 read_libs=""
  for lib in $libs; do
    read_libs+="read_liberty -lib $lib; "
  done
  yosys -q -p "$read_libs read_slang $folder/*.sv; write_json $WORK/$name.json" > "$WORK/$name.log" 2>&1 ||
    { fail "yosys could not read $folder, see $WORK/$name.log"; return; }
  jq -r '.modules | to_entries[] | select(.value.attributes.blackbox == null) |
         select(.key | startswith("xpic_")) |
         .key as $m | .value.ports | to_entries[] |
         "\($m) \(.key) \(.value.direction) \(.value.bits | length)"' \
    "$WORK/$name.json" | sort > "$WORK/$name.ports"
}

ports "$IHP_DIR" ihp "$IHP_LIBS"
ports "$SKY130_DIR" sky130 "$SKY130_LIBS"
touch "$WORK/ihp.ports" "$WORK/sky130.ports"
[[ -s $WORK/ihp.ports ]] || fail "no elaborated port in $IHP_DIR"
diff "$WORK/ihp.ports" "$WORK/sky130.ports" > "$WORK/ports.diff" ||
  fail "elaborated ports differ: $(grep '^[<>]' "$WORK/ports.diff" | tr '\n' ' ')"

modules=$(cut -d ' ' -f 1 "$WORK/ihp.ports" | sort -u | wc -l)
if [[ $status == 0 ]]; then
  echo "WRAPPERS PASS: $(wc -l < "$WORK/ihp_common.txt") common files, $modules wrapper modules, $(wc -l < "$WORK/ihp.ports") ports"
else
  echo "WRAPPERS FAIL"
fi
exit $status
