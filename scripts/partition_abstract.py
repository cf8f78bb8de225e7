#!/usr/bin/env python3
"""Rewrite a partition's abstract closed over its whole outline but for its pins and the spacing beside them."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SUPPLY_USES = {"POWER", "GROUND"}
CELL_SUPPLY = "(cell supply)"     # net of a cell's supply pin joined only by a wildcard


class AbstractError(Exception):
    pass


# GEOMETRY
# Rectangles are (x1, y1, x2, y2) in database units, x1 < x2 and y1 < y2.
def normal(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def intersect(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def subtract(rect, cutter):
    if not overlap(rect, cutter):
        return [rect]
    x1, y1, x2, y2 = rect
    pieces = []
    if y1 < cutter[1]:
        pieces.append((x1, y1, x2, cutter[1]))
    if cutter[3] < y2:
        pieces.append((x1, cutter[3], x2, y2))
    low, high = max(y1, cutter[1]), min(y2, cutter[3])
    if x1 < cutter[0]:
        pieces.append((x1, low, cutter[0], high))
    if cutter[2] < x2:
        pieces.append((cutter[2], low, x2, high))
    return pieces


def subtract_all(rect, cutters):
    pieces = [rect]
    for cutter in cutters:
        pieces = [piece for kept in pieces for piece in subtract(kept, cutter)]
        if not pieces:
            break
    return pieces


def rotate(x, y, orientation):
    """A point turned about the origin as DEF orients a pin or a via."""
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orientation]


def orient_rect(rect, orientation, dx=0, dy=0):
    if orientation == "N":
        return (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy)
    x1, y1 = rotate(rect[0], rect[1], orientation)
    x2, y2 = rotate(rect[2], rect[3], orientation)
    box = normal(x1, y1, x2, y2)
    return (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)


def place_rect(rect, orientation, origin, size):
    """A master's rectangle placed as a DEF component, whose point is its rotated box's lower left."""
    width, height = size
    box = orient_rect(rect, orientation)
    corner = orient_rect((0, 0, width, height), orientation)
    return (box[0] - corner[0] + origin[0], box[1] - corner[1] + origin[1],
            box[2] - corner[0] + origin[0], box[3] - corner[1] + origin[1])


# LEF READING
def lef_lines(path):
    """Each line's words, comments dropped; a quoted string may span lines and stays one word."""
    text = Path(path).read_text()
    line, lines = [], []
    for word in re.findall(r'"[^"]*"|#[^\n]*|\n|[^\s"#]+', text):
        if word == "\n":
            lines.append(line)
            line = []
        elif not word.startswith("#"):
            line.append(word)
            # Blank lines stand in for those inside a string, to keep the line numbers.
            lines.extend([] for _ in range(word.count("\n")))
    lines.append(line)
    return lines


def to_units(value, units, where):
    try:
        scaled = float(value) * units
    except ValueError:
        raise AbstractError(f"{where}: {value!r} is not a number") from None
    if abs(scaled - round(scaled)) > 1e-6:
        raise AbstractError(f"{where}: {value} is off the {1 / units} um grid")
    return int(round(scaled))


def lef_rect(words, units, where):
    if len(words) != 6 or words[5] != ";":
        raise AbstractError(f"{where}: expected RECT x1 y1 x2 y2 ;")
    return normal(*(to_units(value, units, where) for value in words[1:5]))


def read_technology(path, units):
    """Layer types, routing widths and fixed vias of a technology LEF."""
    technology = {"types": {}, "widths": {}, "spacings": {}, "wide_spacings": {}, "vias": {}, "order": []}
    block, name, layer = None, None, None
    table = False
    for number, words in enumerate(lef_lines(path), 1):
        where = f"{path}:{number}"
        if not words:
            continue
        if block is None:
            if words[0] == "LAYER" and len(words) == 2:
                block, name = "LAYER", words[1]
                technology["order"].append(name)
            elif words[0] == "VIA" and len(words) >= 2 and words[-1] != ";":
                block, name, layer = "VIA", words[1], None
                technology["vias"][name] = []
            elif words[0] in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                block, name = words[0], words[1]
            elif words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                block, name = words[0], words[0]
            continue
        if words[:2] == ["END", name]:
            block = None
            continue
        if block == "LAYER":
            if words[0] == "TYPE":
                technology["types"][name] = words[1]
            elif words[0] == "WIDTH" and len(words) == 3 and name not in technology["widths"]:
                technology["widths"][name] = to_units(words[1], units, where)
            elif words[0] == "SPACING" and len(words) == 3 and name not in technology["spacings"]:
                technology["spacings"][name] = to_units(words[1], units, where)
            elif words[0] == "SPACINGTABLE":
                table = True
            elif table and words[0] == "WIDTH":
                values = [to_units(word, units, where) for word in words[2:] if word != ";"]
                technology["wide_spacings"][name] = max([technology["wide_spacings"].get(name, 0)] + values)
            if ";" in words:
                table = False
        elif block == "VIA":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise AbstractError(f"{where}: via {name} has a RECT before any LAYER")
                technology["vias"][name].append((layer, lef_rect(words, units, where)))
            elif words[0] in ("POLYGON", "VIARULE"):
                raise AbstractError(f"{where}: via {name} uses {words[0]}, which is not read")
    if not technology["types"]:
        raise AbstractError(f"{path}: no LAYER found, not a technology LEF")
    return technology


