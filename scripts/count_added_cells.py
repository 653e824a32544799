#!/usr/bin/env python3
import argparse
import collections
import re
from pathlib import Path

ADDED_BY = {
    "input": "port buffering",
    "output": "port buffering",
    "load_slew": "transition and capacitance repair",
    "rebuffer": "setup repair, buffers",
    "remap": "setup repair, logic rebuilt",
    "hold": "hold repair",
    "sram_launch_clkbuf": "SRAM launch clock buffers",
}
LONG_SPAN = 100.0
HIGH_FANOUT = 16


def read_dump(path):
    cells, pins, ports = {}, collections.defaultdict(list), {}
    for line in open(path):
        field = line.split()
        if field[0] == "cell":
            place = None if field[3] == "-" else (float(field[3]), float(field[4]))
            cells[field[1]] = (field[2], place)
        elif field[0] == "pin":
            pins[field[1]].append((field[2], field[3], field[4]))
        else:
            ports[field[1]] = (field[2], field[3])
    return cells, pins, ports


def kind(master):
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    return "logic"


def function(master):
    return re.sub(r"x\d+[a-z0-9]*_ASAP7_75t_(L|R|SL)$", "", master)


def origin(name):
    match = re.match(r"([a-z_]+?)_?\d+$", name)
    if match and match.group(1) in ADDED_BY:
        return ADDED_BY[match.group(1)]
    if match and match.group(1).startswith("clk"):
        return "clock tree"
    return "other"


def changes(before, after):
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    vt_only = sized = 0
    for name, master in after.items():
        if name in before and before[name] != master:
            if function(before[name]) == function(master) and re.sub(r"_75t_\w+$", "", before[name]) == re.sub(r"_75t_\w+$", "", master):
                vt_only += 1
            else:
                sized += 1
    count = collections.Counter(kind(after[name]) for name in added)
    return len(added), count, len(removed), sized, vt_only


def net_drivers(pins, ports):
    driver, loads = {}, collections.defaultdict(list)
    for inst, terms in pins.items():
        for pin, direction, net in terms:
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    for port, (direction, net) in ports.items():
        if direction == "INPUT":
            driver[net] = ("port", port)
        else:
            loads[net].append(("port", port))
    return driver, loads


