#!/usr/bin/env python3
"""Check that the timing views of a block keep the delays of their own corners.

A view written with several corners loaded can carry the slow corner's delays in the fast
view, which hides hold misses at the chip. Each delay arc (clock to output, clock tree path)
is read from the SS, TT and FF models of one views folder, and its first table entry, at the
smallest input transition and load, must fall from SS to TT to FF. The three models must
list the same arcs. Setup and hold constraints are not compared, since their sign and order
between corners follow the path, not the corner.

usage: check_view_corners.py VIEWS_DIR [NAME]     (NAME defaults to cid_matcher)
       check_view_corners.py --files SS.lib TT.lib FF.lib
"""
import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational",
               "max_clock_tree_path", "min_clock_tree_path"}
DELAY_TABLES = ("cell_rise", "cell_fall")


def blocks(text, keyword):
    """(argument, body) of each group 'keyword (arg) { ... }' at any depth, in order."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{")
    for match in pattern.finditer(text):
        depth, i = 1, match.end()
        while depth:
            if i >= len(text):
                raise ValueError(f"unbalanced braces after {keyword}({match.group(1)})")
            if text[i] == "{":
                depth += 1
            elif text[i] == "}":
                depth -= 1
            i += 1
        yield match.group(1).strip().strip('"'), text[match.end():i - 1]


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";\n]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def arcs(path):
    """{(pin, related pin, type, early, n-th such group, table): first value} of one model."""
    text = open(path).read()
    found = {}
    pins = 0
    for pin, pin_body in blocks(text, "pin"):
        pins += 1
        seen = {}
        for _, timing in blocks(pin_body, "timing"):
            kind = attribute(timing, "timing_type") or "combinational"
            if kind not in DELAY_TYPES:
                continue
            related = attribute(timing, "related_pin")
            if related is None and kind.endswith("clock_tree_path"):
                related = pin
            if related is None:
                raise ValueError(f"{path}: pin {pin}: a timing group without related_pin")
            early = attribute(timing, "sdf_cond") is not None
            group = (pin, related, kind, early)
            seen[group] = seen.get(group, 0) + 1
            for table in DELAY_TABLES:
                match = re.search(r"\b" + table + r"\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"", timing)
                if not match:
                    continue
                first = match.group(1).split(",")[0]
                found[group + (seen[group], table)] = float(first)
    if pins == 0:
        raise ValueError(f"{path}: no pin groups")
    return found


def main(argv):
    if len(argv) == 4 and argv[0] == "--files":
        paths = dict(zip(("SS", "TT", "FF"), argv[1:]))
    elif 1 <= len(argv) <= 2 and not argv[0].startswith("-"):
        name = argv[1] if len(argv) == 2 else "cid_matcher"
        paths = {c: f"{argv[0]}/{name}_{c.lower()}.lib" for c in ("SS", "TT", "FF")}
    else:
        print(__doc__.split("usage:")[1].strip())
        return 2
    try:
        models = {corner: arcs(path) for corner, path in paths.items()}
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the views: {error}")
        return 1
    failures = 0
    keys = set(models["SS"])
    for corner in ("TT", "FF"):
        if set(models[corner]) != keys:
            only = sorted(set(models[corner]) ^ keys)[:5]
            print(f"FAIL SS and {corner} list different delay arcs, for example {only}")
            failures += 1
    if not keys:
        print("FAIL no delay arcs in the SS view")
        failures += 1
    checked = 0
    ratios = []
    for key in sorted(keys & set(models["TT"]) & set(models["FF"])):
        ss, tt, ff = (models[c][key] for c in ("SS", "TT", "FF"))
        checked += 1
        if not ss > tt > ff:
            failures += 1
            if failures <= 20:
                pin, related, kind, early, n, table = key
                print(f"FAIL {pin} from {related} {kind}{' early' if early else ''} {table}: "
                      f"SS {ss} TT {tt} FF {ff} do not fall from SS to FF")
        elif ss > 0:
            ratios.append(ff / ss)
    for corner, path in paths.items():
        print(f"{corner} {path}: {len(models[corner])} delay arcs")
    if ratios:
        print(f"FF over SS on the first entry: {min(ratios):.3f} to {max(ratios):.3f}")
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"{verdict} view corners: {checked} delay arcs compared, {failures} out of order")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
