#!/usr/bin/env python3
"""Makes one unit clock gate of the top open one cycle late, as a deliberate test bug.

The gate's enable X becomes X && X_q, with X_q being X registered on the core clock, so the gate opens one
cycle after X rises and still closes with X.
"""

import argparse
import difflib
import os
import re
import sys

PATCH_HEADER = """deliberate test bug: the unit clock gate {instance} opens one cycle late.
Its enable rises one {clock} cycle after the RTL's and falls with it, so the first cycle of each
opening is lost. Generated from {source} by scripts/unit_gate_late.py (make fault_patches).

"""


def fail(message):
    print(f"unit_gate_late: {message}", file=sys.stderr)
    sys.exit(1)


def closing_parenthesis(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail(f"no closing parenthesis after offset {start}")


def rewrite(text, instance, clock, reset):
    found = list(re.finditer(r"^([ \t]*)clock_gate\s+(?:#\s*\(.*?\)\s*)?" + re.escape(instance) + r"\s*\(",
                             text, re.M | re.S))
    if len(found) != 1:
        fail(f"{len(found)} instances clock_gate {instance} found, expected 1")
    match = found[0]
    indent = match.group(1)
    body_end = closing_parenthesis(text, match.end() - 1)

    enable = re.compile(r"\.enable\s*\(").search(text, match.end(), body_end)
    if not enable:
        fail(f"{instance} has no .enable connection")
    enable_end = closing_parenthesis(text, enable.end() - 1)
    signal = " ".join(text[enable.end():enable_end].split())
    if not signal:
        fail(f"the enable of {instance} is left open")

    before = text[:match.start()]
    for name in (clock, reset):
        if not re.search(r"\b" + re.escape(name) + r"\b", before):
            fail(f"{name} is not declared before {instance}")

    registered = f"{instance}_enable_q"
    if re.search(r"\b" + re.escape(registered) + r"\b", text):
        fail(f"{registered} is already in use")
    lines = [
        f"logic {registered};",
        "",
        f"always_ff @(posedge {clock} or negedge {reset}) begin",
        f"    if (!{reset}) begin",
        f"        {registered} <= 1'b0;",
        "    end else begin",
        f"        {registered} <= {signal};",
        "    end",
        "end",
        "",
    ]
    register = "".join(f"{indent}{line}\n" if line else "\n" for line in lines)
    operand = signal if re.fullmatch(r"[\w.\[\]:]+", signal) else f"({signal})"
    connection = f"{operand} && {registered}"
    return (before + register + text[match.start():enable.end()] + connection + text[enable_end:],
            signal)


def main():
    parser = argparse.ArgumentParser(description="one unit clock gate of the top opening one cycle late")
    parser.add_argument("source", help="the top's RTL")
    parser.add_argument("--instance", default="u_gate_detect", help="the clock_gate instance")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="core_reset_n", help="active-low reset of the added register")
    output = parser.add_mutually_exclusive_group(required=True)
    output.add_argument("--out", help="write the broken copy here")
    output.add_argument("--patch", help="write the change as a patch for patch -p1 here")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    broken, signal = rewrite(text, args.instance, args.clock, args.reset)

    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(broken)
        print(f"fault: {args.instance} opens one cycle late (enable {signal}) in {args.out}")
        return 0

    path = os.path.relpath(args.source).replace(os.sep, "/")
    diff = difflib.unified_diff(text.splitlines(keepends=True), broken.splitlines(keepends=True),
                                f"a/{path}", f"b/{path}")
    with open(args.patch, "w") as handle:
        handle.write(PATCH_HEADER.format(instance=args.instance, clock=args.clock, source=path))
        handle.writelines(diff)
    return 0


if __name__ == "__main__":
    sys.exit(main())
