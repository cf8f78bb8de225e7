import filecmp
import importlib.util
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan"
CHECK = ROOT / "scripts" / "check_floorplan.py"

SPEC = importlib.util.spec_from_file_location("check_floorplan", CHECK)
check_floorplan = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(check_floorplan)


ROUTED_LEFS = ("tech.lef", "cells.lef", "partition.lef")


def run_check(level, def_name, flow, pending=os.devnull, lefs=("cells.lef",)):
    lef_arguments = [argument for name in lefs for argument in ("--lef", str(CASES / name))]
    result = subprocess.run(
        [sys.executable, str(CHECK), level, "--def", str(CASES / def_name), *lef_arguments,
         "--flow", str(CASES / flow), "--pending", str(pending)],
        capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def checks_marked(output, mark):
    return {line.split(":")[0][len(mark) + 1:] for line in output.splitlines() if line.startswith(mark + " ")}


def failed_checks(output):
    return checks_marked(output, "FAIL")


def test_cases_match_their_generator(tmp_path):
    subprocess.run([sys.executable, str(CASES / "make_cases.py"), str(tmp_path)], check=True, timeout=60)
    for generated in tmp_path.rglob("*"):
        if generated.is_file():
            committed = CASES / generated.relative_to(tmp_path)
            assert committed.exists(), committed
            assert filecmp.cmp(generated, committed, shallow=False), committed


def test_good_partition_passes():
    code, output = run_check("rfc_bank", "good_bank.def", "good_flow")
    assert code == 0, output
    assert not failed_checks(output)


def test_bad_partition_fails():
    code, output = run_check("rfc_bank", "bad_bank.def", "bad_flow")
    assert code == 1, output
    assert failed_checks(output) == {"pin layers", "routing setting", "SLVT share", "macro orientation", "pin sides"}


def test_bad_top_fails():
    code, output = run_check("nordend_rfc", "bad_top.def", "good_flow")
    assert code == 1, output
    failures = failed_checks(output)
    assert {"channels", "keep-out routing blockage", "monitor lane routing blockage", "keep-out cells", "pin sides"} <= failures
    assert any(name.startswith("band demand") for name in failures)
    assert "keep-out blockage" not in failures


def test_pending_rows_open_every_listed_failure(tmp_path):
    code, output = run_check("nordend_rfc", "bad_top.def", "good_flow")
    failures = failed_checks(output)
    pending = tmp_path / "pending"
    rows = sorted({check_floorplan.check_key(name) for name in failures})
    pending.write_text("nordend_rfc:slack  a sign-off row, which the check passes over\n"
                       + "".join(f"{key}  listed by the test\n" for key in rows))
    code, output = run_check("nordend_rfc", "bad_top.def", "good_flow", pending)
    assert code == 0, output
    assert not failed_checks(output)
    assert checks_marked(output, "OPEN") == failures


def test_pending_rows_leave_other_failures(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("floorplan_band_demand  listed by the test\n")
    code, output = run_check("nordend_rfc", "bad_top.def", "good_flow", pending)
    assert code == 1, output
    assert all(name.startswith("band demand") for name in checks_marked(output, "OPEN"))
    assert checks_marked(output, "OPEN")
    assert not any(name.startswith("band demand") for name in failed_checks(output))
    assert "channels" in failed_checks(output)


def test_pending_row_without_failure_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("floorplan_pin_sides  listed by the test\nfloorplan_band_demand  not checked at this level\n")
    code, output = run_check("rfc_bank", "good_bank.def", "good_flow", pending)
    assert code == 1, output
    assert failed_checks(output) == {"pending row floorplan_pin_sides"}


def figure(output, name):
    return next(line.split(": ", 1)[1] for line in output.splitlines() if line.startswith(f"INFO {name}: "))


def test_routed_top_passes():
    code, output = run_check("nordend_rfc", "routed_top.def", "good_flow", lefs=ROUTED_LEFS)
    assert code == 0, output
    assert not failed_checks(output)
    assert "PASS partition boundary: 0 top shapes" in output
    assert "PASS monitor lane shapes: 0 top shapes" in output
    assert "band demand at monitor lane" in checks_marked(output, "PASS")


def test_wire_past_its_pin_fails():
    code, output = run_check("nordend_rfc", "past_pin_top.def", "good_flow", lefs=ROUTED_LEFS)
    assert code == 1, output
    assert failed_checks(output) == {"partition boundary"}
    assert "net fetch_valid M3 in u_bank0" in figure(output, "partition boundary fault")
    assert "u_bank0 1, u_bank1 0," in figure(output, "partition boundary by instance")


def test_via_inside_an_outline_fails():
    code, output = run_check("nordend_rfc", "via_top.def", "good_flow", lefs=ROUTED_LEFS)
    assert code == 1, output
    assert failed_checks(output) == {"partition boundary"}
    assert "M3 0, M4 1," in figure(output, "partition boundary by layer")
    assert "V3 1," in figure(output, "partition boundary by layer")
    assert "u_bank1 2," in figure(output, "partition boundary by instance")


def test_ground_strap_on_a_power_pin_fails():
    code, output = run_check("nordend_rfc", "supply_top.def", "good_flow", lefs=ROUTED_LEFS)
    assert code == 1, output
    assert failed_checks(output) == {"partition boundary"}
    assert "(0 cuts, 1 supply)" in output
    assert "net VSS M6 in u_bank0" in figure(output, "partition boundary fault")


def test_shapes_in_the_monitor_lane_fail():
    code, output = run_check("nordend_rfc", "lane_top.def", "good_flow", lefs=ROUTED_LEFS)
    assert code == 1, output
    assert failed_checks(output) == {"monitor lane shapes"}
    assert "2 top shapes in the lane (M4 1, M5 1)" in output


def test_routed_top_without_technology_lef_cannot_pass():
    code, output = run_check("nordend_rfc", "routed_top.def", "good_flow", lefs=("cells.lef", "partition.lef"))
    assert code != 0
    assert "give the technology LEF" in output
