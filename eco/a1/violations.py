#!/usr/bin/env python3
"""Nets of the change over the transition limit in a routed run, by the names that the plan gives."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('summary', help='final summary report with the max slew violators')
    parser.add_argument('netlist', help='the routed netlist of the run')
    args = parser.parse_args()

    pins = []
    inside = False
    for line in open(args.summary):
        if line.startswith('max slew'):
            inside = True
        elif inside and '(VIOLATED)' in line:
            pins.append(line.split()[0])
        elif inside and line.startswith('max ') and not line.startswith('max slew'):
            break

    # each violating pin's net, from the run's netlist
    text = open(args.netlist).read()
    net_of = {}
    for cell, body in re.findall(r'^\s*\S+\s+(\S+)\s*\((.*?)\);', text, flags=re.M | re.S):
        for pin, net in re.findall(r'\.(\w+)\(\s*([^)\s]+)\s*\)', body):
            net_of[(cell.replace('\\', ''), pin)] = net.replace('\\', '')
    nets = set()
    for item in pins:
        if '/' not in item:
            nets.add(item)
            continue
        inst, pin = item.rsplit('/', 1)
        net = net_of.get((inst, pin))
        if net:
            nets.add(net)
    for net in sorted(nets):
        print(net)


if __name__ == '__main__':
    main()
