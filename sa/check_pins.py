#!/usr/bin/env python3
# ==============================================================
# check_pins.py  Input pin capacitance and pin sides of views
# ==============================================================

import argparse
import os
import re
import sys

CLOCKS         = ("clk_core", "clk_cap")
CLOCK_LIMIT    = 20.0
LIMIT          = 10.0
SHOWN          = 20
CAPACITANCES   = ("capacitance", "rise_capacitance", "fall_capacitance")
FEMTOFARADS    = {"ff": 1.0, "pf": 1000.0}
SIDES          = ("west", "east", "south", "north")
PASS_THROUGH   = {"cap_in_": "north", "cap_out_": "south"}
WINDOW         = 300.0
ALIGNMENT      = 0.005

failures = []


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, names, parent):
        self.kind = kind
        self.names = names
        self.parent = parent
        self.attributes = {}
        self.groups = []


class Pin:
    def __init__(self):
        self.direction = None
        self.use = None
        self.shapes = []


def reason(error):
    if isinstance(error, OSError):
        return f"cannot read {error.filename}: {error.strerror}"
    return str(error)


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


# --------------------------------------------------------------
# Liberty
# --------------------------------------------------------------

GROUP   = re.compile(r"(\w+)\s*\((.*)\)\s*\{$")
COMPLEX = re.compile(r"(\w+)\s*\((.*)\)\s*;?$")
SIMPLE  = re.compile(r"(\w+)\s*:\s*(.*?)\s*;?$")
RANGE   = re.compile(r"(.*)\[(\d+):(\d+)\]$")


def arguments(text):
    return [item.strip().strip('"') for item in text.split(",")] if text.strip() else []


# Comments are blanked line by line so that the line numbers of errors hold
def read_liberty(path):
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"),
                      stream.read(), flags=re.S)
    root = Group("file", [], None)
    group = root
    pending = ""
    for number, line in enumerate(text.splitlines(), 1):
        line = pending + line.strip()
        if line.endswith("\\"):
            pending = line[:-1]
            continue
        pending = ""
        if not line:
            continue
        if line in ("}", "};"):
            if group is root:
                raise Unreadable(f"{path}:{number}: unmatched }}")
            group = group.parent
        elif match := GROUP.match(line):
            child = Group(match.group(1), arguments(match.group(2)), group)
            group.groups.append(child)
            group = child
        elif match := COMPLEX.match(line):
            group.attributes[match.group(1)] = arguments(match.group(2))
        elif match := SIMPLE.match(line):
            group.attributes[match.group(1)] = match.group(2).strip('"')
        else:
            raise Unreadable(f"{path}:{number}: unread line {line!r}")
    if group is not root:
        raise Unreadable(f"{path}: ends inside {group.kind}({', '.join(group.names)})")
    libraries = [child for child in root.groups if child.kind == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups, expected 1")
    return libraries[0]


def femtofarads_per_unit(library, path):
    unit = library.attributes.get("capacitive_load_unit")
    if not unit or len(unit) != 2 or unit[1].lower() not in FEMTOFARADS:
        raise Unreadable(f"{path}: capacitive_load_unit missing or not in pF or fF ({unit})")
    return float(unit[0]) * FEMTOFARADS[unit[1].lower()]


def expand(name):
    match = RANGE.match(name)
    if not match:
        return [name]
    first, last = int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]


# Bits take the attributes of their bus unless they set their own. A bus
# written without member pins is expanded from its bus_type.
def liberty_pins(cell, types, path):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.names:
                for bit in expand(name):
                    pins[bit] = group.attributes
        elif group.kind == "bus":
            members = [member for member in group.groups if member.kind == "pin"]
            for member in members:
                for name in member.names:
                    for bit in expand(name):
                        pins[bit] = {**group.attributes, **member.attributes}
            if not members:
                bus_type = types.get(group.attributes.get("bus_type"))
                if bus_type is None or None in bus_type:
                    raise Unreadable(f"{path}: bus {group.names} has no pins and no known bus_type")
                for name in group.names:
                    for bit in expand(f"{name}[{bus_type[0]}:{bus_type[1]}]"):
                        pins[bit] = group.attributes
    return pins


# --------------------------------------------------------------
# LEF
# --------------------------------------------------------------

def statement(tokens):
    words = []
    for token in tokens:
        if token == ";":
            return words
        words.append(token)
    raise StopIteration


def number(token):
    try:
        return round(float(token), 4)
    except ValueError:
        return token