def read_masters(paths, units):
    """Every macro's size, pin shapes with their use, and obstructions."""
    masters = {}
    for path in paths:
        macro, pin, layer, geometry = None, None, None, False
        for number, words in enumerate(lef_lines(path), 1):
            where = f"{path}:{number}"
            if not words:
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "size": None, "pins": {}, "uses": {}, "obstructions": []}
                    masters[words[1]] = macro
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == macro["name"]:
                if macro["size"] is None:
                    raise AbstractError(f"{where}: macro {macro['name']} has no SIZE")
                boxes = [(0, 0) + macro["size"]] + [rect for shapes in macro["pins"].values() for _, rect in shapes] \
                    + [rect for _, rect in macro["obstructions"]]
                macro["extent"] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                   max(box[2] for box in boxes), max(box[3] for box in boxes))
                macro, pin, geometry = None, None, False
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (to_units(words[1], units, where), to_units(words[3], units, where))
            elif words[0] == "ORIGIN" and pin is None:
                if to_units(words[1], units, where) or to_units(words[2], units, where):
                    raise AbstractError(f"{where}: macro {macro['name']} has a non-zero ORIGIN")
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
                macro["uses"][pin] = "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                macro["uses"][pin] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] in ("PORT", "OBS"):
                geometry, layer = True, None
            elif words == ["END"]:
                geometry = False
            elif geometry and words[0] == "LAYER":
                layer = words[1]
            elif geometry and words[0] == "RECT":
                if words[1] == "MASK":
                    words = words[:1] + words[3:]
                if layer is None:
                    raise AbstractError(f"{where}: RECT before any LAYER")
                shape = (layer, lef_rect(words, units, where))
                (macro["pins"][pin] if pin is not None else macro["obstructions"]).append(shape)
            elif geometry and words[0] in ("POLYGON", "PATH", "VIA", "ITERATE"):
                raise AbstractError(f"{where}: {words[0]} in macro {macro['name']} is not read")
        if macro is not None:
            raise AbstractError(f"{path}: macro {macro['name']} has no END")
    return masters


# DEF READING
def def_statements(path):
    """(section, words) for every statement, without its semicolon; a section's END line closes it."""
    section, words = None, []
    with open(path) as source:
        for line in source:
            tokens = line.split()
            if not tokens:
                continue
            if not words and tokens[0] == "END" and len(tokens) == 2 and tokens[1] == section:
                section = None
                continue
            if section is None and not words and tokens == ["END", "DESIGN"]:
                return
            if section is None and not words and tokens[0] in SECTIONS_WITHOUT_COUNT:
                section = tokens[0]
                continue
            for token in tokens:
                if token.endswith(";") and token != ";":
                    words.append(token[:-1])
                    token = ";"
                if token != ";":
                    words.append(token)
                    continue
                if section is None and words and words[0] in SECTIONS:
                    section = words[0]
                else:
                    yield section, words
                words = []
    raise AbstractError(f"{path}: the DEF has no END DESIGN")


SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "FILLS",
            "REGIONS", "GROUPS", "SCANCHAINS", "STYLES", "PINPROPERTIES"}
