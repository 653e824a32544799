#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


def read_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        # the kit's names begin with the layer and datatype again, as in "19 / 0 M1 drawing"
        name = re.sub(r"^\s*\d+\s*/\s*\d+", "", entry.findtext("name") or "").split()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), "_".join(name))
    if not names:
        raise ValueError(f"no named layers in {path}")
    return names


def read_top(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"no cell {top_name} in {path}")
    return layout, top


def labels(top, layer):
    texts = db.Texts(top.begin_shapes_rec(layer))
    return Counter((text.string, text.x, text.y) for text in texts.each())


def compare_layer(base, revision, info, threads, tile_um):
    base_layout, base_top = base
    revision_layout, revision_top = revision
    base_layer = base_layout.layer(info)
    revision_layer = revision_layout.layer(info)

    # the XOR runs in tiles, each clipped to its own tile, so the pieces add up to the whole
    difference = db.Region()
    processor = db.TilingProcessor()
    processor.dbu = base_layout.dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.input("base", base_top.begin_shapes_rec(base_layer))
    processor.input("revision", revision_top.begin_shapes_rec(revision_layer))
    processor.output("difference", difference)
    processor.queue("_output(difference, base ^ revision)")
    processor.execute(f"xor {info.layer}/{info.datatype}")

    base_labels = labels(base_top, base_layer)
    revision_labels = labels(revision_top, revision_layer)
    moved_labels = (base_labels - revision_labels) + (revision_labels - base_labels)
    box = difference.bbox()
    for _, x, y in moved_labels:
        box += db.Point(x, y)
    dbu = base_layout.dbu
    return difference.area() * dbu * dbu, sum(moved_labels.values()), box.to_dtype(dbu)


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer by the XOR of their flattened top cells.")
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--top", default="cid_matcher")
    parser.add_argument("--layer-names", help="KLayout layer properties file (.lyp) that names the layers")
    parser.add_argument("--may-change", help="regular expression of the layer names that may differ; any other change fails")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    def finish(status):
        if arguments.report:
            with open(arguments.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return status

    try:
        names = read_layer_names(arguments.layer_names) if arguments.layer_names else {}
        base = read_top(arguments.base, arguments.top)
        revision = read_top(arguments.revision, arguments.top)
        if revision[0].dbu != base[0].dbu:
            raise ValueError(f"database units differ, {base[0].dbu:g} um and {revision[0].dbu:g} um")
    except Exception as error:
        say(f"FAIL gds_layers: {error}")
        return finish(2)
    say(f"base {arguments.base} ({arguments.top}, dbu {base[0].dbu:g} um)")
    say(f"revision {arguments.revision} ({arguments.top}, dbu {revision[0].dbu:g} um)")
    say(f"layer names from {arguments.layer_names}" if names else "layer names not read")

    # layers of both files, by number and datatype, whatever their names in either
    pairs = sorted({(info.layer, info.datatype) for layout, _ in (base, revision) for info in layout.layer_infos()})
    say("layer datatype name verdict area_um2 labels bbox_um")
    changed = []
    for pair in pairs:
        name = names.get(pair, "-")
        try:
            area, moved_labels, box = compare_layer(base, revision, db.LayerInfo(*pair), arguments.threads, arguments.tile)
        except Exception as error:
            say(f"FAIL gds_layers: layer {pair[0]}/{pair[1]} not compared: {error}")
            return finish(2)
        verdict = "changed" if area > 0 or moved_labels else "same"
        where = f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}" if verdict == "changed" else "-"
        say(f"{pair[0]} {pair[1]} {name} {verdict} {area:.4f} {moved_labels} {where}")
        if verdict == "changed":
            changed.append(name if name != "-" else f"{pair[0]}/{pair[1]}")

    allowed = re.compile(arguments.may_change) if arguments.may_change else None
    outside = [name for name in changed if allowed and not allowed.search(name)]
    if outside:
        say(f"FAIL gds_layers: {len(pairs)} layers compared, {len(changed)} changed, {len(outside)} of them outside"
            f" '{arguments.may_change}': {' '.join(outside)}")
        return finish(1)
    scope = f", all within '{arguments.may_change}'" if allowed and changed else ""
    say(f"PASS gds_layers: {len(pairs)} layers compared, {len(changed)} changed{scope}"
        + (f": {' '.join(changed)}" if changed else ""))
    return finish(0)


if __name__ == "__main__":
    sys.exit(main())
