import argparse
import math
import re
import sys

import klayout.lay as lay

SPARE_NAME = re.compile(r"^(spare_g\d+)_[a-z]+\d+$")
USED_NAME = re.compile(r"^u_control\.u_csr\.used\[\d+\]")
GROUP_FILL = 0xFFFFFFFF
GROUP_EDGE = 0xFF000000
REACH_LINE = 0xFFFFE000


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    die = None
    components = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    components.append((name, match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
    if units is None or die is None or not components:
        raise ValueError(f"{path}: no UNITS, DIEAREA or placed COMPONENTS")
    return die, components


def read_setting(path, key):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"\s*(?:export\s+)?{key}\s*[:?]?=\s*(\S+)", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"{path}: no {key}")


def main():
    parser = argparse.ArgumentParser(description="Mark the spare cell groups on a layout picture.")
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel of the picture")
    parser.add_argument("--settings", required=True, help="the grade's settings, for SPARE_USED_REACH")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, components = read_def(arguments.def_file)
    reach = read_setting(arguments.settings, "SPARE_USED_REACH")
    image = lay.PixelBuffer.read_png(arguments.picture)
    width = image.width()
    height = image.height()

    # The viewer centres the die in the picture with an even margin on every side.
    resolution = arguments.resolution
    margin_x = (width - (die[2] - die[0]) / resolution) / 2.0
    margin_y = (height - (die[3] - die[1]) / resolution) / 2.0
    if margin_x < 0 or abs(margin_x - margin_y) > 1.0:
        print(f"ERROR picture of {width} x {height} pixels does not fit the die at {resolution} um a pixel")
        return 1

    def pixel(x, y):
        return margin_x + (x - die[0]) / resolution, margin_y + (die[3] - y) / resolution

    def paint(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            image.set_pixel(x, y, colour)

    # group outlines from their cells
    groups = {}
    used = []
    for name, master, x, y in components:
        match = SPARE_NAME.match(name)
        if match:
            if master not in sizes:
                print(f"ERROR no LEF size for {master}")
                return 1
            cell_width, cell_height = sizes[master]
            box = groups.setdefault(match.group(1), [x, y, x + cell_width, y + cell_height])
            box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + cell_width), max(box[3], y + cell_height)]
        elif USED_NAME.match(name) and master.startswith("SDF"):
            cell_width, cell_height = sizes[master]
            used.append((x + cell_width / 2.0, y + cell_height / 2.0))
    if not groups or not used:
        print(f"ERROR {len(groups)} spare groups and {len(used)} used flops in {arguments.def_file}")
        return 1

    # the reach around the used register
    centre_x, centre_y = pixel(sum(x for x, _ in used) / len(used), sum(y for _, y in used) / len(used))
    radius = reach / resolution
    steps = int(2 * math.pi * radius * 2)
    for step in range(steps):
        angle = 2 * math.pi * step / steps
        paint(int(centre_x + radius * math.cos(angle)), int(centre_y + radius * math.sin(angle)), REACH_LINE)

    # Each group is drawn at least 5 pixels wide, so that it stays visible in a small picture.
    for x0, y0, x1, y1 in groups.values():
        left, top = pixel(x0, y1)
        right, bottom = pixel(x1, y0)
        middle_x = (left + right) / 2.0
        middle_y = (top + bottom) / 2.0
        half_x = max((right - left) / 2.0, 2.5)
        half_y = max((bottom - top) / 2.0, 2.5)
        left, right = int(middle_x - half_x), int(middle_x + half_x)
        top, bottom = int(middle_y - half_y), int(middle_y + half_y)
        for px in range(left - 1, right + 2):
            for py in range(top - 1, bottom + 2):
                edge = px in (left - 1, right + 1) or py in (top - 1, bottom + 1)
                paint(px, py, GROUP_EDGE if edge else GROUP_FILL)

    image.write_png(arguments.output)
    print(f"marked {len(groups)} spare groups and the {reach:g} um reach around {len(used)} used flops on {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