SECTIONS_WITHOUT_COUNT = {"PROPERTYDEFINITIONS"}
READ_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS"}
SKIPPED_SECTIONS = {"BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "PROPERTYDEFINITIONS"}


def group(words, start):
    """The words between the parenthesis at start and its match, and the index past it."""
    if words[start] != "(":
        raise AbstractError(f"expected '(' at {' '.join(words[start:start + 6])}")
    end = words.index(")", start)
    return words[start + 1:end], end + 1


def option_value(words, name):
    for index in range(len(words) - 1):
        if words[index] == "+" and words[index + 1] == name:
            return words[index + 2]
    return None


def generated_via(words, name):
    """The shapes of a DEF via given by a via rule's parameters."""
    values = {}
    index = 0
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            start = index + 2
            index = start
            while index < len(words) and words[index] != "+":
                index += 1
            values[key] = words[start:index]
        else:
            index += 1
    if "PATTERN" in values:
        raise AbstractError(f"via {name}: + PATTERN is not read")
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
    bottom, cut, top = values["LAYERS"]
    space_x, space_y = (int(value) for value in values["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = -width // 2 + origin_x, -height // 2 + origin_y
    if width % 2 or height % 2:
        raise AbstractError(f"via {name}: its cut array has an odd size")
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    shapes.append((bottom, (left - bottom_x + offsets[0], low - bottom_y + offsets[1],
                            left + width + bottom_x + offsets[0], low + height + bottom_y + offsets[1])))
    shapes.append((top, (left - top_x + offsets[2], low - top_y + offsets[3],
                         left + width + top_x + offsets[2], low + height + top_y + offsets[3])))
    return shapes


def def_via(words):
    name = words[1]
    if option_value(words, "VIARULE") is not None:
        return name, generated_via(words, name)
    shapes = []
    index = 2
    while index < len(words):
        if words[index:index + 2] == ["+", "RECT"]:
            layer = words[index + 2]
            index += 3
            if words[index:index + 2] == ["+", "MASK"]:
                index += 3
            first, index = group(words, index)
            second, index = group(words, index)
            shapes.append((layer, normal(int(first[0]), int(first[1]), int(second[0]), int(second[1]))))
        elif words[index] == "+":
            raise AbstractError(f"via {name}: + {words[index + 1]} is not read")
        else:
            index += 1
    return name, shapes


class Layout:
    """The shapes of a routed DEF, each with the net it belongs to."""

    def __init__(self, technology, masters, units, edge):
        self.edge = edge
        self.inner = None
        self.technology = technology
        self.masters = masters
        self.units = units
        self.vias = {name: shapes for name, shapes in technology["vias"].items()}
        self.via_boxes = {}
        self.rules = {}
        self.die = None
        self.components = {}
        self.pins = {}
        self.supply_nets = set()
        self.shapes = []               # (net, layer, rect); net None for obstructions of no net
        self.wired = set()
        self.connections = {}

    def add(self, net, layer, rect):
        if not self.inside(rect):
            self.shapes.append((net, layer, rect))

    def inside(self, rect):
        inner = self.inner
        return inner[0] <= rect[0] and rect[2] <= inner[2] and inner[1] <= rect[1] and rect[3] <= inner[3]

    def via_shapes(self, name, x, y, orientation="N"):
        if name not in self.vias:
            raise AbstractError(f"via {name} is defined neither in the DEF nor in the technology LEF")
        shapes = self.vias[name]
        if name not in self.via_boxes:
            self.via_boxes[name] = (min(rect[0] for _, rect in shapes), min(rect[1] for _, rect in shapes),
                                    max(rect[2] for _, rect in shapes), max(rect[3] for _, rect in shapes))
        box = self.via_boxes[name]
        reach = max(abs(value) for value in box)
        if self.inside((x - reach, y - reach, x + reach, y + reach)):
            return [(layer, None) for layer, _ in shapes]
        return [(layer, orient_rect(rect, orientation, x, y)) for layer, rect in shapes]

    def width(self, layer, rule):
        if rule is not None and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        if layer not in self.technology["widths"]:
            raise AbstractError(f"layer {layer} has no default WIDTH in the technology LEF")
        return self.technology["widths"][layer]

    def wiring(self, net, words, index, special, rule):
        """Read one ROUTED, FIXED or COVER wiring from words[index], returning the index past it."""
        while True:
            layer = words[index]
            if layer not in self.technology["types"]:
                raise AbstractError(f"net {net}: unknown layer {layer}")
            index += 1
            if special:
                width = int(words[index])
                index += 1
            else:
                width = self.width(layer, rule)
            extension = 0 if special else width // 2
            point = None
            last_was_point = False
            while index < len(words):
                word = words[index]
                if word == "(":
                    values, index = group(words, index)
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    extend = int(values[2]) if len(values) > 2 else extension
                    if last_was_point:
                        start_extend = point[2]
                        self.segment(net, layer, point[:2], (x, y), width, start_extend, extend)
                    point = (x, y, extend)
                    last_was_point = True
                elif word == "RECT":
                    values, index = group(words, index + 1)
                    dx1, dy1, dx2, dy2 = (int(value) for value in values)
                    self.add(net, layer, normal(point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                    last_was_point = False
                elif word == "VIRTUAL":
                    values, index = group(words, index + 1)
                    point = (int(values[0]), int(values[1]), extension)
                    last_was_point = True
                elif word == "MASK":
                    index += 2
                elif word == "TAPER":
                    width = self.width(layer, None)
                    extension = 0 if special else width // 2
                    index += 1
                elif word == "TAPERRULE":
                    width = self.width(layer, words[index + 1])
                    extension = 0 if special else width // 2
                    index += 2
                elif word == "+" and words[index + 1] in ("SHAPE", "MASK"):
                    index += 3
                elif word == "STYLE" or words[index + 1:index + 2] == ["STYLE"]:
                    raise AbstractError(f"net {net}: wire STYLE is not read")
                elif word in ("NEW", "+"):
                    break
                else:
                    if point is None:
                        raise AbstractError(f"net {net}: via {word} before any point")
                    index += 1
                    orientation = "N"
                    if index < len(words) and words[index] in ORIENTATIONS:
                        orientation = words[index]
                        index += 1
                    if index < len(words) and words[index] == "DO":
                        raise AbstractError(f"net {net}: via arrays (DO ... BY) are not read")
                    metals = set()
                    for via_layer, rect in self.via_shapes(word, point[0], point[1], orientation):
                        if rect:
                            self.add(net, via_layer, rect)
                        if self.technology["types"].get(via_layer) == "ROUTING":
                            metals.add(via_layer)
                    # A wire that goes on past the via runs on the via's other metal.
                    if layer in metals and len(metals) == 2:
                        layer = (metals - {layer}).pop()
                        if not special:
                            width = self.width(layer, rule)
                            extension = width // 2
                    last_was_point = True
                    point = (point[0], point[1], extension)
            if index < len(words) and words[index] == "NEW":
                index += 1
                continue
            return index

    def segment(self, net, layer, start, end, width, start_extend, end_extend):
        half = width // 2
        if start[0] == end[0]:
            low, high = sorted((start, end), key=lambda point: point[1])
            low_extend, high_extend = (start_extend, end_extend) if low is start else (end_extend, start_extend)
            self.add(net, layer, (start[0] - half, low[1] - low_extend, start[0] + width - half, high[1] + high_extend))
        elif start[1] == end[1]:
            low, high = sorted((start, end), key=lambda point: point[0])
            low_extend, high_extend = (start_extend, end_extend) if low is start else (end_extend, start_extend)
            self.add(net, layer, (low[0] - low_extend, start[1] - half, high[0] + high_extend, start[1] + width - half))
        else:
            raise AbstractError(f"net {net}: diagonal wire from {start} to {end}")

    def net(self, words, special):
        name = words[1]
        index = 2
        while index < len(words) and words[index] == "(":
            values, index = group(words, index)
            if values[0] == "PIN":
                continue
            if values[0] == "*":
                continue
            self.connections[(values[0], values[1])] = name
        rule = option_value(words, "NONDEFAULTRULE")
        use = option_value(words, "USE")
        if special and use in SUPPLY_USES:
            self.supply_nets.add(name)
        while index < len(words):
            if words[index] != "+":
                raise AbstractError(f"net {name}: unexpected {' '.join(words[index:index + 6])}")
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                if keyword == "NOSHIELD":
                    raise AbstractError(f"net {name}: NOSHIELD wiring is not read")
                self.wired.add(name)
                index = self.wiring(name, words, index + 2, special, rule)
            elif keyword == "RECT" and special:
                layer = words[index + 2]
                index += 3
                if words[index:index + 2] == ["+", "MASK"]:
                    index += 3
                first, index = group(words, index)
                second, index = group(words, index)
                self.add(name, layer, normal(int(first[0]), int(first[1]), int(second[0]), int(second[1])))
            elif keyword in ("POLYGON", "VIA", "SUBNET", "VPIN", "SHIELD"):
                raise AbstractError(f"net {name}: + {keyword} is not read")
            else:
                index += 3
                while index < len(words) and words[index] != "+":
                    index += 1

    def component(self, words):
        name, master = words[1], words[2]
        for index in range(3, len(words) - 1):
            if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                values, after = group(words, index + 2)
                self.components[name] = (master, (int(values[0]), int(values[1])), words[after])

    def pin(self, words):
        name = words[1]
        net = option_value(words, "NET")
        use = option_value(words, "USE") or "SIGNAL"
        shapes, placed = [], []
        port = []
        index = 2

        def close_port():
            if port and not placed:
                raise AbstractError(f"pin {name}: a port is not placed")
            if port:
                origin, orientation = placed[-1]
                shapes.extend((layer, orient_rect(rect, orientation, *origin)) for layer, rect in port)

        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            keyword = words[index + 1]
            if keyword == "PORT":
                close_port()
                port, placed = [], []
                index += 2
            elif keyword == "LAYER":
                layer = words[index + 2]
                index += 3
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                first, index = group(words, index)
                second, index = group(words, index)
                port.append((layer, normal(int(first[0]), int(first[1]), int(second[0]), int(second[1]))))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                values, index = group(words, index + 2)
                placed.append(((int(values[0]), int(values[1])), words[index]))
                index += 1
            elif keyword in ("POLYGON", "VIA"):
                raise AbstractError(f"pin {name}: + {keyword} is not read")
            else:
                index += 2
        close_port()
        self.pins[name] = {"net": net, "use": use, "shapes": shapes}

    def read(self, path):
        for section, words in def_statements(path):
            if section is None:
                if words[0] == "UNITS":
                    if int(words[3]) != self.units:
                        raise AbstractError(f"{path}: DEF units of {words[3]} differ from the LEF's {self.units}")
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(points) != 4:
                        raise AbstractError(f"{path}: only a rectangular DIEAREA is read")
                    self.die = normal(*points)
                    self.inner = (self.die[0] + self.edge, self.die[1] + self.edge,
                                  self.die[2] - self.edge, self.die[3] - self.edge)
                    if self.inner[0] >= self.inner[2] or self.inner[1] >= self.inner[3]:
                        raise AbstractError(f"an edge band of {self.edge} units leaves no interior")
                continue
            if section in SKIPPED_SECTIONS:
                continue
            if self.inner is None:
                raise AbstractError(f"{path}: no DIEAREA ahead of the {section} section")
            if section not in READ_SECTIONS:
                raise AbstractError(f"{path}: section {section} is not read")
            if words[0] != "-":
                raise AbstractError(f"{path}: unexpected statement in {section}: {' '.join(words[:8])}")
            if section == "VIAS":
                via, shapes = def_via(words)
                self.vias[via] = shapes
            elif section == "NONDEFAULTRULES":
                widths = {}
                for index in range(len(words) - 4):
                    if words[index:index + 2] == ["+", "LAYER"] and words[index + 3] == "WIDTH":
                        widths[words[index + 2]] = int(words[index + 4])
                self.rules[words[1]] = widths
            elif section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pin(words)
            elif section == "SPECIALNETS":
                self.net(words, special=True)
            elif section == "NETS":
                self.net(words, special=False)
            elif section == "FILLS":
                self.fill(words)
        if self.die is None:
            raise AbstractError(f"{path}: no DIEAREA")
        self.place_masters()
        for name, pin in self.pins.items():
            for layer, rect in pin["shapes"]:
                self.add(pin["net"], layer, rect)

    def fill(self, words):
        if words[1] != "LAYER":
            raise AbstractError(f"fill {' '.join(words[:4])} is not read")
        layer = words[2]
        index = 3
        while index < len(words):
            if words[index] == "RECT":
                first, index = group(words, index + 1)
                second, index = group(words, index)
                self.add(None, layer, normal(int(first[0]), int(first[1]), int(second[0]), int(second[1])))
            elif words[index] == "POLYGON":
                raise AbstractError(f"fill on {layer}: POLYGON is not read")
            else:
                index += 1

    def place_masters(self):
        for name, (master_name, origin, orientation) in self.components.items():
            master = self.masters.get(master_name)
            if master is None:
                raise AbstractError(f"component {name}: master {master_name} is in no cell LEF")
            if self.inside(place_rect(master["extent"], orientation, origin, master["size"])):
                continue
            for pin, shapes in master["pins"].items():
                if master["uses"][pin] in SUPPLY_USES:
                    net = self.connections.get((name, pin), CELL_SUPPLY)
                else:
                    net = self.connections.get((name, pin))
                for layer, rect in shapes:
                    self.add(net, layer, place_rect(rect, orientation, origin, master["size"]))
            for layer, rect in master["obstructions"]:
                self.add(None, layer, place_rect(rect, orientation, origin, master["size"]))


# ABSTRACT
class Abstract:
    """The layout tool's abstract, kept line by line apart from ports and obstructions."""

    def __init__(self, path):
        self.path = path
        self.head = []          # lines up to the first PIN
        self.pins = []          # dicts: name, use, lines as written, ports, first_port_end
        self.obstructions = {}  # layer: rects, in the tool's layer order
        self.tail = []
        self.units = None
        self.macro = None
        self.read()

    def read(self):
        state = "head"
        pin = None
        layer = None
        for number, raw in enumerate(Path(self.path).read_text().splitlines(), 1):
            where = f"{self.path}:{number}"
            words = raw.split()
            if not words or words[0].startswith("#"):
                if state in ("head", "macro"):
                    self.head.append(raw)
                elif state in ("pin", "port"):
                    pin["lines"].append(raw)
                elif state == "done":
                    self.tail.append(raw)
                continue
            keyword = words[0]
            if state == "head":
                if keyword == "DATABASE" and words[1] == "MICRONS":
                    self.units = int(float(words[2]))
                    self.head.append(raw)
                elif keyword == "MACRO":
                    if self.macro is not None:
                        raise AbstractError(f"{where}: a second MACRO; the abstract must hold one partition")
                    self.macro = words[1]
                    self.head.append(raw)
                    state = "macro"
                elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS") or words == ["END", "UNITS"]:
                    self.head.append(raw)
                else:
                    raise AbstractError(f"{where}: unexpected line {raw.strip()!r}")
            elif state == "macro":
                if keyword == "PIN":
                    pin = {"name": words[1], "lines": [raw], "ports": [], "use": "SIGNAL"}
                    self.pins.append(pin)
                    state = "pin"
                elif keyword in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "SOURCE", "EEQ"):
                    if keyword == "ORIGIN" and (float(words[1]) or float(words[2])):
                        raise AbstractError(f"{where}: a non-zero ORIGIN is not handled")
                    self.head.append(raw)
                else:
                    raise AbstractError(f"{where}: unexpected line {raw.strip()!r}")
            elif state == "pin":
                if keyword in ("DIRECTION", "SHAPE", "ANTENNAPARTIALMETALAREA", "ANTENNADIFFAREA",
                               "ANTENNAGATEAREA", "ANTENNAMODEL", "ANTENNAPARTIALCUTAREA"):
                    pin["lines"].append(raw)
                elif keyword == "USE":
                    pin["use"] = words[1]
                    pin["lines"].append(raw)
                elif keyword == "PORT":
                    pin["lines"].append(raw)
                    pin["ports"].append([])
                    layer = None
                    state = "port"
                elif words == ["END", pin["name"]]:
                    pin["lines"].append(raw)
                    state = "pins"
                else:
                    raise AbstractError(f"{where}: unexpected line {raw.strip()!r} in pin {pin['name']}")
            elif state == "port":
                if keyword == "LAYER":
                    layer = words[1]
                    if words[2:] != [";"]:
                        raise AbstractError(f"{where}: LAYER options are not handled: {raw.strip()!r}")
                    pin["lines"].append(raw)
                elif keyword == "RECT":
                    if layer is None:
                        raise AbstractError(f"{where}: RECT before any LAYER")
                    pin["ports"][-1].append((layer, lef_rect(words, self.units, where)))
                    pin["lines"].append(raw)
                elif words == ["END"]:
                    pin.setdefault("first_port_end", len(pin["lines"]))
                    pin["lines"].append(raw)
                    state = "pin"
                else:
                    raise AbstractError(f"{where}: unexpected line {raw.strip()!r} in a port of {pin['name']}")
            elif state == "pins":
                if keyword == "PIN":
                    pin = {"name": words[1], "lines": [raw], "ports": [], "use": "SIGNAL"}
                    self.pins.append(pin)
                    state = "pin"
                elif keyword == "OBS":
                    state = "obs"
                    layer = None
                elif words == ["END", self.macro]:
                    self.tail.append(raw)
                    state = "done"
                else:
                    raise AbstractError(f"{where}: unexpected line {raw.strip()!r}")
            elif state == "obs":
                if keyword == "LAYER":
                    layer = words[1]
                    if words[2:] != [";"]:
                        raise AbstractError(f"{where}: LAYER options are not handled: {raw.strip()!r}")
                    self.obstructions.setdefault(layer, [])
                elif keyword == "RECT":
                    if layer is None:
                        raise AbstractError(f"{where}: RECT before any LAYER")
                    self.obstructions[layer].append(lef_rect(words, self.units, where))
                elif words == ["END"]:
                    state = "pins"
                else:
                    raise AbstractError(f"{where}: unexpected line {raw.strip()!r} in OBS")
            elif state == "done":
                if words == ["END", "LIBRARY"]:
                    self.tail.append(raw)
                else:
                    raise AbstractError(f"{where}: unexpected line {raw.strip()!r} after the macro")
        if self.units is None:
            raise AbstractError(f"{self.path}: no DATABASE MICRONS")
        if state != "done" or not self.tail or self.tail[-1].split() != ["END", "LIBRARY"]:
            raise AbstractError(f"{self.path}: the abstract ends before END LIBRARY")
        if not self.pins:
            raise AbstractError(f"{self.path}: the abstract has no pins")


def microns(value, units):
    text = f"{value / units:.6f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def rect_line(rect, units, indent):
    return indent + "RECT  " + " ".join(microns(value, units) for value in rect) + " ;"


def by_layer(shapes, order):
    grouped = defaultdict(list)
    for layer, rect in shapes:
        grouped[layer].append(rect)
    rank = {layer: position for position, layer in enumerate(order)}
    return sorted(grouped.items(), key=lambda item: rank.get(item[0], len(rank)))


def complement(outline, holes):
    """The outline less the holes, as slabs across x merged where they line up."""
    edges = {outline[0], outline[2]}
    for hole in holes:
        edges.update(x for x in (hole[0], hole[2]) if outline[0] < x < outline[2])
    edges = sorted(edges)
    pieces = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and right <= hole[2])
        y = outline[1]
        for low, high in spans:
            if low > y:
                pieces.append((left, y, right, min(low, outline[3])))
            y = max(y, high)
        if y < outline[3]:
            pieces.append((left, y, right, outline[3]))
    merged = {}
    for piece in pieces:
        key = (piece[1], piece[3])
        last = merged.get(key)
        if last and last[-1][2] == piece[0]:
            last[-1] = (last[-1][0], piece[1], piece[2], piece[3])
        else:
            merged.setdefault(key, []).append(piece)
    return [piece for run in merged.values() for piece in run]


def merge_rows(rects):
    """Rectangles of one height and row joined where they touch along x, and those inside another dropped."""
    rows = defaultdict(list)
    for rect in rects:
        rows[(rect[1], rect[3])].append((rect[0], rect[2]))
    joined = []
    for (low, high), spans in rows.items():
        spans.sort()
        left, right = spans[0]
        for x1, x2 in spans[1:]:
            if x1 <= right:
                right = max(right, x2)
            else:
                joined.append((left, low, right, high))
                left, right = x1, x2
        joined.append((left, low, right, high))
    return sorted(rect for rect in joined
                  if not any(other != rect and other[0] <= rect[0] and other[1] <= rect[1]
                             and rect[2] <= other[2] and rect[3] <= other[3] for other in joined))


def pin_side(rect, outline):
    """The edge that a pin's shape stands on, as the inward unit step in x and y."""
    sides = []
    if rect[3] == outline[3]:
        sides.append((0, -1))
    if rect[1] == outline[1]:
        sides.append((0, 1))
    if rect[0] == outline[0]:
        sides.append((1, 0))
    if rect[2] == outline[2]:
        sides.append((-1, 0))
    return sides[0] if len(sides) == 1 else None


def rebuild(abstract, layout):
    """Ports and obstructions of the closed abstract: every layer in use is obstructed over the whole
    outline except each pin's shape and its layer's spacing on both sides of it."""
    technology = layout.technology
    types = technology["types"]
    outline = layout.die
    order = technology["order"]

    # LAYERS IN USE
    # A cut layer is closed where both of its metals are, so that the top drops no via inside.
    routing = {layer for _, layer, _ in layout.shapes if types.get(layer) == "ROUTING"}
    routing.update(layer for layer in abstract.obstructions if types.get(layer) == "ROUTING")
    metals = [layer for layer in order if types.get(layer) == "ROUTING"]
    closed = set(routing)
    for position, layer in enumerate(order):
        if types.get(layer) != "CUT":
            continue
        below = [name for name in order[:position] if types.get(name) == "ROUTING"]
        above = [name for name in order[position + 1:] if types.get(name) == "ROUTING"]
        if below and above and below[-1] in routing and above[0] in routing:
            closed.add(layer)

    # PINS
    # A pin's port runs one database unit in under the obstruction behind it: a pin that ends
    # exactly at an obstruction reads as an end-of-line fault to the top's router. The opening
    # beside it is the layer's spacing to a wide shape, which a closed obstruction is: on M5 the
    # spacing table asks 72 nm beside any shape wider than 24 nm, and with its 24 nm spacing alone
    # the top's router found no legal way onto an M5 pin and dropped vias into it from M6 (5,084
    # faults at the partitions' edges).
    openings = defaultdict(list)      # layer: (rect, net)
    ports = {}
    for pin in abstract.pins:
        name = pin["name"]
        shapes = [shape for port in pin["ports"] for shape in port]
        placed = layout.pins.get(name)
        if placed is None:
            raise AbstractError(f"pin {name} of the abstract is not a pin of the DEF")
        if pin["use"] in SUPPLY_USES:
            for layer, rect in shapes:
                openings[layer].append((rect, name))
            continue
        if sorted(shapes) != sorted(placed["shapes"]):
            raise AbstractError(f"pin {name}: the abstract's shapes {sorted(shapes)} differ from the DEF's "
                                f"{sorted(placed['shapes'])}")
        extended = []
        for layer, rect in shapes:
            if layer not in metals:
                raise AbstractError(f"pin {name}: a shape on {layer}, which is no routing layer")
            step = pin_side(rect, outline)
            if step is None:
                raise AbstractError(f"pin {name}: its shape {rect} on {layer} does not stand on one edge")
            spacing = technology["spacings"].get(layer)
            if spacing is None:
                raise AbstractError(f"layer {layer} has no SPACING in the technology LEF")
            spacing = max(spacing, technology["wide_spacings"].get(layer, 0))
            x1, y1, x2, y2 = rect
            extended.append((layer, (x1 - (step[0] < 0), y1 - (step[1] < 0), x2 + (step[0] > 0), y2 + (step[1] > 0))))
            if step[0] == 0:
                slot = (max(x1 - spacing, outline[0]), y1, min(x2 + spacing, outline[2]), y2)
            else:
                slot = (x1, max(y1 - spacing, outline[1]), x2, min(y2 + spacing, outline[3]))
            openings[layer].append((slot, placed["net"]))
        ports[name] = extended

    # THE LAYOUT IN THE OPENINGS
    # Another net's metal in an opening, such as a neighbour's wire on the next track, stays an
    # obstruction exactly as drawn. Such metal over a pin's own shape would be a short in the
    # layout, and fails.
    kept = defaultdict(set)
    supply_nets = layout.supply_nets | {CELL_SUPPLY}
    pin_shapes = defaultdict(list)
    for name, extended in ports.items():
        for layer, rect in extended:
            pin_shapes[layer].append((rect, layout.pins[name]["net"]))
    for net, layer, rect in layout.shapes:
        if rect is None or layer not in openings:
            continue
        for opening, owner in openings[layer]:
            if not overlap(rect, opening):
                continue
            if owner in layout.pins and layout.pins[owner]["use"] in SUPPLY_USES:
                if net in supply_nets:
                    continue
            elif net == owner:
                continue
            kept[layer].add(intersect(rect, opening))
        for pin, owner in pin_shapes.get(layer, ()):
            if net != owner and overlap(rect, pin):
                raise AbstractError(f"{layer} shape {rect} of net {net} overlaps the pin of net {owner}")

    # METAL PAST THE OUTLINE
    # The supply rails on the north and south edges lie on the outline's line, so half of each
    # rail, and of each via that joins it to a strap, stands outside: up to 17 nm on M3 and 23 nm
    # on M5. The top's router knows the partition only by this abstract, so the part of each such
    # shape outside the outline is an obstruction as drawn, and the top keeps its spacing to the
    # metal that is there; the outline's obstruction covers the rest. Only supply metal may stand
    # outside: a signal's, or a cell's pin other than its supply, fails.
    beyond = defaultdict(set)
    for net, layer, rect in layout.shapes:
        if rect is None or not (rect[0] < outline[0] or rect[1] < outline[1]
                                or rect[2] > outline[2] or rect[3] > outline[3]):
            continue
        if net not in supply_nets:
            raise AbstractError(f"{layer} shape {rect} of {'no net' if net is None else 'net ' + net} "
                                f"stands past the outline {outline}")
        if layer not in closed:
            raise AbstractError(f"{layer} shape {rect} of net {net} stands past the outline on a layer "
                                "that the abstract leaves open")
        beyond[layer].update(subtract(rect, outline))

    # OBSTRUCTIONS
    obstructions = {}
    for layer in closed:
        obstructions[layer] = complement(outline, [rect for rect, _ in openings.get(layer, [])]) \
            + sorted(kept[layer]) + merge_rows(beyond[layer])
    for layer, rects in abstract.obstructions.items():
        if types.get(layer) not in ("ROUTING", "CUT"):
            obstructions[layer] = list(rects)
    return ports, obstructions


def write(abstract, ports, obstructions, order, output, sources):
    units = abstract.units
    lines = [f"# Generated by scripts/partition_abstract.py from {sources[0]} and {sources[1]}."]
    lines.extend(abstract.head)
    for pin in abstract.pins:
        if pin["name"] not in ports:
            lines.extend(pin["lines"])
            continue
        first_port = next(index for index, line in enumerate(pin["lines"]) if line.split() == ["PORT"])
        lines.extend(pin["lines"][:first_port])
        lines.append("    PORT")
        for layer, rects in by_layer(ports[pin["name"]], order):
            lines.append(f"      LAYER {layer} ;")
            lines.extend(rect_line(rect, units, "        ") for rect in rects)
        lines.append("    END")
        lines.append(f"  END {pin['name']}")
    lines.append("  OBS")
    for layer, rects in by_layer([(layer, rect) for layer, rects in obstructions.items() for rect in rects], order):
        lines.append(f"    LAYER {layer} ;")
        rects.sort(key=lambda rect: (rect[1], rect[0], rect[3], rect[2]))
        lines.extend(rect_line(rect, units, "     ") for rect in rects)
    lines.append("  END")
    lines.extend(abstract.tail)
    Path(output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite a partition's abstract so that every layer in use is obstructed over the whole outline "
                    "except each signal pin's shape and the layer's spacing beside it, and each supply pin's shapes. "
                    "The routed DEF's shapes within EDGE of the boundary are read to check that no other net's "
                    "metal stands in those openings.")
    parser.add_argument("abstract", help="the layout tool's abstract LEF")
    parser.add_argument("--def", dest="layout", required=True, help="the partition's routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF of the cells and macros placed")
    parser.add_argument("--edge", type=float, required=True, help="width of the edge band, um")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    Path(arguments.output).unlink(missing_ok=True)
    try:
        for path in [arguments.abstract, arguments.layout, arguments.tech_lef] + arguments.cell_lef:
            if not Path(path).is_file():
                raise AbstractError(f"{path}: no such file")
        abstract = Abstract(arguments.abstract)
        units = abstract.units
        technology = read_technology(arguments.tech_lef, units)
        masters = read_masters(arguments.cell_lef, units)
        layout = Layout(technology, masters, units, to_units(arguments.edge, units, "--edge"))
        layout.read(arguments.layout)
        ports, obstructions = rebuild(abstract, layout)
        write(abstract, ports, obstructions, technology["order"], arguments.output,
              (Path(arguments.abstract).name, Path(arguments.layout).name))
    except AbstractError as error:
        sys.exit(f"partition_abstract: error: {error}")
    except (KeyError, IndexError, ValueError) as error:
        sys.exit(f"partition_abstract: error: cannot read the input ({type(error).__name__}: {error})")
    print(f"wrote {arguments.output}: {len(ports)} signal pins, "
          f"{sum(len(rects) for rects in obstructions.values())} obstruction shapes")


if __name__ == "__main__":
    main()
