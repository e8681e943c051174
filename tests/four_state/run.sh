#!/bin/bash
# Usage: tests/four_state/run.sh OUT_DIR [PATCH]
set -u -o pipefail

out=$1
patch_file=${2:-}
here=$(dirname "$0")
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() { echo "FAIL $*"; exit 1; }

# INPUTS
for tool in python3 iverilog vvp timeout patch; do
    command -v $tool >/dev/null || fail "no $tool on the path"
done
for file in design.json $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v; do
    test -f "$file" || fail "no file $file"
done
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list of design.json"
[ -n "$files" ] || fail "design.json lists no files"
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

# PATCHED COPY
# A case patches copies of the RTL files it names, and the copies replace them in the file list.
if [ -n "$patch_file" ]; then
    test -f "$patch_file" || fail "no patch $patch_file"
    patched=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$patch_file")
    [ -n "$patched" ] || fail "patch $patch_file names no file"
    for file in $patched; do
        mkdir -p "$out"/copy/$(dirname $file)
        cp $file "$out"/copy/$file || fail "no file $file to patch"
    done
    patch -s -p1 -d "$out"/copy <"$patch_file" || fail "patch $patch_file does not apply"
    for file in $patched; do
        files=$(echo " $files " | sed "s| $file | $out/copy/$file |")
    done
fi

# SIMULATION
timeout 600 iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$out"/sim.vvp \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
    $here/sg13g2_slgcp_1.sv $files $here/four_state_tb.sv >"$out"/compile.log 2>&1
status=$?
test $status -eq 0 || { grep -v "constant selects" "$out"/compile.log | tail -5; fail "compile: iverilog exited with $status"; }

timeout 600 vvp -n "$out"/sim.vvp >"$out"/sim.log 2>&1
status=$?
grep -E "^(PASS|FAIL|NOTE|[0-9]+ passed)" "$out"/sim.log
test $status -eq 124 && fail "simulation: time-out after 600 s"
test $status -eq 0 || fail "simulation: vvp exited with $status, see $out/sim.log"
grep -m1 -iE "^(error|fatal|internal error)|segmentation" "$out"/sim.log && fail "simulation: error in $out/sim.log"
grep -qE "^[0-9]+ passed, 0 failed$" "$out"/sim.log || exit 1
grep -q "^PASS" "$out"/sim.log || fail "simulation: no verdict in $out/sim.log"
