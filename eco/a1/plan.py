#!/usr/bin/env python3
"""Place the A1 change on the grade's spare cells and write the reconnection as a Tcl list."""
import argparse
import math
import re
import sys

SPARE = re.compile(r'^spare_g(\d+)_([a-z]+)(\d+)$')

# Spares that can stand for a cell of the change: kind, its pins for each pin of the cell, its
# inputs held at the group's tie nets, and the extra distance (um) that the stand-in costs.
SAME = None
FORMS = {
    'NAND2x1_ASAP7_75t_R': [('nand', SAME, {}, 0.0),
                            ('oai', {'A': ['A1'], 'B': ['B']}, {'A2': 'low'}, 3.0),
                            ('aoi', {'A': ['A1'], 'B': ['A2']}, {'B1': 'low', 'B2': 'low'}, 4.0)],
    'NOR2x1_ASAP7_75t_R': [('nor', SAME, {}, 0.0),
                           ('oai', {'A': ['A1'], 'B': ['A2']}, {'B': 'high'}, 3.0),
                           ('aoi', {'A': ['A1'], 'B': ['B1']}, {'A2': 'high', 'B2': 'high'}, 4.0)],
    'INVx1_ASAP7_75t_R': [('inv', SAME, {}, 0.0),
                          ('xor', {'A': ['A']}, {'B': 'high'}, 1.0),
                          ('nand', {'A': ['A', 'B']}, {}, 3.0),
                          ('nor', {'A': ['A', 'B']}, {}, 3.0),
                          ('oai', {'A': ['A1', 'A2', 'B']}, {}, 15.0),
                          ('aoi', {'A': ['A1', 'A2', 'B1', 'B2']}, {}, 20.0)],
    'AOI22x1_ASAP7_75t_R': [('aoi', SAME, {}, 0.0)],
    'OAI21x1_ASAP7_75t_R': [('oai', SAME, {}, 0.0)],
    'XOR2x1_ASAP7_75t_R': [('xor', SAME, {}, 0.0)],
    'BUFx4_ASAP7_75t_R': [('buf', SAME, {}, 0.0)],
}


def unescape(name):
    return name.replace('\\', '')


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif words[:1] == ['SIZE'] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Instances with master and centre, and the connections of every net."""
    cells = {}
    nets = {}
    pins = {}
    written = {}
    section = None
    entry = []
    units = 1000.0
    with open(path) as file:
        for line in file:
            if section is None:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    units = float(line.split()[3])
                elif line.startswith('COMPONENTS'):
                    section = 'components'
                elif line.startswith('PINS'):
                    section = 'pins'
                elif line.startswith('NETS'):
                    section = 'nets'
                continue
            if line.startswith('END '):
                section = None
                continue
            entry.append(line.strip())
            if not line.rstrip().endswith(';'):
                continue
            text = ' '.join(entry)
            entry = []
            if section == 'components':
                match = re.match(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', text)
                if match:
                    name, master = unescape(match.group(1)), match.group(2)
                    written[name] = match.group(1)
                    width, height = sizes.get(master, (0.0, 0.0))
                    if match.group(5) in ('E', 'W', 'FE', 'FW'):
                        width, height = height, width
                    x = int(match.group(3)) / units + width / 2
                    y = int(match.group(4)) / units + height / 2
                    cells[name] = (master, x, y)
            elif section == 'pins':
                match = re.match(r'-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
                if match:
                    pins[unescape(match.group(1))] = (int(match.group(2)) / units, int(match.group(3)) / units)
            elif section == 'nets':
                head = text.split(' + ')[0]
                match = re.match(r'-\s+(\S+)', head)
                if not match:
                    continue
                name = unescape(match.group(1))
                written[name] = match.group(1)
                nets[name] = [(unescape(a), b) for a, b in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)]
    return cells, nets, pins, written


def read_change(path):
    """Cells of the change's netlist, with their pin connections, and its ports by direction."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r'\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', text):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(low, high + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    gates = {}
    for master, name, body in re.findall(r'\b(\w+_ASAP7_75t_R)\s+(\S+)\s*\((.*?)\);', text, flags=re.S):
        gates[name] = (master, dict(re.findall(r'\.(\w+)\(\s*([^)\s]+)\s*\)', body)))
    return ports, gates


