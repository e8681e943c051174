#!/bin/bash
# Usage: tests/scan_shift/run.sh DATABASE STITCH_REPORT OUT_DIR [CASE_SCRIPT]
set -u -o pipefail

database=$1
stitch_report=$2
out=$3
case_script=${4:-}
here=$(dirname "$0")
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

fail() { echo "FAIL $*"; exit 1; }

# INPUTS
for tool in openroad iverilog vvp timeout; do
    command -v $tool >/dev/null || fail "no $tool on the path"
done
for file in "$database" "$stitch_report" $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
    test -f "$file" || fail "no file $file"
done
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/cmd.v "$out"/chains.txt "$out"/sim.vvp "$out"/sim.log

# NETLIST AND CHAIN TRACE
SCAN_DB=$database SCAN_NETLIST=$out/cmd.v SCAN_TRACE=$out/chains.txt SCAN_CASE=$case_script \
    timeout 600 openroad -no_init -no_splash -threads 1 -exit $here/write_netlist.tcl >"$out"/netlist.log 2>&1
status=$?
grep -E "^(chain|FAIL)" "$out"/netlist.log
test $status -eq 0 || fail "netlist: openroad exited with $status, see $out/netlist.log"
test -s "$out"/cmd.v || fail "netlist: no $out/cmd.v"

# EXPECTED LENGTHS
# The stitch report gives the length each chain was built with. The trace of
# the netlist must agree with it, and the simulation is checked against it.
result=0
plusargs=()
while read -r word index clock flops rest; do
    [ "$word" = chain ] || fail "stitch report: cannot read '$word $index $clock $flops $rest'"
    traced=$(awk -v index_wanted="$index" '$2 == index_wanted { print $3 }' "$out"/chains.txt)
    inverted=$(awk -v index_wanted="$index" '$2 == index_wanted { print $4 }' "$out"/chains.txt)
    if [ "$traced" != "$flops" ]; then
        echo "FAIL chain $index: the netlist traces to ${traced:-no} flops, the stitch report gives $flops"
        result=1
    fi
    plusargs+=("+length$index=$flops" "+inverted$index=${inverted:-0}")
done <"$stitch_report"
[ ${#plusargs[@]} -eq 18 ] || fail "stitch report: $((${#plusargs[@]} / 2)) chains in $stitch_report, expected 9"

# CELL MODELS
# Sequential cells get 100 ps from clock to Q. With zero delay a flop behind a
# deeper clock tree samples its neighbour's new Q and the chain loses bits.
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v >"$out"/cells.v
[ "$(grep -c 'buf #0.1 (Q' "$out"/cells.v)" -gt 0 ] || fail "cell models: no flop output found to delay"

# SIMULATION
timeout 600 iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$out"/sim.vvp $here/scan_shift_tb.sv "$out"/cmd.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v "$out"/cells.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v >"$out"/compile.log 2>&1
status=$?
test $status -eq 0 || { grep -v "sorry: ifnone" "$out"/compile.log | tail -5; fail "compile: iverilog exited with $status"; }

start=$(date +%s)
timeout 1800 vvp -n "$out"/sim.vvp "${plusargs[@]}" >"$out"/sim.log 2>&1
status=$?
grep -E "^(PASS|FAIL|[0-9]+ passed)" "$out"/sim.log
test $status -eq 124 && fail "simulation: time-out after 1800 s"
test $status -eq 0 || fail "simulation: vvp exited with $status, see $out/sim.log"
grep -m1 -iE "^(error|fatal|internal error)|segmentation" "$out"/sim.log && fail "simulation: error in $out/sim.log"
grep -qE "^9 passed, 0 failed$" "$out"/sim.log || result=1
[ "$(grep -c '^PASS chain' "$out"/sim.log)" -eq 9 ] || result=1
echo "simulation: $(( $(date +%s) - start )) s"

exit $result
