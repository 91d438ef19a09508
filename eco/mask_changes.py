#!/usr/bin/env python3
"""Compares the wiring of two DEFs of one block: the nets whose wires changed, and the shapes that each mask
gained and lost (wire segments and rectangles by layer, vias by cut layer)."""
import argparse
import re
import sys
from collections import Counter

VIA_CUT = [('Via1', 'Via1'), ('Via2', 'Via2'), ('Via3', 'Via3'), ('Via4', 'Via4'), ('TopVia1', 'TopVia1'),
           ('TopVia2', 'TopVia2'), ('Cont', 'Cont')]


def via_layer(name):
    for prefix, layer in VIA_CUT:
        if name.startswith(prefix):
            return layer
    return None


def shapes(text):
    """Shapes of one net's routing: (layer, text of the shape), with the continuation points made absolute."""
    result = []
    for part in re.split(r'\b(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NEW)\s+', text)[1:]:
        words = part.replace(';', ' ').split()
        if not words:
            continue
        layer = words[0]
        body = ' '.join(words[1:])
        points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', body)
        last = None
        absolute = []
        for x, y in points:
            if last is not None:
                x = last[0] if x == '*' else x
                y = last[1] if y == '*' else y
            last = (x, y)
            absolute.append(f"{x},{y}")
        tail = re.sub(r'\([^)]*\)', '', body).split()
        via = next((word for word in tail if via_layer(word)), None)
        rect = 'RECT' in tail
        if via:
            result.append((via_layer(via), f"{via} {' '.join(absolute)}"))
        if len(absolute) > 1 or rect or not via:
            result.append((layer, f"{'RECT ' if rect else ''}{' '.join(absolute)} {' '.join(t for t in tail if t != via)}"))
    return result


def read_nets(path, section):
    nets = {}
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf'^{section} \d+ ;(.*?)^END {section}', text, re.M | re.S)
    if not match:
        print(f"mask_changes: FAIL: {path} has no {section} section")
        sys.exit(1)
    for entry in re.split(r'^\s*-\s+', match.group(1), flags=re.M)[1:]:
        name = entry.split()[0].replace('\\', '')
        routing = entry[entry.find('+ ROUTED'):] if '+ ROUTED' in entry else ''
        nets[name] = Counter(shapes(routing))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('start', help="DEF of the released layout")
    parser.add_argument('final', help="DEF of the ECO")
    parser.add_argument('--changed', help="nets whose pins the ECO changed, one a line")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    lines = []
    for section in ('SPECIALNETS', 'NETS'):
        start = read_nets(args.start, section)
        final = read_nets(args.final, section)
        if section == 'NETS' and (not start or not final):
            print("mask_changes: FAIL: a DEF has no routed nets")
            return 1
        gained = Counter()
        lost = Counter()
        rerouted = []
        for name in sorted(set(start) | set(final)):
            before = start.get(name, Counter())
            after = final.get(name, Counter())
            if before == after:
                continue
            rerouted.append(name)
            for (layer, shape), count in (after - before).items():
                gained[layer] += count
            for (layer, shape), count in (before - after).items():
                lost[layer] += count
        lines.append(f"{section.lower()}: {len(rerouted)} of {len(final)} changed")
        for layer in sorted(set(gained) | set(lost)):
            lines.append(f"  {layer}: {gained[layer]} shapes gained, {lost[layer]} lost")
        if section == 'NETS' and args.changed:
            changed = {line.strip() for line in open(args.changed) if line.strip()}
            moved = [name for name in rerouted if name not in changed]
            kept = [name for name in changed if name not in rerouted]
            lines.append(f"  nets whose pins changed: {len(changed)}; rerouted beside them: {len(moved)}")
            lines += [f"    {name}" for name in moved]
            if kept:
                lines.append(f"  nets whose pins changed and whose wires read the same: {len(kept)}")
    open(args.out, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 0


if __name__ == '__main__':
    sys.exit(main())
