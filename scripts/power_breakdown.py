#!/usr/bin/env python3
"""Power of a layout broken down by clock tree level and by unit.

Reads the final gate netlist (flat Verilog) and the sign-off's per-instance power table (a TSV with
columns instance, cell, internal_w, switching_w, leakage_w, total_w), traces the clock tree from the
clock port through buffers, inverters and clock gates to the register and SRAM clock pins, and writes
two tables in reStructuredText: power by tree level and power by unit.

Tree levels:
  root and trunk       buffers and inverters of the tree that drive other tree cells only
  drivers of gates     tree cells that drive clock gates (and maybe sinks too)
  gates                the clock gates (each gate's power, clock pin included)
  leaf drivers         tree cells that drive register or SRAM clock pins only
  register clock pins  the registers (whole power of each register)
  SRAM clock pins      the SRAMs (whole power of each SRAM)
Each tree cell is also marked free-running (no gate above it) or gated (behind at least one gate).
Cells off the tree are logic (combinational cells, including those of the scan enable tree) or
other (ties, antenna diodes, fill).

A cell's unit is the first part of its hierarchical name (u_correlator, u_memory_0, ...); a tree cell
that carries no unit name takes the unit of most of the sinks below it, or "shared" when no unit
holds more than half of them.

Every instance of the power table must appear in the netlist and the other way round, and every
line of the table must parse; otherwise the script stops with an error.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLOP_CLOCK_PINS = {"CLK"}
SRAM_CLOCK_PINS = {"A_CLK", "B_CLK"}


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        fail(f"module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    # drop the port list and declarations; instances are "CELL NAME ( .PIN(NET), ... );"
    instances = {}
    pattern = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "assign", "reg")):
            continue
        if statement.startswith("(") or "(" not in statement:
            continue
        match = pattern.match(statement)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:120]}")
        cell, name, pins_text = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins_text):
            pins[pin] = unescape(net)
        instances[name] = (cell, pins)
    return instances


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
            power[fields[0]] = (fields[1], values)
    if not power:
        fail(f"{path} holds no instance")
    return power


def unit_of(name):
    head = name.split(".")[0]
    if head.startswith("u_"):
        return head
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--top", default="epinal_abd")
    parser.add_argument("--clock", action="append", help="clock port, once for each clock (default: clk)")
    parser.add_argument("--title", default="")
    parser.add_argument("--units", help="also write the per-unit table as TSV here")
    args = parser.parse_args()
    clocks = args.clock or ["clk"]

    instances = read_netlist(args.netlist, args.top)
    power = read_power(args.power)
    missing = [name for name in power if name not in instances and not power[name][0].startswith("sg13g2_fill")
               and not power[name][0].startswith("sg13g2_decap")]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, e.g. {missing[:3]}")
    unpowered = [name for name in instances if name not in power]
    if unpowered:
        fail(f"{len(unpowered)} instances of the netlist are not in the power table, e.g. {unpowered[:3]}")

    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and not pin.startswith(("A_DOUT", "B_DOUT")):
                loads[net].append((name, pin))

    def is_tree_cell(cell):
        return re.match(r"sg13g2_(buf|inv)_\d+$", cell) is not None

    def is_gate(cell):
        return cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp")

    # walk the tree from the clock port
    role = {}        # instance -> tree cell | gate | register | sram
    gated = {}       # instance -> behind at least one gate
    children = collections.defaultdict(list)
    domain = {}      # instance -> clock port it hangs from
    frontier = [(clock, False, None, clock) for clock in clocks]
    seen_nets = set()
    while frontier:
        net, behind_gate, parent, clock = frontier.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if is_gate(cell) and pin == "CLK":
                role[name] = "gate"
            elif is_tree_cell(cell) and pin == "A":
                role[name] = "tree"
            elif pin in FLOP_CLOCK_PINS and re.match(r"sg13g2_s?df", cell):
                role[name] = "register"
            elif pin in SRAM_CLOCK_PINS:
                role[name] = "sram"
            else:
                continue
            gated[name] = behind_gate
            domain[name] = clock
            if parent is not None:
                children[parent].append(name)
            if role[name] == "gate":
                frontier.append((pins["GCLK"], True, name, clock))
            elif role[name] == "tree":
                frontier.append((pins.get("X", pins.get("Y")), behind_gate, name, clock))

    # the tree cells' level and the sinks below each
    sinks_below = {}

    def collect(name):
        if name in sinks_below:
            return sinks_below[name]
        if role[name] in ("register", "sram"):
            result = [name]
        else:
            result = []
            for child in children[name]:
                result.extend(collect(child))
        sinks_below[name] = result
        return result

    sys.setrecursionlimit(100000)
    level = {}
    for name, kind in role.items():
        if kind == "tree":
            kinds = {role[child] for child in children[name]}
            if "gate" in kinds:
                level[name] = "drivers of gates"
            elif kinds and kinds <= {"register", "sram"}:
                level[name] = "leaf drivers"
            else:
                level[name] = "root and trunk"
        elif kind == "gate":
            level[name] = "gates"
        elif kind == "register":
            level[name] = "register clock pins"
        else:
            level[name] = "SRAM clock pins"

    unit = {}
    for name in instances:
        own = unit_of(name)
        if own is not None and not name.startswith("clk"):
            unit[name] = own
            continue
        if name in role and role[name] in ("tree", "gate"):
            counts = collections.Counter(unit_of(sink) or "top" for sink in collect(name))
            total = sum(counts.values())
            best, number = counts.most_common(1)[0] if counts else ("shared", 0)
            unit[name] = best if total and number * 2 > total else "shared"
        else:
            unit[name] = own or "top"

    order = ["root and trunk", "drivers of gates", "gates", "leaf drivers", "register clock pins",
             "SRAM clock pins", "logic", "other"]
    table = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    total = 0.0
    for name, (cell, values) in power.items():
        if name in level:
            key = level[name]
            state = ("gated" if gated[name] else "free") + ("" if domain[name] == clocks[0] else f" ({domain[name]})")
        elif cell.startswith(("sg13g2_tie", "sg13g2_antenna", "sg13g2_fill", "sg13g2_decap")):
            key, state = "other", "-"
        else:
            key, state = "logic", "-"
        row = table[(key, state)]
        row[0] += 1
        for index in range(4):
            row[index + 1] += values[index]
        total += values[3]
        group = key if key in ("logic", "other") else ("tree" if key in order[:4] else "sinks")
        units[unit.get(name, "top")][group] += values[3]
        units[unit.get(name, "top")]["all"] += values[3]

    def mw(value):
        return f"{value * 1e3:.3f}"

    lines = []
    if args.title:
        lines += [args.title, "~" * len(args.title), ""]
    header = ("level", "clock", "cells", "internal mW", "switching mW", "total mW", "share")
    rows = []
    for key in order:
        states = sorted({state for (k, state) in table if k == key}, key=lambda x: (len(x), x))
        for state in states:
            if (key, state) in table:
                count, internal, switching, leakage, summed = table[(key, state)]
                rows.append((key, state, str(count), mw(internal), mw(switching), mw(summed),
                             f"{100 * summed / total:.1f}%"))
    rows.append(("all", "", str(sum(row[0] for row in table.values())), mw(sum(r[1] for r in table.values())),
                 mw(sum(r[2] for r in table.values())), mw(total), "100.0%"))
    lines += rst_table(header, rows)
    lines.append("")
    header = ("unit", "tree mW", "registers and SRAMs mW", "logic mW", "other mW", "total mW")
    rows = []
    for name in sorted(units, key=lambda n: -units[n]["all"]):
        parts = units[name]
        rows.append((name, mw(parts["tree"]), mw(parts["sinks"]), mw(parts["logic"]), mw(parts["other"]),
                     mw(parts["all"])))
    lines += rst_table(header, rows)
    print("\n".join(lines))
    if args.units:
        with open(args.units, "w") as handle:
            handle.write("unit\ttree_w\tsinks_w\tlogic_w\tother_w\ttotal_w\n")
            for name in sorted(units):
                parts = units[name]
                handle.write("\t".join([name] + [f"{parts[k]:.6e}" for k in ("tree", "sinks", "logic", "other", "all")])
                             + "\n")


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    out.append(rule)
    return out


if __name__ == "__main__":
    main()
