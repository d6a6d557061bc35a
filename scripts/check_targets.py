#!/usr/bin/env python3
"""Size and threshold-voltage targets over all levels"""

import argparse
import json
import pathlib
import re
import sys

# Planned cells of each level and instances of it in the engine
PLANNED = {"trie_bank": 19000, "aggregator": 21000, "gbe_top": 10000}
INSTANCES = {"trie_bank": 4, "aggregator": 1, "gbe_top": 1}
PLANNED_TOTAL = 107000

# The final revision adds the key cache to the top, built in its own folder
FINAL_TOP_PLANNED = 14000
FINAL_PLANNED_TOTAL = 111000
FINAL_TOP = pathlib.Path("build/final/gbe_top")
SIZE_RATIO = 1.5
SLVT_SHARE_MAX = 35.0

# Power at the workload of release 1.0, in mW, which no later layout may
# exceed. A top's power counts all levels.
RELEASE_POWER = {"trie_bank": 18.111230, "aggregator": 45.621297, "gbe_top": 126.998399}
FINAL_TOP_RELEASE_POWER = 128.331236
SIGNOFF_DIR = pathlib.Path("build/signoff")

# Cells that carry no function
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)", re.I)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(")


def latest_def(level, root=None):
    root = root or pathlib.Path("build") / level
    base = root / "results" / "asap7" / level / "base"
    for name in ("6_final.def", "5_route.def", "4_cts.def", "3_place.def"):
        if (base / name).exists():
            return base / name
    return None


def synthesized_cells(path):
    cells = 0
    with open(path) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and not match.group(1).startswith(("BUF", "TIE", "HB")):
                cells += 1
    return cells


def read_cells(path, level):
    macros = {"trie_bank", "aggregator", "fakeram_256x64", "fakeram_256x128"}
    cells = 0
    slvt = 0
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            master = match.group(2)
            if master in macros or PHYSICAL.match(master):
                continue
            cells += 1
            if master.endswith("_ASAP7_75t_SL"):
                slvt += 1
    return cells, slvt


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", default=[],
                        help="LEVEL=PATH, a layout to read in place of the latest")
    parser.add_argument("--netlist", dest="netlists", action="append", default=[],
                        help="LEVEL=PATH, a synthesized netlist to read in place of the built one")
    parser.add_argument("--signoff", default=str(SIGNOFF_DIR),
                        help="folder of the sign-off runs whose power figures are read")
    parser.add_argument("--revision", choices=["base", "final"], default="base",
                        help="the final revision reads its own top and plans it at 14,000 cells")
    arguments = parser.parse_args()
    given = dict(item.split("=", 1) for item in arguments.defs)
    netlists = dict(item.split("=", 1) for item in arguments.netlists)
    planned = dict(PLANNED)
    planned_total = PLANNED_TOTAL
    top_root = None
    if arguments.revision == "final":
        planned["gbe_top"] = FINAL_TOP_PLANNED
        planned_total = FINAL_PLANNED_TOTAL
        top_root = FINAL_TOP
        netlists.setdefault("gbe_top", str(FINAL_TOP / "synth" / "gbe_top.v"))
    print(f"revision: {arguments.revision}")

    failures = []
    total = 0

    # Synthesized cells, buffers and ties aside, against the planned size
    print(f"{'level':12} {'synthesized':>11} {'planned':>8} {'ratio':>6}")
    for level in planned:
        netlist = pathlib.Path(netlists.get(level, f"build/{level}/synth/{level}.v"))
        if not netlist.exists():
            failures.append(f"{level}: no synthesized netlist")
            print(f"{level:12} missing")
            continue
        logic = synthesized_cells(netlist)
        ratio = logic / planned[level]
        print(f"{level:12} {logic:11d} {planned[level]:8d} {ratio:6.2f}")
        if logic == 0:
            failures.append(f"{level}: no cells read from {netlist}")
        elif ratio > SIZE_RATIO:
            failures.append(f"{level}: {logic} synthesized cells, {ratio:.2f} times the plan")

    # Placed cells and SLVT share of the latest layout
    print(f"{'level':12} {'layout':14} {'cells':>8} {'SLVT':>7}")
    for level in planned:
        path = pathlib.Path(given[level]) if level in given else latest_def(level, top_root if level == "gbe_top" else None)
        if path is None or not path.exists():
            failures.append(f"{level}: no layout to read")
            print(f"{level:12} missing")
            continue
        cells, slvt = read_cells(path, level)
        if cells == 0:
            failures.append(f"{level}: no cells read from {path}")
            continue
        share = 100.0 * slvt / cells
        total += cells * INSTANCES[level]
        print(f"{level:12} {path.stem:14} {cells:8d} {share:6.1f}%")
        if share > SLVT_SHARE_MAX:
            failures.append(f"{level}: SLVT share {share:.1f}% over {SLVT_SHARE_MAX}%")

    print(f"placed cells over all levels, each bank counted four times: {total} (planned {planned_total})")
    if total > planned_total:
        failures.append(f"placed cells over all levels {total}, over the planned {planned_total}")

    # Power at the workload from each level's sign-off run
    release_power = dict(RELEASE_POWER)
    runs = {level: level for level in release_power}
    if arguments.revision == "final":
        release_power = {"gbe_top": FINAL_TOP_RELEASE_POWER}
        runs = {"gbe_top": "gbe_top_final"}
    print(f"{'level':12} {'power mW':>9} {'release 1.0':>11}")
    for level, limit in release_power.items():
        report = pathlib.Path(arguments.signoff) / runs[level] / "report.json"
        try:
            power = json.loads(report.read_text())["figures"]["power_mw"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            failures.append(f"{level}: no power figure in {report} ({error.__class__.__name__})")
            print(f"{level:12} missing")
            continue
        print(f"{level:12} {power:9.3f} {limit:11.3f}")
        if power > limit:
            failures.append(f"{level}: power {power:.2f} mW over release 1.0's {limit:.2f} mW")
    for failure in failures:
        print(f"FAIL {failure}")
    print("targets: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
