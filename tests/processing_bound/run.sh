#!/bin/bash
# Usage: tests/processing_bound/run.sh OUT_DIR
set -u -o pipefail

out=$1
here=$(dirname "$0")
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() { echo "FAIL $*"; exit 1; }

# INPUTS
for tool in python3 verilator timeout; do
    command -v $tool >/dev/null || fail "no $tool on the path"
done
for file in design.json tb/cmd_tb.sv $here/monitor.sv tests/four_state/sg13g2_slgcp_1.sv \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v; do
    test -f "$file" || fail "no file $file"
done
read -r files bench runs < <(python3 -c '
import json
d = json.load(open("design.json"))
b = d["bench"]
print(",".join(d["files"]), ",".join(f for f in b["files"] if not f.endswith("cmd_tb.sv")),
      ",".join(a.replace(" ", "@") for a in b["plusargs"]))') || fail "cannot read design.json"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
    || fail "cannot read the clock period"
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

# PROBED BENCH
# The probe reads the walker and the label table, so it goes into a copy of
# the bench, ahead of its last endmodule.
python3 - tb/cmd_tb.sv $here/monitor.sv "$out"/cmd_tb_probe.sv <<'PY' || fail "cannot insert the probe"
import sys
bench = open(sys.argv[1]).read()
at = bench.rstrip().rfind("endmodule")
if at < 0:
    sys.exit("no endmodule in " + sys.argv[1])
open(sys.argv[3], "w").write(bench[:at] + open(sys.argv[2]).read() + "\n" + bench[at:])
PY
timeout 900 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module cmd_tb \
    -Mdir "$out"/obj $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
    tests/four_state/sg13g2_slgcp_1.sv ${files//,/ } ${bench//,/ } "$out"/cmd_tb_probe.sv \
    >"$out"/build.log 2>&1 || fail "the probed bench does not build (see $out/build.log)"

# RUNS
status=0
for run in ${runs//,/ }; do
    args=${run//@/ }
    name=$(echo "$args" | tr -d '+' | tr ' ' ',')
    log="$out"/$name.log
    timeout 300 "$out"/obj/Vcmd_tb $args +period_ns=$period >"$log" 2>&1
    code=$?
    if [ $code -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
        echo "FAIL $name: the run did not pass (exit $code, see $log)"
        status=1
        continue
    fi
    grep -q "^PROBE processing bound" "$log" || { echo "FAIL $name: no probe line"; status=1; continue; }
    echo "$name: $(grep '^PROBE' "$log" | sed 's/^PROBE //' | paste -sd ';' | sed 's/;/; /g')"
done
exit $status
