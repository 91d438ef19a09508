#!/usr/bin/env python3
"""Copies a netlist with the spare flops that an ECO took renamed after the registers that they became."""
import re
import sys


def escaped(name):
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) else '\\' + name + ' '


def main():
    if len(sys.argv) != 4:
        print("usage: rename_registers.py NETLIST MAP COPY")
        return 1
    netlist, map_path, copy = sys.argv[1:]
    names = {}
    with open(map_path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 2:
                print(f"rename_registers: FAIL: {map_path}:{number} is not read: {line.rstrip()}")
                return 1
            names[words[0]] = words[1]
    if not names:
        print(f"rename_registers: FAIL: {map_path} maps nothing")
        return 1
    text = open(netlist).read()
    for spare, register in names.items():
        pattern = re.compile(r'^(\s*\w+\s+)' + re.escape(spare) + r'(\s*\()', re.M)
        text, count = pattern.subn(lambda match: match.group(1) + escaped(register) + match.group(2), text)
        if count != 1:
            print(f"rename_registers: FAIL: {spare} is {count} times an instance of {netlist}")
            return 1
    open(copy, 'w').write(text)
    print(f"rename_registers: {len(names)} spare flops renamed after their registers")
    return 0


if __name__ == '__main__':
    sys.exit(main())
