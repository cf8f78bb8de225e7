"""The stage check fails on negative setup or hold slack or router markers unless the stage is pending."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "check_stage.py"


def run(tmp_path, summary, pending="", drc=None, stage="place", hold=False):
    summary_file = tmp_path / f"{stage}.summary.rpt"
    summary_file.write_text(summary)
    pending_file = tmp_path / "pending"
    pending_file.write_text(pending)
    extra = ["--hold"] if hold else []
    if drc is not None:
        drc_file = tmp_path / f"{stage}.drc.rpt"
        drc_file.write_text(drc)
        extra += ["--drc", drc_file]
    return subprocess.run([sys.executable, SCRIPT, "nordend_rfc", stage, "--summary", summary_file,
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


# HOLD AT THE ROUTED STAGE
ROUTED_SETUP = "wns max 0.00\ntns max 0.00\n"


def run_routed(tmp_path, hold_line, pending=""):
    return run(tmp_path, ROUTED_SETUP + hold_line, pending, drc="", stage="final", hold=True)


def test_hold_met_passes(tmp_path):
    result = run_routed(tmp_path, "worst slack min 7.42\n")
    assert result.returncode == 0, result.stdout
    assert "PASS hold_nordend_rfc_final: hold WNS 7.42 ps" in result.stdout


def test_negative_hold_fails(tmp_path):
    result = run_routed(tmp_path, "worst slack min -0.004\n")
    assert result.returncode == 1
    assert "FAIL hold_nordend_rfc_final" in result.stdout


def test_hold_printed_as_negative_zero_fails(tmp_path):
    result = run_routed(tmp_path, "worst slack min -0.00\n")
    assert result.returncode == 1
    assert "FAIL hold_nordend_rfc_final: hold WNS -0.00 ps" in result.stdout


def test_missing_hold_line_fails(tmp_path):
    result = run_routed(tmp_path, "")
    assert result.returncode != 0
    assert "worst slack min" in result.stderr


def test_negative_hold_listed_is_open(tmp_path):
    result = run_routed(tmp_path, "worst slack min -3.10\n", "hold_nordend_rfc_final  -3.1 ps at FF\n")
    assert result.returncode == 0
    assert "OPEN hold_nordend_rfc_final" in result.stdout


def test_hold_listed_but_met_fails(tmp_path):
    result = run_routed(tmp_path, "worst slack min 1.00\n", "hold_nordend_rfc_final  stale row\n")
    assert result.returncode == 1
    assert "FAIL pending row hold_nordend_rfc_final" in result.stdout


def test_placed_stage_needs_no_hold_line(tmp_path):
    result = run(tmp_path, "wns max 0.00\ntns max 0.00\n")
    assert result.returncode == 0, result.stdout
    assert "hold_" not in result.stdout


def test_setup_printed_as_negative_zero_fails(tmp_path):
    result = run(tmp_path, "wns max -0.00\ntns max -0.00\n")
    assert result.returncode == 1
    assert "FAIL slack_nordend_rfc_place" in result.stdout