def read_pin(tokens, name):
    pin = Pin()
    for token in tokens:
        if token == "END":
            if next(tokens) != name:
                raise Unreadable(f"PIN {name} closed by another name")
            return pin
        if token == "PORT":
            layer = None
            for word in tokens:
                if word == "END":
                    break
                words = statement(tokens)
                if word == "LAYER":
                    layer = words[0]
                else:
                    pin.shapes.append((layer, word) + tuple(number(item) for item in words))
        elif token == "DIRECTION":
            pin.direction = statement(tokens)[0]
        elif token == "USE":
            pin.use = statement(tokens)[0]
        else:
            statement(tokens)
    raise StopIteration


def read_macro(tokens, name):
    size = None
    pins = {}
    for token in tokens:
        if token == "END":
            if next(tokens) != name:
                raise Unreadable(f"MACRO {name} closed by another name")
            return size, pins
        if token == "PIN":
            pin_name = next(tokens)
            pins[pin_name] = read_pin(tokens, pin_name)
        elif token == "OBS":
            for word in tokens:
                if word == "END":
                    break
                statement(tokens)
        elif token == "SIZE":
            words = statement(tokens)
            if len(words) != 3 or words[1] != "BY":
                raise Unreadable(f"MACRO {name}: unread SIZE {' '.join(words)}")
            size = (number(words[0]), number(words[2]))
        else:
            statement(tokens)
    raise StopIteration


def read_lef(path):
    with open(path) as stream:
        words = [word for line in stream for word in re.findall(r"[^\s;]+|;", line.split("#")[0])]
    tokens = iter(words)
    macros = {}
    try:
        for token in tokens:
            if token in ("UNITS", "PROPERTYDEFINITIONS"):
                while next(tokens) != "END" or next(tokens) != token:
                    pass
            elif token == "MACRO":
                name = next(tokens)
                macros[name] = read_macro(tokens, name)
    except StopIteration:
        raise Unreadable(f"{path}: ends inside a block") from None
    except (Unreadable, IndexError, ValueError) as error:
        raise Unreadable(f"{path}: {error}") from None
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, expected 1")
    name, (size, pins) = macros.popitem()
    if size is None:
        raise Unreadable(f"{path}: MACRO {name} has no SIZE")
    return name, size, pins


# --------------------------------------------------------------
# Input pin capacitance
# --------------------------------------------------------------

def check_capacitance(liberty_path, lef):
    macro, _, lef_pins = lef
    library = read_liberty(liberty_path)
    scale = femtofarads_per_unit(library, liberty_path)
    cells = [group for group in library.groups if group.kind == "cell" and macro in group.names]
    if len(cells) != 1:
        raise Unreadable(f"{liberty_path}: no single cell {macro}")
    types = {group.names[0]: (group.attributes.get("bit_from"), group.attributes.get("bit_to"))
             for group in library.groups if group.kind == "type" and group.names}
    inputs = {name: attributes for name, attributes in liberty_pins(cells[0], types, liberty_path).items()
              if attributes.get("direction") == "input"}

    print(f"Input pin capacitance of {liberty_path}")
    print()

    # Power and ground come out of the timing model as inputs
    supplies = {name for name, pin in lef_pins.items() if pin.use in ("POWER", "GROUND")}
    for name in sorted(lef_pins):
        if lef_pins[name].direction == "INPUT" and name not in inputs:
            fail(f"pin {name}: LEF input not an input of {liberty_path}")
    for name in CLOCKS:
        if name not in inputs:
            fail(f"pin {name}: clock input missing from {liberty_path}")

    rows = []
    for name, attributes in inputs.items():
        if name in supplies:
            continue
        try:
            values = [float(attributes[key]) for key in CAPACITANCES if key in attributes]
        except ValueError:
            values = []
        if not values:
            fail(f"pin {name}: no capacitance read in {liberty_path}")
            continue
        limit = CLOCK_LIMIT if name in CLOCKS else LIMIT
        capacitance = max(values) * scale
        rows.append((limit - capacitance, name, capacitance, limit))
    rows.sort()

    print(f"{'pin':<24}{'cap (fF)':>10}{'limit (fF)':>12}{'margin (fF)':>13}")
    for margin, name, capacitance, limit in rows[:SHOWN]:
        print(f"{name:<24}{capacitance:>10.1f}{limit:>12.1f}{margin:>13.1f}  {'over' if margin < 0 else 'ok'}")
    print(f"(worst {min(SHOWN, len(rows))} of {len(rows)} input pins)")
    print()

    for label, clock, limit in (("clock inputs", True, CLOCK_LIMIT), ("data and reset inputs", False, LIMIT)):
        group = [row for row in rows if (row[1] in CLOCKS) == clock]
        over = [row for row in group if row[0] < 0]
        line = f"{label}: {len(over)} of {len(group)} over {limit:.0f} fF"
        if group:
            line += f", worst {group[0][1]} {group[0][2]:.1f} fF"
        if over:
            fail(line)
        else:
            print(line)
    print(f"{sum(row[0] < 0 for row in rows)} of {len(rows)} input pins over the limit")


