#!/usr/bin/env python3
# ==============================================================
# area_table.py  Area by group and stage from area_groups logs
# ==============================================================
import argparse
import os
import sys

GROUPS = ["logic", "clock", "port", "repair", "hold", "spare", "antenna", "tie"]
APART = ["fill", "tap", "macros"]


def fail(message):
    sys.exit(f"area_table: {message}")


def read_log(path):
    figures = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if len(words) == 4 and words[0] in ("group", "apart", "total", "core", "utilization"):
            count = 0 if words[2] == "-" else int(words[2])
            figures[words[1]] = (count, None if words[3] == "-" else float(words[3]))
    missing = [name for name in GROUPS + APART + ["cells", "area", "percent"] if name not in figures]
    if missing:
        fail(f"{path}: no line for {', '.join(missing)}")
    counted = sum(figures[name][1] for name in GROUPS)
    if abs(counted - figures["cells"][1]) > 0.01:
        fail(f"{path}: groups add up to {counted:.2f} um2, the total is {figures['cells'][1]:.2f}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Table of standard-cell area by group and stage")
    parser.add_argument("--flow", required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    stages = [(os.path.splitext(os.path.basename(path))[0], read_log(path)) for path in args.logs]
    core = stages[-1][1]["area"][1]

    columns = GROUPS + ["cells", "fill", "macros"]
    labels = GROUPS + ["total", "fill", "macros"]
    header = f"{'stage':<14}" + "".join(f"{label:>11}" for label in labels) + f"{'util %':>8}"
    print(f"Standard-cell area by group (um2), {args.flow}, core {core:,.2f} um2")
    print()
    print(header)
    for stage, figures in stages:
        percent = figures["percent"][1]
        print(f"{stage:<14}" + "".join(f"{figures[name][1]:>11.0f}" for name in columns)
              + (f"{percent:>8.2f}" if percent is not None else f"{'-':>8}"))
    print()
    print("The total is the sum of the eight groups, as sign-off counts cell area. Fill and macros")
    print("are apart, and the utilization is the total and the macros over the core.")
    print()
    print(f"Cell count by group, {args.flow}")
    print()
    print(header[:14 + 11 * len(columns)])
    for stage, figures in stages:
        print(f"{stage:<14}" + "".join(f"{figures[name][0]:>11d}" for name in columns))


if __name__ == "__main__":
    main()
