"""The stage slack check fails on a negative summary unless the stage is pending."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "check_slack.py"


def run(tmp_path, summary, pending=""):
    summary_file = tmp_path / "place.summary.rpt"
    summary_file.write_text(summary)
    pending_file = tmp_path / "pending"
    pending_file.write_text(pending)
    return subprocess.run([sys.executable, SCRIPT, "nordend_rfc", "place", "--summary", summary_file,
                           "--pending", pending_file], capture_output=True, text=True)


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
