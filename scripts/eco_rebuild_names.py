#!/usr/bin/env python3
# finds the nets of a new synthesis of the base that take the place of ECO_DIFF_ARGS
# --rebuild names of an earlier one: the shallowest net of equal simulated function that
# a logic cell drives
import argparse
import collections
import sys

import eco_diff


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='earlier synthesized netlist')
    parser.add_argument('--new', required=True, help='new synthesized netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--names', nargs='+', required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    functions = eco_diff.read_functions(args.liberty)
    old = eco_diff.Netlist(eco_diff.read_netlist(args.old, args.liberty), functions)
    new = eco_diff.Netlist(eco_diff.read_netlist(args.new, args.liberty), functions)
    eco_diff.align(old, new)

    by_label = {label: bit for bit, labels in old.names.items() for _, label in labels}
    by_function = collections.defaultdict(list)
    for bit in new.driver:
        name = new.logic(bit)
        if name is not None and not new.is_buffer(new.cells[name]):
            by_function[new.signature(bit)].append(bit)
    levels = new.levels()

    found = []
    for name in args.names:
        bit = by_label.get(name)
        if bit is None or old.logic(bit) is None:
            sys.exit(f'eco_rebuild_names: no net {name} driven by logic in {args.old}')
        candidates = by_function.get(old.signature(bit), [])
        if not candidates:
            sys.exit(f'eco_rebuild_names: no net of the function of {name} in {args.new}')
        best = min(candidates, key=lambda b: (levels.get(b, 0), new.label(b)))
        print(f'{name} -> {new.label(best)} at level {levels.get(best, 0)} of {len(candidates)}', file=sys.stderr)
        found.append(new.label(best))
    print(' '.join(found))


if __name__ == '__main__':
    main()
