#!/usr/bin/env python3
"""Hold a placed or routed DEF and the flow's settings to the floorplan targets."""

import argparse
import math
import re
import sys
from pathlib import Path

# TARGETS
UTILIZATION_TARGET = 62.0        # percent, partition, over the core less macros and halos
UTILIZATION_TOLERANCE = 2.0      # points, binding once the partition is routed
SLVT_SHARE_LIMIT = 35.0          # percent of the standard cells
CHANNEL_LIMIT = 12.0             # um between partition columns
KEEPOUT_SIZE = 30.0              # um, square
KEEPOUT_HALO = 3.0               # um of placement blockage around it
KEEPOUT_CENTRE = (0.40, 0.55)    # share of die width and height from the south-west corner
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
MONITOR_LANE_TRACKS = 40         # M4 east from the square, then M5 north to the die edge
MONITOR_LANE_PITCH = 0.048       # um, on M4 and M5
MONITOR_LANE_M4_TRACK = 316.860  # um, y of the lane's first M4 track
MONITOR_LANE_M5_TRACK = 180.300  # um, x of the lane's first M5 track
BOUNDARY_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
BOUNDARY_CUTS = ["V1", "V2", "V3", "V4", "V5"]
BOUNDARY_SHOWN = 5               # faults printed in full
BAND_DEMAND_LIMIT = 0.70         # share of the band's horizontal track supply
HORIZONTAL_SUPPLY = {"M2": (0.036, 0.30), "M4": (0.048, 0.60), "M6": (0.064, 0.70)}  # pitch um, usable share
TOP_SIGNAL_LAYER = {"rfc_bank": "M6", "nordend_rfc": "M7"}
TOP_SUPPLY_LAYER = {"rfc_bank": "M6", "nordend_rfc": "M9"}
PIN_SIDES = {
    "rfc_bank": [(r".*", "north")],
    "nordend_rfc": [
        (r"fetch_.*", "west_band"),
        (r"wb_.*", "east_band"),
        (r"axi_.*", "north"),
        (r"(ring_.*|scan_.*|clk|rst_n)$", "south"),
    ],
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# LEF
def read_lef(paths):
    """Masters by name: size, class, every port shape of each pin, and the centre of each signal
    pin's first shape."""
    masters = {}
    for path in paths:
        current = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = {"name": words[1], "size": (0.0, 0.0), "class": "", "pins": {}, "ports": {}}
                masters[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == current["name"]:
                current = None
            elif words[0] == "CLASS" and pin is None:
                current["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                current["ports"][pin] = []
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                current["pins"][pin] = None
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "POLYGON" and pin is not None and current["class"].startswith("BLOCK"):
                raise SystemExit(f"error: {path}: pin {pin} of {current['name']} has a polygon, which is not read")
            elif words[0] == "RECT" and pin is not None:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                current["ports"][pin].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                if pin not in current["pins"]:
                    current["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
    for master in masters.values():
        master["pins"] = {pin: point for pin, point in master["pins"].items() if point is not None}
    return masters


def read_technology(paths):
    """Layer types, default wire widths and fixed vias of the technology LEF among the LEFs, in microns."""
    technology = {"types": {}, "widths": {}, "vias": {}}
    for path in paths:
        block = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA") and not line[0].isspace() and len(words) > 1:
                    block = (words[0], words[1])
                    if words[0] == "VIA":
                        technology["vias"][words[1]] = []
                elif words[0] in ("MACRO", "VIARULE", "SITE", "PROPERTYDEFINITIONS", "UNITS", "NONDEFAULTRULE"):
                    block = (words[0], words[1] if len(words) > 1 else words[0])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == block[1]:
                block = None
            elif block[0] == "LAYER" and words[0] == "TYPE":
                technology["types"][block[1]] = words[1]
            elif block[0] == "LAYER" and words[0] == "WIDTH" and len(words) == 2 and block[1] not in technology["widths"]:
                technology["widths"][block[1]] = float(words[1])
            elif block[0] == "VIA" and words[0] == "LAYER":
                layer = words[1]
            elif block[0] == "VIA" and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                technology["vias"][block[1]].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif block[0] == "VIA" and words[0] == "POLYGON":
                raise SystemExit(f"error: {path}: via {block[1]} has a polygon, which is not read")
    return technology


# DEF
def read_def(path):
    """The parts of a DEF that the checks need, in microns."""
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "placement_blockages": [],
              "layer_blockages": [], "special_layers": set(), "routed_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    design["units"] = units

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = {
                "master": master, "status": status, "x": float(x) / units, "y": float(y) / units, "orient": orient}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][match.group(1).replace("\\", "")] = {"master": match.group(2), "status": "UNPLACED"}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry)
        pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "x": None, "y": None}
        if layer and placed:
            x1, y1, x2, y2 = (float(value) / units for value in layer.groups()[1:])
            x, y = float(placed.group(2)) / units, float(placed.group(3)) / units
            pin.update(layer=layer.group(1), x=x + (x1 + x2) / 2, y=y + (y1 + y2) / 2)
        design["pins"][name.group(1).replace("\\", "")] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        terms = [(owner.replace("\\", ""), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        design["nets"][name.group(1)] = terms
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            design["routed_layers"].add(layer)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section.group(1)))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        rect = re.search(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        if not rect:
            continue
        box = [float(value) / units for value in rect.groups()]
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        if layer:
            design["layer_blockages"].append((layer.group(1), box))
        elif "PLACEMENT" in entry:
            design["placement_blockages"].append(box)
    return design


# ROUTED SHAPES
# Shapes are (x1, y1, x2, y2) in database units. A net's wire runs half its width past each end
# unless the point gives its own extension; a special net's wire stops at its end points, as the
# database reads it.
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def def_statements(path, sections):
    """(section, words) of every statement in the named DEF sections, without the semicolon."""
    section, words = None, []
    with open(path) as source:
        for line in source:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] in sections and len(tokens) > 1:
                    section = tokens[0]
                continue
            if not words and tokens[:2] == ["END", section]:
                section = None
                continue
            if ";" not in line:
                words.extend(tokens)
                continue
            for token in tokens:
                if token == ";":
                    yield section, words
                    words = []
                elif token.endswith(";"):
                    words.append(token[:-1])
                    yield section, words
                    words = []
                else:
                    words.append(token)


def group(words, start, what):
    if words[start] != "(":
        raise SystemExit(f"error: {what}: expected '(' at {' '.join(words[start:start + 6])}")
    end = words.index(")", start)
    return words[start + 1:end], end + 1


def generated_via(words, name):
    """A DEF via made by a via rule: its cut array and both enclosures."""
    values = {}
    key = None
    for word in words[2:]:
        if word == "+":
            key = None
        elif key is None:
            key = word
            values[key] = []
        else:
            values[key].append(word)
    unread = set(values) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"}
    if unread:
        raise SystemExit(f"error: via {name}: {sorted(unread)} not read")
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
    bottom, cut, top = values["LAYERS"]
    space_x, space_y = (int(value) for value in values["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width / 2, origin_y - height / 2
    shapes = [(bottom, (left - bottom_x + offsets[0], low - bottom_y + offsets[1],
                        left + width + bottom_x + offsets[0], low + height + bottom_y + offsets[1])),
              (top, (left - top_x + offsets[2], low - top_y + offsets[3],
                     left + width + top_x + offsets[2], low + height + top_y + offsets[3]))]
    # The cuts stay one array until a check needs them one by one.
    array = {"layer": cut, "left": left, "low": low, "size": (cut_x, cut_y), "step": (cut_x + space_x, cut_y + space_y),
             "count": (columns, rows)}
    return shapes, [array]


def rect_via(words, name):
    shapes = []
    index = 2
    while index < len(words):
        if words[index:index + 2] == ["+", "RECT"]:
            layer = words[index + 2]
            index += 3
            if words[index:index + 2] == ["+", "MASK"]:
                index += 3
            first, index = group(words, index, f"via {name}")
            second, index = group(words, index, f"via {name}")
            x1, y1, x2, y2 = int(first[0]), int(first[1]), int(second[0]), int(second[1])
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif words[index] == "+":
            raise SystemExit(f"error: via {name}: + {words[index + 1]} not read")
        else:
            index += 1
    return shapes, []


def cut_boxes(array, x, y):
    columns, rows = array["count"]
    for row in range(rows):
        for column in range(columns):
            x1 = x + array["left"] + column * array["step"][0]
            y1 = y + array["low"] + row * array["step"][1]
            yield (x1, y1, x1 + array["size"][0], y1 + array["size"][1])


class Wiring:
    """The routed shapes of a DEF's nets and special nets that fall in the regions of interest:
    (net, layer, box) for each, and every such net's connections."""

    def __init__(self, path, technology, regions):
        self.technology = technology
        self.regions = regions         # layer: boxes in database units
        self.shapes = []
        self.connections = {}
        self.special = set()
        self.units = None
        self.vias = {}
        self.rules = {}
        with open(path) as source:
            for line in source:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    self.units = int(match.group(1))
                    break
        if self.units is None:
            raise SystemExit(f"error: {path}: no UNITS DISTANCE MICRONS")
        for name, shapes in technology["vias"].items():
            self.vias[name] = ([(layer, self.scale(box)) for layer, box in shapes], [])
        for section, words in def_statements(path, {"VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"}):
            if not words or words[0] != "-":
                continue
            if section == "VIAS":
                name = words[1]
                self.vias[name] = generated_via(words, name) if "VIARULE" in words else rect_via(words, name)
            elif section == "NONDEFAULTRULES":
                widths = {}
                for index, word in enumerate(words):
                    if word == "LAYER" and words[index + 2] == "WIDTH":
                        widths[words[index + 1]] = int(words[index + 3])
                self.rules[words[1]] = widths
            else:
                self.net(words, section == "SPECIALNETS")

    def scale(self, box):
        return tuple(value * self.units for value in box)

    def wanted(self, layer, box):
        return any(overlap(box, region) for region in self.regions.get(layer, ()))

    def add(self, net, layer, box):
        if self.wanted(layer, box):
            self.shapes.append((net, layer, box))

    def width(self, net, layer, rule):
        if rule is not None and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        if layer not in self.technology["widths"]:
            raise SystemExit(f"error: net {net}: no width for {layer}; give the technology LEF")
        return self.technology["widths"][layer] * self.units

    def via(self, net, name, x, y):
        if name not in self.vias:
            raise SystemExit(f"error: net {net}: via {name} is in neither the DEF nor a LEF")
        shapes, arrays = self.vias[name]
        for layer, box in shapes:
            self.add(net, layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y))
        for array in arrays:
            columns, rows = array["count"]
            span = (x + array["left"], y + array["low"], x + array["left"] + (columns - 1) * array["step"][0] + array["size"][0],
                    y + array["low"] + (rows - 1) * array["step"][1] + array["size"][1])
            if self.wanted(array["layer"], span):
                for box in cut_boxes(array, x, y):
                    self.add(net, array["layer"], box)
        return [layer for layer, box in shapes if self.technology["types"].get(layer) == "ROUTING"]

    def segment(self, net, layer, start, end, width):
        half = width / 2
        (x1, y1, extend1), (x2, y2, extend2) = start, end
        if x1 == x2:
            (low, low_extend), (high, high_extend) = sorted([(y1, extend1), (y2, extend2)])
            self.add(net, layer, (x1 - half, low - low_extend, x1 + half, high + high_extend))
        elif y1 == y2:
            (low, low_extend), (high, high_extend) = sorted([(x1, extend1), (x2, extend2)])
            self.add(net, layer, (low - low_extend, y1 - half, high + high_extend, y1 + half))
        else:
            raise SystemExit(f"error: net {net}: diagonal wire from ({x1}, {y1}) to ({x2}, {y2})")

    def wiring(self, net, words, index, special, rule):
        """One ROUTED, FIXED or COVER statement from words[index]; returns the index past it."""
        while True:
            layer = words[index]
            index += 1
            if special:
                width = int(words[index])
                index += 1
            else:
                width = self.width(net, layer, rule)
            point = None
            while index < len(words):
                word = words[index]
                extension = 0 if special else width / 2
                if word == "(":
                    values, index = group(words, index, f"net {net}")
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    current = (x, y, int(values[2]) if len(values) > 2 else extension)
                    if point is not None and point[3]:
                        self.segment(net, layer, point[:3], current, width)
                    point = current + (True,)
                elif word == "RECT":
                    values, index = group(words, index + 1, f"net {net}")
                    dx1, dy1, dx2, dy2 = (int(value) for value in values)
                    self.add(net, layer, (point[0] + min(dx1, dx2), point[1] + min(dy1, dy2),
                                          point[0] + max(dx1, dx2), point[1] + max(dy1, dy2)))
                    point = point[:3] + (False,)
                elif word == "VIRTUAL":
                    values, index = group(words, index + 1, f"net {net}")
                    point = (int(values[0]), int(values[1]), extension, True)
                elif word == "MASK":
                    index += 2
                elif word == "TAPER":
                    width = self.width(net, layer, None)
                    index += 1
                elif word == "TAPERRULE":
                    width = self.width(net, layer, words[index + 1])
                    index += 2
                elif word == "+" and words[index + 1] in ("SHAPE", "MASK"):
                    index += 3
                elif word in ("STYLE", "DO") or (word == "+" and words[index + 1] == "STYLE"):
                    raise SystemExit(f"error: net {net}: {word} {words[index + 1]} in its wiring is not read")
                elif word in ("NEW", "+"):
                    break
                else:
                    if point is None:
                        raise SystemExit(f"error: net {net}: via {word} before any point")
                    index += 1
                    if index < len(words) and words[index] in ORIENTATIONS:
                        if words[index] != "N":
                            raise SystemExit(f"error: net {net}: via {word} turned {words[index]} is not read")
                        index += 1
                    metals = self.via(net, word, point[0], point[1])
                    # A wire that goes on past a via runs on the via's other metal.
                    if layer in metals and len(metals) == 2:
                        layer = metals[1 - metals.index(layer)]
                        if not special:
                            width = self.width(net, layer, rule)
                    point = (point[0], point[1], 0 if special else width / 2, True)
            if index < len(words) and words[index] == "NEW":
                index += 1
                continue
            return index

    def net(self, words, special):
        name = words[1]
        index = 2
        terms = []
        while index < len(words) and words[index] == "(":
            values, index = group(words, index, f"net {name}")
            terms.append((values[0].replace("\\", ""), values[1]))
        rule = None
        for position in range(index, len(words) - 2):
            if words[position] == "+" and words[position + 1] == "NONDEFAULTRULE":
                rule = words[position + 2]
        count = len(self.shapes)
        while index < len(words):
            if words[index] != "+":
                raise SystemExit(f"error: net {name}: unexpected {' '.join(words[index:index + 6])}")
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER"):
                index = self.wiring(name, words, index + 2, special, rule)
            elif keyword == "RECT" and special:
                layer = words[index + 2]
                index += 3
                if words[index:index + 2] == ["+", "MASK"]:
                    index += 3
                first, index = group(words, index, f"net {name}")
                second, index = group(words, index, f"net {name}")
                x1, y1, x2, y2 = int(first[0]), int(first[1]), int(second[0]), int(second[1])
                self.add(name, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword in ("POLYGON", "VIA", "NOSHIELD", "SHIELD", "SUBNET", "VPIN"):
                raise SystemExit(f"error: net {name}: + {keyword} is not read")
            else:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
        if len(self.shapes) > count:
            self.connections[name] = terms
            if special:
                self.special.add(name)


# FLOW SETTINGS
def read_settings(flow_dir, level):
    """Plain 'set NAME NUMBER' lines and the routing layers of the level's layout scripts."""
    settings = {"signal_layers": None}
    for script in sorted(Path(flow_dir).glob(f"{level}.*.tcl")):
        for line in script.read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(-?[0-9.]+)\s*$", line)
            if match:
                settings[match.group(1)] = float(match.group(2))
            match = re.match(r"\s*set_routing_layers\s+.*-signal\s+(\S+)-(\S+)", line)
            if match:
                settings["signal_layers"] = (match.group(1), match.group(2))
    return settings


# GEOMETRY
def placed_box(component, master):
    width, height = master["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90", "W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def placed_point(component, master, point):
    """A master's point after the component's orientation (DEF names: N, S, FN, FS)."""
    width, height = master["size"]
    x, y = point
    orient = component["orient"]
    if orient in ("S", "R180"):
        x, y = width - x, height - y
    elif orient in ("FN", "MY"):
        x = width - x
    elif orient in ("FS", "MX"):
        y = height - y
    return component["x"] + x, component["y"] + y


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner, slack=1e-3):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def union_area(boxes):
    """Area covered by a set of boxes, by cutting the plane at every edge."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, -math.inf
        for bottom, upper in spans:
            if upper > top:
                covered += upper - max(bottom, top)
                top = upper
        area += covered * (right - left)
    return area


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


# PENDING ROWS
def read_pending(path):
    """The project's own rows of the pending list (keys without a colon), with their reasons."""
    rows = {}
    if path is None or not Path(path).exists():
        return rows
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


# CHECKS
def check_key(name):
    """Pending key of a check, such as floorplan_band_demand for every cut's band demand."""
    family = re.sub(r" at .*$", "", name)
    return "floorplan_" + re.sub(r"[^a-z0-9]+", "_", family.lower()).strip("_")


class Report:
    def __init__(self, pending=None):
        self.pending = pending or {}
        self.failures = 0
        self.open = 0
        self.checked = {}

    def result(self, name, passed, text):
        key = check_key(name)
        self.checked[key] = self.checked.get(key, True) and passed
        if passed:
            print(f"PASS {name}: {text}")
        elif key in self.pending:
            print(f"OPEN {name}: {text} (pending {key}: {self.pending[key] or 'no reason given'})")
            self.open += 1
        else:
            print(f"FAIL {name}: {text}")
            self.failures += 1

    def figure(self, name, text):
        print(f"INFO {name}: {text}")

    def close_pending(self):
        """A pending row of a check that ran here and passed must go."""
        for key in sorted(self.pending):
            if self.checked.get(key):
                print(f"FAIL pending row {key}: nothing fails under it, so the row must be removed")
                self.failures += 1


def standard_cells(design, masters):
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise SystemExit(f"error: no LEF for master {component['master']} of {name}")
        if master["class"].startswith("CORE"):
            cells.append((name, component, master))
    return cells


def blocks(design, masters):
    return [(name, component, masters[component["master"]]) for name, component in design["components"].items()
            if masters[component["master"]]["class"].startswith("BLOCK")]


def check_placed(design, masters, report):
    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    report.result("placed", not unplaced, f"{len(unplaced)} of {len(design['components'])} instances unplaced")
    return not unplaced


def check_layers(level, design, settings, report):
    signal_limit = TOP_SIGNAL_LAYER[level]
    supply_limit = TOP_SUPPLY_LAYER[level]
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND") and pin["layer"]}
    high_pins = sorted(layer for layer in pin_layers if layer_index(layer) > layer_index(signal_limit))
    report.result("pin layers", not high_pins, f"signal pins on {sorted(pin_layers)}, limit {signal_limit}")
    high_wires = sorted(layer for layer in design["routed_layers"] if layer_index(layer) > layer_index(signal_limit))
    report.result("signal wire layers", not high_wires, f"routed on {sorted(design['routed_layers']) or 'nothing yet'}, limit {signal_limit}")
    high_supply = sorted(layer for layer in design["special_layers"] if layer_index(layer) > layer_index(supply_limit))
    report.result("supply layers", not high_supply, f"grid on {sorted(design['special_layers'])}, limit {supply_limit}")
    layers = settings.get("signal_layers")
    if layers is None:
        report.result("routing setting", False, "no set_routing_layers -signal in the level's layout scripts")
    else:
        report.result("routing setting", layer_index(layers[1]) <= layer_index(signal_limit),
                      f"set_routing_layers -signal {layers[0]}-{layers[1]}, limit {signal_limit}")


def check_pin_sides(level, design, band, report):
    die = design["die"]
    tolerance = 0.5
    misplaced = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        side = next((side for pattern, side in PIN_SIDES[level] if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        west = pin["x"] - die[0] <= tolerance
        east = die[2] - pin["x"] <= tolerance
        south = pin["y"] - die[1] <= tolerance
        north = die[3] - pin["y"] <= tolerance
        in_band = band is not None and band[0] <= pin["y"] <= band[1]
        correct = {"north": north, "south": south, "west_band": west and in_band, "east_band": east and in_band}.get(side, False)
        if not correct:
            misplaced.append(f"{name} at ({pin['x']:.2f}, {pin['y']:.2f}) wants {side}")
    report.result("pin sides", not misplaced, f"{len(misplaced)} misplaced" + (f", first {misplaced[:3]}" if misplaced else ""))


def check_slvt(design, masters, report):
    cells = [component["master"] for name, component, master in standard_cells(design, masters)
             if master["class"] == "CORE" and not component["master"].startswith("TAPCELL")]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    report.result("SLVT share", share <= SLVT_SHARE_LIMIT, f"{share:.1f} % of {len(cells)} cells, limit {SLVT_SHARE_LIMIT:.0f} %")


def check_partition(design, masters, settings, report):
    die = design["die"]
    halo = settings.get("halo")
    if halo is None:
        report.result("settings", False, "no macro halo in the partition's floorplan script")
        return
    halos = []
    pin_faces = []
    columns = []
    for name, component, master in blocks(design, masters):
        box = placed_box(component, master)
        west_column = (box[0] + box[2]) / 2 < (die[0] + die[2]) / 2
        halos.append([max(box[0] - halo, die[0]), max(box[1] - halo, die[1]), min(box[2] + halo, die[2]), min(box[3] + halo, die[3])])
        columns.append(abs(box[0] - die[0]) < 1e-3 if west_column else abs(box[2] - die[2]) < 1e-3)
        pin_x = [placed_point(component, master, point)[0] for point in master["pins"].values()]
        centre = (box[0] + box[2]) / 2
        faces_centre = all(x > centre for x in pin_x) if west_column else all(x < centre for x in pin_x)
        pin_faces.append(f"{name} {component['orient']}" + ("" if faces_centre else " faces away"))
    if not columns:
        report.result("macros", False, "no macros found")
        return
    report.result("macro columns", all(columns) and len(columns) == 4,
                  f"{sum(columns)} of {len(columns)} macros flush with a long edge")
    facing = all(not text.endswith("faces away") for text in pin_faces)
    report.result("macro orientation", facing, "; ".join(pin_faces))
    cell_area = sum(master["size"][0] * master["size"][1] for name, component, master in standard_cells(design, masters)
                    if not re.match(r"(FILLER|DECAP)", component["master"]))
    core = (die[2] - die[0]) * (die[3] - die[1])
    macro_area = union_area(halos)
    utilization = 100.0 * cell_area / (core - macro_area)
    text = f"{utilization:.1f} % (cells with taps {cell_area:.0f} um2 over {core - macro_area:.0f} um2), target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f}"
    if design["routed_layers"]:
        report.result("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE, text)
    else:
        report.figure("utilization", text + ", binding once routed")


def check_top(design, masters, settings, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    partitions = sorted(((component["x"], component["y"], name, component, master)
                         for name, component, master in blocks(design, masters)), key=lambda entry: (entry[0], entry[1]))
    if len(partitions) != 8:
        report.result("partitions", False, f"{len(partitions)} partitions, want 8")
        return None
    boxes = [placed_box(component, master) for x, y, name, component, master in partitions]
    middle = (die[1] + die[3]) / 2
    wrong = [f"{entry[2]} {entry[3]['orient']}" for entry, box in zip(partitions, boxes)
             if (box[1] < middle and entry[3]["orient"] not in ("N", "R0")) or (box[1] > middle and entry[3]["orient"] not in ("FS", "MX"))]
    report.result("partition orientation", not wrong, "bottom row R0, top row MX" + (f"; wrong: {wrong}" if wrong else ""))
    report.figure("outline", f"{width:.2f} x {height:.2f} um, {height / width:.2f}:1")

    lower = sorted((box for box in boxes if box[1] < middle), key=lambda box: box[0])
    upper = sorted((box for box in boxes if box[1] > middle), key=lambda box: box[0])
    channels = [right[0] - left[2] for row in (lower, upper) for left, right in zip(row, row[1:])]
    report.result("channels", len(channels) == 6 and all(0 <= channel <= CHANNEL_LIMIT + 1e-3 for channel in channels),
                  f"{', '.join(f'{channel:.3f}' for channel in channels)} um, limit {CHANNEL_LIMIT:.0f}")
    band = (max(box[3] for box in lower), min(box[1] for box in upper))
    report.figure("band", f"{band[1] - band[0]:.2f} um tall")

    centre = (die[0] + KEEPOUT_CENTRE[0] * width, die[1] + KEEPOUT_CENTRE[1] * height)
    square = [centre[0] - KEEPOUT_SIZE / 2, centre[1] - KEEPOUT_SIZE / 2, centre[0] + KEEPOUT_SIZE / 2, centre[1] + KEEPOUT_SIZE / 2]
    fence = [square[0] - KEEPOUT_HALO, square[1] - KEEPOUT_HALO, square[2] + KEEPOUT_HALO, square[3] + KEEPOUT_HALO]
    report.result("keep-out blockage", any(covers(box, fence) for box in design["placement_blockages"]),
                  f"placement blockage over ({fence[0]:.1f}, {fence[1]:.1f}) to ({fence[2]:.1f}, {fence[3]:.1f})")
    missing = [layer for layer in KEEPOUT_LAYERS
               if not any(name == layer and covers(box, square) for name, box in design["layer_blockages"])]
    report.result("keep-out routing blockage", not missing, f"layers {KEEPOUT_LAYERS}" + (f", missing {missing}" if missing else ""))
    inside = [name for name, component in design["components"].items() if component["status"] != "UNPLACED"
              and overlap(placed_box(component, masters[component["master"]]), fence)]
    report.result("keep-out cells", not inside, f"{len(inside)} instances inside" + (f", first {inside[:3]}" if inside else ""))
    return band, lower, square


def monitor_lane(square, die):
    """The lane's M4 part from the square's east edge and its M5 part up to the north die edge."""
    half = MONITOR_LANE_PITCH / 2
    span = MONITOR_LANE_TRACKS * MONITOR_LANE_PITCH
    south = MONITOR_LANE_M4_TRACK - half
    west = MONITOR_LANE_M5_TRACK - half
    return {"M4": [square[2], south, west + span, south + span], "M5": [west, south, west + span, die[3]]}


def place_box(component, master, box, units):
    """A master's box in database units after the component's placement (N, S, FN or FS)."""
    width, height = (round(value * units) for value in master["size"])
    x1, y1, x2, y2 = (round(value * units) for value in box)
    orient = component["orient"]
    if orient in ("S", "R180", "FN", "MY"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "R180", "FS", "MX"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "R0", "S", "R180", "FN", "MY", "FS", "MX"):
        raise SystemExit(f"error: orientation {orient} of a partition is not read")
    x, y = round(component["x"] * units), round(component["y"] * units)
    return (x + x1, y + y1, x + x2, y + y2)


def clip(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def where(box, units):
    return f"({box[0] / units:.3f}, {box[1] / units:.3f}) to ({box[2] / units:.3f}, {box[3] / units:.3f})"


def partition_outlines(design, masters):
    units = design["units"]
    return [(name, component, master, place_box(component, master, [0.0, 0.0, *master["size"]], units))
            for name, component, master in blocks(design, masters)]


def boundary_regions(design, masters, lane):
    units = design["units"]
    regions = {}
    for name, component, master, outline in partition_outlines(design, masters):
        for layer in BOUNDARY_LAYERS + BOUNDARY_CUTS:
            regions.setdefault(layer, []).append(outline)
    for layer, box in lane.items():
        regions.setdefault(layer, []).append(tuple(round(value * units) for value in box))
    return regions


def check_boundary(design, masters, wiring, report):
    """Top shapes inside a partition's outline must lie on the port shapes of the partition's pins
    that their net connects to, on the same layer; a cut inside an outline is always a fault."""
    units = design["units"]
    outlines = partition_outlines(design, masters)
    ports = {}

    def allowed(net, instance, component, master, layer):
        key = (net, instance, layer)
        if key not in ports:
            pins = [pin for owner, pin in wiring.connections.get(net, []) if owner in (instance, "*")]
            ports[key] = [place_box(component, master, box, units)
                          for pin in pins for port_layer, box in master["ports"].get(pin, []) if port_layer == layer]
        return ports[key]

    faults = []
    for net, layer, box in wiring.shapes:
        if layer not in BOUNDARY_LAYERS and layer not in BOUNDARY_CUTS:
            continue
        for instance, component, master, outline in outlines:
            if not overlap(box, outline):
                continue
            inside = clip(box, outline)
            if layer in BOUNDARY_LAYERS:
                pieces = [clip(port, inside) for port in allowed(net, instance, component, master, layer) if overlap(port, inside)]
                if pieces and union_area(pieces) >= area(inside) - 1e-6:
                    continue
            reach = min(inside[2] - outline[0], outline[2] - inside[0], inside[3] - outline[1], outline[3] - inside[1])
            faults.append((net, layer, instance, inside, reach / units))

    by_layer = {layer: 0 for layer in BOUNDARY_LAYERS + BOUNDARY_CUTS}
    by_instance = {name: 0 for name, component, master, outline in outlines}
    reach_by_net = {}
    for net, layer, instance, inside, reach in faults:
        by_layer[layer] += 1
        by_instance[instance] += 1
        reach_by_net[net] = max(reach, reach_by_net.get(net, 0.0))
    supply = sum(1 for fault in faults if fault[0] in wiring.special)
    cuts = sum(by_layer[layer] for layer in BOUNDARY_CUTS)
    report.result("partition boundary", not faults,
                  f"{len(faults)} top shapes inside partition outlines off their pins ({cuts} cuts, {supply} supply) "
                  f"on {len(reach_by_net)} nets, over {len(outlines)} partitions")
    report.figure("partition boundary by layer", ", ".join(f"{layer} {count}" for layer, count in by_layer.items()))
    report.figure("partition boundary by instance", ", ".join(f"{name} {count}" for name, count in by_instance.items()))
    if reach_by_net:
        reaches = sorted(reach_by_net.values())
        counts = [sum(1 for reach in reaches if low < reach <= high) for low, high in ((0, 0.1), (0.1, 0.5), (0.5, 1.0), (1.0, math.inf))]
        report.figure("partition boundary reach", f"nets by their deepest shape: {counts[0]} up to 0.1 um, {counts[1]} "
                      f"from 0.1 to 0.5 um, {counts[2]} from 0.5 to 1 um, {counts[3]} beyond 1 um; deepest {reaches[-1]:.3f} um")
    for net, layer, instance, inside, reach in sorted(faults, key=lambda fault: -fault[4])[:BOUNDARY_SHOWN]:
        report.figure("partition boundary fault", f"net {net} {layer} in {instance} at {where(inside, units)}, {reach:.3f} um inside")


def check_monitor_lane(design, lane, wiring, report):
    units = design["units"]
    missing = [layer for layer, box in lane.items()
               if not any(name == layer and covers(blockage, box) for name, blockage in design["layer_blockages"])]
    report.result("monitor lane routing blockage", not missing,
                  "; ".join(f"{layer} ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})" for layer, box in lane.items())
                  + (f", missing on {missing}" if missing else ""))
    if wiring is None:
        report.figure("monitor lane shapes", "checked once routed")
        return
    boxes = {layer: tuple(round(value * units) for value in box) for layer, box in lane.items()}
    found = [(net, layer, clip(box, boxes[layer])) for net, layer, box in wiring.shapes
             if layer in boxes and overlap(box, boxes[layer])]
    counts = {layer: sum(1 for entry in found if entry[1] == layer) for layer in boxes}
    report.result("monitor lane shapes", not found, f"{len(found)} top shapes in the lane ("
                  + ", ".join(f"{layer} {count}" for layer, count in counts.items())
                  + f") on {len({entry[0] for entry in found})} nets")
    for net, layer, inside in found[:BOUNDARY_SHOWN]:
        report.figure("monitor lane shape", f"net {net} {layer} at {where(inside, units)}")


def check_band_demand(design, masters, band, lower, square, lane, report):
    """Nets whose pins lie on both sides of a cut, against the horizontal tracks across the band."""
    positions = {}
    for name, component in design["components"].items():
        if component["status"] == "UNPLACED":
            continue
        master = masters[component["master"]]
        box = placed_box(component, master)
        positions[name] = (master, component, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    spans = []
    for net, terms in design["nets"].items():
        xs = []
        for owner, pin in terms:
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("x") is not None:
                    xs.append(design["pins"][pin]["x"])
            elif owner in positions:
                master, component, centre = positions[owner]
                point = master["pins"].get(pin)
                xs.append(placed_point(component, master, point)[0] if master["class"].startswith("BLOCK") and point else centre[0])
        if len(xs) > 1:
            spans.append((min(xs), max(xs)))
    per_um = sum(share / pitch for pitch, share in HORIZONTAL_SUPPLY.values())
    cuts = [("channel %d" % index, (left[2] + right[0]) / 2) for index, (left, right) in enumerate(zip(lower, lower[1:]))]
    cuts.append(("keep-out", (square[0] + square[2]) / 2))
    lane_m4 = lane["M4"]
    cuts.append(("monitor lane", (lane_m4[0] + lane_m4[2]) / 2))
    for label, x in cuts:
        demand = sum(1 for low, high in spans if low < x < high)
        height = band[1] - band[0]
        supply = per_um * height
        if square[0] < x < square[2]:
            blocked = sum(share / pitch for layer, (pitch, share) in HORIZONTAL_SUPPLY.items() if layer in KEEPOUT_LAYERS)
            supply -= blocked * (square[3] - square[1])
        if lane_m4[0] < x < lane_m4[2]:
            pitch, share = HORIZONTAL_SUPPLY["M4"]
            supply -= share / pitch * (lane_m4[3] - lane_m4[1])
        share = demand / supply
        report.result(f"band demand at {label}", share <= BAND_DEMAND_LIMIT,
                      f"x {x:.1f} um: {demand} nets over {supply:.0f} tracks, {100 * share:.1f} %, limit {100 * BAND_DEMAND_LIMIT:.0f} %")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TOP_SIGNAL_LAYER))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--pending", default=str(Path(__file__).resolve().parents[1] / "signoff" / "pending"),
                        help="pending list; a failure whose key is listed there is open, not failed")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    technology = read_technology(arguments.lef)
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.flow, arguments.level)
    report = Report(read_pending(arguments.pending))

    if check_placed(design, masters, report):
        check_layers(arguments.level, design, settings, report)
        check_slvt(design, masters, report)
        if arguments.level == "rfc_bank":
            check_partition(design, masters, settings, report)
            check_pin_sides(arguments.level, design, None, report)
        else:
            found = check_top(design, masters, settings, report)
            if found is None:
                report.result("floorplan", False, "no partition grid to check")
            else:
                band, lower, square = found
                lane = monitor_lane(square, design["die"])
                check_pin_sides(arguments.level, design, band, report)
                check_band_demand(design, masters, band, lower, square, lane, report)
                wiring = None
                if design["routed_layers"]:
                    wiring = Wiring(arguments.def_file, technology, boundary_regions(design, masters, lane))
                    check_boundary(design, masters, wiring, report)
                else:
                    report.figure("partition boundary", "checked once routed")
                check_monitor_lane(design, lane, wiring, report)

    report.close_pending()
    print(f"{arguments.level}: {report.failures} failed, {report.open} open")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
