# ------------------------------------------------------------------
# test_reset_reach.py  The reach check of B's partition resets
# ------------------------------------------------------------------
# tb/reset_reach.py elaborates each kind of arrangement B with Yosys.
# These tests run it on the RTL as committed, on a copy whose parser
# writes its ingress FIFO through the gated lane port (as commit 4cd2d0d
# did), and without its inputs.
import os
import shutil
import subprocess
import sys

from support import REPO

SCRIPT = REPO / "tb" / "reset_reach.py"
PUSH_B = "`define SWCHIP_INGRESS_PUSH (in_valid & fifo_ready & ~sweep & reset_n)"
PUSH_PORT = "`define SWCHIP_INGRESS_PUSH (in_valid & in_ready)"


def run(*args, env=None):
    return subprocess.run([sys.executable, str(SCRIPT), *args], capture_output=True, text=True,
                          env=env, timeout=600)


def rtl_copy(tmp_path):
    copy = tmp_path / "rtl"
    shutil.copytree(REPO / "rtl", copy)
    return copy


def test_committed_rtl_reaches_only_the_stage_and_lane_ports(tmp_path):
    result = run("--work", str(tmp_path / "work"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "8 of 8 kinds as expected" in result.stdout
    assert "ok   full B hdr_parser: the stage and in_ready" in result.stdout
    assert "ok   full B pkt_buffer: the stage and out_valid" in result.stdout
    assert "ok   full B out_sched: the stage and no output" in result.stdout


def test_ingress_push_through_the_lane_port_fails(tmp_path):
    copy = rtl_copy(tmp_path)
    parser = copy / "hdr_parser.sv"
    text = parser.read_text()
    assert text.count(PUSH_B) == 1
    parser.write_text(text.replace(PUSH_B, PUSH_PORT))
    result = run("--rtl", str(copy), "--work", str(tmp_path / "work"))
    assert result.returncode == 1, result.stdout + result.stderr
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert len(failed) == 4, result.stdout
    assert all("hdr_parser" in line for line in failed), result.stdout


def test_missing_source_cannot_run(tmp_path):
    copy = rtl_copy(tmp_path)
    (copy / "pkt_buffer.sv").unlink()
    result = run("--rtl", str(copy))
    assert result.returncode == 2
    assert "pkt_buffer.sv is missing" in result.stderr


def test_missing_yosys_cannot_run(tmp_path):
    env = dict(os.environ, PATH=str(tmp_path))
    result = run(env=env)
    assert result.returncode == 2
    assert "yosys is not on PATH" in result.stderr


def test_rtl_that_does_not_elaborate_cannot_run(tmp_path):
    copy = rtl_copy(tmp_path)
    (copy / "out_sched.sv").write_text("module out_sched (input logic rst_n); garbage\n")
    result = run("--rtl", str(copy), "--work", str(tmp_path / "work"))
    assert result.returncode == 2
    assert "Yosys failed" in result.stderr
