# ------------------------------------------------------------------
# test_picture.py  Placement picture drawing and wrapper
# ------------------------------------------------------------------
import json
import subprocess

from support import PICTURE, picture, png_width, python_exe


SMALL_DUMP = {
    "generator": "test_picture.py",
    "selection": "cuamba",
    "die": [0.0, 0.0, 260.0, 200.0],
    "nets": ["clk_root", "cuamba_net_1"],
    "blocks": [{"name": "u_a0", "master": "part_a", "box": [30, 30, 70, 60], "orient": "R0"},
               {"name": "u_b1", "master": "part_b", "box": [180, 30, 240, 70], "orient": "MX"}],
    "cells": [{"box": [100.0, 10.0, 100.5, 10.27], "trunk": False},
              {"box": [120.0, 20.0, 121.2, 20.27], "trunk": True}],
    "wires": [{"net": "cuamba_net_1", "layer": "M5", "box": [50.0, 20.0, 120.0, 20.05]}],
    "flights": [{"net": "clk_root", "from": [120.6, 20.1], "to": [210.0, 70.0]}],
}


def draw(source, target, width=900, title="Small case"):
    return subprocess.run([python_exe(), str(PICTURE / "draw.py"), str(source), str(target),
                           str(width), title], capture_output=True, text=True, timeout=120)


# ==================================================================
# Drawing
# ==================================================================

def test_draw_writes_png_of_asked_width(tmp_path):
    source = tmp_path / "dump.json"
    source.write_text(json.dumps(SMALL_DUMP))
    for width in (900, 640):
        target = tmp_path / f"picture_{width}.png"
        result = draw(source, target, width)
        assert result.returncode == 0, result.stderr
        assert png_width(target) == width
        assert target.stat().st_size < 150_000


def test_draw_rejects_malformed_json(tmp_path):
    cases = {"cut.json": json.dumps(SMALL_DUMP)[:120],
             "no_cells.json": json.dumps({key: value for key, value in SMALL_DUMP.items()
                                          if key != "cells"}),
             "inverted.json": json.dumps(dict(SMALL_DUMP, die=[260, 0, 0, 200])),
             "no_trunk.json": json.dumps(dict(SMALL_DUMP, wires=[], flights=[]))}
    for name, text in cases.items():
        source = tmp_path / name
        source.write_text(text)
        target = tmp_path / (name + ".png")
        result = draw(source, target)
        assert result.returncode != 0, f"{name} was drawn"
        assert len(result.stderr.strip().splitlines()) == 1, result.stderr
        assert result.stderr.startswith("draw.py: "), result.stderr
        assert not target.exists(), f"{name} left {target}"


def test_picture_fails_on_missing_database(tmp_path):
    target = tmp_path / "picture.png"
    result = picture(tmp_path / "absent.odb", target)
    assert result.returncode != 0
    assert "absent.odb" in result.stderr and len(result.stderr.strip().splitlines()) == 1
    assert not target.exists() and not list(tmp_path.glob("*.png"))

