#!/usr/bin/env python3
"""Picture of a routed level's spare clusters

Draws the die, the macros (grey), the fences (light blue) and every
spare cell (red, named spare_c<cluster>_<role>) of a DEF, on a pink square
for each cluster, into an SVG, and
converts it to PNG with ImageMagick's convert. The cells' sizes come from
the LEFs given.
"""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_census import read_def, read_lefs  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' sizes")
    parser.add_argument("--pixels", type=int, default=1200, help="width of the picture")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    design = read_def(arguments.def_path)
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    scale = arguments.pixels / (x1 - x0)
    height = int((y1 - y0) * scale) + 1

    def box(x, y, w, h, style):
        return (f'<rect x="{(x - x0) * scale:.2f}" y="{height - (y - y0 + h) * scale:.2f}" '
                f'width="{max(w * scale, 1.5):.2f}" height="{max(h * scale, 1.5):.2f}" {style}/>')

    shapes = [f'<rect x="0" y="0" width="{arguments.pixels}" height="{height}" fill="white"/>']
    for name, (rx0, ry0, rx1, ry1) in design["regions"].items():
        shapes.append(box(rx0, ry0, rx1 - rx0, ry1 - ry0, 'fill="#c8dcff"'))
    spares = 0
    clusters = {}
    missing = set()
    for name, cell in design["cells"].items():
        master = masters.get(cell["master"])
        if master is None:
            missing.add(cell["master"])
            continue
        if cell["location"] is None:
            continue
        w, h = (size * units for size in master["size"])
        x, y = cell["location"]
        if master["class"].startswith("BLOCK"):
            shapes.append(box(x, y, w, h, 'fill="#d0d0d0" stroke="#808080"'))
        elif name.startswith("spare_c"):
            shapes.append(box(x, y, w, h, 'fill="red"'))
            spares += 1
            clusters.setdefault(name.split("_")[1], []).append((x + w / 2, y + h / 2))
    # A pink square under each cluster, so that it shows at the picture's scale
    for points in clusters.values():
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        shapes.insert(1, f'<rect x="{(cx - x0) * scale - 9:.2f}" y="{height - (cy - y0) * scale - 9:.2f}" '
                      'width="18" height="18" fill="#ffb4b4"/>')
    if spares == 0:
        raise SystemExit(f"draw_spares: no spare cell in {arguments.def_path}")
    if missing:
        print(f"draw_spares: note: {len(missing)} masters in no LEF, such as {sorted(missing)[0]}", file=sys.stderr)
    svg = arguments.image[:-4] + ".svg" if arguments.image.endswith(".png") else arguments.image + ".svg"
    with open(svg, "w") as sink:
        sink.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{arguments.pixels}" height="{height}">\n')
        sink.write("\n".join(shapes))
        sink.write("\n</svg>\n")
    subprocess.run(["convert", svg, arguments.image], check=True)
    os.remove(svg)
    print(f"draw_spares: {arguments.image}, {spares} spare cells in {len(clusters)} clusters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
