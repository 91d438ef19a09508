#!/bin/bash
# usage: run_reset_xcheck.sh [--broken | --netlist FILE [--fault gate|reset]] [--build DIR]
# CHECK_SIMULATE is the simulator command, with @FILES@ for the file list and @TOP@ for the top.
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: $0 [--broken | --netlist FILE [--fault gate|reset]] [--build DIR]" >&2
    exit 2
}

build=build/checks/reset_xcheck
broken=0
netlist=""
fault=""
while [ $# -gt 0 ]; do
    case "$1" in
        --broken) broken=1 ;;
        --build) build=$2; shift ;;
        --netlist) netlist=$2; shift ;;
        --fault) fault=$2; shift ;;
        *) usage ;;
    esac
    shift
done
case "$broken:$fault:${netlist:+netlist}" in
    0:: | 1:: | 0::netlist | 0:gate:netlist | 0:reset:netlist) ;;
    *) usage ;;
esac

fail() {
    echo "reset x check: FAIL ($*)"
    exit 1
}

[ -n "${CHECK_SIMULATE:-}" ] || fail "no simulator command in CHECK_SIMULATE"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rm -rf "$build"
mkdir -p "$build"

if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist at $netlist"
    echo "netlist: $netlist, $(( $(stat -c %s "$netlist") / 1000000 )) MB"

    # netlist copy and register list
    # The layout stages rewrite the netlist in place, so the check reads and simulates its own copy. The
    # flops, split by whether their reset pin is tied off, and the clock gates, split by clock, go into
    # registers.svh, which the testbench includes.
    python3 - "$netlist" "$build" "$fault" <<'EOF' || fail "the netlist could not be prepared"
import re
import sys

source, build, fault = sys.argv[1:4]
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\..*?)?)\s*\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")
passing = re.compile(r"sg13g2_(buf|inv|dly)\w*")
gate_cell = "sg13g2_slgcp_1"
text = open(source).read()
inputs = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))


def read(text):
    cells = {}
    drivers = {}
    for match in instance.finditer(text):
        cell, name, pins = match.groups()
        pins = dict(pin.findall(pins))
        cells[name] = (cell, pins, match.span())
        for pin_name, net in pins.items():
            if pin_name in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO") and net:
                drivers[net] = name
    return cells, drivers


# driver behind buffers and inverters, and behind clock gates for a clock; ("port", name) for a port
def source_of(net, cells, drivers, through_gates=False):
    while net in drivers:
        name = drivers[net]
        cell, pins, span = cells[name]
        if passing.fullmatch(cell):
            net = pins.get("A", "")
        elif through_gates and cell == gate_cell:
            net = pins.get("CLK", "")
        else:
            return cell, name
    if re.sub(r"\[\d+\]$", "", net) in inputs:
        return "port", net
    return None, net


def classify(text):
    cells, drivers = read(text)
    reset, unreset, gates = [], [], {"clk": [], "pclk": []}
    for name, (cell, pins, span) in cells.items():
        if cell == gate_cell:
            kind, root = source_of(pins.get("CLK", ""), cells, drivers, through_gates=True)
            if kind != "port" or root not in gates:
                print(f"clock gate {name} is clocked from '{root}', which is neither clk nor pclk")
                sys.exit(1)
            gates[root].append(name)
        if not re.fullmatch(r"sg13g2_s?df\w+", cell):
            continue
        tied = True
        for pin_name in ("RESET_B", "SET_B"):
            if pin_name not in pins:
                continue
            kind, root = source_of(pins[pin_name], cells, drivers)
            if kind is None:
                print(f"the {pin_name} pin of {name} is on net '{root}', which has no driver")
                sys.exit(1)
            tied = tied and kind.startswith("sg13g2_tie")
        (unreset if tied else reset).append(name)
    return cells, drivers, reset, unreset, gates


cells, drivers, reset, unreset, gates = classify(text)
starts = re.findall(r"^\s*(?!module\b)\w+\s+(?:\\\S+|\w+)\s*\(", text, re.M)
if len(starts) != len(cells):
    print(f"{len(starts) - len(cells)} of {len(starts)} instances could not be read")
    sys.exit(1)
print(f"netlist: {len(cells)} cells, {len(reset) + len(unreset)} flops, {len(reset)} with a reset, "
      f"{len(gates['clk'])} clock gates on clk and {len(gates['pclk'])} on pclk")
if not reset:
    print("no flop with a reset found")
    sys.exit(1)

