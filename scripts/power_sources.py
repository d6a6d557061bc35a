#!/usr/bin/env python3
"""Write a partition's supply feed points into its sign-off configuration."""
import argparse
import re
import sys

MARK = "# Feed points under the top's M7 columns, written by scripts/power_sources.py from the top's grid"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("points", help="tab-separated net, layer, x and y in um")
    parser.add_argument("config", help="signoff/<level>.toml")
    args = parser.parse_args()

    # Group the points by net
    sources = {}
    with open(args.points) as handle:
        for line in handle:
            if not line.strip():
                continue
            net, layer, x, y = line.split()
            sources.setdefault(net, []).append((float(x), float(y), layer))
    if not sources:
        sys.exit(f"power_sources: no points in {args.points}")

    # Keep the rest of the [power] table and replace its sources
    text = open(args.config).read()
    lines = text.rstrip("\n").split("\n")
    start = next((i for i, line in enumerate(lines) if line.strip() == "[power]"), None)
    if start is None:
        lines += ["", "[power]"]
        start = len(lines) - 1
    end = next((i for i in range(start + 1, len(lines)) if lines[i].startswith("[")), len(lines))
    kept = []
    in_sources = False
    for line in lines[start + 1:end]:
        if in_sources:
            in_sources = line.strip() != "]"
        elif line.startswith("sources."):
            in_sources = line.rstrip().endswith("[")
        elif line.strip() and line != MARK:
            kept.append(line)
    table = ["[power]"] + kept + [MARK]
    for net in sorted(sources):
        points = [f'["{layer}", {x:.3f}, {y:.3f}]' for x, y, layer in sorted(sources[net])]
        table.append(f"sources.{net} = [")
        for first in range(0, len(points), 6):
            table.append("  " + ", ".join(points[first:first + 6]) + ",")
        table.append("]")
    lines[start:end] = table
    with open(args.config, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for net in sorted(sources):
        print(f"power_sources: {args.config}, {len(sources[net])} points on {net}")


if __name__ == "__main__":
    main()
