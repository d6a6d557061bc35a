#!/usr/bin/env python3
"""Abstract check: each level's LEF keeps its size, origin and pins.

A base level's abstract is compared with release 1.0's, which make
reference builds in build/release-1.0, and the final top's with the base
top's of the same build. Every pin counts, the supply pins too: their
direction, use, layers and shapes, and the order in which the LEF lists
them. Obstructions may change. A missing LEF, a LEF without its macro or a
pin that is only on one side fails.
"""

import argparse
import os
import sys

REFERENCE = "build/release-1.0/build"
BASE_LEVELS = ("trie_bank", "aggregator", "gbe_top")


def read_macro(path, macro):
    """Size, origin and pins of one macro: {'SIZE':..., 'ORIGIN':..., 'pins': [(name, lines)]}"""
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is missing")
    found = None
    pin = None
    with open(path) as stream:
        for raw in stream:
            words = raw.split()
            if not words:
                continue
            if found is None:
                if words[:2] == ["MACRO", macro]:
                    found = {"SIZE": None, "ORIGIN": None, "pins": []}
                continue
            if pin is not None:
                if words[:2] == ["END", pin[0]]:
                    found["pins"].append((pin[0], tuple(pin[1])))
                    pin = None
                else:
                    pin[1].append(" ".join(words))
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = (words[1], [])
            elif words[0] in ("SIZE", "ORIGIN"):
                found[words[0]] = " ".join(words)
            elif words[:2] == ["END", macro]:
                break
    if found is None:
        raise RuntimeError(f"{path} has no macro {macro}")
    if pin is not None:
        raise RuntimeError(f"{path}: pin {pin[0]} has no END")
    if found["SIZE"] is None or not found["pins"]:
        raise RuntimeError(f"{path}: macro {macro} has no SIZE or no pin")
    return found


def compare(level, checked, against):
    """Lines that say how the checked abstract differs, empty when it keeps everything"""
    new = read_macro(checked, level)
    old = read_macro(against, level)
    faults = []
    for key in ("SIZE", "ORIGIN"):
        if new[key] != old[key]:
            faults.append(f"{key} is '{new[key]}', was '{old[key]}'")
    new_pins = dict(new["pins"])
    old_pins = dict(old["pins"])
    for name in sorted(set(old_pins) - set(new_pins)):
        faults.append(f"pin {name} is gone")
    for name in sorted(set(new_pins) - set(old_pins)):
        faults.append(f"pin {name} is new")
    for name, lines in old["pins"]:
        if name in new_pins and new_pins[name] != lines:
            shapes_new = sum(1 for line in new_pins[name] if line.startswith("RECT"))
            shapes_old = sum(1 for line in lines if line.startswith("RECT"))
            faults.append(f"pin {name} changed: {shapes_new} shapes, was {shapes_old}")
    order_new = [name for name, _ in new["pins"] if name in old_pins]
    order_old = [name for name, _ in old["pins"] if name in new_pins]
    if order_new != order_old:
        faults.append("the pins are listed in another order")
    return len(old["pins"]), faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--revision", choices=("base", "final"), default="base")
    parser.add_argument("--lef", help="check this LEF in place of the level's own (one level only)")
    parser.add_argument("--level", choices=BASE_LEVELS, help="check one base level")
    args = parser.parse_args()

    if args.revision == "final":
        pairs = [("gbe_top", "build/final/gbe_top/blocks/gbe_top.lef", "build/gbe_top/blocks/gbe_top.lef",
                  "the base top")]
    else:
        levels = [args.level] if args.level else list(BASE_LEVELS)
        pairs = [(level, f"build/{level}/blocks/{level}.lef", f"{REFERENCE}/{level}/blocks/{level}.lef",
                  "release 1.0") for level in levels]
    if args.lef:
        if len(pairs) != 1:
            parser.error("--lef needs --level or --revision final")
        pairs = [(pairs[0][0], args.lef, pairs[0][2], pairs[0][3])]

    failed = 0
    for level, checked, against, name in pairs:
        try:
            count, faults = compare(level, checked, against)
        except (OSError, RuntimeError) as error:
            print(f"abstracts: FAIL {level}: {error}")
            failed += 1
            continue
        if faults:
            failed += 1
            print(f"abstracts: FAIL {level}: {checked} against {name} ({against}):")
            for fault in faults[:20]:
                print(f"  {fault}")
            if len(faults) > 20:
                print(f"  and {len(faults) - 20} more")
        else:
            print(f"abstracts: {level} keeps the size, origin and all {count} pins of {name}, "
                  f"supply pins included")
    print("abstracts: FAIL" if failed else "abstracts: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
