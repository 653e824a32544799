#!/usr/bin/env python3
import argparse
import re
import sys


def swap_cell(text, old, new, instance=None):
    name = re.escape(instance) + r"\s" if instance else ""
    match = re.search(rf"^(\s*){re.escape(old)}(\s+){name}", text, re.M)
    if not match:
        raise ValueError(f"no instance of {old}" + (f" named {instance}" if instance else ""))
    line_end = text.find("\n", match.start())
    print(f"swapped {old} for {new}: {text[match.start():line_end].strip()}")
    return text[:match.start()] + match.group(1) + new + text[match.start() + len(match.group(1)) + len(old):]


def feeding_instance(text, cell, flops):
    instances = re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S)
    outputs = {}
    for master, name, pins in instances:
        output = re.search(r"\.Y\(([^)]*)\)", pins)
        if master == cell and output:
            outputs[output.group(1).strip()] = name
    for master, name, pins in instances:
        data = re.search(r"\.D\(([^)]*)\)", pins)
        if re.search(flops, name) and data and data.group(1).strip() in outputs:
            return outputs[data.group(1).strip()]
    raise ValueError(f"no {cell} drives the data input of a flop matching {flops}")


def cut_chain(text, chains_file, chain):
    with open(chains_file) as handle:
        chains = [line.split() for line in handle if line.strip()]
    flops = chains[chain][1:]
    name = flops[len(flops) // 2].replace("\\", "")
    start = text.find(f"\\{name} ")
    if start < 0:
        start = text.find(f" {name} ")
    if start < 0:
        raise ValueError(f"flop {name} not in the netlist")
    end = text.find(";", start)
    instance = text[start:end]
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", instance)
    if count != 1:
        raise ValueError(f"flop {name} has no scan input")
    print(f"cut chain {chain} at {name}, flop {len(flops) // 2} of {len(flops)}")
    return text[:start] + cut + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one deliberate fault.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--swap", nargs=2, metavar=("CELL", "NEW_CELL"), help="replace the first instance of CELL")
    parser.add_argument("--instance", help="the instance to swap, else the first of its cell")
    parser.add_argument("--feeding", metavar="FLOPS", help="swap an instance that drives the data input of one of these flops")
    parser.add_argument("--cut-chain", nargs=2, metavar=("CHAINS", "INDEX"),
                        help="tie the scan input of the middle flop of a chain low")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    try:
        if arguments.swap:
            instance = arguments.instance
            if arguments.feeding:
                instance = feeding_instance(text, arguments.swap[0], arguments.feeding)
            text = swap_cell(text, *arguments.swap, instance)
        elif arguments.cut_chain:
            text = cut_chain(text, arguments.cut_chain[0], int(arguments.cut_chain[1]))
        else:
            parser.error("give --swap or --cut-chain")
    except (ValueError, OSError, IndexError) as error:
        print(f"ERROR {error}")
        return 2
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
