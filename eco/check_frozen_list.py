#!/usr/bin/env python3
"""Checks the names of the ECO's sign-off configuration against the ECO's lists: the frozen check's exceptions
against the cells that joined the clock tree, and the crossing entries against the spare flops that became
registers."""
import argparse
import re
import sys
import tomllib


def read_pairs(path, first_words=None):
    pairs = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 2 or (first_words and words[0] not in first_words):
                print(f"check_frozen_list: FAIL: {path}:{number} is not read: {line.rstrip()}")
                sys.exit(1)
            pairs.append(words)
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('config', help="sign-off configuration of the ECO")
    parser.add_argument('changes', help="list written by the ECO stage: 'clock_tree NAME'")
    parser.add_argument('map', help="map written by the ECO stage: 'SPARE REGISTER'")
    parser.add_argument('--drop', help="leave this spare out of the ECO's lists, to see the check fail")
    args = parser.parse_args()

    with open(args.config, 'rb') as stream:
        config = tomllib.load(stream)
    excepted = set(config.get('frozen', {}).get('except', []))
    joined = {name for kind, name in read_pairs(args.changes, ('clock_tree',))}
    registers = dict(read_pairs(args.map))
    if args.drop:
        joined.discard(args.drop)
        registers.pop(args.drop, None)
    if not joined or not registers:
        print("check_frozen_list: FAIL: the ECO's lists are empty")
        return 1

    problems = []
    for name in sorted(joined - excepted):
        problems.append(f"not excepted: {name}")
    for name in sorted(excepted - joined):
        problems.append(f"excepted, but not changed by the ECO: {name}")

    # each spare flop stands in the crossing entries beside its register's name, and no other spare does
    listed = set()
    for entry in config.get('crossing', []):
        for side in ('from', 'to'):
            names = entry.get(side, [])
            spares = {name for name in names if name.startswith('spare_')}
            listed |= spares
            for spare, register in registers.items():
                base = re.sub(r'\[\d+\].*$', '', register)
                if base in names and spare not in names:
                    problems.append(f"crossing entry '{side}' names {base} but not {spare}")
                if spare in spares and base not in names:
                    problems.append(f"crossing entry '{side}' names {spare} but not {base}")
    for name in sorted(listed - set(registers)):
        problems.append(f"crossing entries name {name}, which the ECO did not take")

    for problem in problems:
        print(f"check_frozen_list: {problem}")
    if problems:
        print(f"check_frozen_list: FAIL: {len(problems)} names differ")
        return 1
    print(f"check_frozen_list: PASS: {len(excepted)} exceptions, each a cell that joined the clock tree; "
          f"{len(registers)} spare flops in the crossing entries of their registers")
    return 0


if __name__ == '__main__':
    sys.exit(main())
