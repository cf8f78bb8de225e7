"""The flat timing check passes on met runs and fails on any negative slack or missing figure."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "check_flat_timing.py"
RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]


def summary(mode, corner):
    lines = [f"mode {mode} corner {corner}",
             "reference clk 465.63 registers 5165 min 448.06 max 503.29 early 432.55 late 498.72",
             "reference ring_clk 385.66 registers 57 min 384.27 max 386.08 early 360.55 late 410.77"]
    for check in ("setup", "hold"):
        lines += [f"slack {check} {category} 4.26" for category in ("all", "register", "input", "output")]
    for index in range(8):
        lines += [f"boundary u_bank{index} {check} into 30.55 out 17.02" for check in ("setup", "hold")]
    lines += ["clock partition registers 61960 min 432.97 mean 459.47 max 493.02 skew 60.04",
              "clock top registers 31739 min 447.49 mean 463.91 max 503.29 skew 55.80",
              "clock all registers 93699 min 432.97 mean 460.97 max 503.29 skew 70.32"]
    return "\n".join(lines) + "\n"


def run(tmp_path, edit=None, runs=RUNS, pending=""):
    paths = []
    for mode, corner in runs:
        text = summary(mode, corner)
        if edit and (mode, corner) == edit[0]:
            assert edit[1] in text
            text = text.replace(edit[1], edit[2])
        path = tmp_path / f"{mode}.{corner}.summary.rpt"
        path.write_text(text)
        paths.append(path)
    rows = tmp_path / "pending"
    rows.write_text(pending)
    return subprocess.run([sys.executable, SCRIPT, *paths, "--pending", rows], capture_output=True, text=True)


def test_met_runs_pass(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "flat timing: PASS, 4 runs, 0 failures, 0 open" in result.stdout


def test_negative_output_hold_fails(tmp_path):
    result = run(tmp_path, (("func", "FF"), "slack hold output 4.26", "slack hold output -20.85"))
    assert result.returncode == 1
    assert "FAIL func FF hold output: -20.85 ps" in result.stdout


def test_negative_boundary_fails(tmp_path):
    result = run(tmp_path, (("shift", "SS"), "boundary u_bank4 setup into 30.55", "boundary u_bank4 setup into -1.00"))
    assert result.returncode == 1
    assert "FAIL shift SS u_bank4 setup into: -1.00 ps" in result.stdout


def test_path_not_found_fails(tmp_path):
    result = run(tmp_path, (("func", "SS"), "slack setup input 4.26", "slack setup input none"))
    assert result.returncode == 1
    assert "FAIL func SS setup input: no figure" in result.stdout


def test_missing_run_fails(tmp_path):
    result = run(tmp_path, runs=RUNS[:3])
    assert result.returncode == 1
    assert "FAIL shift FF: no summary" in result.stdout


def test_missing_clock_figures_fail(tmp_path):
    result = run(tmp_path, (("func", "SS"), "clock top registers 31739 min 447.49 mean 463.91 max 503.29 skew 55.80\n", ""))
    assert result.returncode == 1
    assert "FAIL func SS: no clock figures for the top registers" in result.stdout


def test_missing_reference_fails(tmp_path):
    result = run(tmp_path, (("shift", "FF"), "reference ring_clk", "ring_clk"))
    assert result.returncode == 1
    assert "FAIL shift FF: no reference for ring_clk" in result.stdout


def test_missing_summary_file_fails(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, tmp_path / "func.SS.summary.rpt"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "func.SS.summary.rpt: missing" in result.stdout


def test_pending_miss_is_open(tmp_path):
    result = run(tmp_path, (("func", "SS"), "slack setup output 4.26", "slack setup output -0.05"),
                 pending="flat_func_SS_setup_output  output 0.05 ps short\n")
    assert result.returncode == 0, result.stdout
    assert "OPEN flat_func_SS_setup_output: func SS setup output: -0.05 ps (pending: output 0.05 ps short)" \
        in result.stdout
    assert "flat timing: OPEN, 4 runs, 0 failures, 1 open" in result.stdout


def test_miss_beside_a_pending_one_fails(tmp_path):
    result = run(tmp_path, (("func", "SS"), "slack setup output 4.26", "slack setup output -0.05"),
                 pending="flat_func_SS_setup_all  all paths short\n")
    assert result.returncode == 1
    assert "FAIL func SS setup output: -0.05 ps" in result.stdout


def test_pending_row_without_a_miss_fails(tmp_path):
    result = run(tmp_path, pending="flat_func_SS_setup_output  output short\nslack_top_final  not this check's\n")
    assert result.returncode == 1
    assert "FAIL pending row flat_func_SS_setup_output: nothing fails under it" in result.stdout
    assert "slack_top_final" not in result.stdout


def test_missing_figure_under_a_pending_row_fails(tmp_path):
    result = run(tmp_path, (("func", "SS"), "slack setup input 4.26", "slack setup input none"),
                 pending="flat_func_SS_setup_input  input short\n")
    assert result.returncode == 1
    assert "FAIL func SS setup input: no figure" in result.stdout
    assert "FAIL pending row flat_func_SS_setup_input: nothing fails under it" in result.stdout