# --------------------------------------------------------------
# Pin sides and order against the reference LEF
# --------------------------------------------------------------

def shape_text(shape):
    return " ".join(format(item, ".10g") if isinstance(item, float) else item
                    for item in shape if item is not None)


def rectangles(name, pin):
    result = []
    for shape in pin.shapes:
        if shape[1] != "RECT" or len(shape) != 6 or not all(isinstance(item, float) for item in shape[2:]):
            raise Unreadable(f"pin {name}: unread shape {shape_text(shape)}")
        x0, y0, x1, y1 = shape[2:]
        result.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return result


# The side is the set of die edges that the pin's rectangles touch, and
# the position is the centre along that edge
def placement(name, pin, size):
    width, height = size
    sides = set()
    centres = {side: [] for side in SIDES}
    for x0, y0, x1, y1 in rectangles(name, pin):
        for side, touches, centre in (("west", x0 == 0, (y0 + y1) / 2), ("east", x1 == width, (y0 + y1) / 2),
                                      ("south", y0 == 0, (x0 + x1) / 2), ("north", y1 == height, (x0 + x1) / 2)):
            if touches:
                sides.add(side)
                centres[side].append(centre)
    position = None
    if len(sides) == 1:
        side, = sides
        position = round(sum(centres[side]) / len(centres[side]), 4)
    return frozenset(sides), position


def side_text(sides):
    names = [side for side in SIDES if side in sides]
    if not names:
        return "no edge"
    return f"the {' and '.join(names)} edge{'s' if len(names) > 1 else ''}"


# Pins kept in order are the longest run that follows the reference's
# order, the earliest along the edge where two runs tie. A swap of two
# neighbours is therefore reported on the later of the two.
def out_of_order(ranks):
    count = len(ranks)
    longest = [1] * count
    for first in range(count - 1, -1, -1):
        for second in range(first + 1, count):
            if ranks[second] > ranks[first]:
                longest[first] = max(longest[first], longest[second] + 1)
    kept = set()
    length = max(longest, default=0)
    last = None
    for index in range(count):
        if longest[index] == length and (last is None or ranks[index] > ranks[last]):
            kept.add(index)
            last = index
            length -= 1
    return [index for index in range(count) if index not in kept]


def check_order(placed, reference_placed, reference_path):
    for side in SIDES:
        names = sorted((name for name, (sides, _) in placed.items() if sides == {side}),
                       key=lambda name: placed[name][1])
        reference_names = sorted(names, key=lambda name: reference_placed[name][1])
        rank = {name: index for index, name in enumerate(reference_names)}
        for previous, name in zip(names, names[1:]):
            if placed[previous][1] == placed[name][1]:
                fail(f"pin {name}: at the position of {previous} on the {side} edge")
        misses = out_of_order([rank[name] for name in names])
        for index in misses:
            before = names[index - 1] if index > 0 else "the corner"
            after = names[index + 1] if index + 1 < len(names) else "the corner"
            fail(f"pin {names[index]}: out of the order of {reference_path} on the {side} edge, "
                 f"between {before} and {after}")
        print(f"{side:<6}{len(names):>4} pins, {len(misses)} out of order")


def check_pass_through(placed, pins, size, misplaced):
    low, high = size[0] / 2 - WINDOW / 2, size[0] / 2 + WINDOW / 2
    pairs = 0
    worst = 0.0
    for name in sorted(placed):
        prefix = next((prefix for prefix in PASS_THROUGH if name.startswith(prefix)), None)
        if prefix is None or name in misplaced:
            continue
        sides, position = placed[name]
        if sides != {PASS_THROUGH[prefix]}:
            fail(f"pin {name}: on {side_text(sides)} in place of the {PASS_THROUGH[prefix]} edge")
            continue
        for x0, _, x1, _ in rectangles(name, pins[name]):
            if x0 < low or x1 > high:
                fail(f"pin {name}: x {x0:.3f} to {x1:.3f} outside the window {low:.3f} to {high:.3f}")
                break
        if prefix == "cap_out_":
            if "cap_in_" + name[len(prefix):] not in placed:
                fail(f"pin {name}: no cap_in_{name[len(prefix):]} above it")
            continue
        partner = "cap_out_" + name[len(prefix):]
        if partner not in placed:
            fail(f"pin {name}: no {partner} below it")
            continue
        if partner in misplaced or placed[partner][0] != {"south"}:
            continue
        pairs += 1
        offset = placed[partner][1] - position
        worst = max(worst, abs(offset))
        if abs(offset) > ALIGNMENT:
            fail(f"pin {partner}: x {placed[partner][1]:.3f} in place of {position:.3f} of {name}")
    if not pairs:
        fail("no pass-through pin pairs found")
    print(f"{pairs} pass-through pairs, window {low:.3f} to {high:.3f} um, worst x offset {worst:.3f} um")


