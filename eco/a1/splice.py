#!/usr/bin/env python3
"""Put the routed change's nets into the DEF that holds every other wire as it was."""
import argparse
import sys


def net_entries(path):
    """Each entry of the NETS section by its unescaped name, with its lines."""
    entries = {}
    inside = False
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            if line.lstrip().startswith('- ') and current is None:
                current = [line.split()[1].replace('\\', ''), []]
            if current is not None:
                current[1].append(line)
                if line.rstrip().endswith(';'):
                    entries[current[0]] = current[1]
                    current = None
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('connected')
    parser.add_argument('routed')
    parser.add_argument('changed')
    parser.add_argument('output')
    args = parser.parse_args()

    changed = set(line.strip().replace('\\', '') for line in open(args.changed) if line.strip())
    routed = net_entries(args.routed)
    missing = sorted(changed - set(routed))
    if missing:
        sys.exit(f'splice: {len(missing)} changed nets missing from the routed DEF, such as {missing[:3]}')

    spliced = 0
    with open(args.connected) as source, open(args.output, 'w') as output:
        inside = False
        skipping = False
        for line in source:
            if line.startswith('NETS '):
                inside = True
            elif line.startswith('END NETS'):
                inside = False
            if inside and not skipping and line.lstrip().startswith('- '):
                name = line.split()[1].replace('\\', '')
                if name in changed:
                    output.writelines(routed[name])
                    spliced += 1
                    skipping = not line.rstrip().endswith(';')
                    continue
            if skipping:
                skipping = not line.rstrip().endswith(';')
                continue
            output.write(line)
    if spliced != len(changed):
        sys.exit(f'splice: {spliced} nets spliced, {len(changed)} changed')
    print(f'splice: {spliced} nets from the change\'s routing')


if __name__ == '__main__':
    main()
