#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

MACRO = os.environ["SRAM_MACRO"]
HIGH_FANOUT = 16
LONG_SPAN = 100.0
ADDED = [
    ("port buffers", r"(input|output|port_input)\d+"),
    ("transition repair", r"load_slew\d+"),
    ("scan_en tree", r"scan_enable_buf[12]\d*"),
    ("setup repair buffers and inverters", r"rebuffer\d+"),
    ("setup repair rebuilt logic", r"remap\d+"),
    ("clock tree buffers", r"(clkbuf_\w+|sram_launch_clkbuf\d+)"),
    ("hold buffers", r"hold\d+"),
    ("spares", r"spare_g\d+_\w+"),
]
ROWS = ["synthesized logic", "scan flops", "clock gates"] + [name for name, _ in ADDED]


def fail(message):
    sys.exit(f"routed_cells: {message}")


def read_dump(path):
    cells, pins, ports = {}, collections.defaultdict(list), {}
    for number, line in enumerate(open(path), 1):
        field = line.split()
        if field and field[0] == "cell" and len(field) == 5:
            place = None if field[3] == "-" else (float(field[3]), float(field[4]))
            cells[field[1]] = (field[2], place)
        elif field and field[0] == "pin" and len(field) == 5:
            pins[field[1]].append((field[2], field[3], field[4]))
        elif field and field[0] == "port" and len(field) == 4:
            ports[field[1]] = (field[2], field[3])
        else:
            fail(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if not cells:
        fail(f"{path}: no cells")
    return cells, pins, ports


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            field = line.split()
            if len(field) >= 2 and field[0] == "MACRO":
                macro = field[1]
            elif macro and len(field) >= 4 and field[0] == "SIZE" and field[2] == "BY":
                sizes[macro] = float(field[1]) * float(field[3])
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def read_components(path):
    # taps and fill, which the cell dumps leave out
    count = collections.Counter()
    inside = False
    declared = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("COMPONENTS "):
            inside = True
            declared = int(line.split()[1])
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        field = line.split()
        if field and field[0] == "-":
            if len(field) < 3:
                fail(f"{path}:{number}: component not understood")
            count[field[2]] += 1
    if declared is None or sum(count.values()) != declared:
        fail(f"{path}: {sum(count.values())} components read, {declared} declared")
    return count


def kind(master):
    if re.match(r"(BUF|HB|CKBUF)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    return "logic"


def shape(master):
    # function and drive, without the threshold
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def function(master):
    return re.sub(r"(x\d+\w*|xp\d+\w*)?_ASAP7_75t_\w+$", "", master)


def drive(master):
    match = re.search(r"(xp?\d+)\w*_ASAP7", master)
    return match.group(1) if match else "-"


def is_flop(master):
    return re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC_DFF)", master) is not None


def origin(name, synth_cells, routed_master):
    if name in synth_cells:
        master = synth_cells[name][0]
        if is_flop(master):
            return "scan flops"
        if master.startswith("ICG"):
            return "clock gates"
        return "synthesized logic"
    for row, pattern in ADDED:
        if re.fullmatch(pattern, name):
            return row
    fail(f"cell {name} ({routed_master}) is neither synthesized nor of a known step")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synth", help="cell dump of the synthesized netlist")
    parser.add_argument("routed", help="cell dump of the final database")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for taps and fill")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stages", nargs="*", default=[], help="cell dumps of earlier layout stages")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    synth_cells, synth_pins, synth_ports = read_dump(args.synth)
    cells, pins, ports = read_dump(args.routed)
    components = read_components(args.def_file)

    def area(master):
        if master not in sizes:
            fail(f"no size for {master}")
        return sizes[master]

    # cells and area by origin
    table = collections.defaultdict(lambda: [0, 0.0, 0, 0, 0.0])
    for name, (master, _) in cells.items():
        if master == MACRO:
            continue
        row = origin(name, synth_cells, master)
        entry = table[row]
        entry[0] += 1
        entry[1] += area(master)
        if name in synth_cells:
            entry[4] += area(synth_cells[name][0])
        if name in synth_cells and synth_cells[name][0] != master:
            if shape(synth_cells[name][0]) == shape(master) or (row == "scan flops" and drive(master) == drive(synth_cells[name][0])):
                entry[3] += 1
            else:
                entry[2] += 1
    taps = sum(number for master, number in components.items() if master.startswith("TAPCELL"))
    tap_area = sum(number * area(master) for master, number in components.items() if master.startswith("TAPCELL"))
    fill = {master: number for master, number in components.items() if re.match(r"(FILLER|DECAP)", master)}
    fill_area = sum(number * area(master) for master, number in fill.items())
    macros = sum(1 for master, _ in cells.values() if master == MACRO)
    if macros + sum(e[0] for e in table.values()) + taps + sum(fill.values()) != sum(components.values()):
        fail("cells of the dump, taps and fill do not add up to the DEF's components")

    synth_count = sum(1 for master, _ in synth_cells.values() if master != MACRO)
    synth_area = sum(area(master) for master, _ in synth_cells.values() if master != MACRO)
    removed = [name for name in synth_cells if name not in cells]
    print(f"synthesized: {synth_count} cells, {synth_area:.1f} um2, {macros} macros apart; "
          f"{len(removed)} removed by the layout ({sum(area(synth_cells[n][0]) for n in removed):.1f} um2)")
    print("\nkind, cells, area um2, the same cells' area at synthesis, resized, same drive (threshold or scan swap only)")
    for row in ROWS:
        count, total, sized, swapped, before = table[row]
        print(f"{row:36} {count:7} {total:10.1f} {before:10.1f} {sized:7} {swapped:7}")
    cell_total = sum(e[0] for e in table.values())
    area_total = sum(e[1] for e in table.values())
    print(f"{'standard cells without taps':36} {cell_total:7} {area_total:10.1f}")
    print(f"{'taps':36} {taps:7} {tap_area:10.1f}")
    print(f"{'standard cells with taps':36} {cell_total + taps:7} {area_total + tap_area:10.1f}")
    print(f"{'fill (left out above)':36} {sum(fill.values()):7} {fill_area:10.1f}")
    kept = sum(table[row][4] for row in ROWS[:3])
    grown = sum(table[row][1] for row in ROWS[:3]) - kept
    added = sum(table[row][1] for row in ROWS[3:])
    print(f"\narea: {synth_area:.1f} at synthesis, {kept - synth_area:+.1f} removed, {grown:+.1f} by resizing and the scan swap "
          f"of the synthesized cells, {added:+.1f} added by the layout, {synth_area + (kept - synth_area) + grown + added:.1f} routed")

    # by stage
    for path in args.stages:
        stage_cells = read_dump(path)[0]
        counted = collections.Counter()
        for name, (master, _) in stage_cells.items():
            if master != MACRO:
                counted[origin(name, synth_cells, master)] += 1
        print(f"\nstage {path}: {sum(counted.values())} cells, " + ", ".join(f"{row} {counted[row]}" for row in ROWS if counted[row]))

    # each added buffer or inverter, charged to the synthesized driver that its tree hangs from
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
    synth_driver, synth_loads = {}, collections.defaultdict(list)
    for inst, terms in synth_pins.items():
        for pin, direction, net in terms:
            if direction == "OUTPUT":
                synth_driver[(inst, pin)] = net
            else:
                synth_loads[net].append((inst, pin))
    for port, (direction, net) in synth_ports.items():
        if direction == "OUTPUT":
            synth_loads[net].append(("port", port))

    def root(name):
        for _ in range(400):
            if name in synth_cells:
                outputs = [pin for pin, direction, _ in pins[name] if direction == "OUTPUT"]
                return (name, outputs[0]) if outputs else None
            inputs = [net for pin, direction, net in pins[name] if direction == "INPUT"]
            if len(inputs) != 1 or inputs[0] not in driver:
                return None
            name, pin = driver[inputs[0]]
            if name == "port":
                return ("port", pin)
        fail(f"no synthesized driver within 400 cells of {name}")

    def leaves(net):
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst in synth_cells or inst.startswith("spare_"):
                    found.append(inst)
                else:
                    stack += [out for _, direction, out in pins[inst] if direction == "OUTPUT"]
        return found

    buffered = [row for row, _ in ADDED if row not in ("clock tree buffers", "spares", "setup repair rebuilt logic")]
    trees = collections.defaultdict(collections.Counter)
    for name, (master, _) in cells.items():
        if name in synth_cells or kind(master) == "logic":
            continue
        row = origin(name, synth_cells, master)
        if row in buffered:
            trees[root(name)][row] += 1

    def written_srams(net, depth=0):
        # SRAM write data pins reached directly or through synthesized buffers and inverters
        found = set()
        for load, load_pin in synth_loads.get(net, []):
            if load_pin.startswith("wd_in"):
                found.add(load)
            elif load != "port" and depth < 2 and kind(synth_cells[load][0]) != "logic":
                for out in [n for p, d, n in synth_pins[load] if d == "OUTPUT"]:
                    found |= written_srams(out, depth + 1)
        return found

    net_rows = []
    for key, count in trees.items():
        if key is None:
            net_rows.append(("-", "-", "-", 0, 0.0, "behind rebuilt logic", count))
            continue
        inst, pin = key
        if inst == "port":
            net, master, fanout = pin, "port", 0
            placed_net = ports[pin][1]
        else:
            net = synth_driver.get((inst, pin), "-")
            master = cells[inst][0]
            fanout = len(synth_loads.get(net, []))
            placed_net = [n for p, d, n in pins[inst] if p == pin][0]
        points = [cells[leaf][1] for leaf in leaves(placed_net) if cells[leaf][1]]
        if inst != "port" and cells[inst][1]:
            points.append(cells[inst][1])
        span = (max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)) if points else 0.0
        net_loads = synth_loads.get(net, [])
        sram_writes = written_srams(net)
        if "scan_en" in net or "test_mode" in net:
            group = "scan_en and test_mode"
        elif "reset" in inst or "rst" in net:
            group = "resets"
        elif inst == "port" or any(load == "port" for load, _ in net_loads):
            group = "port nets"
        elif sram_writes:
            group = f"write data into {len(sram_writes)} SRAMs"
        elif pin.startswith("rd_out"):
            group = "SRAM read data"
        elif fanout >= HIGH_FANOUT:
            group = "fanout of 16 or more"
        elif span >= LONG_SPAN:
            group = "span of 100 um or more"
        elif is_flop(master) and drive(master) == "x1":
            group = "short net, x1 flop output"
        elif is_flop(master):
            group = "short net, stronger flop output"
        elif drive(master) in ("x1", "xp33", "xp5", "xp67"):
            group = "short net, other x1 or weaker driver"
        else:
            group = "short net, stronger driver"
        net_rows.append((net, f"{inst}/{pin}", master, fanout, span, group, count))

    print("\nnet class, nets, added: " + ", ".join(buffered))
    by_group = collections.defaultdict(lambda: [0, collections.Counter()])
    for row in net_rows:
        by_group[row[5]][0] += 1
        by_group[row[5]][1].update(row[6])
    for group, (nets, split) in sorted(by_group.items(), key=lambda item: -sum(item[1][1].values())):
        print(f"{group:40} {nets:6} {sum(split.values()):6} " + " ".join(f"{split[row]:6}" for row in buffered))

    print("\ndrivers of short nets with transition repair buffers")
    drivers = collections.Counter()
    for row in net_rows:
        if row[5].startswith("short net") and row[6]["transition repair"]:
            drivers[function(row[2]) + drive(row[2])] += 1
    print(", ".join(f"{name} {number}" for name, number in drivers.most_common(8)))

    print(f"\ntop {args.top} nets by transition repair buffers: net, driver, master, synthesized fanout, span um, class, buffers")
    for row in sorted(net_rows, key=lambda row: -row[6]["transition repair"])[: args.top]:
        print(f"{row[0]:40} {row[1]:48} {row[2]:26} {row[3]:5} {row[4]:6.1f} {row[5]:32} {row[6]['transition repair']:4}")
    print(f"\ntop {args.top} nets by all buffers and inverters: net, driver, master, synthesized fanout, span um, class, added")
    for row in sorted(net_rows, key=lambda row: -sum(row[6].values()))[: args.top]:
        print(f"{row[0]:40} {row[1]:48} {row[2]:26} {row[3]:5} {row[4]:6.1f} {row[5]:32} {sum(row[6].values()):4}")


if __name__ == "__main__":
    main()
