import filecmp
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan"
CHECK = ROOT / "scripts" / "check_floorplan.py"


def run_check(level, def_name, flow):
    result = subprocess.run(
        [sys.executable, str(CHECK), level, "--def", str(CASES / def_name), "--lef", str(CASES / "cells.lef"),
         "--flow", str(CASES / flow)],
        capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def failed_checks(output):
    return {line.split(":")[0][len("FAIL "):] for line in output.splitlines() if line.startswith("FAIL ")}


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
    assert {"channels", "keep-out routing blockage", "keep-out cells", "pin sides"} <= failures
    assert any(name.startswith("band demand") for name in failures)
    assert "keep-out blockage" not in failures
