#!/usr/bin/env python3
import argparse
import gzip
import math
import os
import re
import sys

ASPECT_TARGET = 5.0
ASPECT_TOLERANCE = 0.05
UTILIZATION_TARGET_PCT = 50.0
LOGIC_REGION_MAX_PCT = 70.0
BAND_HEIGHT_UM = 91.0
SPINE_EXTENSION_UM = 25.0
MACRO_COUNT = 8
SIGNAL_TOP_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
MAX_CHAIN_FLOPS = 500
SPARE_USED_REACH_UM = 25.0
SPARE_USED_FLOPS = 10
SPARE_GROUP_FLOPS = 2
SPARE_NAME = re.compile(r"^(spare_g\d+)_([a-z]+)\d+$")
USED_NAME = re.compile(r"^u_control\.u_csr\.used\[\d+\]")

PIN_SIDES = [
    (re.compile(r"^(hdr_|clk$|rst_n$)"), "W"),
    (re.compile(r"^res_"), "E"),
    (re.compile(r"^(lrn_|lrsp_)"), "N"),
    (re.compile(r"^(ahb_|hclk$|hresetn$|scan_|test_mode$)"), "S"),
]


class InputError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open_text(path) as handle:
            macro = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    if not sizes:
        raise InputError("no cell sizes read from the LEF files")
    return sizes


def read_lef_pin_span(paths, macro):
    """Lowest and highest x of the signal pin shapes of one macro, in its own frame."""
    span = None
    for path in paths:
        with open_text(path) as handle:
            inside = False
            pin = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    inside = words[1] == macro
                elif inside and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif inside and pin and len(words) >= 5 and words[0] == "RECT" and pin not in ("VDD", "VSS"):
                    x0, x1 = float(words[1]), float(words[3])
                    span = (x0, x1) if span is None else (min(span[0], x0), max(span[1], x1))
                elif inside and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    inside = False
    if span is None:
        raise InputError(f"no signal pin shapes of {macro} in the LEF files")
    return span


def read_def(path):
    design = {"units": None, "die": None, "components": [], "pins": []}
    with open_text(path) as handle:
        text = handle.read()

    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not match:
        raise InputError("DEF has no UNITS line")
    units = float(match.group(1))
    design["units"] = units

    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise InputError("DEF has no DIEAREA")
    design["die"] = tuple(int(value) / units for value in match.groups())

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise InputError("DEF has no ROW lines")
    row_boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        x0 = int(x) / units
        y0 = int(y) / units
        width = int(count_x) * int(step_x) / units
        row_boxes.append((x0, y0, x0 + width))
    design["rows"] = row_boxes

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError("DEF has no COMPONENTS section")
    for entry in section.group(2).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name = words[1]
        master = words[2]
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if placed:
            location = (int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4), placed.group(1))
        else:
            location = None
        design["components"].append((name.replace("\\", ""), master, location))

    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise InputError("DEF has no PINS section")
    for entry in section.group(2).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        placed = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layers = sorted(set(re.findall(r"LAYER\s+(\S+)", entry)))
        shapes = re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"USE\s+(\S+)", entry)
        design["pins"].append({
            "name": name,
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
            "layers": layers,
            "shapes": shapes,
            "use": use.group(1) if use else "SIGNAL",
        })
    return design


def read_settings(paths):
    settings = {}
    for path in paths:
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, good, figure):
        state = "PASS" if good else "FAIL"
        if good:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{state} {name}: {figure}")


def bank_number(name):
    match = re.search(r"bank\D*(\d+)", name)
    if not match:
        return None
    return int(match.group(1))


def centre(sizes, master, location):
    width, height = sizes[master]
    return location[0] + width / 2.0, location[1] + height / 2.0


