"""Stream a routed DEF to GDS with KLayout, and merge in the cells' own layouts."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map and LEF/DEF options")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that may have no layout (glob)")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so the LEFs are named here in full,
    # or the vias would be lost with no more than a warning.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"error: no cell {arguments.top} in {arguments.def_file}")

    # CELL LAYOUTS
    # Each cell from a LEF is emptied and filled again from the GDS of the same name.
    placed = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.name.upper().startswith("VIA") and "_VIA" not in cell.name.upper():
            placed.add(cell.name)
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    empty = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.is_empty() and not any(fnmatch.fnmatch(name, pattern) for pattern in arguments.allow_empty):
            empty.append(name)
    if empty:
        sys.exit(f"error: no layout for {len(empty)} cells, first {empty[:5]}")

    # Only the top and what it calls are written.
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(arguments.top)
    output_top.copy_tree(top)
    output.write(arguments.output)
    print(f"wrote {arguments.output}: {len(placed)} cells merged, top {arguments.top}")


if __name__ == "__main__":
    main()
