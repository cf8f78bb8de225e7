import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

ORIENTS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
           "FN": db.DTrans.M90, "FW": db.DTrans.M45, "FS": db.DTrans.M0, "FE": db.DTrans.M135}
SRAM = "fakeram_256x128"

# Styles are listed from the top layer down. The view paints later layers over earlier ones, so it
# gets them in reverse.
# name: legend label, fill, frame, dither (0 solid, 1 hollow, 5 hatched)
STYLES = {
    "mask": ("", "#ffffff", "#ffffff", 0),
    "text": ("", "#000000", "#000000", 1),
    "die": ("", "#ffffff", "#000000", 1),
    "pin_fetch": ("fetch", "#e8741a", "#e8741a", 0),
    "pin_wb": ("writeback", "#7b4fb0", "#7b4fb0", 0),
    "pin_axi": ("AXI", "#1f6fc0", "#1f6fc0", 0),
    "pin_fill": ("fill", "#1f6fc0", "#1f6fc0", 0),
    "pin_drain": ("drain", "#d0408a", "#d0408a", 0),
    "pin_other": ("ring, scan, clock, control", "#333333", "#333333", 0),
    "spare": ("spare cell cluster", "#111111", "#111111", 0),
    "lane": ("monitor lane (M4, M5)", "#f2a900", "#f2a900", 0),
    "keepout": ("monitor keep-out", "#d62728", "#d62728", 5),
    "halo": ("keep-out halo", "#ffffff", "#d62728", 1),
    "sram": (f"SRAM {SRAM}", "#8792a8", "#2d3a52", 0),
    "partition": ("partition rfc_bank", "#e6eef8", "#3b6ea8", 0),
    "cells_4": ("cells, density > 75 %", "#2e7d32", "#2e7d32", 0),
    "cells_3": ("cells, density 50-75 %", "#66a85c", "#66a85c", 0),
    "cells_2": ("cells, density 25-50 %", "#a5cf98", "#a5cf98", 0),
    "cells_1": ("cells, density < 25 %", "#d8ebd0", "#d8ebd0", 0),
}
PIN_GROUPS = ("fetch", "wb", "axi", "fill", "drain")
LONG_SIDE = 1300
MARGIN, TITLE, LEGEND = 40, 40, 340  # pixels


def fail(message):
    sys.exit(f"layout_picture: {message}")


