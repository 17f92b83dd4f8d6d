# ------------------------------------------------------------------
# test_picture_openroad.py  Placement picture of the small case
# ------------------------------------------------------------------
import json
import os
import shutil
import subprocess

import pytest

from support import PICTURE, SMALL_BUILD, SMALL_PARTITIONS, picture, png_width, require_small_case


def dump(database, target, folder, nets=""):
    assert shutil.which("openroad"), "openroad is not on PATH"
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash",
                             str(PICTURE / "dump.tcl")],
                            env=dict(os.environ, PICTURE_DB=str(database),
                                     PICTURE_JSON=str(target), PICTURE_NETS=nets),
                            capture_output=True, text=True, timeout=600)
    (folder / "dump.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, f"dump.tcl failed: {result.stderr[-1000:]}"
    return json.loads(target.read_text())


def ends_on_clock_pin(flights, outline):
    x0, y0, x1, y1 = outline
    return any(x0 < end[0] < x1 and (abs(end[1] - y0) < 1 or abs(end[1] - y1) < 1)
               for end in (flight["to"] for flight in flights))


TRUNK_EDIT = """
read_db $::env(SOURCE_DB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] cuamba_buf_1]
$buffer setLocation [expr {50 * $dbu}] [expr {20 * $dbu}]
$buffer setPlacementStatus PLACED
set net [odb::dbNet_create $block cuamba_net_1]
[$buffer findITerm A] connect [$block findNet clk_root]
[$buffer findITerm Y] connect $net
set pin [[$block findInst u_a0] findITerm clk]
$pin disconnect
$pin connect $net
write_db $::env(TARGET_DB)
"""


@pytest.mark.openroad
def test_stock_clock_network_of_small_case(tmp_path):
    require_small_case()
    data = dump(SMALL_BUILD / "placed.odb", tmp_path / "dump.json", tmp_path)
    assert data["selection"] == "clock_network"
    assert set(data["nets"]) == {"clk_root", "clk_sched"}
    assert {block["name"] for block in data["blocks"]} == SMALL_PARTITIONS
    assert not data["wires"], "the placed small case has no routing"
    for block in data["blocks"]:
        assert ends_on_clock_pin(data["flights"], block["box"]), f"no flight line to {block['name']}"

    target = tmp_path / "small.png"
    result = picture(SMALL_BUILD / "placed.odb", target, "--width", "50")
    assert result.returncode != 0 and "draw.py failed" in result.stderr, result.stderr
    assert not list(tmp_path.glob("*.png")) and not list(tmp_path.glob(".*.png"))

    # A drawing step that writes a broken file must leave no file behind.
    broken = tmp_path / "broken_python"
    broken.write_text('#!/bin/sh\necho "not a picture" > "$3"\n')
    broken.chmod(0o755)
    result = picture(SMALL_BUILD / "placed.odb", target, env={"PYTHON_EXE": str(broken)})
    assert result.returncode != 0 and "wrote no PNG" in result.stderr, result.stderr
    assert not list(tmp_path.glob("*.png")) and not list(tmp_path.glob(".*.png"))

    result = picture(SMALL_BUILD / "placed.odb", target, "--title", "Small case")
    assert result.returncode == 0, result.stderr
    assert png_width(target) == 900
    assert b"tEXtSoftware\x00cuamba-cts flow/picture/picture.py" in target.read_bytes()


@pytest.mark.openroad
def test_cuamba_trunk_named_and_flagged(tmp_path):
    require_small_case()
    script = tmp_path / "trunk_edit.tcl"
    script.write_text(TRUNK_EDIT)
    edited = tmp_path / "trunk.odb"
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(script)],
                            env=dict(os.environ, SOURCE_DB=str(SMALL_BUILD / "placed.odb"),
                                     TARGET_DB=str(edited)),
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0 and edited.exists(), result.stderr[-1000:]

    data = dump(edited, tmp_path / "dump.json", tmp_path)
    assert data["selection"] == "cuamba"
    assert set(data["nets"]) == {"clk_root", "cuamba_net_1"}
    trunk = [cell["box"] for cell in data["cells"] if cell["trunk"]]
    assert len(trunk) == 1 and abs(trunk[0][0] - 50) < 0.01 and abs(trunk[0][1] - 20) < 0.01
    a0 = next(block["box"] for block in data["blocks"] if block["name"] == "u_a0")
    own = [flight for flight in data["flights"] if flight["net"] == "cuamba_net_1"]
    assert len(own) == 1 and ends_on_clock_pin(own, a0)
