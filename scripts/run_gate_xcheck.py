#!/usr/bin/env python3
"""Clock gate x check: runs the design's testbench on a layout netlist in four states.

CHECK_SIMULATE holds the simulator command, with @FILES@ for the file list and @TOP@ for the top.
"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

TOP = "gate_xcheck_tb"
WRAPPERS = ["tests/gate_xcheck_dut.sv", "tests/gate_xcheck_tb.sv"]
LAYOUT_MODULE = "epinal_abd_layout"
CLOCK_GATE_CELL = "sg13g2_slgcp_1"
CLOCK_PORTS = ("clk", "pclk")
UNIT_GATES = re.compile(r"u_gate_\w*\..*")
FLOP_CELL = re.compile(r"sg13g2_s?df\w+")
PASSING_CELL = re.compile(r"sg13g2_(buf|inv|dly)\w*")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\..*?)?)\s*\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def fail(message):
    print(f"gate x check: FAIL ({message})")
    sys.exit(1)


def read_instances(text):
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        pins = dict(PIN.findall(pins))
        instances[name] = (cell, pins, match.span())
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    starts = re.findall(r"^\s*(?!module\b)\w+\s+(?:\\\S+|\w+)\s*\(", text, re.M)
    if len(starts) != len(instances):
        fail(f"{len(starts) - len(instances)} of {len(starts)} instances could not be read")
    return instances, drivers


def clock_root(net, instances, drivers):
    """Follows a clock pin back through buffers, inverters and clock gates to a port."""
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        cell, pins, span = instances[drivers[net]]
        if PASSING_CELL.fullmatch(cell):
            net = pins.get("A", "")
        elif cell == CLOCK_GATE_CELL:
            net = pins.get("CLK", "")
        else:
            return None
    return net if net in CLOCK_PORTS else None


def tied_high(net, instances, drivers):
    inversions = 0
    while net in drivers:
        cell, pins, span = instances[drivers[net]]
        if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
            return (cell == "sg13g2_tiehi") != bool(inversions % 2)
        if not PASSING_CELL.fullmatch(cell):
            return False
        inversions += cell.startswith("sg13g2_inv")
        net = pins.get("A", "")
    return False


def path(name, pin):
    return f"bench.dut.layout.{name} .{pin}" if name.startswith("\\") else f"bench.dut.layout.{name}.{pin}"


def plain(name):
    return name.lstrip("\\")


def label(name):
    return plain(name).replace("\\", "\\\\").replace('"', '\\"')


def write_include(handle, prefix, names, pins):
    size = max(len(names), 1)
    handle.write(f"localparam int {prefix.upper()}_GATES = {len(names)};\n")
    handle.write(f"localparam string {prefix.upper()}_GATE_NAMES [{size}] = '{{\n")
    handle.write(",\n".join(f'  "{label(name)}"' for name in names) or '  ""')
    handle.write("\n};\n")
    for wire, pin in pins:
        handle.write(f"wire [{size - 1}:0] {prefix}_gate_{wire} = {{\n")
        handle.write(",\n".join(f"  {path(name, pin)}" for name in reversed(names)) or "  1'b0")
        handle.write("\n};\n")


def main():
    parser = argparse.ArgumentParser(description="clock gate x check of a layout netlist")
    parser.add_argument("--netlist", required=True, help="layout netlist")
    parser.add_argument("--build", default="build/checks/gate_xcheck", help="build folder of the check")
    parser.add_argument("--test", default="workload", help="run of the testbench (+test=NAME)")
    parser.add_argument("--fault", choices=["gate"], help="check a broken copy of the netlist")
    parser.add_argument("--timeout", type=int, default=900, help="seconds the simulation may take")
    parser.add_argument("--design", default="design.json", help="design description that names the testbench")
    args = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    command = os.environ.get("CHECK_SIMULATE", "")
    if not command:
        fail("no simulator command in CHECK_SIMULATE")
    if not os.path.isfile(args.netlist):
        fail(f"no netlist at {args.netlist}")
    with open(args.design) as handle:
        description = json.load(handle)
    design = description["top"]
    bench = description["bench"]
    runs = [words.split() for words in bench["plusargs"]]
    plusargs = next((words for words in runs if words[0] == f"+test={args.test}"), None)
    if plusargs is None:
        fail(f"{args.design} lists no run +test={args.test}")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    models = [
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    ]
    for source in models + bench["files"] + WRAPPERS:
        if not os.path.isfile(source):
            fail(f"missing {source}")

    # netlist copy
    # The layout stages rewrite the netlist in place, so the check reads and simulates its own copy. Its
    # module is renamed, and tests/gate_xcheck_dut.sv stands in its place between it and the bench.
    shutil.rmtree(args.build, ignore_errors=True)
    os.makedirs(args.build)
    with open(args.netlist) as handle:
        text = handle.read()
    print(f"netlist: {args.netlist}, {os.path.getsize(args.netlist) / 1e6:.1f} MB")
    instances, drivers = read_instances(text)

    # clock gates by clock
    gates = {port: [] for port in CLOCK_PORTS}
    for name, (cell, pins, span) in sorted(instances.items()):
        if cell == CLOCK_GATE_CELL:
            root = clock_root(pins.get("CLK", ""), instances, drivers)
            if root is None:
                fail(f"clock gate {name} is clocked from neither clk nor pclk")
            gates[root].append(name)
    if not gates["clk"]:
        fail("no clock gate on clk in the netlist")
    unreset = [name for name, (cell, pins, span) in sorted(instances.items())
               if FLOP_CELL.fullmatch(cell) and tied_high(pins.get("RESET_B", ""), instances, drivers)]
    print(f"netlist: {len(instances)} cells, {len(gates['clk'])} clock gates on clk and {len(gates['pclk'])} "
          f"on pclk, {len(unreset)} flops without a reset")

    # broken copy
    # gate: the enable of the first inferred gate on clk is tied to an unknown value, as when its enable
    # logic reads a register that is never reset. The gate lists are those of the netlist as it came.
    if args.fault == "gate":
        gate = next(name for name in gates["clk"] if not UNIT_GATES.fullmatch(plain(name)))
        start, end = instances[gate][2]
        body, count = re.subn(r"\.GATE\(\s*(\\\S+|[^\s()]*)\s*\)", ".GATE(1'bx)", text[start:end])
        if count != 1:
            fail(f"no GATE pin found on {gate}")
        text = text[:start] + body + text[end:]
        print(f"fault: GATE of clock gate {plain(gate)} tied to x")
    text, count = re.subn(rf"^module {design}\b", f"module {LAYOUT_MODULE}", text, flags=re.M)
    if count != 1:
        fail(f"the netlist holds {count} modules named {design}")
    copy = os.path.join(args.build, "netlist.v")
    with open(copy, "w") as handle:
        handle.write(text)

    # gate lists
    with open(os.path.join(args.build, "gates.svh"), "w") as handle:
        write_include(handle, "core", gates["clk"], [("enable", "GATE"), ("clock", "GCLK")])
        write_include(handle, "apb", gates["pclk"], [("enable", "GATE"), ("clock", "GCLK")])
        size = max(len(unreset), 1)
        handle.write(f"localparam int UNRESET_REGISTERS = {len(unreset)};\n")
        handle.write(f"wire [{size - 1}:0] unreset_register_q = {{\n")
        handle.write(",\n".join(f"  {path(name, 'Q')}" for name in reversed(unreset)) or "  1'b0")
        handle.write("\n};\n")

    # file list
    with open(os.path.join(args.build, "files.f"), "w") as handle:
        for word in plusargs + [f"+incdir+{args.build}", copy] + models + bench["files"] + WRAPPERS:
            handle.write(word + "\n")

    # simulation
    words = [word.replace("@FILES@", os.path.join(args.build, "files.f")).replace("@TOP@", TOP)
             for word in shlex.split(command)]
    print(" ".join(words))
    log_path = os.path.join(args.build, "simulation.log")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the simulation took more than {args.timeout} s")
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    seconds = time.time() - start

    with open(log_path) as log:
        lines = log.read().splitlines()
    shown = re.compile(r"^(run |windows |gates:|registers:|BENCH |ERROR|Error|error)")
    for line in [line for line in lines if shown.match(line)][:40]:
        print(line)
    print(f"simulation: {' '.join(plusargs)}, exit {status}, {seconds:.0f} s, log in {log_path}")

    # verdict
    verdict = [line for line in lines if line.startswith("gate x check:")]
    if not verdict:
        fail(f"the simulation did not run to its end (exit {status})")
    problems = []
    if verdict[-1] != "gate x check: PASS":
        reason = re.fullmatch(r"gate x check: FAIL \((.*)\)", verdict[-1])
        problems.append(f"gate watch: {reason.group(1) if reason else verdict[-1]}")
    if "BENCH PASS" not in lines:
        problems.append("the testbench did not pass")
    if status != 0:
        problems.append(f"exit {status}")

    # A broken copy passes only when the tied enable is among the findings.
    if args.fault:
        caught = any(f"GATE of {plain(gate)} is x" in line for line in lines)
        if problems and caught:
            print(f"gate x check on the broken copy: FAIL ({'; '.join(problems)}), as it must")
            return 0
        print(f"gate x check on the broken copy did not fail on the GATE pin of {plain(gate)}")
        return 1
    if problems:
        print(f"gate x check: FAIL ({'; '.join(problems)})")
        return 1
    print("gate x check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
