# ------------------------------------------------------------------
# test_replay_target.py  Input checks of the replay make target
# ------------------------------------------------------------------
import shutil
import subprocess

import pytest

from support import REPO

pytestmark = pytest.mark.skipif(shutil.which("make") is None, reason="make is not on PATH")


def make_replay(top_dir, *settings):
    return subprocess.run(["make", "--no-print-directory", "-f", "Makefile", "-f", "flow/replay.mk",
                           "replay", "VARIANT=full", f"TOP_DIR={top_dir}", *settings],
                          cwd=REPO, capture_output=True, text=True, timeout=120)


def test_missing_change_list_stops_before_any_replay(tmp_path):
    result = make_replay(tmp_path)

    assert result.returncode != 0
    assert f"{tmp_path}/cuamba/tool/changes.tcl is missing" in result.stderr, result.stderr
    assert not (tmp_path / "replay").exists(), "the target wrote its folder before its inputs were checked"


def test_missing_reference_database_stops(tmp_path):
    changes = tmp_path / "cuamba" / "tool" / "changes.tcl"
    changes.parent.mkdir(parents=True)
    changes.write_text("# cuamba-cts change list\n")
    for path in ("start/results/3_place.odb", "cuamba/results/6_final.odb",
                 "cuamba/final/results/6_final.odb"):
        (tmp_path / path).parent.mkdir(parents=True, exist_ok=True)
        (tmp_path / path).write_bytes(b"odb")

    result = make_replay(tmp_path)

    assert result.returncode != 0
    assert f"{tmp_path}/cuamba/tool/trunk.odb is missing" in result.stderr, result.stderr
    assert not (tmp_path / "replay").exists()


def test_replay_mk_alone_is_refused():
    result = subprocess.run(["make", "--no-print-directory", "-f", "flow/replay.mk", "replay"],
                            cwd=REPO, capture_output=True, text=True, timeout=60)

    assert result.returncode != 0
    assert "include flow/chip.mk" in result.stderr, result.stderr