# broken copy
# Both faults hit the clock gate that has the most flops with a reset behind it and no gate behind it, so
# that it is one that synthesis inferred. gate: its enable is tied to an unknown value, as when the enable
# logic reads a register that is never reset. reset: the reset pin of the first flop behind it is left
# open, and the gate keeps that flop from loading while the design is idle. The lists below are those of
# the netlist as it came, so that the fault changes what is simulated and not what is checked.
if fault:
    behind = {}
    for name in reset:
        kind, driver = source_of(cells[name][1]["CLK"], cells, drivers)
        if kind == gate_cell:
            behind.setdefault(driver, []).append(name)
    parents = set()
    for name in gates["clk"] + gates["pclk"]:
        kind, driver = source_of(cells[name][1]["CLK"], cells, drivers)
        if kind == gate_cell:
            parents.add(driver)
    leaves = sorted(set(behind) - parents)
    if not leaves:
        print("no clock gate without a gate behind it drives a flop with a reset")
        sys.exit(1)
    gate = max(leaves, key=lambda name: len(behind[name]))
    if fault == "gate":
        target, pin_name, value = gate, "GATE", "1'bx"
        print(f"fault: enable of clock gate {gate}, in front of {len(behind[gate])} flops with a reset, "
              f"tied to x")
    else:
        target, pin_name, value = sorted(behind[gate])[0], "RESET_B", ""
        print(f"fault: reset pin of {target}, behind clock gate {gate}, left open")
    start, end = cells[target][2]
    body, count = re.subn(rf"\.{pin_name}\(\s*(\\\S+|[^\s()]*)\s*\)", f".{pin_name}({value})",
                          text[start:end])
    if count != 1:
        print(f"no {pin_name} pin found on {target}")
        sys.exit(1)
    text = text[:start] + body + text[end:]

with open(f"{build}/netlist.v", "w") as handle:
    handle.write(text)

# instance lists
def label(name):
    return name.lstrip("\\").replace("\\", "\\\\").replace('"', '\\"')


def path(name, pin_name):
    return f"dut.{name} .{pin_name}" if name.startswith("\\") else f"dut.{name}.{pin_name}"


groups = [
    ("RESET_REGISTERS", "reset_register_q", reset, "Q"),
    ("UNRESET_REGISTERS", "unreset_register_q", unreset, "Q"),
    ("CORE_GATES", "core_gate_clock", gates["clk"], "GCLK"),
    ("APB_GATES", "apb_gate_clock", gates["pclk"], "GCLK"),
]
with open(f"{build}/registers.svh", "w") as handle:
    for count_name, wire, names, pin_name in groups:
        size = max(len(names), 1)
        handle.write(f"localparam int {count_name} = {len(names)};\n")
        handle.write(f"localparam string {count_name}_NAMES [{size}] = '{{\n")
        handle.write(",\n".join(f'  "{label(name)}"' for name in names) or '  ""')
        handle.write("\n};\n")
        handle.write(f"wire [{size - 1}:0] {wire} = {{\n")
        handle.write(",\n".join(f"  {path(name, pin_name)}" for name in reversed(names)) or "  1'b0")
        handle.write("\n};\n")
EOF
    sources="$build/netlist.v"
    defines="+define+RESET_XCHECK_NETLIST +incdir+$build"
else
    rtl_files=${RTL_FILES:-$(python3 -c 'import json; print(*json.load(open("design.json"))["files"])')}
    [ -n "$rtl_files" ] || fail "no RTL files"
    sources=$rtl_files
    defines=""

    # broken copy
    # The result slots lose the reset of their valid bits, so m_axis_tvalid stays unknown after reset.
    if [ "$broken" = 1 ]; then
        mkdir -p "$build/rtl"
        sources=""
        for file in $rtl_files; do
            cp "$file" "$build/rtl/"
            sources="$sources $build/rtl/$(basename "$file")"
        done
        sed -i "/slot_valid <= 2'b00;/d" "$build/rtl/result_stream.sv"
        if cmp -s rtl/result_stream.sv "$build/rtl/result_stream.sv"; then
            fail "the reset of slot_valid was not found in result_stream.sv"
        fi
        diff -u rtl/result_stream.sv "$build/rtl/result_stream.sv" | tail -n +3
    fi
fi

# file list
files="$sources tests/reset_xcheck_tb.sv
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for file in $files; do
    [ -f "$file" ] || fail "missing $file"
done
printf '%s\n' $defines $files > "$build/files.f"

# simulation
command=${CHECK_SIMULATE//@FILES@/$build/files.f}
command=${command//@TOP@/reset_xcheck_tb}
echo "$command"
start=$(date +%s)
timeout 900 $command > "$build/simulation.log" 2>&1
status=$?
grep -E "^(reset|apb|outputs|registers|gates):|ERROR|Error|error:" "$build/simulation.log" | head -40
echo "simulation: exit $status, $(( $(date +%s) - start )) s, log in $build/simulation.log"
[ "$status" != 124 ] || fail "the simulation took more than 900 s"

if [ "$status" = 0 ] && grep -q "^reset x check: PASS" "$build/simulation.log"; then
    echo "reset x check: PASS"
    exit 0
fi
grep "^reset x check: FAIL" "$build/simulation.log" || fail "the simulation did not run to its end"
exit 1