def read_bindings(path):
    bindings = []
    for line in open(path):
        line = line.split('#')[0].strip()
        if line:
            bindings.append(line.split())
    return bindings


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('bindings')
    parser.add_argument('--change', action='append', required=True, help='PART=NETLIST of one part of the change')
    parser.add_argument('--site-reach', type=float, default=30.0, help='reach (um) of a part around its site')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--reach', type=float, default=25.0, help='longest net from a drive-1 gate (um)')
    parser.add_argument('--buffer-reach', type=float, default=60.0, help='longest net from a drive-4 buffer (um)')
    parser.add_argument('--tap-reach', type=float, default=8.0,
                        help='farthest new load (um) that a weak net of the base takes without a buffer')
    parser.add_argument('--gate-load', type=float, default=5.5, help='load (fF) that a drive-1 gate carries')
    parser.add_argument('--wire-cap', type=float, default=0.22, help='wire capacitance (fF/um)')
    parser.add_argument('--pin-cap', type=float, default=0.6, help='input pin capacitance (fF)')
    parser.add_argument('--buffer-search', type=float, default=55.0, help='farthest spare buffer from its place (um)')
    parser.add_argument('--port-reach', type=float, default=35.0, help='farthest new load (um) of a port')
    parser.add_argument('--tap-loads', type=int, default=2, help='new loads that a weak net of the base takes without a buffer')
    parser.add_argument('--force', help='nets that the routed change measured over the transition limit')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    cells, nets, pins, written = read_def(args.def_file, sizes)
    ports = {}
    gates = {}
    part_of = {}
    for item in args.change:
        part, path = item.split('=', 1)
        part_ports, part_gates = read_change(path)
        ports.update(part_ports)
        for gate, (master, connections) in part_gates.items():
            name = f'{part}{gate}'
            gates[name] = (master, {pin: net if net in part_ports else f'{part}{net}' for pin, net in connections.items()})
            part_of[name] = part
    net_of = {}
    drivers = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net
    output_pins = {'Y', 'QN', 'Q', 'H', 'L', 'CON', 'SN'}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == 'PIN' or pin in output_pins:
                drivers[net] = (inst, pin)
                break

    def pin_of(target):
        """INSTANCE/PIN, or INSTANCE/PIN<INPUT for an input of the cell that drives that pin."""
        target, _, driver_pin = target.partition('<')
        inst, pin = target.rsplit('/', 1)
        if driver_pin:
            inst = drivers[net_of[(inst, pin)]][0]
            pin = driver_pin
        return inst, pin

    def strength(net):
        """Drive strength of a net's driver: x1 is 1, xp67 below 1, a port 2 (the driver outside)."""
        inst = drivers[net][0]
        if inst == 'PIN':
            return 2.0
        match = re.search(r'x(\d*)p?(\d*)_ASAP7', cells[inst][0])
        if not match:
            return 1.0
        return float(match.group(1) or 0) + float('0.' + match.group(2)) if match.group(2) else float(match.group(1))

    def place_of(inst, pin=None):
        if inst == 'PIN':
            return pins[pin]
        return cells[inst][1:]

    def copies_of(net, through_inverters=False):
        """The net and its copies through the base's buffers (and inverters if asked), nearest first,
        each with whether it is inverted."""
        copies = [(net, False)]
        index = 0
        while index < len(copies):
            for sink, sink_pin in nets[copies[index][0]]:
                if sink == 'PIN' or sink_pin != 'A':
                    continue
                if cells[sink][0].startswith(('BUF', 'HB')):
                    copies.append((net_of[(sink, 'Y')], copies[index][1]))
                elif through_inverters and cells[sink][0].startswith('INV'):
                    copies.append((net_of[(sink, 'Y')], not copies[index][1]))
            index += 1
        return copies

    # spares, free ones by kind
    spares = {}
    for name, (master, x, y) in cells.items():
        match = SPARE.match(name)
        if match:
            spares[name] = (match.group(2), (x, y), int(match.group(1)))
    free = set(name for name, (kind, _, _) in spares.items() if kind not in ('tiehi', 'tielo'))

    # each register of the change on the free spare clk flop nearest the register that it is read with
    bindings = read_bindings(args.bindings)
    register_flops = {}
    clone_flops = {}
    for kind, port, target, *options in bindings:
        if kind == 'clone':
            target_pin, _, _ = target.partition('<')
            inst = target_pin.rsplit('/', 1)[0]
            near = cells[inst][1:]
            flop = min((distance(spares[n][1], near), n) for n in sorted(free) if spares[n][0] == 'flop')[1]
            free.discard(flop)
            clone_flops[port] = flop
    for kind, port, target, *options in bindings:
        if kind == 'register':
            near = cells[target][1:]
            candidates = sorted((distance(spares[n][1], near), n) for n in free if spares[n][0] == 'flop')
            chosen = candidates[0][1]
            free.discard(chosen)
            register_flops[port] = chosen

    # a delta port is an existing net (input), a new net onto a taken-over pin (output), or a spare flop's pins
    port_net = {}
    clones = {}
    sites = {}
    anchors = {}
    takeovers = []
    for kind, port, target, *options in bindings:
        if kind == 'site':
            sites[port] = cells[target][1:]
    for kind, port, target, *options in bindings:
        if kind == 'net':
            # the strongest copy of the net through the base's buffers
            inst, pin = target.rsplit('/', 1)
            copies = [n for n, _ in copies_of(net_of[(inst, pin)])]
            net = max(copies, key=lambda n: (strength(n), -copies.index(n)))
            port_net[port] = net
            anchors[net] = [place_of(*drivers[net])]
        elif kind == 'port':
            # The sign-off wants a buffer between a port and logic, so the change reads the port's
            # input buffer, the strongest where there are several.
            copies = [n for n, _ in copies_of(net_of[('PIN', target)])][1:]
            if not copies:
                sys.exit(f'plan: port {target} has no input buffer')
            site = sites[options[0]] if options else None
            net = max(copies, key=lambda n: (strength(n), -min(distance(place_of(i, p), site) for i, p in nets[n])
                                             if site else 0, n))
            port_net[port] = net
            anchors[net] = [place_of(*drivers[net])]
        elif kind == 'tree':
            # the copy of a buffered net whose driver lies nearest the change's flops, inverted if asked
            inst, pin = target.rsplit('/', 1)
            copies = copies_of(net_of[(inst, pin)], through_inverters=True)
            wanted = 'inverted' in options
            target_place = spares[register_flops[next(iter(register_flops))]][1]
            net = min((n for n, inverted in copies if inverted == wanted),
                      key=lambda n: distance(place_of(*drivers[n]), target_place))
            port_net[port] = net
            anchors[net] = [place_of(*drivers[net])]
        elif kind == 'base_d':
            inst, pin = pin_of(target)
            net = net_of[(inst, pin)]
            port_net[port] = net
            anchors[net] = [place_of(*drivers[net])]
        elif kind == 'drive':
            inst, pin = pin_of(target)
            net = 'a1_' + re.sub(r'[\[\]]', '_', port).strip('_')
            port_net[port] = net
            anchors[net] = [place_of(inst, pin)]
            takeovers.append((inst, pin, net))
        elif kind == 'register':
            flop = register_flops[port]
            if not flop:
                sys.exit(f'plan: no flop for {port}')
            net = [n for (i, p), n in net_of.items() if i == flop and p == 'QN'][0]
            port_net[port] = net
            anchors[net] = [spares[flop][1]]
        elif kind == 'site':
            pass
        elif kind == 'link':
            net = 'a1_' + re.sub(r'[\[\]]', '_', port).strip('_')
            port_net[port] = net
        elif kind == 'clone':
            # a spare flop on the next state of a register of the base, so that the change reads a
            # copy that carries no load of the base
            inst, pin = pin_of(target)
            flop = clone_flops[port]
            clones[port] = flop
            net = [n for (i, p), n in net_of.items() if i == flop and p == 'QN'][0]
            port_net[port] = net
            anchors[net] = [spares[flop][1]]
            takeovers.append((flop, 'D', net_of[(inst, pin)]))
        elif kind == 'register_d':
            flop = register_flops[target]
            net = 'a1_' + re.sub(r'[\[\]]', '_', port).strip('_')
            port_net[port] = net
            anchors[net] = [spares[flop][1]]
            takeovers.append((flop, 'D', net))
        else:
            sys.exit(f'plan: unknown binding kind {kind}')
    missing = [p for p in ports if p not in port_net]
    if missing:
        sys.exit(f'plan: change ports without binding: {missing}')

    register_nets = set(port_net[port] for port in list(register_flops) + list(clones))

    # nets of the change
    def change_net(name):
        return port_net.get(name, 'a1_' + name.strip('_'))

    gate_nets = {}
    for gate, (master, connections) in gates.items():
        gate_nets[gate] = {pin: change_net(net) for pin, net in connections.items()}
    members = {}
    for gate, connections in gate_nets.items():
        for pin, net in connections.items():
            members.setdefault(net, []).append(gate)

    # Cells are placed from the taken-over pins backwards, each near the loads of its output, so that
    # the long nets of the change are its inputs, and those get buffers.
    sinks = {}
    fixed_sinks = {}
    for inst, pin, net in takeovers:
        fixed_sinks.setdefault(net, []).append(spares[inst][1] if inst in spares else cells[inst][1:])
    for gate, connections in gate_nets.items():
        out = connections['Y']
        sinks[gate] = [g for g in members[out] if g != gate]
    level = {}

    def depth(gate):
        if gate not in level:
            level[gate] = 1 + max([depth(g) for g in sinks[gate]], default=0)
        return level[gate]

    assigned = {}
    form = {}
    for gate in sorted(gates, key=lambda g: (depth(g), len(FORMS[gates[g][0]]), g)):
        connections = gate_nets[gate]
        loads = fixed_sinks.get(connections['Y'], []) + [spares[assigned[g]][1] for g in sinks[gate]]
        goal = (sum(p[0] for p in loads) / len(loads), sum(p[1] for p in loads) / len(loads))
        forms = FORMS[gates[gate][0]]
        site = sites[part_of[gate]]
        reach = args.site_reach
        while True:
            choices = [(distance(spares[n][1], goal) + cost, n, index)
                       for n in sorted(free) if distance(spares[n][1], site) <= reach
                       for index, (kind, _, _, cost) in enumerate(forms) if spares[n][0] == kind]
            if choices:
                break
            reach += 5.0
        best = min(choices)
        assigned[gate] = best[1]
        form[gate] = forms[best[2]]
        free.discard(best[1])

    # then each cell moves to a free spare, or swaps with a cell of its type, while that shortens its
    # nets, a net over the reach costing three times its excess
    existing_pins = {}

    def pins_of_base(net):
        if net not in existing_pins:
            existing_pins[net] = [place_of(inst, pin) for inst, pin in nets.get(net, [])]
        return existing_pins[net]

    def net_cost(net):
        points = list(fixed_sinks.get(net, []))
        points += [spares[assigned[g]][1] for g in members.get(net, [])]
        if net in nets and net not in register_nets:
            spread = max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)
            if drivers[net][0] == 'PIN':
                # a port's net, driven from outside the block, takes loads within the port reach
                base = pins_of_base(net)
                cost = spread
                for point in points:
                    reach = min(distance(point, q) for q in base)
                    cost += reach + 3.0 * max(0.0, reach - args.port_reach)
                return cost
            if strength(net) >= 2.0:
                # a strong net of the base reaches its new loads through buffers where needed
                return spread + 3.0 * max(0.0, spread - args.reach)
            # a weak one takes a few near loads as they are
            base = pins_of_base(net)
            cost = spread
            for point in points:
                reach = min(distance(point, q) for q in base)
                cost += reach + 3.0 * max(0.0, reach - args.tap_reach)
            return cost
        points += list(anchors.get(net, [])[:1])
        if len(points) < 2:
            return 0.0
        span = max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)
        return span + 3.0 * max(0.0, span - args.reach)

    def gate_cost(gate):
        return sum(net_cost(n) for n in set(gate_nets[gate].values())) + form[gate][3]

    for _ in range(20):
        moved = 0
        for gate in sorted(gates):
            here = spares[assigned[gate]][1]
            forms = FORMS[gates[gate][0]]
            before = gate_cost(gate)
            best = (before, None, None)
            for spare in sorted(free):
                if distance(spares[spare][1], sites[part_of[gate]]) > args.site_reach:
                    continue
                for candidate in forms:
                    if candidate[0] != spares[spare][0]:
                        continue
                    old = (assigned[gate], form[gate])
                    assigned[gate], form[gate] = spare, candidate
                    cost = gate_cost(gate)
                    assigned[gate], form[gate] = old
                    if cost < best[0] - 0.01:
                        best = (cost, spare, candidate)
            if best[1] is not None:
                free.add(assigned[gate])
                free.discard(best[1])
                assigned[gate], form[gate] = best[1], best[2]
                moved += 1
                continue
            for other in sorted(gates):
                if other == gate or gates[other][0] != gates[gate][0]:
                    continue
                if distance(spares[assigned[other]][1], here) > 60:
                    continue
                before_pair = gate_cost(gate) + gate_cost(other)
                assigned[gate], assigned[other] = assigned[other], assigned[gate]
                form[gate], form[other] = form[other], form[gate]
                if gate_cost(gate) + gate_cost(other) < before_pair - 0.01:
                    moved += 1
                    break
                assigned[gate], assigned[other] = assigned[other], assigned[gate]
                form[gate], form[other] = form[other], form[gate]
        if not moved:
            break

    # pins of every net: (instance, pin, place, drives)
    pin_list = {}
    for gate, connections in gate_nets.items():
        spare = assigned[gate]
        place = spares[spare][1]
        kind, pins_of, constants, _ = form[gate]
        for pin, net in connections.items():
            drives = pin == 'Y'
            for spare_pin in ([pin] if pins_of is SAME or drives else pins_of[pin]):
                pin_list.setdefault(net, []).append((spare, spare_pin, place, drives))
        for spare_pin, level in constants.items():
            tie = f'spare_g{spares[spare][2]:02d}_{level}'
            pin_list.setdefault(tie, []).append((spare, spare_pin, place, False))
    for inst, pin, net in takeovers:
        place = spares[inst][1] if inst in spares else cells[inst][1:]
        pin_list.setdefault(net, []).append((inst, pin, place, False))

    # A net of the base with a weak driver takes its new loads through a spare drive-4 buffer at its
    # nearest pin. A net longer than its driver can carry gets spare drive-4 buffers on its far loads.
    buffers = []

    def load(source, loads):
        """Estimated load (fF) of a net: its half perimeter of wire and its pins."""
        points = [source] + [p[2] for p in loads]
        span = max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)
        return args.wire_cap * span + args.pin_cap * len(loads)

    def nearest_buffer(point):
        away, spare = min((distance(spares[n][1], point), n) for n in sorted(free) if spares[n][0] == 'buf')
        if away > args.buffer_search:
            sys.exit(f'plan: no free spare buffer within {args.buffer_search} um of {point}, nearest {spare}')
        free.discard(spare)
        return spare

    def nearest_inverter(point):
        # an inverter proper, since a NAND or NOR with its inputs joined loads the net twice
        cost = {'inv': 0.0, 'nand': 10.0, 'nor': 10.0}
        away, spare = min((distance(spares[n][1], point) + cost[spares[n][0]], n)
                          for n in sorted(free) if spares[n][0] in cost)
        if away > args.buffer_search:
            sys.exit(f'plan: no free spare inverter within {args.buffer_search} um of {point}')
        free.discard(spare)
        return spare

    def pair_far(point):
        # the weak driver carries the wire to the first inverter, so on a listed net a nearer buffer
        # wins when the free inverters lie beyond the tap reach
        inverters = [distance(spares[n][1], point) for n in free if spares[n][0] in ('inv', 'nand', 'nor')]
        buffers = [distance(spares[n][1], point) for n in free if spares[n][0] == 'buf']
        if not inverters:
            return True
        return min(inverters) > args.tap_reach and buffers and min(buffers) < min(inverters)

    def inputs_of(spare):
        # an XOR inverts with its B input tied high
        if spares[spare][0] == 'xor':
            tie = f'spare_g{spares[spare][2]:02d}_high'
            pin_list.setdefault(tie, []).append((spare, 'B', spares[spare][1], False))
            return ['A']
        return ['A'] if spares[spare][0] == 'inv' else ['A', 'B']

    made = {}

    def stem(net):
        name = net if net.startswith('a1_') else 'a1_' + re.sub(r'\W', '_', net).strip('_')
        return re.sub(r'_b\d+$', '', name)

    def buffer_net(net):
        name = stem(net)
        made[name] = made.get(name, 0) + 1
        return f'{name}_b{made[name]}'

    forced = set()
    if args.force:
        forced = set(line.split('#')[0].strip() for line in open(args.force)) - {''}
    # a listed copy that a pair of inverters drove sends its whole net's far loads through buffers
    forced_stems = {stem(net) for net in forced}
    # listed nets come first, so that they take the buffers nearest to them
    work = sorted((n for n in pin_list if not re.match(r'spare_g\d+_(high|low)$', n)),
                  key=lambda n: (n not in forced, n not in register_nets, n not in nets, n))
    while work:
        net = work.pop(0)
        loads = [p for p in pin_list[net] if not p[3]]
        driver = [p for p in pin_list[net] if p[3]]
        if not loads:
            continue
        if driver or net in register_nets:
            # the change's own flops drive their nets as a drive-1 gate does
            source = driver[0][2] if driver else anchors[net][0]
            is_buffer = bool(driver) and spares[driver[0][0]][0] == 'buf'
            if not is_buffer and (load(source, loads) > args.gate_load or net in forced):
                # a drive-1 gate over its load hands the net to a buffer beside it
                spare = nearest_buffer(source)
                out = buffer_net(net)
                pin_list[out] = [(spare, 'Y', spares[spare][1], True)] + loads
                pin_list[net] = [p for p in pin_list[net] if p[3]] + [(spare, 'A', spares[spare][1], False)]
                buffers.append((spare, net))
                work.append(out)
                continue
            reach = args.buffer_reach if is_buffer and net not in forced else args.reach
            far = [p for p in loads if distance(p[2], source) > reach]
        else:
            base = pins_of_base(net)
            reaches = [min(distance(p[2], q) for q in base) for p in loads]
            if strength(net) < 2.0 and (len(loads) > args.tap_loads or max(reaches) > args.tap_reach
                                        or net in forced):
                # a weak driver of the base takes its new loads through a buffer at its nearest pin
                centre = (sum(p[2][0] for p in loads) / len(loads), sum(p[2][1] for p in loads) / len(loads))
                tap = min(base, key=lambda q: distance(q, centre))
                if load(tap, loads) <= args.gate_load and not (stem(net) in forced_stems and pair_far(tap)):
                    # loads near the tap take two spare inverters, which leaves the drive-4 buffers
                    # for long nets
                    first = nearest_inverter(tap)
                    second = nearest_inverter(spares[first][1])
                    middle = buffer_net(net)
                    out = buffer_net(net)
                    pin_list[net] = [(first, pin, spares[first][1], False) for pin in inputs_of(first)]
                    pin_list[middle] = [(first, 'Y', spares[first][1], True)] + \
                        [(second, pin, spares[second][1], False) for pin in inputs_of(second)]
                    pin_list[out] = [(second, 'Y', spares[second][1], True)] + loads
                    buffers.append((first, net))
                    buffers.append((second, net))
                    work.append(out)
                    continue
                spare = nearest_buffer(tap)
                out = buffer_net(net)
                pin_list[out] = [(spare, 'Y', spares[spare][1], True)] + loads
                pin_list[net] = [(spare, 'A', spares[spare][1], False)]
                buffers.append((spare, net))
                work.append(out)
                continue
            # the driver outside the block carries the port reach, a strong cell of the base that of a gate
            reach = args.port_reach if drivers[net][0] == 'PIN' else args.reach
            far = [p for p in loads if min(distance(p[2], q) for q in base) > reach]
            if far:
                source = min(base, key=lambda q: distance(q, far[0][2]))
        while far:
            farthest = max(far, key=lambda p: distance(p[2], source))
            cluster = [p for p in far if distance(p[2], farthest[2]) <= args.reach]
            far = [p for p in far if p not in cluster]
            target = (sum(p[2][0] for p in cluster) / len(cluster), sum(p[2][1] for p in cluster) / len(cluster))
            outside = not driver and drivers[net][0] == 'PIN'
            if distance(source, target) <= args.reach + 10 and len(cluster) <= 3 and not outside \
                    and stem(net) not in forced_stems:
                # a few loads just past the reach take two spare inverters at the source
                for p in cluster:
                    pin_list[net].remove(p)
                first = nearest_inverter(source)
                second = nearest_inverter(spares[first][1])
                middle = buffer_net(net)
                out = buffer_net(net)
                pin_list[net] += [(first, pin, spares[first][1], False) for pin in inputs_of(first)]
                pin_list[middle] = [(first, 'Y', spares[first][1], True)] + \
                    [(second, pin, spares[second][1], False) for pin in inputs_of(second)]
                pin_list[out] = [(second, 'Y', spares[second][1], True)] + cluster
                buffers.append((first, net))
                buffers.append((second, net))
                continue
            # a gate's far loads start with a buffer at the gate, a buffer's at the reach
            strong = bool(driver) and spares[driver[0][0]][0] == 'buf'
            hops = math.ceil(distance(source, target) / args.buffer_reach) - (1 if strong else 0)
            hops = max(1, hops)
            previous = net
            for p in cluster:
                pin_list[net].remove(p)
            for hop in range(hops):
                share = (hop + 1) / (hops + 1) if strong else hop / hops
                point = (source[0] + (target[0] - source[0]) * share, source[1] + (target[1] - source[1]) * share)
                spare = nearest_buffer(point)
                out = buffer_net(net)
                pin_list[previous].append((spare, 'A', spares[spare][1], False))
                pin_list[out] = [(spare, 'Y', spares[spare][1], True)]
                buffers.append((spare, net))
                previous = out
            pin_list[previous] += cluster

    # the reconnection: a net of the base only gains pins, a new one is created
    existing = set(nets)
    lines = []
    for net in sorted(pin_list):
        if net not in existing:
            lines.append(f'new_net {{{net}}}')
        for inst, pin, _, _ in pin_list[net]:
            lines.append(f'connect {{{written.get(inst, inst)}}} {pin} {{{written.get(net, net)}}}')
    with open(args.tcl, 'w') as file:
        file.write('\n'.join(lines) + '\n')

    # run record
    def length(net):
        points = [p[2] for p in pin_list[net]] + ([] if any(p[3] for p in pin_list[net]) else anchors.get(net, [])[:1])
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys))

    with open(args.report, 'w') as report:
        report.write('# spare\tmaster_kind\tx_um\ty_um\tcell_of_change\toutput_net\tnet_span_um\n')
        for gate in sorted(assigned, key=lambda g: assigned[g]):
            spare = assigned[gate]
            out = gate_nets[gate].get('Y')
            report.write(f'{spare}\t{spares[spare][0]}\t{spares[spare][1][0]:.2f}\t{spares[spare][1][1]:.2f}\t'
                         f'{gates[gate][0]}\t{out}\t{length(out):.1f}\n')
        for spare, net in buffers:
            out = [n for n, p in pin_list.items() if any(q[0] == spare and q[1] == 'Y' for q in p)][0]
            report.write(f'{spare}\t{spares[spare][0]}\t{spares[spare][1][0]:.2f}\t{spares[spare][1][1]:.2f}\t'
                         f'buffer of {net}\t{out}\t{length(out):.1f}\n')
        for port, flop in list(register_flops.items()) + [(f'copy of {p}', f) for p, f in clones.items()]:
            out = [n for (i, q), n in net_of.items() if i == flop and q == 'QN'][0]
            report.write(f'{flop}\tflop\t{spares[flop][1][0]:.2f}\t{spares[flop][1][1]:.2f}\t'
                         f'register {port}\t{out}\t{length(out):.1f}\n')
        report.write(f'# nets\t{len(pin_list)}\tnew\t{sum(1 for n in pin_list if n not in existing)}\n')
        longest = max(pin_list, key=length)
        report.write(f'# longest\t{longest}\t{length(longest):.1f}\n')
    print(f'plan: {len(assigned)} cells of the change, {len(buffers)} buffers and {len(register_flops)} flops on spares,'
          f' {len(pin_list)} nets ({sum(1 for n in pin_list if n not in existing)} new)')


if __name__ == '__main__':
    main()
