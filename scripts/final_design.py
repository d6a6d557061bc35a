#!/usr/bin/env python3
"""Design file of the final revision, pointing into its patched copy"""

import argparse
import json
import pathlib
import sys


def moved(path, prefix):
    return str(pathlib.PurePosixPath(prefix) / path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design file inside the patched copy")
    parser.add_argument("output", help="design file to write, read from the project root")
    arguments = parser.parse_args()
    prefix = str(pathlib.Path(arguments.source).parent)
    design = json.load(open(arguments.source))

    # Move every file of the design, its bench and its model into the copy
    design["files"] = [moved(name, prefix) for name in design["files"]]
    design["inc"] = [moved(name, prefix) for name in design.get("inc", [])]
    bench = design.get("bench")
    if bench:
        bench["files"] = [moved(name, prefix) for name in bench["files"]]
        bench["inc"] = [moved(name, prefix) for name in bench.get("inc", [])]
        bench["data"] = [moved(name, prefix) for name in bench.get("data", [])]
    if design.get("model"):
        design["model"] = moved(design["model"], prefix)

    # Stop on a file that the patch names but did not bring
    missing = [name for name in design["files"] + (bench["files"] if bench else []) if not pathlib.Path(name).exists()]
    if missing:
        print("final design: missing " + " ".join(missing), file=sys.stderr)
        return 1
    with open(arguments.output, "w") as sink:
        json.dump(design, sink, indent=2)
        sink.write("\n")
    print(f"final design: {arguments.output}, {len(design['files'])} RTL files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
