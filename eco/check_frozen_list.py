#!/usr/bin/env python3
"""Checks that the sign-off's frozen exceptions name exactly what the ECO removed and added."""
import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('config', help="sign-off configuration of the ECO")
    parser.add_argument('changes', help="list written by the ECO stage: 'removed NAME' or 'added NAME'")
    parser.add_argument('--drop', help="leave this name out of the ECO's list, to see the check fail")
    args = parser.parse_args()

    with open(args.config, 'rb') as stream:
        excepted = set(tomllib.load(stream).get('frozen', {}).get('except', []))
    changed = set()
    with open(args.changes) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 2 or words[0] not in ('removed', 'added'):
                print(f"check_frozen_list: FAIL: {args.changes}:{number} is not read: {line.rstrip()}")
                return 1
            changed.add(words[1])
    if args.drop:
        changed.discard(args.drop)
    if not changed:
        print(f"check_frozen_list: FAIL: {args.changes} lists nothing")
        return 1

    missing = sorted(changed - excepted)
    extra = sorted(excepted - changed)
    for name in missing:
        print(f"check_frozen_list: not excepted: {name}")
    for name in extra:
        print(f"check_frozen_list: excepted, but not changed by the ECO: {name}")
    if missing or extra:
        print(f"check_frozen_list: FAIL: {len(missing)} changes not excepted, {len(extra)} exceptions unused")
        return 1
    print(f"check_frozen_list: PASS: {len(changed)} exceptions, each a cell that the ECO removed, or a register or "
          "clock leaf driver that it added")
    return 0


if __name__ == '__main__':
    sys.exit(main())
