"""Stream a routed DEF to GDS with KLayout, and merge in the cells' own layouts."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map and LEF/DEF options")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--block-gds", action="append", default=[],
                        help="layouts of hardened blocks, each filling the abstract of its top cell's name")
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that may have no layout (glob)")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so the LEFs are named here with
    # absolute paths, or the vias and abstracts would be lost with no more than a warning.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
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

    # The GDS carries no time stamps, so that an unchanged layout gives the same file.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False

    # BLOCK LAYOUTS
    # A block's layout holds its own copies of the standard cells and vias. Those that the top
    # already has are emptied in the block before it is read in, so that each keeps one set of
    # shapes. A copy that differs from the top's in extent stops the merge.
    for path in arguments.block_gds:
        block = db.Layout()
        block.read(path)
        if block.dbu != layout.dbu:
            sys.exit(f"error: {path} has a database unit of {block.dbu}, the top {layout.dbu}")
        names = {cell.name for cell in block.top_cells()}
        if not names <= placed:
            sys.exit(f"error: {path} has top cells {sorted(names - placed)} that the DEF does not place")
        for cell in block.each_cell():
            existing = layout.cell(cell.name)
            if cell.name in names or existing is None or existing.is_empty():
                continue
            if existing.bbox() != cell.bbox():
                sys.exit(f"error: cell {cell.name} of {path} differs from the top's ({cell.bbox()} against {existing.bbox()})")
            cell.clear()
        block_path = arguments.output + ".block.gds"
        block.write(block_path, save_options)
        layout.read(block_path)
        os.remove(block_path)
        print(f"{path}: {', '.join(sorted(names))} merged")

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
    output.write(arguments.output, save_options)
    print(f"wrote {arguments.output}: {len(placed)} cells merged, top {arguments.top}")


if __name__ == "__main__":
    main()