def unit(name):
    match = re.match(r"(u_\w+(\[\d+\])?)", name)
    return match.group(1) if match else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synth")
    parser.add_argument("placed")
    parser.add_argument("--steps", help="folder of step snapshots")
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--later", nargs="*", default=[], help="dumps of later stages")
    parser.add_argument("--repair", nargs=2, metavar=("DUMP", "NETS"),
                        help="dump after the first transition repair and the net report before it")
    args = parser.parse_args()

    synth_cells, synth_pins, synth_ports = read_dump(args.synth)
    cells, pins, ports = read_dump(args.placed)
    synth_driver, synth_loads = net_drivers(synth_pins, synth_ports)
    driver, loads = net_drivers(pins, ports)
    synth_net_of = {}
    for net, (inst, pin) in synth_driver.items():
        synth_net_of[(inst, pin)] = net

    # totals against synthesis
    print(f"synthesized {len(synth_cells)} cells, placed {len(cells)} (SRAMs included)")
    added, count, removed, sized, vt_only = changes({k: v[0] for k, v in synth_cells.items()}, {k: v[0] for k, v in cells.items()})
    print(f"added {added} {dict(count)}, removed {removed}, resized {sized}, threshold swapped only {vt_only}")

    # per step, from the replay snapshots
    if args.steps:
        snapshots = sorted(Path(args.steps).glob("*.cells"))
        previous = {k: v[0] for k, v in synth_cells.items()}
        print("\nstep, cells after, added (by kind), removed, resized, threshold swapped only")
        for path in snapshots:
            current = dict(line.split() for line in open(path))
            added, count, removed, sized, vt_only = changes(previous, current)
            print(f"{path.stem:24} {len(current):6} {added:6} {dict(count)} {removed:5} {sized:6} {vt_only:6}")
            previous = current

    # added cells by origin and kind
    new = [name for name in cells if name not in synth_cells]
    table = collections.Counter((origin(name), kind(cells[name][0])) for name in new)
    print("\norigin, kind, cells")
    for (where, what), number in sorted(table.items(), key=lambda item: -item[1]):
        print(f"{where:36} {what:9} {number}")

    # root of each added buffer or inverter: the synthesized driver that its tree hangs from
    def root(name):
        seen = 0
        while name not in synth_cells and seen < 200:
            inputs = [net for pin, direction, net in pins[name] if direction == "INPUT"]
            if len(inputs) != 1 or inputs[0] not in driver:
                return None
            name, pin = driver[inputs[0]]
            if name == "port":
                return ("port", pin)
            seen += 1
        output = [pin for pin, direction, net in pins[name] if direction == "OUTPUT"]
        return (name, output[0]) if output else None

    def leaves(net, depth=0):
        found = []
        for inst, pin in loads[net]:
            if inst != "port" and inst not in synth_cells and depth < 200:
                for _, direction, out in pins[inst]:
                    if direction == "OUTPUT":
                        found += leaves(out, depth + 1)
            else:
                found.append((inst, pin))
        return found

    trees = collections.defaultdict(list)
    for name in new:
        if kind(cells[name][0]) != "logic":
            trees[root(name)].append(name)

    forward = {}

    def reached_unit(inst):
        # unit of the first registers reached from a combinational cell
        if inst in forward:
            return forward[inst]
        frontier, seen, units = [inst], {inst}, collections.Counter()
        while frontier and len(seen) < 3000:
            step = []
            for cell in frontier:
                for pin, direction, net in synth_pins[cell]:
                    if direction != "OUTPUT":
                        continue
                    for load, _ in synth_loads[net]:
                        if load == "port" or load in seen:
                            continue
                        seen.add(load)
                        if re.search(r"\$_(S?DFF|DFFE|SDFF)", load) or "fakeram" in synth_cells[load][0]:
                            units[unit(load)] += 1
                        else:
                            step.append(load)
            frontier = step
        forward[inst] = units.most_common(1)[0][0] if units else "top"
        return forward[inst]

    rows = []
    for key, buffers in trees.items():
        if key is None:
            rows.append(("-", "-", 0, 0.0, "behind rebuilt logic", len(buffers), "-", collections.Counter(origin(b) for b in buffers)))
            continue
        inst, pin = key
        net = pin if inst == "port" else synth_net_of.get((inst, pin), "-")
        fanout = len(synth_loads.get(net, []))
        placed_net = [n for p, d, n in pins[inst] if p == pin] if inst != "port" else [ports[pin][1]]
        points = []
        for leaf, _ in leaves(placed_net[0]) if placed_net else []:
            if leaf != "port" and cells[leaf][1]:
                points.append(cells[leaf][1])
        if inst != "port" and cells[inst][1]:
            points.append(cells[inst][1])
        span = (max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)) if points else 0.0
        master = "port" if inst == "port" else synth_cells[inst][0]
        register = inst != "port" and bool(re.search(r"\$_", inst))
        home = unit(inst) if register else ("port" if inst == "port" else reached_unit(inst))
        # classes in order of precedence
        port_net = inst == "port" or any(load == "port" for load, _ in synth_loads.get(net, []))
        if "scan_en" in net or "test_mode" in net:
            group = "scan_en and test_mode"
        elif "reset" in inst or "rst" in net:
            group = "resets"
        elif port_net:
            group = "port nets"
        elif any(pin.startswith("wd_in") for _, pin in synth_loads.get(net, [])):
            group = "SRAM write data"
        elif pin.startswith("rd_out"):
            group = "SRAM read data"
        elif fanout >= HIGH_FANOUT:
            group = "high fanout (selects, enables)"
        elif span >= LONG_SPAN:
            group = "long wires"
        elif re.match(r"X(N)?OR", master) and home in ("u_hash", "u_learn"):
            group = "hash XOR trees"
        else:
            group = "other nets"
        rows.append((net, f"{inst}/{pin}", fanout, span, group, len(buffers), home, collections.Counter(origin(b) for b in buffers)))

    steps = ["port buffering", "transition and capacitance repair", "setup repair, buffers", "setup repair, logic rebuilt"]
    print("\nnet class, nets, buffers and inverters added: all, " + ", ".join(steps))
    by_group = collections.defaultdict(lambda: [0, 0, collections.Counter()])
    for row in rows:
        by_group[row[4]][0] += 1
        by_group[row[4]][1] += row[5]
        by_group[row[4]][2].update(row[7])
    for group, (nets, number, split) in sorted(by_group.items(), key=lambda item: -item[1][1]):
        print(f"{group:32} {nets:6} {number:6} " + " ".join(f"{split[step]:6}" for step in steps))

    print("\nadded buffers and inverters by unit of the net")
    by_unit = collections.Counter()
    for row in rows:
        by_unit[row[6]] += row[5]
    for home, number in by_unit.most_common():
        print(f"{home:16} {number}")

    print(f"\ntop {args.top} nets by buffers and inverters added: net, driver, synthesized fanout, span um, class, added, unit")
    for row in sorted(rows, key=lambda row: -row[5])[: args.top]:
        print(f"{row[0]:40} {row[1]:48} {row[2]:5} {row[3]:6.1f} {row[4]:32} {row[5]:4} {row[6]}")

    # later stages against the one before
    previous = {k: v[0] for k, v in cells.items()}
    for path in args.later:
        later = {k: v[0] for k, v in read_dump(path)[0].items()}
        added, count, removed, sized, vt_only = changes(previous, later)
        where = collections.Counter(origin(name) for name in later if name not in previous)
        print(f"\n{Path(path).stem}: {len(later)} cells, added {added} {dict(count)} by origin {dict(where)}, "
              f"removed {removed}, resized {sized}, threshold swapped only {vt_only}")
        previous = later

    if args.repair:
        repair_reasons(args.repair[0], args.repair[1])


