#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports turned into plain wires.

The equivalence check compares the netlist with scan stitched against an RTL
whose scan outputs are tied low, so those outputs are taken off both sides.

usage: strip_ports.py TOP NETLIST COPY PORT...
"""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__.strip().splitlines()[-1])
    top, source, target, *ports = sys.argv[1:]
    text = open(source).read()

    header = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"{source}: no module {top}")
    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{source}: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
