#!/usr/bin/env python3
"""Hold each timing model's port figures against those of flat timing, and write the table of the worst differences."""

import argparse
import re
import sys

CHECKS = ("setup", "hold", "output_max", "output_min")
STATES = ("constant", "untimed", "unclocked")


def read_figures(path):
    """{(port, check): (clock, ns or state)} from a table of handoff_port_timing.tcl."""
    figures = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != ["port", "check", "clock", "ns"]:
        sys.exit(f"model check: {path} has no table of port figures")
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 4 or words[1] not in CHECKS:
            sys.exit(f"model check: unread line in {path}: {line}")
        port, check, clock, value = words
        if value not in STATES:
            try:
                value = float(value)
            except ValueError:
                sys.exit(f"model check: unread figure in {path}: {line}")
        figures[port, check] = (clock, value)
    return figures


def latency_free_ports(path):
    """Input ports that the SDC bounds with set_max_delay -ignore_clock_latency."""
    ports = set()
    with open(path) as stream:
        for line in stream:
            match = re.match(r"set_max_delay -ignore_clock_latency \S+ -from \[get_ports \{?([^]}]*)\}?\]", line)
            if match:
                ports.update(match.group(1).split())
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", help="NAME:SDC:FLAT.tsv:MODEL.tsv, one for each mode and corner")
    parser.add_argument("--out", required=True, help="the table")
    parser.add_argument("--share", type=float, default=0.01, help="tolerance as a share of the flat figure")
    parser.add_argument("--floor", type=float, default=0.005, help="least tolerance, ns")
    args = parser.parse_args()

    rows = []
    misses = []
    bounds = []
    for view in args.views:
        name, sdc_path, flat_path, model_path = view.split(":")
        flat = read_figures(flat_path)
        model = read_figures(model_path)
        latency_free = latency_free_ports(sdc_path)
        compared = {check: [] for check in CHECKS}
        for key in sorted(set(flat) | set(model)):
            port, check = key
            if key not in flat or key not in model:
                misses.append(f"{name} {port} {check}: only in the {'flat run' if key in flat else 'model'}")
                continue
            (flat_clock, flat_value), (model_clock, model_value) = flat[key], model[key]
            if isinstance(flat_value, str) or isinstance(model_value, str) or flat_clock != model_clock:
                if (flat_clock, flat_value) != (model_clock, model_value):
                    misses.append(f"{name} {port} {check}: flat {flat_clock} {flat_value}, model {model_clock} {model_value}")
                continue
            difference = model_value - flat_value
            if check == "setup" and port in latency_free:
                bounds.append(f"{name} {port} setup: flat {flat_value:.4f} ns, model {model_value:.4f} ns")
                continue
            tolerance = max(args.floor, args.share * abs(flat_value))
            compared[check].append((abs(difference) / tolerance, difference, tolerance, port))
            if abs(difference) > tolerance:
                misses.append(f"{name} {port} {check}: flat {flat_value:.4f} ns, model {model_value:.4f} ns")
        if not any(compared.values()):
            sys.exit(f"model check: {name} has no port figure to compare")
        for check in CHECKS:
            if compared[check]:
                ratio, difference, tolerance, port = max(compared[check])
                low = min(item[1] for item in compared[check])
                high = max(item[1] for item in compared[check])
                rows.append((name, check, len(compared[check]), low * 1000, high * 1000, port,
                             difference * 1000, tolerance * 1000))
            else:
                rows.append((name, check, 0, None, None, "-", None, None))

    # table
    header = ("view", "check", "ports", "least ps", "most ps", "nearest its tolerance", "difference ps", "tolerance ps")
    table = [header]
    for name, check, count, low, high, port, difference, tolerance in rows:
        if count:
            table.append((name, check, str(count), f"{low:+.1f}", f"{high:+.1f}", port,
                          f"{difference:+.1f}", f"{tolerance:.1f}"))
        else:
            table.append((name, check, "0", "-", "-", "-", "-", "-"))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    lines.insert(1, "  ".join("-" * width for width in widths))
    lines.append("")
    lines.append("Differences are the model's figure less the flat run's; the tolerance is "
                 f"{args.share:.0%} of the flat figure or {args.floor * 1000:.0f} ps, whichever is larger.")
    if bounds:
        lines.append("A Liberty model cannot hold a bound that leaves out the clock latency. The setup of these inputs, "
                     "bounded so in the SDC, is shown and not compared:")
        lines.extend(f"bound: {bound}" for bound in bounds)
    lines.extend(f"miss: {miss}" for miss in misses)
    lines.append(f"model check {'FAILED' if misses else 'passed'}: {len(misses)} misses")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
