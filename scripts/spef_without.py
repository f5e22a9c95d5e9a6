#!/usr/bin/env python3
import sys


def plain(name):
    return name.replace('\\', '')


def main():
    source, names_file, target = sys.argv[1:4]
    with open(names_file) as stream:
        dropped = {plain(line.strip()) for line in stream if line.strip()}
    index = {}
    skipping = False
    kept = removed = 0
    with open(source) as spef, open(target, 'w') as out:
        in_map = False
        for line in spef:
            if line.startswith('*NAME_MAP'):
                in_map = True
            elif in_map and line.startswith('*') and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                key, name = line.split(None, 1)
                index[key] = plain(name.strip())
            if line.startswith('*D_NET'):
                key = line.split()[1]
                skipping = index.get(key, plain(key)) in dropped
                if skipping:
                    removed += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith('*END'):
                skipping = False
    print(f'spef_without: {kept} nets kept, {removed} left to the estimate')


if __name__ == '__main__':
    main()
