import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_metal_spacing.py"
LAYERS = {"M1": 19, "M2": 20, "M3": 30}


def write_gds(path, shapes, layers=LAYERS):
    """A one-cell GDS; shapes are (layer name, x1, y1, x2, y2) in nm."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("blk")
    for name, number in layers.items():
        layout.layer(number, 0)
    for name, x1, y1, x2, y2 in shapes:
        top.shapes(layout.layer(layers[name], 0)).insert(db.Box(x1, y1, x2, y2))
    layout.write(str(path))
    return path


def check(path, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(path), *options],
                          capture_output=True, text=True, timeout=60)


# A vertical M3 wire, 18 nm wide, that ends below a via pad of 90 by 34 nm, as at a partition's edge.
WIRE = ("M3", 1000, 0, 1018, 2000)
RAILS = [("M1", 0, 5000, 4000, 5018), ("M2", 0, 6000, 4000, 6018)]


def pad(gap):
    return ("M3", 964, 2000 + gap, 1054, 2034 + gap)


def test_gaps_of_the_limit_pass(tmp_path):
    shapes = [WIRE, pad(18), ("M3", 1036, 0, 1054, 1500)] + RAILS
    result = check(write_gds(tmp_path / "clean.gds", shapes))
    assert result.returncode == 0, result.stdout
    assert "metal spacing: M3 PASS" in result.stdout


def test_wire_end_closer_than_the_limit_fails(tmp_path):
    # The wire's end is a short edge, which the flow's deck leaves out of M3.S.1.
    report = tmp_path / "gaps.txt"
    result = check(write_gds(tmp_path / "gap.gds", [WIRE, pad(14)] + RAILS), "--report", str(report))
    assert result.returncode == 1
    assert "metal spacing: M3 FAIL, 1 gap under 18 nm in blk, the least 14 nm" in result.stdout
    assert "metal spacing: M1 PASS" in result.stdout and "metal spacing: M2 PASS" in result.stdout
    assert report.read_text() == "M3 gap 14 nm at (0.989, 2.000) to (1.029, 2.014) um\n"


def test_parallel_wires_closer_than_the_limit_fail(tmp_path):
    shapes = [WIRE, ("M2", 0, 100, 4000, 118), ("M2", 0, 130, 4000, 148)] + RAILS
    result = check(write_gds(tmp_path / "parallel.gds", shapes))
    assert result.returncode == 1
    assert "metal spacing: M2 FAIL, 1 gap under 18 nm in blk, the least 12 nm" in result.stdout


def test_gap_inside_a_cell_instance_is_found(tmp_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("blk")
    child = layout.create_cell("sub")
    for number in LAYERS.values():
        layout.layer(number, 0)
    child.shapes(layout.layer(30, 0)).insert(db.Box(*pad(0)[1:]))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Point(0, 15))))
    top.shapes(layout.layer(30, 0)).insert(db.Box(*WIRE[1:]))
    for name, x1, y1, x2, y2 in RAILS:
        top.shapes(layout.layer(LAYERS[name], 0)).insert(db.Box(x1, y1, x2, y2))
    path = tmp_path / "hierarchy.gds"
    layout.write(str(path))
    result = check(path)
    assert result.returncode == 1
    assert "the least 15 nm" in result.stdout


def test_missing_layer_cannot_run(tmp_path):
    result = check(write_gds(tmp_path / "no_m1.gds", [WIRE], layers={"M2": 20, "M3": 30}))
    assert result.returncode == 2
    assert "M1 (19/0) is not in" in result.stdout


def test_unreadable_file_cannot_run(tmp_path):
    path = tmp_path / "broken.gds"
    path.write_bytes(b"not a layout")
    result = check(path)
    assert result.returncode == 2
    assert "can't be read" in result.stdout