def repair_reasons(dump, report):
    # every transition repair buffer, charged to the net it was put on, with that net before the repair
    cells, pins, ports = read_dump(dump)
    driver, _ = net_drivers(pins, ports)
    before = {}
    weak = []
    over = collections.Counter()
    for line in open(report):
        net, source, master, fanout, slew, cap, span = line.split()
        before[source] = (net, int(fanout), float(slew), float(cap), float(span))
        if source == "port":
            before["port/" + net] = before[source]
        for limit in (108.0, 120.0, 320.0):
            over[limit] += float(slew) > limit
        if float(slew) > 108.0 and int(fanout) < HIGH_FANOUT and float(span) < LONG_SPAN and source != "port":
            weak.append((master, int(fanout), float(span), float(cap)))
    print("\nnets over 108, 120 and 320 ps before the repair:", over[108.0], over[120.0], over[320.0])
    middle = len(weak) // 2
    print(f"short nets over 108 ps: {len(weak)}, median fanout {sorted(w[1] for w in weak)[middle]}, "
          f"span {sorted(w[2] for w in weak)[middle]:.1f} um, load {sorted(w[3] for w in weak)[middle]:.1f} fF")
    print("their drivers:", collections.Counter(w[0] for w in weak).most_common(6))
    charged = collections.Counter()
    for name in cells:
        if not name.startswith("load_slew"):
            continue
        inst = name
        while inst.startswith("load_slew"):
            net = [n for p, d, n in pins[inst] if d == "INPUT"][0]
            inst, pin = driver[net]
            if inst == "port":
                break
        key = f"port/{pin}" if inst == "port" else f"{inst}/{pin}"
        charged[key] += 1
    table = collections.defaultdict(lambda: [0, 0])
    for key, number in charged.items():
        net, fanout, slew, cap, span = before.get(key, ("-", 0, 0.0, 0.0, 0.0))
        if key.startswith("port/"):
            reason = "port net"
        elif fanout >= HIGH_FANOUT:
            reason = f"fanout {HIGH_FANOUT} or more"
        elif span >= LONG_SPAN:
            reason = f"wire of {LONG_SPAN:.0f} um or more"
        elif slew > 108.0:
            reason = "short net over 108 ps"
        else:
            reason = "under 108 ps before repair"
        table[reason][0] += 1
        table[reason][1] += number
    print("\ntransition repair at placement: reason, nets, buffers")
    for reason, (nets, number) in sorted(table.items(), key=lambda item: -item[1][1]):
        print(f"{reason:32} {nets:6} {number:6}")


if __name__ == "__main__":
    main()
