"""Metal spacing check of a GDS: every gap on M1, M2 and M3 against 18 nm.

The kit's rules M1.S.1, M2.S.1 and M3.S.1 set 18 nm between two edges of one layer, and the
rules at short edges (up to 36 nm, such as a wire's end) set more. The flow's KLayout deck
drops every spacing marker that touches a short edge, so a wire end closer than 18 nm to
another shape goes unreported there. This check measures every gap on the three layers,
wherever its edges lie, across the whole die and through the cell hierarchy, and fails on
each one under 18 nm. It does not measure the larger spacings at short edges, nor any other
layer.

Usage: check_metal_spacing.py GDS [--top CELL] [--report FILE] [--show N]
Exit status: 0 with no gap under the limit, 1 with one or more, 2 where the check can't run.
"""

import argparse
import sys

# Layer, GDS layer and datatype, and the least spacing in nm.
LAYERS = (("M1", 19, 0, 18), ("M2", 20, 0, 18), ("M3", 30, 0, 18))


def measure(layout, top, layer, datatype, limit_nm, db):
    """Return the gaps under the limit on one layer, as edge pairs in database units."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return None
    store = db.DeepShapeStore()
    region = db.Region(top.begin_shapes_rec(index), store)
    region.merge()
    limit = int(round(limit_nm * 1e-3 / layout.dbu))
    pairs = region.space_check(limit, False, db.Metrics.Euclidian)
    return [pair for pair in pairs.each()]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--report", help="write every gap found to this file")
    parser.add_argument("--show", type=int, default=10, help="gaps printed for each layer")
    args = parser.parse_args(argv)

    try:
        import klayout.db as db
    except ImportError:
        print("metal spacing: FAIL, the klayout module is missing")
        return 2
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"metal spacing: FAIL, {args.gds} can't be read: {error}")
        return 2
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"metal spacing: FAIL, {args.gds} has no cell {args.top}")
            return 2
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"metal spacing: FAIL, {args.gds} has {len(tops)} top cells; name one with --top")
            return 2
        top = tops[0]

    um = layout.dbu
    lines = []
    status = 0
    for name, layer, datatype, limit_nm in LAYERS:
        pairs = measure(layout, top, layer, datatype, limit_nm, db)
        if pairs is None:
            print(f"metal spacing: FAIL, {name} ({layer}/{datatype}) is not in {args.gds}")
            return 2
        if not pairs:
            print(f"metal spacing: {name} PASS, no gap under {limit_nm} nm in {top.name}")
            continue
        status = 1
        least = min(pair.distance() for pair in pairs) * um * 1e3
        count = f"{len(pairs)} gap" + ("s" if len(pairs) > 1 else "")
        print(f"metal spacing: {name} FAIL, {count} under {limit_nm} nm in {top.name}, "
              f"the least {least:.0f} nm")
        for number, pair in enumerate(sorted(pairs, key=lambda p: (p.bbox().left, p.bbox().bottom))):
            box = pair.bbox()
            line = (f"{name} gap {pair.distance() * um * 1e3:.0f} nm at ({box.left * um:.3f}, "
                    f"{box.bottom * um:.3f}) to ({box.right * um:.3f}, {box.top * um:.3f}) um")
            lines.append(line)
            if number < args.show:
                print("  " + line)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + ("\n" if lines else ""))
    print("metal spacing: " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
