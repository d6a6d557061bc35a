#!/usr/bin/env python3
# Equivalence job file

import argparse


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hints", default="in/stages")
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--findings", default=None)
    parser.add_argument("output")
    args = parser.parse_args()

    # Let an x of the reference take any value where the RTL leaves one open
    # (a read past the end of a FIFO whose depth is no power of two).
    golden_x = "free"
    if args.findings:
        with open(args.findings) as findings:
            kinds = {line.split()[0] for line in findings if line.strip()}
        open_kinds = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
        if open_kinds:
            golden_x = "dont_care"
            print(f"make_job: reference has {', '.join(open_kinds)}, so golden_x is dont_care")

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "constants: {scan_en: 0}",
        f"hints: {quoted([args.hints])}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]

    # The pulse guard cannot follow two asynchronous clocks, so crossings are
    # left to the crossing check of sign-off.
    if len(args.clock) > 1:
        lines.append("control_rule: off")

    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"make_job: wrote {args.output} for {args.top}, clocks {', '.join(args.clock)}")


if __name__ == "__main__":
    main()
