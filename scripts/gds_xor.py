#!/usr/bin/env python3
"""Layers that differ between two GDS files of one design

Compares the top cells of both files layer by layer: the shapes, read
with the whole hierarchy, by an XOR of the two regions; the top cell's own
texts as sets of string and place (texts inside a cell change only with its
shapes). Lists every layer that differs with the area of its
XOR and the texts that differ. Exit 1 if a layer other than a metal (M1 to
M9) or via layer (V0 to V9) differs, or if either file cannot be read.
Run it with a Python that has the klayout module.
"""

import argparse
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    print("gds_xor: the klayout Python module is missing", file=sys.stderr)
    sys.exit(2)

# Layer numbers of the kit's GDS, from its layer properties
NAMES = {1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gcut", 11: "active", 12: "nselect", 13: "pselect",
         16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4",
         45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9",
         88: "SDT", 95: "V9", 97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "boundary", 101: "TEXT", 110: "SRAMVT"}
METAL_OR_VIA = re.compile(r"^(M[1-9]|V[0-9])$")


def load(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:  # klayout raises its own RuntimeError
        raise SystemExit(f"gds_xor: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds_xor: {path} has {len(tops)} top cells, one expected")
    return layout, tops[0]


def texts(cell, index):
    found = set()
    for shape in cell.shapes(index).each():
        if shape.is_text():
            found.add((shape.text.string, shape.text.x, shape.text.y))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", help="file for the table as well")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    before, before_top = load(arguments.before)
    after, after_top = load(arguments.after)
    if before_top.name != after_top.name:
        raise SystemExit(f"gds_xor: top cells {before_top.name} and {after_top.name} differ")
    store = kdb.DeepShapeStore()
    store.threads = arguments.threads

    layers = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), None)

    lines = [f"{'layer':<16}{'name':<10}{'xor area um2':>14}{'texts':>8}  verdict"]
    illegal = []
    differ = []
    for layer, datatype in sorted(layers):
        name = NAMES.get(layer, "?")
        regions = []
        text_sets = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(kdb.Region())
                text_sets.append(set())
                continue
            regions.append(kdb.Region(top.begin_shapes_rec(index), store))
            text_sets.append(texts(top, index))
        xor = regions[0] ^ regions[1]
        area = xor.area() * before.dbu * before.dbu
        text_changes = len(text_sets[0] ^ text_sets[1])
        if xor.is_empty() and text_changes == 0:
            continue
        allowed = bool(METAL_OR_VIA.match(name))
        differ.append(name)
        if not allowed:
            illegal.append(f"{layer}/{datatype}")
        lines.append(f"{f'{layer}/{datatype}':<16}{name:<10}{area:>14.4f}{text_changes:>8}  "
                     f"{'metal or via' if allowed else 'NOT METAL OR VIA'}")
    if len(lines) == 1:
        lines.append("no layer differs")
    verdict = "FAIL" if illegal else "PASS"
    lines.append(f"gds_xor: {verdict}: {len(differ)} layers differ, {len(illegal)} of them neither metal nor via "
                 f"({arguments.before} against {arguments.after})")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as sink:
            sink.write(text)
    return 1 if illegal else 0


if __name__ == "__main__":
    sys.exit(main())
