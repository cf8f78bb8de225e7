"""The reset and scan checks pass on sound input and fail on a broken copy of it."""

import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

TINY = """module tiny (clk, ring_clk, scan_en, data, scan_in, scan_out);
 input clk;
 input ring_clk;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire first_q;
 wire hold_q;
 wire second_q;
 wire flip_q;
 wire third_q;
 wire ring_first_q;
 wire ring_second_q;
 wire cut;

 SDFHx1_ASAP7_75t_L \\first$_DFF_P_  (.CLK(clk),
    .QN(first_q),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[0]));
 BUFx2_ASAP7_75t_SL hold (.A(first_q),
    .Y(hold_q));
 SDFHx2_ASAP7_75t_L second (.CLK(clk),
    .QN(second_q),
    .D(data),
    .SE(scan_en),
    .SI(hold_q));
 INVx1_ASAP7_75t_L flip (.A(second_q),
    .Y(flip_q));
 SDFHx1_ASAP7_75t_R third (.CLK(clk),
    .QN(third_q),
    .D(data),
    .SE(scan_en),
    .SI(flip_q));
 SDFHx1_ASAP7_75t_L ring_first (.CLK(ring_clk),
    .QN(ring_first_q),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L ring_second (.CLK(ring_clk),
    .QN(ring_second_q),
    .D(data),
    .SE(scan_en),
    .SI(ring_first_q));
 assign scan_out[0] = third_q;
 assign scan_out[1] = ring_second_q;
endmodule
"""


def make(target, tmp_path, **variables):
    settings = [f"{name}={value}" for name, value in variables.items()]
    return subprocess.run(["make", "--no-print-directory", "-C", ROOT, target, f"CHECKS_DIR={tmp_path / 'checks'}", *settings],
                          capture_output=True, text=True)


# SCAN
def scan(tmp_path, netlist, extra=""):
    path = tmp_path / "tiny.v"
    path.write_text(netlist)
    return make("scan-check-netlist", tmp_path, SCAN_NETLIST=path, SCAN_TOP="tiny", SCAN_ARGS=f"--chains 2 {extra}")


def test_scan_intact_chain_passes(tmp_path):
    result = scan(tmp_path, TINY)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "TRACE tiny chain 0: 3 flops" in result.stdout
    assert "SCAN PASS tiny: 2 of 2 chains" in result.stdout


def test_scan_cut_link_fails(tmp_path):
    result = scan(tmp_path, TINY.replace(".SI(hold_q)", ".SI(cut)"))
    assert result.returncode != 0
    assert "SCAN FAIL tiny: chain 0: cut has no driver" in result.stdout


def test_scan_skipped_flop_fails(tmp_path):
    result = scan(tmp_path, TINY.replace(".SI(flip_q)", ".SI(first_q)"))
    assert result.returncode != 0
    assert "scan flops on no chain" in result.stdout


def test_scan_flop_out_of_shift_fails(tmp_path):
    broken = TINY.replace(".SE(scan_en),\n    .SI(hold_q)", ".SE(1'b0),\n    .SI(hold_q)")
    assert broken != TINY
    result = scan(tmp_path, broken)
    assert result.returncode != 0
    assert "SCAN chain 0 length 3 FAIL" in result.stdout
    assert "SCAN chain 1 length 2 PASS" in result.stdout


def test_scan_length_unlike_stitching_fails(tmp_path):
    log = tmp_path / "place.log"
    log.write_text("scan: chain 0 on clk has 4 flops\nscan: chain 1 on ring_clk has 2 flops\n")
    result = scan(tmp_path, TINY, f"--log {log}")
    assert result.returncode != 0
    assert "tiny chain 0: 3 own flops traced, 4 stitched" in result.stdout


# RESET
def rtl_copy(tmp_path, edits=()):
    folder = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", folder)
    for name, old, new in edits:
        path = folder / name
        text = path.read_text()
        assert old in text, f"{old} not in {name}"
        path.write_text(text.replace(old, new))
    files = [folder / "rfc_pkg.sv", *sorted(path for path in folder.glob("*.sv") if path.name != "rfc_pkg.sv")]
    return " ".join(str(path) for path in files)


def test_reset_x_sound_rtl_passes(tmp_path):
    result = make("reset-x-rtl", tmp_path, RESET_X_RTL=rtl_copy(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "RESET-X PASS rtl" in result.stdout


def test_reset_x_ready_high_in_reset_fails(tmp_path):
    files = rtl_copy(tmp_path, [("rfc_axi_writer.sv", "axi_bready <= 1'b0;", "axi_bready <= 1'b1;")])
    result = make("reset-x-rtl", tmp_path, RESET_X_RTL=files)
    assert result.returncode != 0
    assert "ready or valid not low in reset" in result.stdout
    assert "RESET-X FAIL rtl" in result.stdout


def test_reset_x_unknown_ready_fails(tmp_path):
    files = rtl_copy(tmp_path, [("rfc_axi_writer.sv", "axi_bready <= 1'b0;", "axi_bready <= axi_bready;"),
                                ("rfc_axi_writer.sv", "axi_bready <= 1'b1;", "axi_bready <= axi_bready;")])
    result = make("reset-x-rtl", tmp_path, RESET_X_RTL=files)
    assert result.returncode != 0
    assert "unknown ready or valid" in result.stdout
    assert "RESET-X FAIL rtl" in result.stdout