def check_spares(report, design, sizes, spares, spare_area, cell_area, spare_settings, arguments):
    reach = arguments.spare_reach
    wanted = arguments.spare_flops
    if "SPARE_USED_REACH" in spare_settings or "SPARE_USED_FLOPS" in spare_settings:
        set_reach = spare_settings.get("SPARE_USED_REACH")
        set_flops = spare_settings.get("SPARE_USED_FLOPS")
        report.item("spare_settings", set_reach is not None and set_flops is not None
                    and float(set_reach) <= SPARE_USED_REACH_UM and int(set_flops) >= SPARE_USED_FLOPS,
                    f"SPARE_USED_REACH {set_reach}, SPARE_USED_FLOPS {set_flops}"
                    f" (at most {SPARE_USED_REACH_UM:g} um, at least {SPARE_USED_FLOPS})")

    cells = sum(len(group) for group in spares.values())
    short = sorted(name for name, group in spares.items() if sum(kind == "flop" for kind, _, _ in group) < SPARE_GROUP_FLOPS)
    unplaced = sum(location is None for group in spares.values() for _, _, location in group)
    clk_flops = [(master, location) for group in spares.values() for kind, master, location in group if kind == "flop"]
    hclk_flops = sum(kind == "hflop" for group in spares.values() for kind, _, _ in group)
    report.item("spare_groups", bool(spares) and not short and unplaced == 0,
                f"{len(spares)} groups, {cells} cells, {spare_area:.1f} um2 ({100.0 * spare_area / cell_area:.1f}% of the"
                f" standard-cell area), {len(clk_flops)} clk and {hclk_flops} hclk flops, {unplaced} unplaced"
                + (f", {len(short)} groups with fewer than {SPARE_GROUP_FLOPS} clk flops ({short[0]})" if short else ""))

    # distances from cell centres to the centre of the used register
    used = [centre(sizes, master, location) for name, master, location in design["components"]
            if USED_NAME.match(name) and master.startswith("SDF") and location is not None]
    if not used or not clk_flops:
        report.item("spare_flops_near_used", False,
                    f"{len(used)} placed flops of u_control.u_csr.used, {len(clk_flops)} spare clk flops")
        return
    used_x = sum(x for x, _ in used) / len(used)
    used_y = sum(y for _, y in used) / len(used)
    flops = [centre(sizes, master, location) for master, location in clk_flops if location is not None]
    near = sum(math.hypot(x - used_x, y - used_y) <= reach for x, y in flops)
    near_any = sum(min(math.hypot(x - ux, y - uy) for ux, uy in used) <= reach for x, y in flops)
    report.item("spare_flops_near_used", near >= wanted,
                f"{near} spare clk flops within {reach:g} um of the centre of the {len(used)} used flops at"
                f" ({used_x:.1f}, {used_y:.1f}), at least {wanted} ({near_any} within {reach:g} um of the nearest used flop)")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--chains", help="file of scan chains, one line per chain: clock and flop names")
    parser.add_argument("--slot", help="DEF of the released design whose outline, SRAM places and pins this one keeps")
    parser.add_argument("--start", help="floorplan DEF with the synthesized cells, for the starting utilization")
    parser.add_argument("--start-max-pct", type=float, default=52.0)
    parser.add_argument("--spare-reach", type=float, default=SPARE_USED_REACH_UM,
                        help="um from the centre of the used register within which spare clk flops are counted")
    parser.add_argument("--spare-flops", type=int, default=SPARE_USED_FLOPS,
                        help="spare clk flops wanted within that reach")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_file)
        sizes = read_lef_sizes(arguments.lef)
        settings = read_settings(arguments.settings)
        slot = read_def(arguments.slot) if arguments.slot else None
        start = read_def(arguments.start) if arguments.start else None
        if "SRAM_MACRO" not in settings:
            raise InputError("SRAM_MACRO not found in the flow settings")
        macro_master = settings["SRAM_MACRO"]
        band_planned = float(settings.get("PLANNED_BAND_HEIGHT", BAND_HEIGHT_UM))
        pin_span = read_lef_pin_span(arguments.lef, macro_master)
    except (InputError, OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    report = Report()
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    rows = design["rows"]
    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[2] for row in rows)
    core_y0 = min(row[1] for row in rows)
    row_height = None
    for component in design["components"]:
        master = component[1]
        if master in sizes and sizes[master][1] < 1.0:
            row_height = sizes[master][1]
            break
    if row_height is None:
        print("ERROR no standard cell found to give the row height")
        return 2
    core_y1 = max(row[1] for row in rows) + row_height
    core_width = core_x1 - core_x0
    core_height = core_y1 - core_y0

    # outline
    aspect = core_height / core_width
    report.item("aspect_ratio", abs(aspect - ASPECT_TARGET) <= ASPECT_TARGET * ASPECT_TOLERANCE,
                f"core {core_width:.2f} x {core_height:.2f} um, height over width {aspect:.3f} (target {ASPECT_TARGET})")

    utilization_setting = settings.get("CORE_UTILIZATION")
    if slot:
        report.item("outline_source", "SLOT_DEF" in settings,
                    f"outline from the released slot (SLOT_DEF {settings.get('SLOT_DEF')}), not from CORE_UTILIZATION")
    elif utilization_setting is None:
        report.item("utilization_setting", False, "CORE_UTILIZATION not found in the flow settings")
    else:
        report.item("utilization_setting", float(utilization_setting) == UTILIZATION_TARGET_PCT,
                    f"CORE_UTILIZATION {utilization_setting} (target {UTILIZATION_TARGET_PCT:g})")

    # cell and macro area
    unknown = sorted({master for _, master, _ in design["components"] if master not in sizes})
    if unknown:
        print(f"ERROR masters without a LEF size: {' '.join(unknown[:8])}")
        return 2
    macro_area = 0.0
    cell_area = 0.0
    unplaced = 0
    for name, master, location in design["components"]:
        width, height = sizes[master]
        if location is None:
            unplaced += 1
        # a routed design has its free rows filled
        if master.startswith("FILLER"):
            continue
        if master == macro_master:
            macro_area += width * height
        else:
            cell_area += width * height
    report.item("placed", unplaced == 0, f"{unplaced} unplaced instances")
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    report.item("placed_utilization", utilization < 65.0,
                f"{utilization:.1f}% of the core (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")

    # spare cell groups, which the synthesized netlist of the floorplan does not have
    spares = {}
    for name, master, location in design["components"]:
        match = SPARE_NAME.match(name)
        if match:
            spares.setdefault(match.group(1), []).append((match.group(2), master, location))
    spare_area = sum(sizes[master][0] * sizes[master][1] for group in spares.values() for _, master, _ in group)
    spare_settings = {key: settings[key] for key in ("SPARE_USED_REACH", "SPARE_USED_FLOPS") if key in settings}
    if spares or spare_settings:
        check_spares(report, design, sizes, spares, spare_area, cell_area, spare_settings, arguments)

    # starting utilization of the synthesized cells, spares and SRAMs in the given outline
    if start:
        missing = sorted({master for _, master, _ in start["components"] if master not in sizes})
        if missing:
            print(f"ERROR masters without a LEF size in {arguments.start}: {' '.join(missing[:8])}")
            return 2
        start_area = sum(sizes[master][0] * sizes[master][1] for name, master, _ in start["components"]
                         if not master.startswith("TAPCELL") and not SPARE_NAME.match(name))
        start_pct = 100.0 * (start_area + spare_area) / (core_width * core_height)
        if spares:
            figure = (f"{start_pct:.1f}% of the core from synthesis and the spares ({start_area:.0f} + {spare_area:.1f} um2,"
                      f" at most {arguments.start_max_pct:g}%)")
        else:
            figure = f"{start_pct:.1f}% of the core from synthesis ({start_area:.0f} um2, at most {arguments.start_max_pct:g}%)"
        report.item("start_utilization", start_pct <= arguments.start_max_pct, figure)

    # the released slot: outline, SRAM places and orientations, every pin's shape, layer, place and order
    if slot:
        report.item("slot_outline", slot["die"] == design["die"],
                    f"die {design['die']}, released {slot['die']}")
        released = {name: location for name, master, location in slot["components"] if master == macro_master}
        placed = {name: location for name, master, location in design["components"] if master == macro_master}
        moved = sorted(name for name in released if placed.get(name) != released[name])
        report.item("slot_macros", len(released) == MACRO_COUNT and not moved and set(placed) == set(released),
                    f"{len(released)} SRAMs in the released slot, {len(moved)} placed otherwise" + (f" ({moved[0]}: {placed.get(moved[0])} against {released[moved[0]]})" if moved else ""))

        def signal_pins(pins):
            return {pin["name"]: (pin["x"], pin["y"], tuple(pin["shapes"])) for pin in pins if pin["use"] not in ("POWER", "GROUND")}

        released_pins = signal_pins(slot["pins"])
        placed_pins = signal_pins(design["pins"])
        changed = sorted(name for name in released_pins if placed_pins.get(name) != released_pins[name])
        extra = sorted(set(placed_pins) - set(released_pins))
        report.item("slot_pins", released_pins and not changed and not extra,
                    f"{len(released_pins)} signal pins in the released slot, {len(changed)} changed, {len(extra)} added"
                    + (f" ({changed[0]} at {placed_pins.get(changed[0], (None, None))[:2]}, released at {released_pins[changed[0]][:2]})" if changed else ""))

        def edge_order(pins):
            x0, y0, x1, y1 = slot["die"]
            edges = {}
            for name, (x, y, _) in pins.items():
                edge = "W" if x == x0 else "E" if x == x1 else "S" if y == y0 else "N" if y == y1 else "inside"
                edges.setdefault(edge, []).append((x if edge in ("N", "S", "inside") else y, name))
            return {edge: [name for _, name in sorted(names)] for edge, names in edges.items()}

        report.item("slot_pin_order", edge_order(placed_pins) == edge_order(released_pins),
                    "pins in the released order along each edge" if edge_order(placed_pins) == edge_order(released_pins)
                    else "pin order differs from the released slot on some edge")

    # macros
    macros = [component for component in design["components"] if component[1] == macro_master]
    report.item("macro_count", len(macros) == MACRO_COUNT, f"{len(macros)} instances of {macro_master}")
    macro_width, macro_height = sizes[macro_master]
    middle_y = (core_y0 + core_y1) / 2.0
    placed_macros = [location for _, _, location in macros if location is not None]
    below = [y + macro_height for _, y, _, _ in placed_macros if y + macro_height <= middle_y]
    above = [y for _, y, _, _ in placed_macros if y >= middle_y]
    if not below or not above:
        report.item("band", False, "no macros on both sides of the middle of the core")
        band_y0 = middle_y - band_planned / 2.0
        band_y1 = middle_y + band_planned / 2.0
    else:
        band_y0 = max(below)
        band_y1 = min(above)
        band_height = band_y1 - band_y0
        report.item("band", abs(band_height - band_planned) <= 0.1 * band_planned,
                    f"middle band {band_y0:.2f} to {band_y1:.2f} um, {band_height:.1f} um high (planned about {band_planned:g})")
    north = {"W": 0, "E": 0}
    south = {"W": 0, "E": 0}
    for name, master, location in macros:
        bank = bank_number(name)
        if location is None or bank is None:
            report.item(f"macro {name}", False, "unplaced or without a bank number in its name")
            continue
        x, y, orientation, status = location
        column = "W" if bank < 4 else "E"
        wanted = "FN" if column == "W" else "N"
        if column == "W":
            at_edge = abs(x - core_x0) < 1.0
        else:
            at_edge = abs(x + macro_width - core_x1) < 1.0
        outside_band = (y + macro_height <= middle_y) or (y >= middle_y)
        if y >= middle_y:
            north[column] += 1
        else:
            south[column] += 1
        report.item(f"macro {name}", orientation == wanted and at_edge and outside_band and status == "FIXED",
                    f"bank {bank} {orientation} {status} at ({x:.2f}, {y:.2f}), wanted {wanted} in the {column} column, outside the band")

        # signal pins on the edge that faces the spine
        if orientation in ("FN", "S"):
            pins_x0, pins_x1 = x + macro_width - pin_span[1], x + macro_width - pin_span[0]
        else:
            pins_x0, pins_x1 = x + pin_span[0], x + pin_span[1]
        inner_x = x + macro_width if column == "W" else x
        report.item(f"macro_pins {name}", abs(pins_x0 - inner_x) < 0.5 and abs(pins_x1 - inner_x) < 0.5,
                    f"signal pins from x {pins_x0:.3f} to {pins_x1:.3f} um, inner edge at {inner_x:.3f} um")
    report.item("macro_columns", north == {"W": 2, "E": 2} and south == {"W": 2, "E": 2},
                f"north {north}, south {south}")

    # logic region density: the band across the full width and the spine for 25 um beyond it
    spine_x0 = core_x0 + macro_width
    spine_x1 = core_x1 - macro_width
    region_boxes = [
        (core_x0, band_y0, core_x1, band_y1),
        (spine_x0, band_y1, spine_x1, band_y1 + SPINE_EXTENSION_UM),
        (spine_x0, band_y0 - SPINE_EXTENSION_UM, spine_x1, band_y0),
    ]
    region_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in region_boxes)
    region_cells = 0.0
    for name, master, location in design["components"]:
        if master == macro_master or master.startswith("FILLER") or location is None:
            continue
        width, height = sizes[master]
        center_x = location[0] + width / 2.0
        center_y = location[1] + height / 2.0
        for x0, y0, x1, y1 in region_boxes:
            if x0 <= center_x < x1 and y0 <= center_y < y1:
                region_cells += width * height
                break
    region_density = 100.0 * region_cells / region_area
    report.item("logic_region_density", region_density <= LOGIC_REGION_MAX_PCT,
                f"{region_density:.1f}% of {region_area:.0f} um2 (at most {LOGIC_REGION_MAX_PCT:g}%)")

    # pins by edge
    tolerance = 1.0
    misplaced = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            misplaced.append(f"{pin['name']} unplaced")
            continue
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        side = None
        for pattern, wanted in PIN_SIDES:
            if pattern.search(base):
                side = wanted
                break
        if side is None:
            misplaced.append(f"{pin['name']} has no planned edge")
            continue
        x = pin["x"]
        y = pin["y"]
        on_side = {
            "W": abs(x - die_x0) <= tolerance,
            "E": abs(x - die_x1) <= tolerance,
            "N": abs(y - die_y1) <= tolerance,
            "S": abs(y - die_y0) <= tolerance,
        }[side]
        if side in ("W", "E") and not (band_y0 <= y <= band_y1):
            on_side = False
        if not on_side:
            misplaced.append(f"{pin['name']} at ({x:.2f}, {y:.2f}), wanted edge {side}")
    signal_pins = sum(1 for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND"))
    report.item("pin_edges", not misplaced and signal_pins > 0,
                f"{signal_pins} signal pins, {len(misplaced)} off their edge" + (f" ({'; '.join(misplaced[:4])})" if misplaced else ""))

    supply_pins = [pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]
    wrong_supply = sorted({layer for pin in supply_pins for layer in pin["layers"] if layer not in SUPPLY_LAYERS})
    report.item("supply_pins", bool(supply_pins) and not wrong_supply,
                f"{len(supply_pins)} supply pins, shapes on {' '.join(sorted({layer for pin in supply_pins for layer in pin['layers']}))}"
                f" (only {'/'.join(SUPPLY_LAYERS)} wanted)")

    # routing layers
    top_layer = settings.get("MAX_ROUTING_LAYER")
    report.item("routing_layers", top_layer == SIGNAL_TOP_LAYER,
                f"MAX_ROUTING_LAYER {top_layer} (target {SIGNAL_TOP_LAYER})")

    # halos
    halo = settings.get("MACRO_HALO")
    report.item("macro_halo", halo is not None and all(float(value) > 0 for value in halo.split()),
                f"MACRO_HALO {halo}")

    # scan chains
    if arguments.chains:
        try:
            with open_text(arguments.chains) as handle:
                chains = [line.split() for line in handle if line.strip()]
        except InputError as error:
            print(f"ERROR {error}")
            return 2
        longest = max((len(chain) - 1 for chain in chains), default=0)
        report.item("scan_chains", bool(chains) and longest <= MAX_CHAIN_FLOPS,
                    f"{len(chains)} chains, longest {longest} flops (at most {MAX_CHAIN_FLOPS})")
        wanted_chains = settings.get("SCAN_CHAINS")
        report.item("scan_chain_count", wanted_chains is not None and len(chains) == int(wanted_chains),
                    f"{len(chains)} chains, SCAN_CHAINS {wanted_chains}")
        flops = [name for chain in chains for name in chain[1:]]
        repeated = len(flops) - len(set(flops))
        report.item("scan_flops_once", repeated == 0 and len(flops) > 0,
                    f"{len(flops)} flops on the chains, {repeated} on more than one")
        # the flow's pattern is a Tcl regular expression, whose end of word is \M
        first_stage = settings.get("SYNC_FIRST_STAGE")
        if first_stage is None:
            report.item("scan_synchronizers", False, "SYNC_FIRST_STAGE not found in the flow settings")
        else:
            pattern = re.compile(first_stage.replace("\\M", "\\b"))
            stages = [name for name in flops if pattern.search(name.replace("\\", ""))]
            report.item("scan_synchronizers", not stages,
                        f"{len(stages)} first synchronizer stages on the chains" + (f" ({stages[0]})" if stages else ""))
        clocks = [chain[0] for chain in chains if chain]
        report.item("scan_domains", clocks and clocks[-1] == "hclk" and clocks.count("hclk") == 1
                    and set(clocks) == {"clk", "hclk"},
                    f"chains by clock: {clocks.count('clk')} clk, {clocks.count('hclk')} hclk, last on {clocks[-1] if clocks else None}")

    print(f"{report.passed} targets met, {report.failed} missed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
