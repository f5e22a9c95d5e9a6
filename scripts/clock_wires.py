#!/usr/bin/env python3
"""Compares the clock nets' wires of a routed base and its ECO revision.

Every wire and via of a base clock net must still be there in the revision. A net may gain
wires only where it gained pins (a new flop on its leaf); each such net is printed with the
length that it gained. Reads the files that clock_wires_dump.tcl writes.
"""
import argparse
import collections
import sys


def read(path):
    nets = collections.OrderedDict()
    dbu = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            kind, name = fields[0], fields[1]
            if kind == 'dbu':
                dbu = int(name)
            elif kind == 'net':
                nets[name] = {'pins': set(), 'wires': collections.defaultdict(list), 'vias': set()}
            elif kind == 'pin':
                nets[name]['pins'].add(fields[2])
            elif kind == 'wire':
                x0, y0, x1, y1 = map(int, fields[3:7])
                nets[name]['wires'][fields[2]].append((x0, y0, x1, y1))
            elif kind == 'via':
                nets[name]['vias'].add((fields[2], int(fields[3]), int(fields[4])))
            else:
                raise ValueError(f'{path}: unread line: {line.strip()}')
    if dbu is None:
        raise ValueError(f'{path}: no database units')
    return nets, dbu


def uncovered(rect, others):
    """length of RECT's long side that no rectangle of OTHERS covers across its full width"""
    x0, y0, x1, y1 = rect
    horizontal = x1 - x0 >= y1 - y0
    lo, hi = (x0, x1) if horizontal else (y0, y1)
    spans = []
    for a0, b0, a1, b1 in others:
        if horizontal and b0 <= y0 and b1 >= y1 and a1 > lo and a0 < hi:
            spans.append((max(a0, lo), min(a1, hi)))
        elif not horizontal and a0 <= x0 and a1 >= x1 and b1 > lo and b0 < hi:
            spans.append((max(b0, lo), min(b1, hi)))
    left = hi - lo
    reach = lo
    for start, end in sorted(spans):
        if end <= reach:
            continue
        left -= end - max(start, reach)
        reach = end
    return left


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--eco', required=True)
    args = parser.parse_args()
    base, dbu = read(args.base)
    eco, eco_dbu = read(args.eco)
    if dbu != eco_dbu:
        sys.exit(f'clock-wires: database units {dbu} and {eco_dbu}')
    if not base:
        sys.exit(f'clock-wires: no clock net in {args.base}')

    failures = []
    changed = 0
    for name, old in base.items():
        new = eco.get(name)
        if new is None:
            failures.append(f'{name}: not in the revision')
            continue
        lost = 0
        for layer, rects in old['wires'].items():
            lost += sum(uncovered(rect, new['wires'].get(layer, [])) for rect in rects)
        lost_vias = old['vias'] - new['vias']
        if lost or lost_vias:
            failures.append(f'{name}: {lost / dbu:.3f} um of wire and {len(lost_vias)} vias of the base are gone')
        added = 0
        for layer, rects in new['wires'].items():
            added += sum(uncovered(rect, old['wires'].get(layer, [])) for rect in rects)
        added_vias = new['vias'] - old['vias']
        if not added and not added_vias:
            continue
        changed += 1
        pins = sorted(new['pins'] - old['pins'])
        print(f'{name}: {added / dbu:.3f} um and {len(added_vias)} vias added, new pins {" ".join(pins) or "none"}')
        if not pins:
            failures.append(f'{name}: wires added without a new pin')
    for name in eco:
        if name not in base:
            failures.append(f'{name}: a clock net that the base does not have')

    for failure in failures:
        print('FAIL', failure)
    print(f'clock-wires: {len(base)} clock nets of the base, {changed} with added wires, '
          f'{len(failures)} failures: {"FAIL" if failures else "PASS"}')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
