#!/usr/bin/env python3
# ==============================================================
# census.py  Failing endpoints of the speed grade by class
# ==============================================================

import argparse
import re
import sys

# Targets of the speed grade
LIMITS = {"setup": 0.15, "output setup": 0.15, "recovery": 0.15,
          "hold": 0.030, "output hold": 0.030, "removal": 0.030}

# Path classes, first match wins. Each rule reads the check, the
# startpoint and the endpoint of a path.
CLASSES = [
    ("rst_core_n bound",        lambda c, s, e: s == "rst_core_n"),
    ("reset recovery",          lambda c, s, e: c in ("recovery", "removal")),
    ("SRAM reads",              lambda c, s, e: "u_macro/" in s),
    ("SRAM writes",             lambda c, s, e: "u_macro/" in e),
    ("port paths",              lambda c, s, e: "/" not in s or "/" not in e),
    ("clock gate enables",      lambda c, s, e: e.endswith("/GATE")),
    ("hub credit return",       lambda c, s, e: re.match(r"(crossing\[\d\]\.east\.)?credit_return", s) is not None),
    ("rank update",             lambda c, s, e: ".cell_rank[" in e),
    ("window compare",          lambda c, s, e: ".u_window." in e),
    ("window order stage",      lambda c, s, e: ".window_order_" in e),
    ("threshold select",        lambda c, s, e: ".select_" in e),
    ("lane crossing stages",    lambda c, s, e: e.startswith("crossing[") or s.startswith("crossing[")),
    ("lane FIFO pop",           lambda c, s, e: "_fifo.read_pointer" in s),
    ("detection capture",       lambda c, s, e: ".detector_tag[" in s),
    ("masker product",          lambda c, s, e: ".u_masker.product_" in e),
    ("lane other",              lambda c, s, e: e.startswith("lane[")),
    ("egress other",            lambda c, s, e: re.match(r"(u_egress|egress_|word\[|m_axis)", e) is not None),
    ("hub other",               lambda c, s, e: True),
]

COLUMNS = ["mode", "corner", "check", "slack", "endpoint", "startpoint", "start_clock", "end_clock"]


def read_dump(path):
    rows = []
    header_seen = False
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields == COLUMNS:
                header_seen = True
                continue
            if len(fields) != len(COLUMNS) or fields[2] not in LIMITS:
                sys.exit(f"census: {path}:{number}: unparsed line: {line}")
            row = dict(zip(COLUMNS, fields))
            row["slack"] = float(row["slack"])
            rows.append(row)
    if not header_seen:
        sys.exit(f"census: {path}: no header line, not a census dump")
    return rows


def classify(row):
    for name, rule in CLASSES:
        if rule(row["check"], row["startpoint"], row["endpoint"]):
            return name
    raise AssertionError("the last class takes every path")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dumps", nargs="+", help="census_MODE.tsv files of one database")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    rows = [row for path in arguments.dumps for row in read_dump(path)]
    if not rows:
        sys.exit("census: the dumps hold no endpoint")

    # Worst slack by check, mode and corner
    print(f"Worst slack by check, mode and corner{arguments.title} (ns), "
          f"- where no endpoint lies within the dump's window\n")
    print(f"  {'check':<13} {'mode':<8} {'slow':>9} {'fast':>9}")
    modes = sorted({row["mode"] for row in rows}, key=["func", "shift", "capture"].index)
    for check in LIMITS:
        for mode in modes:
            cells = []
            for corner in ("slow", "fast"):
                slacks = [r["slack"] for r in rows if r["check"] == check and r["mode"] == mode and r["corner"] == corner]
                cells.append(f"{min(slacks):9.3f}" if slacks else f"{'-':>9}")
            print(f"  {check:<13} {mode:<8} {cells[0]} {cells[1]}")

    # Failing endpoints by class, each endpoint once at its worst
    failing = {}
    for row in rows:
        if row["slack"] >= LIMITS[row["check"]]:
            continue
        key = (row["endpoint"], row["check"])
        if key not in failing or row["slack"] < failing[key]["slack"]:
            failing[key] = row
    print(f"\nFailing endpoints by class{arguments.title}, setup and recovery under "
          f"+0.150 ns, hold and removal under +0.030 ns, every mode and corner\n")
    print(f"  {'class':<22} {'count':>5} {'worst':>8}  {'mode':<8} {'corner':<6} {'check':<12} endpoint <- startpoint")
    total = 0
    for name, _ in CLASSES:
        members = [row for row in failing.values() if classify(row) == name]
        total += len(members)
        if not members:
            print(f"  {name:<22} {0:>5} {'-':>8}")
            continue
        worst = min(members, key=lambda row: row["slack"])
        print(f"  {name:<22} {len(members):>5} {worst['slack']:8.3f}  {worst['mode']:<8} {worst['corner']:<6} "
              f"{worst['check']:<12} {worst['endpoint']} <- {worst['startpoint']}")
    print(f"  {'total':<22} {total:>5}")

    # Worst endpoint of every class, failing or not, late and early checks
    # apart, within the dump's window
    late = ("setup", "output setup", "recovery")
    print(f"\nWorst endpoint by class{arguments.title}, late checks (setup, recovery) and early checks "
          f"(hold, removal) apart, every mode and corner\n")
    print(f"  {'class':<22} {'late':>8} {'early':>8}  worst late endpoint <- startpoint")
    for name, _ in CLASSES:
        members = [row for row in rows if classify(row) == name]
        late_rows = [row for row in members if row["check"] in late]
        early_rows = [row for row in members if row["check"] not in late]
        late_worst = min(late_rows, key=lambda row: row["slack"]) if late_rows else None
        early_worst = min(early_rows, key=lambda row: row["slack"]) if early_rows else None
        late_text = f"{late_worst['slack']:8.3f}" if late_worst else f"{'-':>8}"
        early_text = f"{early_worst['slack']:8.3f}" if early_worst else f"{'-':>8}"
        where = f"  {late_worst['endpoint']} <- {late_worst['startpoint']}" if late_worst else ""
        print(f"  {name:<22} {late_text} {early_text}{where}")


if __name__ == "__main__":
    main()
