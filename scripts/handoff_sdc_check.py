#!/usr/bin/env python3
"""Hold the constraints that a hand-off SDC gives, as the timer writes them out, against those of the flow's SDC in the same mode."""

import argparse
import collections
import re
import sys

NUMBER = re.compile(r"(?<![\w.\[])-?\d+\.\d+(?![\w.\]])")
REFERENCED = re.compile(
    r"^(set_input_delay|set_output_delay) (-?\d+\.\d+) -clock \[get_clocks \{(\S+)\}\] (.*?) ?-reference_pin \[get_pins \{[^}]*\}\](.*)$"
)


def commands(path):
    """The commands of a file that write_sdc wrote, with continued lines joined."""
    joined = []
    line = ""
    with open(path) as stream:
        for text in stream:
            text = text.rstrip("\n")
            if text.endswith("\\"):
                line += text[:-1].strip() + " "
                continue
            line += text.strip()
            if line and not line.startswith("#") and not line.startswith("current_design"):
                joined.append(" ".join(line.split()))
            line = ""
    if line:
        sys.exit(f"sdc check: {path} ends inside a command")
    if not joined:
        sys.exit(f"sdc check: {path} holds no constraint")
    return joined


def plain(command, arrivals):
    """A port delay from the mean clock arrival, as the plain delay that the hand-off SDC gives."""
    match = REFERENCED.match(command)
    if not match:
        return command
    name, delay, clock, middle, rest = match.groups()
    if clock not in arrivals:
        sys.exit(f"sdc check: no mean arrival for {clock}, which a port delay counts from")
    shift = arrivals[clock] if name == "set_input_delay" else -arrivals[clock]
    return f"{name} {float(delay) + shift:.6f} -clock [get_clocks {{{clock}}}] {middle}{rest}".replace("  ", " ").strip()


def keyed(lines):
    """Each command split into its words without numbers, and its numbers."""
    found = collections.defaultdict(list)
    for line in lines:
        found[NUMBER.sub("#", line)].append([float(number) for number in NUMBER.findall(line)])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="write_sdc of a session that read the flow's SDC")
    parser.add_argument("handoff", help="write_sdc of a session that read the hand-off SDC")
    parser.add_argument("arrivals", help="mean clock arrival of each clock, one 'clock ns' a line")
    parser.add_argument("--tolerance", type=float, default=1.5e-4, help="ns; the hand-off SDC has four decimals")
    args = parser.parse_args()

    arrivals = {}
    with open(args.arrivals) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 2:
                sys.exit(f"sdc check: unread line in {args.arrivals}: {line.strip()}")
            arrivals[words[0]] = float(words[1])

    flow = keyed(plain(command, arrivals) for command in commands(args.flow))
    handoff = keyed(commands(args.handoff))

    failures = 0
    for key in sorted(set(flow) | set(handoff)):
        wanted = sorted(flow.get(key, []))
        given = sorted(handoff.get(key, []))
        if len(wanted) != len(given):
            failures += 1
            print(f"FAIL {len(wanted)} in the flow's constraints, {len(given)} in the hand-off: {key}")
            continue
        for numbers, others in zip(wanted, given):
            if len(numbers) != len(others) or any(abs(a - b) > args.tolerance for a, b in zip(numbers, others)):
                failures += 1
                print(f"FAIL values {numbers} in the flow's constraints, {others} in the hand-off: {key}")
    count = sum(len(values) for values in flow.values())
    if failures:
        print(f"sdc check FAILED: {failures} of {count} constraints differ ({args.handoff})")
        return 1
    print(f"sdc check passed: {count} constraints alike ({args.handoff})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
