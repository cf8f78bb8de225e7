#!/usr/bin/env python3
"""Generate the pin order table of a level from its routed DEF.

Rows run counter-clockwise from the south-west corner: the south edge west to east, the east edge
south to north, the north edge east to west and the west edge north to south. The position is the
pin's centre along its edge, x on the south and north edges and y on the east and west edges, in
um from the south-west corner. Supply pins are left out. A signal pin that does not reach exactly
one edge of the die, or a DEF without a die area or pins, fails the run.
"""

import argparse
import csv
import shlex
import sys
from pathlib import Path

SIDES = ["south", "east", "north", "west"]

# DEF orientation as a map of a shape's offset from the pin's location
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class PinOrderError(Exception):
    pass


# DEF
def statements(lines):
    """The DEF's statements up to the end of its PINS section, each as a list of tokens."""
    tokens = []
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        # section ends carry no semicolon
        if words[0] == "END" and not tokens:
            yield words
            if words[1:2] == ["PINS"]:
                return
            continue
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    if tokens:
        yield tokens


def points(tokens, start):
    """The ( x y ) points from tokens[start] on, and the index after them."""
    found = []
    index = start
    while index + 3 < len(tokens) and tokens[index] == "(" and tokens[index + 3] == ")":
        found.append((int(tokens[index + 1]), int(tokens[index + 2])))
        index += 4
    return found, index


def parse_pin(tokens):
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "special": False, "ports": [{"shapes": []}]}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        port = pin["ports"][-1]
        if keyword == "DIRECTION":
            pin["direction"] = tokens[index + 2]
        elif keyword == "USE":
            pin["use"] = tokens[index + 2]
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            if port["shapes"] or "location" in port:
                pin["ports"].append({"shapes": []})
        elif keyword in ("LAYER", "POLYGON"):
            layer = tokens[index + 2]
            corners, after = points(tokens, next(i for i in range(index + 3, len(tokens)) if tokens[i] == "("))
            xs = [point[0] for point in corners]
            ys = [point[1] for point in corners]
            port["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            index = after
            continue
        elif keyword in ("PLACED", "FIXED", "COVER"):
            location, after = points(tokens, index + 2)
            port["location"] = location[0]
            port["orientation"] = tokens[after]
            index = after + 1
            continue
        index += 2
    return pin


def read_def(path):
    """Database units per micron, the die's corners and the pins of the PINS section."""
    units = None
    die = None
    pins = []
    in_pins = False
    with open(path) as lines:
        for tokens in statements(lines):
            if not tokens:
                continue
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                corners, _ = points(tokens, 1)
                if len(corners) == 2:
                    die = (corners[0][0], corners[0][1], corners[1][0], corners[1][1])
                elif len(corners) == 4 and len({point[0] for point in corners}) == 2:
                    die = (min(p[0] for p in corners), min(p[1] for p in corners),
                           max(p[0] for p in corners), max(p[1] for p in corners))
                else:
                    raise PinOrderError(f"{path}: the die area is not a rectangle")
            elif tokens[0] == "PINS":
                in_pins = True
            elif tokens[:2] == ["END", "PINS"]:
                break
            elif in_pins and tokens[0] == "-":
                pins.append(parse_pin(tokens))
    if units is None or die is None:
        raise PinOrderError(f"{path}: no UNITS or DIEAREA before the pins")
    if not pins:
        raise PinOrderError(f"{path}: no PINS section")
    return units, die, pins


# PLACES
def pin_shapes(pin):
    """The pin's shapes in die coordinates."""
    shapes = []
    for port in pin["ports"]:
        if "location" not in port:
            raise PinOrderError(f"pin {pin['name']} is not placed")
        x0, y0 = port["location"]
        turn = ORIENTATIONS[port["orientation"]]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
            shapes.append((layer, x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by)))
    if not shapes:
        raise PinOrderError(f"pin {pin['name']} has no shape")
    return shapes


def pin_place(pin, die, units):
    shapes = pin_shapes(pin)
    x1 = min(shape[1] for shape in shapes)
    y1 = min(shape[2] for shape in shapes)
    x2 = max(shape[3] for shape in shapes)
    y2 = max(shape[4] for shape in shapes)
    touched = [side for side, reaches in zip(SIDES, (y1 <= die[1], x2 >= die[2], y2 >= die[3], x1 <= die[0])) if reaches]
    if not touched:
        raise PinOrderError(f"pin {pin['name']} is off every edge, at ({x1 / units}, {y1 / units}) to "
                            f"({x2 / units}, {y2 / units})")
    if len(touched) > 1:
        raise PinOrderError(f"pin {pin['name']} reaches the {' and '.join(touched)} edges")
    side = touched[0]
    centre = (x1 + x2) / 2 if side in ("south", "north") else (y1 + y2) / 2
    layers = sorted({shape[0] for shape in shapes})
    return side, centre / units, "+".join(layers)


def pin_order(path):
    units, die, pins = read_def(path)
    rows = []
    for pin in pins:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        side, position, layer = pin_place(pin, die, units)
        rows.append({"pin": pin["name"], "direction": pin["direction"].lower(), "layer": layer,
                     "side": side, "position_um": position})
    if not rows:
        raise PinOrderError(f"{path}: no signal pins")
    # counter-clockwise: along the south and east edges the position grows, along the others it falls
    rows.sort(key=lambda row: (SIDES.index(row["side"]),
                               row["position_um"] if row["side"] in ("south", "east") else -row["position_um"],
                               row["pin"]))
    return rows


# TABLE
def write_table(rows, output, command):
    with open(output, "w", newline="") as table:
        table.write(f"# Generated by {command}; do not edit, run make pin-order.\n")
        table.write("# Counter-clockwise from the south-west corner; position in um, x on south and north, y on east and west.\n")
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(["order", "pin", "direction", "layer", "side", "position_um"])
        for order, row in enumerate(rows, 1):
            writer.writerow([order, row["pin"], row["direction"], row["layer"], row["side"], f"{row['position_um']:.3f}"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", type=Path, help="routed DEF of the level")
    parser.add_argument("--output", type=Path, required=True, help="CSV table to write")
    args = parser.parse_args()
    try:
        rows = pin_order(args.def_file)
    except (PinOrderError, OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 1
    command = shlex.join(["scripts/pin_order.py", str(args.def_file), "--output", str(args.output)])
    write_table(rows, args.output, command)
    sides = {side: sum(row["side"] == side for row in rows) for side in SIDES}
    print(f"{args.output}: {len(rows)} pins, " + ", ".join(f"{count} {side}" for side, count in sides.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