def read_lefs(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            macros[name] = (float(size[1]), float(size[2]), kind[1])
    return macros


def read_def(path):
    """Read the header and the COMPONENTS, PINS and BLOCKAGES sections, stopping before the routing."""
    sections = {"COMPONENTS": [], "PINS": [], "BLOCKAGES": []}
    header = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current:
                if words[0] == "END":
                    current = None
                else:
                    sections[current].append(line)
            elif words[0] in sections:
                current = words[0]
            elif words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                header[words[0]] = line
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
    if len(header) < 3:
        fail(f"{path} lacks DESIGN, UNITS or DIEAREA")
    units = int(header["UNITS"].split()[3])
    die = [int(value) / units for value in re.findall(r"-?\d+", header["DIEAREA"])]
    layout = {name: [s.split() for s in "".join(lines).split(";") if s.strip()] for name, lines in sections.items()}
    layout.update(design=header["DESIGN"].split()[1], units=units, die=db.DBox(*die[:4]))
    return layout


def placement(orient, width, height, x, y):
    """Local-to-parent transformation of a DEF placement at (x, y)."""
    turn = db.DTrans(ORIENTS[orient])
    corner = (turn * db.DBox(0, 0, width, height)).p1
    return db.DTrans(db.DVector(x, y) - db.DVector(corner)) * turn


def components(layout, macros):
    """Yield name, LEF class, outline and placement of each placed component."""
    units = layout["units"]
    for words in layout["COMPONENTS"]:
        status = next((word for word in ("PLACED", "FIXED", "COVER") if word in words), None)
        if status is None:
            continue
        name, master = words[1], words[2]
        if master not in macros:
            fail(f"no LEF for {master} ({name})")
        width, height, kind = macros[master]
        at = words.index(status)
        where = placement(words[at + 5], width, height, int(words[at + 2]) / units, int(words[at + 3]) / units)
        yield name, master, kind, db.DBox(0, 0, width, height).transformed(where), where


def rectangle(words, units):
    numbers = [int(word) / units for word in words[words.index("RECT"):] if re.fullmatch(r"-?\d+", word)]
    return db.DBox(*numbers[:4])


class Picture:
    def __init__(self, die, units):
        self.die = die
        self.layout = db.Layout()
        self.layout.dbu = 1 / units
        self.cell = self.layout.create_cell("picture")
        self.layers = {name: self.layout.layer(index + 1, 0) for index, name in enumerate(STYLES)}
        self.scale = max(die.height() / (LONG_SIDE - 2 * MARGIN - TITLE),
                         die.width() / (LONG_SIDE - 2 * MARGIN - LEGEND))

    def box(self, layer, box):
        self.cell.shapes(self.layers[layer]).insert(box)

    def count(self, prefix):
        return sum(self.cell.shapes(layer).size() for name, layer in self.layers.items() if name.startswith(prefix))

    def text(self, string, x, y, pixels=14, halign=db.HAlign.HAlignLeft):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.size = pixels * self.scale
        text.halign = halign
        text.valign = db.VAlign.VAlignCenter
        self.cell.shapes(self.layers["text"]).insert(text)

        # The view marks the origin of a text with a dot, which a spot of background hides.
        if halign != db.HAlign.HAlignCenter:
            self.box("mask", db.DBox(x, y, x, y).enlarged(1.5 * self.scale, 1.5 * self.scale))

    def density(self, cells, bin_pixels=12):
        """Shade square bins by the share of their area covered by cells."""
        size = bin_pixels * self.scale
        area = {}
        for box in cells:
            first = (int((box.left - self.die.left) // size), int((box.bottom - self.die.bottom) // size))
            last = (int((box.right - self.die.left) // size), int((box.top - self.die.bottom) // size))
            for column in range(first[0], last[0] + 1):
                for row in range(first[1], last[1] + 1):
                    covered = (box & self.bin(column, row, size)).area()
                    area[column, row] = area.get((column, row), 0) + covered
        for (column, row), covered in area.items():
            level = min(4, 1 + int(4 * covered / size ** 2))
            self.box(f"cells_{level}", self.bin(column, row, size) & self.die)

    def bin(self, column, row, size):
        left, bottom = self.die.left + column * size, self.die.bottom + row * size
        return db.DBox(left, bottom, left + size, bottom + size)

    def pins(self, statements, units):
        """Draw each signal pin as a tick outside the die edge it sits on."""
        depth, width = 10 * self.scale, 0.75 * self.scale
        for words in statements:
            if "SPECIAL" in words or "POWER" in words or "GROUND" in words:
                continue
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            x, y = int(words[at + 2]) / units, int(words[at + 3]) / units
            distance = {"W": x - self.die.left, "E": self.die.right - x,
                        "S": y - self.die.bottom, "N": self.die.top - y}
            side = min(distance, key=distance.get)
            tick = {"W": db.DBox(self.die.left - depth, y - width, self.die.left, y + width),
                    "E": db.DBox(self.die.right, y - width, self.die.right + depth, y + width),
                    "S": db.DBox(x - width, self.die.bottom - depth, x + width, self.die.bottom),
                    "N": db.DBox(x - width, self.die.top, x + width, self.die.top + depth)}[side]
            group = words[1].split("_")[0]
            self.box(f"pin_{group}" if group in PIN_GROUPS else "pin_other", tick)

    def save(self, path, title):
        s = self.scale
        self.box("die", self.die)
        self.text(title, self.die.left, self.die.top + (MARGIN + TITLE / 2) * s, 18)

        # LEGEND
        drawn = [name for name, style in STYLES.items()
                 if style[0] and not self.cell.shapes(self.layers[name]).is_empty()]
        x, y = self.die.right + (MARGIN + 20) * s, self.die.top
        for name in drawn:
            self.box(name, db.DBox(x, y - 6 * s, x + 16 * s, y + 6 * s))
            self.text(STYLES[name][0], x + 22 * s, y)
            y -= 24 * s

        # RENDERING
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        view.max_hier()
        for name, (_, fill, frame, dither) in reversed(STYLES.items()):
            properties = lay.LayerPropertiesNode()
            properties.source_layer_index = self.layers[name]
            properties.source_cellview = index
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = dither
            properties.width = 2 if name in ("halo", "die") else 1
            view.insert_layer(view.end_layers(), properties)
        frame = db.DBox(self.die.left - MARGIN * s, self.die.bottom - MARGIN * s,
                        self.die.right + (MARGIN + LEGEND) * s, self.die.top + (MARGIN + TITLE) * s)
        view.save_image_with_options(str(path), round(frame.width() / s), round(frame.height() / s),
                                     0, 2, 0, frame, False)
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            fail(f"no image written to {path}")


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a routed DEF as a PNG picture.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell, SRAM and partition LEFs")
    parser.add_argument("--partition-def", help="routed DEF of the partition, for the SRAMs it holds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in [args.def_file, args.partition_def, *args.lef]:
        if path and not Path(path).is_file():
            fail(f"missing input {path}")

    macros = read_lefs(args.lef)
    layout = read_def(args.def_file)
    units = layout["units"]
    picture = Picture(layout["die"], units)

    # SRAMS OF THE PARTITION
    partition = None
    partition_srams = []
    if args.partition_def:
        partition = read_def(args.partition_def)
        partition_srams = [box for _, master, _, box, _ in components(partition, macros) if master == SRAM]
        if not partition_srams:
            fail(f"no SRAM in {args.partition_def}")

    # COMPONENTS
    cells = []
    for name, master, kind, box, where in components(layout, macros):
        if partition and master == partition["design"]:
            picture.box("partition", box)
            picture.text(name, box.center().x, box.center().y, halign=db.HAlign.HAlignCenter)
            for sram in partition_srams:
                picture.box("sram", sram.transformed(where))
        elif master == SRAM:
            picture.box("sram", box)
        elif kind == "BLOCK":
            fail(f"{name} ({master}) is no SRAM, and no partition DEF was given for it")
        elif kind in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            cells.append(box)
    picture.density(cells)

    # SPARE CLUSTERS
    # A cluster is a few microns of one row, too small to see, so it is drawn as a 4 um square.
    clusters = {}
    for name, master, kind, box, where in components(layout, macros):
        if name.startswith("spare_"):
            cluster = name.split("_")[1]
            clusters[cluster] = clusters.get(cluster, db.DBox()) + box
    for box in clusters.values():
        centre = box.center()
        picture.box("spare", db.DBox(centre.x - 2, centre.y - 2, centre.x + 2, centre.y + 2))

    # KEEP-OUT
    halos = [rectangle(words, units) for words in layout["BLOCKAGES"] if words[1] == "PLACEMENT"]
    for halo in halos:
        picture.box("halo", halo)
        for words in layout["BLOCKAGES"]:
            if words[1] == "LAYER" and rectangle(words, units).inside(halo):
                picture.box("keepout", rectangle(words, units))

    # MONITOR LANE
    for words in layout["BLOCKAGES"]:
        if words[1] == "LAYER" and words[2] in ("M4", "M5") and not any(rectangle(words, units).inside(halo) for halo in halos):
            picture.box("lane", rectangle(words, units))

    picture.pins(layout["PINS"], units)
    for group in ["sram", "cells", "pin"] + (["partition"] if partition else []):
        if not picture.count(group):
            fail(f"nothing drawn for {group} from {args.def_file}")
    picture.save(args.out, f"{layout['design']}  {layout['die'].width():.3f} x {layout['die'].height():.3f} um")


if __name__ == "__main__":
    main()
