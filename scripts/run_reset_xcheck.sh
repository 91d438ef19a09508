#!/bin/bash
# usage: run_reset_xcheck.sh [--broken] [--build DIR]
# CHECK_SIMULATE is the simulator command, with @FILES@ for the file list and @TOP@ for the top.
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/checks/reset_xcheck
broken=0
while [ $# -gt 0 ]; do
    case "$1" in
        --broken) broken=1 ;;
        --build) build=$2; shift ;;
        *) echo "usage: $0 [--broken] [--build DIR]" >&2; exit 2 ;;
    esac
    shift
done

fail() {
    echo "reset x check: FAIL ($*)"
    exit 1
}

[ -n "${CHECK_SIMULATE:-}" ] || fail "no simulator command in CHECK_SIMULATE"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rtl_files=${RTL_FILES:-$(python3 -c 'import json; print(*json.load(open("design.json"))["files"])')}
[ -n "$rtl_files" ] || fail "no RTL files"
rm -rf "$build"
mkdir -p "$build"

# broken copy
# The result slots lose the reset of their valid bits, so m_axis_tvalid stays unknown after reset.
if [ "$broken" = 1 ]; then
    mkdir -p "$build/rtl"
    copies=""
    for file in $rtl_files; do
        cp "$file" "$build/rtl/"
        copies="$copies $build/rtl/$(basename "$file")"
    done
    sed -i "/slot_valid <= 2'b00;/d" "$build/rtl/result_stream.sv"
    if cmp -s rtl/result_stream.sv "$build/rtl/result_stream.sv"; then
        fail "the reset of slot_valid was not found in result_stream.sv"
    fi
    diff -u rtl/result_stream.sv "$build/rtl/result_stream.sv" | tail -n +3
    rtl_files=$copies
fi

# file list
for file in $rtl_files tests/reset_xcheck_tb.sv \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; do
    [ -f "$file" ] || fail "missing $file"
    echo "$file"
done > "$build/files.f"

# simulation
command=${CHECK_SIMULATE//@FILES@/$build/files.f}
command=${command//@TOP@/reset_xcheck_tb}
echo "$command"
start=$(date +%s)
$command > "$build/simulation.log" 2>&1
status=$?
grep -E "^(reset|apb|outputs):|ERROR|Error|error:" "$build/simulation.log" | head -40
echo "simulation: exit $status, $(( $(date +%s) - start )) s, log in $build/simulation.log"

if [ "$status" = 0 ] && grep -q "^reset x check: PASS" "$build/simulation.log"; then
    echo "reset x check: PASS"
    exit 0
fi
grep "^reset x check: FAIL" "$build/simulation.log" || fail "the simulation did not run to its end"
exit 1
