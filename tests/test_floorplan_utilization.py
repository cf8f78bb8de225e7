"""The partition's utilization binds once it is routed: 62 +- 2 % passes and 42 % fails."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan"
CHECK = ROOT / "scripts" / "check_floorplan.py"
NET = "    - in_a ( PIN in_a ) ( cell_0_0 A ) ;\n"
ROUTED_NET = "    - in_a ( PIN in_a ) ( cell_0_0 A ) + ROUTED M2 ( 20000 59950 ) ( 12000 59950 ) ;\n"


def routed_bank(tmp_path, extra_cells=0):
    """The good partition case with one net routed, and extra cells of 0.27 um2 each."""
    text = (CASES / "good_bank.def").read_text()
    assert NET in text
    text = text.replace(NET, ROUTED_NET)
    cells = "".join(f"    - extra_{index} CELL_L + PLACED ( 12000 0 ) N ;\n" for index in range(extra_cells))
    text = text.replace("END COMPONENTS\n", cells + "END COMPONENTS\n")
    path = tmp_path / "routed_bank.def"
    path.write_text(text)
    return path


def utilization(path):
    result = subprocess.run([sys.executable, str(CHECK), "rfc_bank", "--def", str(path), "--lef", str(CASES / "cells.lef"),
                             "--flow", str(CASES / "good_flow"), "--pending", os.devnull],
                            capture_output=True, text=True, timeout=60)
    line = next(line for line in result.stdout.splitlines() if " utilization: " in line)
    return result.returncode, line


def test_sparse_routed_partition_fails(tmp_path):
    code, line = utilization(routed_bank(tmp_path))
    assert code == 1
    assert line.startswith("FAIL utilization: 42.2 %")


def test_routed_partition_on_target_passes(tmp_path):
    code, line = utilization(routed_bank(tmp_path, extra_cells=845))
    assert code == 0, line
    assert line.startswith("PASS utilization: 62.0 %")
