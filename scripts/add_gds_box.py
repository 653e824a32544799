#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS file with one box, and a label if asked, added to its top cell.")
    parser.add_argument("gds")
    parser.add_argument("copy")
    parser.add_argument("--top", default="cid_matcher")
    parser.add_argument("--layer", required=True, help="layer/datatype, such as 30/0")
    parser.add_argument("--box", required=True, nargs=4, type=float, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"), help="in um")
    parser.add_argument("--label", nargs=2, metavar=("LAYER", "TEXT"), help="a label at the centre of the box")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL no cell {arguments.top} in {arguments.gds}")
        return 1
    box = db.DBox(*arguments.box)
    layer, datatype = (int(value) for value in arguments.layer.split("/"))
    top.shapes(layout.layer(layer, datatype)).insert(box)
    added = f"a box on {arguments.layer} at {' '.join(f'{value:g}' for value in arguments.box)}"
    if arguments.label:
        label_layer, label_datatype = (int(value) for value in arguments.label[0].split("/"))
        top.shapes(layout.layer(label_layer, label_datatype)).insert(db.DText(arguments.label[1], db.DTrans(box.center() - db.DPoint())))
        added += f" and the label {arguments.label[1]} on {arguments.label[0]}"
    layout.write(arguments.copy)
    print(f"wrote {arguments.copy} with {added}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
