#!/usr/bin/env python3
"""Scan shift check: flushes every chain of a layout netlist in the simulator.

CHECK_SIMULATE holds the simulator command, with @FILES@ for the file list and @TOP@ for the top.
"""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

CHAINS = 8
TOP = "scan_shift_tb"
TESTBENCH = "tests/scan_shift_tb.sv"
SCAN_CELL = re.compile(r"sg13g2_sdf\w+")
FOLLOWED_CELL = re.compile(r"sg13g2_(buf|inv|dly)\w*")
CLOCK_GATE_CELL = "sg13g2_slgcp_1"
TIE_CELL = re.compile(r"sg13g2_tie(lo|hi)")
TIE_PINS = {"L_LO", "L_HI"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK"}


def fail(message):
    print(f"scan shift check: FAIL ({message})")
    sys.exit(1)


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        instances[name] = (cell, dict(PIN.findall(pins)), match.span())
    return instances


def trace_chains(text):
    """Follows each scan_out back to its scan_in, through buffers, inverters and scan flops."""
    instances = read_instances(text)
    drivers = {}
    for name, (cell, pins, span) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    aliases = dict(ASSIGN.findall(text))

    chains = {}
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        problem = None
        visited = set()
        while net != f"scan_in[{chain}]":
            if net in visited:
                problem = "the chain loops"
                break
            visited.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            if not net:
                problem = f"{flops[-1] if flops else 'the output'} has an open input"
                break
            if re.fullmatch(r"scan_in\[\d+\]", net):
                problem = f"the chain starts at {net}"
                break
            if net not in drivers:
                problem = f"net {net} has no driver"
                break
            name = drivers[net]
            cell, pins, span = instances[name]
            if SCAN_CELL.fullmatch(cell):
                flops.append(name)
                net = pins.get("SCD", "")
            elif FOLLOWED_CELL.fullmatch(cell):
                inversions += cell.startswith("sg13g2_inv")
                net = pins.get("A", "")
            else:
                problem = f"{cell} {name} drives {net}"
                break
        flops.reverse()
        if problem is None and inversions % 2:
            problem = f"{inversions} inverters, so the chain inverts"
        chains[chain] = {"flops": flops, "problem": problem}
    return instances, chains


def spare_flops(instances):
    """Spare flops waiting for an ECO: named spare_*, with the clock pin on a tie cell."""
    ties = {net for cell, pins, span in instances.values() if TIE_CELL.fullmatch(cell)
            for pin, net in pins.items() if pin in TIE_PINS and net}
    return {name for name, (cell, pins, span) in instances.items()
            if SCAN_CELL.fullmatch(cell) and name.lstrip("\\").startswith("spare_") and pins.get("CLK") in ties}


def replace_pin(text, instances, name, pin, net):
    start, end = instances[name][2]
    # an escaped name ends at white space
    connection = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
    body, count = re.subn(rf"\.{pin}\(\s*(\\\S+|[^\s()]*)\s*\)", lambda match: connection, text[start:end])
    if count != 1:
        fail(f"no {pin} pin found on {name}")
    return text[:start] + body + text[end:]


def cut_out(text, chain):
    """Takes the middle flop of a chain out of it: the next flop gets its scan input, and its own is left open."""
    instances, chains = trace_chains(text)
    flops = chains[chain]["flops"]
    if len(flops) < 3:
        fail(f"chain {chain} is too short to cut a flop out")
    name, following = flops[len(flops) // 2], flops[len(flops) // 2 + 1]
    link = instances[name][1].get("SCD", "")
    if not link:
        fail(f"no scan data net on {name}")
    if instances[following][2][0] > instances[name][2][0]:
        text = replace_pin(text, instances, following, "SCD", link)
        text = replace_pin(text, instances, name, "SCD", "")
    else:
        text = replace_pin(text, instances, name, "SCD", "")
        text = replace_pin(text, instances, following, "SCD", link)
    print(f"fault: {name}, flop {len(flops) // 2 + 1} of chain {chain}, cut out of the chain; {following} takes "
          f"its scan input from {link}")
    return text


def clock_spare(text):
    """Moves the clock pin of the first spare flop from its tie cell to the clock of the first flop of chain 0."""
    instances, chains = trace_chains(text)
    spares = sorted(spare_flops(instances))
    if not spares or not chains[0]["flops"]:
        fail("no spare flop, or no flop on chain 0, for the fault")
    clock = instances[chains[0]["flops"][0]][1].get("CLK", "")
    text = replace_pin(text, instances, spares[0], "CLK", clock)
    print(f"fault: clock pin of {spares[0]} moved from its tie cell to {clock}")
    return text


def swap_inputs(text, first, second):
    names = {f"scan_in[{first}]": f"scan_in[{second}]", f"scan_in[{second}]": f"scan_in[{first}]"}
    pattern = re.compile(r"\.(\w+)\(\s*(scan_in\[\d+\])\s*\)")
    swapped = 0

    def replace(match):
        nonlocal swapped
        if match.group(2) not in names:
            return match.group(0)
        swapped += 1
        return f".{match.group(1)}({names[match.group(2)]})"

    text = pattern.sub(replace, text)
    if swapped < 2:
        fail(f"scan_in[{first}] and scan_in[{second}] were not both found in the netlist")
    print(f"fault: scan_in[{first}] and scan_in[{second}] swapped at {swapped} pins")
    return text


def open_link(text, chain):
    instances, chains = trace_chains(text)
    flops = chains[chain]["flops"]
    if len(flops) < 3:
        fail(f"chain {chain} is too short to break")
    name = flops[len(flops) // 2]
    start, end = instances[name][2]
    body, count = re.subn(r"\.SCD\(\s*(\\\S+|[^\s()]*)\s*\)", ".SCD()", text[start:end])
    if count != 1:
        fail(f"no scan data pin found on {name}")
    print(f"fault: scan data input of {name}, flop {len(flops) // 2 + 1} of chain {chain}, left open")
    return text[:start] + body + text[end:]


def tie_test_enable(text, chain):
    instances, chains = trace_chains(text)
    drivers = {}
    for name, (cell, pins, span) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name

    def clock_gate(net):
        while net in drivers:
            cell, pins, span = instances[drivers[net]]
            if cell == CLOCK_GATE_CELL:
                return drivers[net]
            if not FOLLOWED_CELL.fullmatch(cell):
                return None
            net = pins.get("A", "")
        return None

    # the gate in front of the most flops of the chain that has no gate behind it
    behind = {}
    for flop in chains[chain]["flops"]:
        gate = clock_gate(instances[flop][1].get("CLK", ""))
        if gate:
            behind.setdefault(gate, []).append(flop)
    parents = {clock_gate(pins.get("CLK", "")) for cell, pins, span in instances.values()
               if cell == CLOCK_GATE_CELL}
    leaves = sorted(set(behind) - parents)
    if not leaves:
        fail(f"no clock gate without a gate behind it clocks flops of chain {chain}")
    gate = max(leaves, key=lambda name: len(behind[name]))
    start, end = instances[gate][2]
    body, count = re.subn(r"\.SCE\(\s*(\\\S+|[^\s()]*)\s*\)", ".SCE(1'b0)", text[start:end])
    if count != 1:
        fail(f"no test enable pin found on {gate}")
    print(f"fault: test enable of clock gate {gate}, in front of {len(behind[gate])} flops of chain {chain}, "
          f"tied low")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="scan shift check of a layout netlist")
    parser.add_argument("--netlist", help="layout netlist (default: finish.v, else place.v)")
    parser.add_argument("--build", default="build/checks/scan_shift", help="build folder of the check")
    parser.add_argument("--fault", choices=["swap", "open", "gate", "unchained", "clocked_spare"],
                        help="check a broken copy of the netlist")
    parser.add_argument("--timeout", type=int, default=900, help="seconds the simulation may take")
    args = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    command = os.environ.get("CHECK_SIMULATE", "")
    if not command:
        fail("no simulator command in CHECK_SIMULATE")
    netlist = args.netlist
    if not netlist:
        netlist = "build/epinal_abd/finish.v"
        if not os.path.exists(netlist):
            netlist = "build/epinal_abd/place.v"
    if not os.path.isfile(netlist):
        fail(f"no netlist at {netlist}")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    models = [
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    ]
    for model in models:
        if not os.path.isfile(model):
            fail(f"missing {model}")

    # netlist copy
    # The layout stages rewrite the netlist in place, so the check traces and simulates its own copy.
    shutil.rmtree(args.build, ignore_errors=True)
    os.makedirs(args.build)
    with open(netlist) as handle:
        text = handle.read()
    print(f"netlist: {netlist}, {os.path.getsize(netlist) / 1e6:.1f} MB")
    if args.fault == "swap":
        text = swap_inputs(text, 0, 1)
    elif args.fault == "open":
        text = open_link(text, 3)
    elif args.fault == "gate":
        text = tie_test_enable(text, 3)
    elif args.fault == "unchained":
        text = cut_out(text, 3)
    elif args.fault == "clocked_spare":
        text = clock_spare(text)
    copy = os.path.join(args.build, "netlist.v")
    with open(copy, "w") as handle:
        handle.write(text)

    # chain lengths in the netlist
    instances, chains = trace_chains(text)
    scan_flops = sum(1 for cell, pins, span in instances.values() if SCAN_CELL.fullmatch(cell))
    on_chains = sum(len(chain["flops"]) for chain in chains.values())
    chained = {flop for chain in chains.values() for flop in chain["flops"]}
    idle = spare_flops(instances) - chained
    print(f"netlist: {len(instances)} cells, {scan_flops} scan flops, {on_chains} on traced chains, "
          f"{len(idle)} spare flops with their clock pins tied off them")

    # Every scan flop must sit on exactly one chain. Spare flops wait off the chains with their clock pins
    # tied, and a spare on a clock is judged as any other flop.
    structure = None
    if len(chained) != on_chains:
        structure = f"{on_chains - len(chained)} scan flops are on two chains"
    elif all(chain["problem"] is None for chain in chains.values()) and on_chains != scan_flops - len(idle):
        off = sorted(name for name, (cell, pins, span) in instances.items()
                     if SCAN_CELL.fullmatch(cell) and name not in chained and name not in idle)
        spares = [name for name in off if name.lstrip("\\").startswith("spare_")]
        others = [name for name in off if name not in spares]
        problems = []
        if others:
            problems.append(f"{len(others)} scan flops are on no chain, such as {', '.join(others[:3])}")
        if spares:
            problems.append(f"{len(spares)} spare flops are on no chain with a clock pin that no tie cell holds, "
                            f"such as {', '.join(spares[:3])}")
        structure = "; ".join(problems)
    for chain, result in chains.items():
        if result["problem"]:
            print(f"chain {chain}: trace stops after {len(result['flops'])} flops, {result['problem']}")
        else:
            print(f"chain {chain}: {len(result['flops'])} flops, {result['flops'][0]} to {result['flops'][-1]}")

    # file list
    with open(os.path.join(args.build, "files.f"), "w") as handle:
        for chain, result in chains.items():
            length = 0 if result["problem"] else len(result["flops"])
            handle.write(f"+chain{chain}_length={length}\n")
        for path in [copy, TESTBENCH] + models:
            handle.write(path + "\n")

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
    errors = [line for line in lines if line.startswith("ERROR")]
    for line in errors[:20]:
        print(line)
    for line in lines:
        if line.startswith("chain  clock") or re.match(r"\s+\d+\s+p?clk\s", line) or " shifts, " in line:
            print(line)
    print(f"simulation: exit {status}, {seconds:.0f} s, log in {log_path}")

    verdict = [line for line in lines if line.startswith("scan shift check:")]
    if not verdict:
        fail(f"the simulation did not run to its end (exit {status})")
    if verdict[-1] != "scan shift check: PASS" or status != 0:
        print(verdict[-1] if verdict[-1].startswith("scan shift check: FAIL") else
              f"scan shift check: FAIL (exit {status})")
        return 1
    if structure:
        fail(structure)
    print("scan shift check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
