"""The stage check fails on negative slack or router markers unless the stage is pending."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "check_stage.py"


def run(tmp_path, summary, pending="", drc=None):
    summary_file = tmp_path / "place.summary.rpt"
    summary_file.write_text(summary)
    pending_file = tmp_path / "pending"
    pending_file.write_text(pending)
    extra = []
    if drc is not None:
        drc_file = tmp_path / "final.drc.rpt"
        drc_file.write_text(drc)
        extra = ["--drc", drc_file]
    return subprocess.run([sys.executable, SCRIPT, "nordend_rfc", "place", "--summary", summary_file,
                           "--pending", pending_file, *extra], capture_output=True, text=True)


def test_met_passes(tmp_path):
    result = run(tmp_path, "wns max 0.00\ntns max 0.00\n")
    assert result.returncode == 0, result.stdout


def test_negative_fails(tmp_path):
    result = run(tmp_path, "wns max -40.12\ntns max -265.49\n")
    assert result.returncode == 1
    assert "FAIL slack_nordend_rfc_place" in result.stdout


def test_negative_listed_is_open(tmp_path):
    result = run(tmp_path, "wns max -40.12\ntns max -265.49\n", "slack_nordend_rfc_place  -40 ps at placement\n")
    assert result.returncode == 0
    assert "OPEN slack_nordend_rfc_place" in result.stdout


def test_listed_but_met_fails(tmp_path):
    result = run(tmp_path, "wns max 1.00\ntns max 0.00\n", "slack_nordend_rfc_place  stale row\n")
    assert result.returncode == 1


def test_missing_line_fails(tmp_path):
    result = run(tmp_path, "wns max 1.00\n")
    assert result.returncode != 0


MARKER = "violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (0, 0) - (1, 1) on Layer M2\n"


def test_router_markers_fail(tmp_path):
    result = run(tmp_path, "wns max 0.00\ntns max 0.00\n", drc=MARKER * 3)
    assert result.returncode == 1
    assert "FAIL drc_nordend_rfc_place: 3 router violations" in result.stdout


def test_clean_route_passes(tmp_path):
    result = run(tmp_path, "wns max 0.00\ntns max 0.00\n", drc="")
    assert result.returncode == 0, result.stdout


def test_listed_markers_are_open(tmp_path):
    result = run(tmp_path, "wns max 0.00\ntns max 0.00\n", "drc_nordend_rfc_place  west fetch column\n", drc=MARKER)
    assert result.returncode == 0
    assert "OPEN drc_nordend_rfc_place" in result.stdout
