#!/usr/bin/env python3
# ==============================================================
# congestion.py  Congestion table by region and layer
# ==============================================================

import argparse
import csv
import os
import sys

LAYERS = ("All", "Metal2", "Metal3", "Metal4", "Metal5")
HIGH   = 90.0


def fail(message):
    print(f"congestion: {message}", file=sys.stderr)
    sys.exit(1)


def read_boxes(path):
    macros, halos = {}, []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            if row["kind"] == "macro":
                macros[row["name"]] = box
            else:
                halos.append(box)
    return macros, halos


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


# Regions, first match wins: macros, the west hub (envelope table and
# the logic in front of it), the pin edges of each SRAM pair, the
# corridor between the pairs, and each lane's band
def regions(macros, halos):
    banks = {name: box for name, box in macros.items() if "bank" in name}
    tables = [box for name, box in macros.items() if "envelope_table" in name]
    if len(banks) != 8 or len(tables) != 1:
        fail(f"expected eight banks and one table, found {len(banks)} and {len(tables)}")
    table = tables[0]
    xs = [box[0] for box in banks.values()] + [box[2] for box in banks.values()]
    left, right = min(xs), max(xs)
    middle_x = (left + right) / 2
    north = [box for box in banks.values() if box[1] > table[3]]
    south = [box for box in banks.values() if box[3] < table[1]]
    north_edge = min(box[1] for box in north)
    south_edge = max(box[3] for box in south)
    middle_y = (north_edge + south_edge) / 2
    west_pair = max(box[2] for box in banks.values() if box[2] < middle_x)
    east_pair = min(box[0] for box in banks.values() if box[0] > middle_x)
    pin_edge = 40.0
    hub_x = table[2] + 60.0

    def region(point):
        x, y = point
        if any(inside(point, box) for box in macros.values()):
            return "macros"
        if x < hub_x and south_edge + pin_edge <= y < north_edge - pin_edge:
            return "west hub"
        corridor = west_pair + 20.0 <= x < east_pair - 20.0
        if north_edge - pin_edge <= y < north_edge and not corridor:
            return "SRAM pin edges, north"
        if south_edge <= y < south_edge + pin_edge and not corridor:
            return "SRAM pin edges, south"
        if any(inside(point, box) for box in halos):
            return "halos"
        if corridor:
            return "corridor"
        lane = (0 if y >= middle_y else 2) + (0 if x < middle_x else 1)
        return f"lane {lane} band"

    return region


def main():
    parser = argparse.ArgumentParser(description="Congestion by region and layer")
    parser.add_argument("folder", help="folder of congestion.tcl's CSV files")
    options = parser.parse_args()

    blockages = os.path.join(options.folder, "blockages.csv")
    if not os.path.isfile(blockages):
        fail(f"missing {blockages}")
    region_of = regions(*read_boxes(blockages))

    table = {}
    for layer in LAYERS:
        path = os.path.join(options.folder, f"congestion_{layer}.csv")
        if not os.path.isfile(path):
            fail(f"missing {path}")
        with open(path) as stream:
            rows = list(csv.DictReader(stream))
        if not rows:
            fail(f"{path} holds no gcell")
        for row in rows:
            try:
                x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
                value = float(row["value (%)"])
            except (KeyError, ValueError):
                fail(f"{path}: unread row {row}")
            name = region_of(((x0 + x1) / 2, (y0 + y1) / 2))
            table.setdefault(name, {}).setdefault(layer, []).append(value)

    print(f"Congestion by region and layer: mean % / share of gcells at {HIGH:.0f}% or more")
    print()
    print(f"{'region':<24}{'gcells':>8}" + "".join(f"{layer:>16}" for layer in LAYERS))
    order = sorted(table, key=lambda name: (name in ("macros", "halos"), name))
    for name in order:
        cells = table[name]
        line = f"{name:<24}{len(cells[LAYERS[0]]):>8}"
        for layer in LAYERS:
            values = cells.get(layer, [])
            if not values:
                fail(f"region {name} has no gcell on {layer}")
            mean = sum(values) / len(values)
            high = 100.0 * sum(value >= HIGH for value in values) / len(values)
            line += f"{mean:>9.1f} /{high:>5.1f}"
        print(line)


if __name__ == "__main__":
    main()