def check_lef(lef, lef_path, reference, reference_path, expected_size):
    _, size, pins = lef
    _, reference_size, reference_pins = reference
    before = len(failures)
    expected_size = expected_size or reference_size
    if size != expected_size:
        fail(f"size {shape_text(size).replace(' ', ' BY ')} differs from "
             f"{shape_text(expected_size).replace(' ', ' BY ')}")
    for name in sorted(reference_pins.keys() - pins.keys()):
        fail(f"pin {name}: missing, present in {reference_path}")
    for name in sorted(pins.keys() - reference_pins.keys()):
        fail(f"pin {name}: not in {reference_path}")

    placements = {}
    in_place = {}
    reference_in_place = {}
    misplaced = set()
    for name in sorted(pins.keys() & reference_pins.keys()):
        pin, reference_pin = pins[name], reference_pins[name]
        layers = sorted({shape[0] for shape in pin.shapes}, key=str)
        reference_layers = sorted({shape[0] for shape in reference_pin.shapes}, key=str)
        if pin.direction != reference_pin.direction:
            fail(f"pin {name}: direction {pin.direction} in place of {reference_pin.direction}")
        if layers != reference_layers:
            fail(f"pin {name}: layers {' '.join(map(str, layers))} in place of "
                 f"{' '.join(map(str, reference_layers))}")

        # Supply straps reach both edges, so only their sides are compared
        sides, position = placement(name, pin, size)
        reference_sides, reference_position = placement(name, reference_pin, reference_size)
        placements[name] = (sides, position)
        supply = reference_pin.use in ("POWER", "GROUND")
        if not reference_sides or (len(reference_sides) > 1 and not supply):
            raise Unreadable(f"{reference_path}: pin {name} on {side_text(reference_sides)}")
        if not sides:
            fail(f"pin {name}: on no edge of the die")
            misplaced.add(name)
        elif sides != reference_sides:
            fail(f"pin {name}: on {side_text(sides)} in place of {side_text(reference_sides)}")
            misplaced.add(name)
        elif not supply:
            in_place[name] = (sides, position)
            reference_in_place[name] = (reference_sides, reference_position)

    check_order(in_place, reference_in_place, reference_path)
    check_pass_through(placements, pins, size, misplaced)
    count = len(failures) - before
    print(f"{len(pins)} pins of {lef_path} compared with {reference_path}, "
          f"{count} difference{'' if count == 1 else 's'}")


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Input pin capacitance and pin sides of a block's views")
    parser.add_argument("--lef", required=True, help="LEF of the checked views")
    parser.add_argument("--liberty", help="Liberty view whose input capacitance is checked")
    parser.add_argument("--reference", help="LEF whose pin names, sides and order must be matched")
    parser.add_argument("--size", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um, by default the reference's")
    options = parser.parse_args()
    if not (options.liberty or options.reference):
        parser.error("give --liberty, --reference or both")

    for path in (options.lef, options.liberty, options.reference):
        if path and not os.path.isfile(path):
            fail(f"missing {path}")

    lef = None
    if not failures:
        try:
            lef = read_lef(options.lef)
        except (OSError, Unreadable, ValueError) as error:
            fail(reason(error))

    if lef and options.liberty:
        try:
            check_capacitance(options.liberty, lef)
        except (OSError, Unreadable, ValueError) as error:
            fail(reason(error))
    if lef and options.reference:
        try:
            size = tuple(round(value, 4) for value in options.size) if options.size else None
            check_lef(lef, options.lef, read_lef(options.reference), options.reference, size)
        except (OSError, Unreadable, ValueError) as error:
            fail(reason(error))

    print("PIN CHECK FAIL" if failures else "PIN CHECK PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
