# ------------------------------------------------------------------
# test_views_ready.py  Completion marker of the partition views
# ------------------------------------------------------------------
import json
import re
import shutil
import subprocess
import sys

import pytest

from support import REPO

SCRIPT = REPO / "flow" / "partition" / "views_ready.py"
KINDS = ("hdr_parser", "pkt_buffer", "out_sched")
PERIOD_PS = 1200.0

# Worst setup slack is at the slow corner and worst hold slack at the fast
# one, so the marker shows them whether it lists both corners or the worst.
SLACKS = {
    "hdr_parser": {"slow": (96.4, 31.2), "fast": (188.7, 12.6)},
    "pkt_buffer": {"slow": (41.9, 27.5), "fast": (152.3, 8.4)},
    "out_sched": {"slow": (146.9, 51.0), "fast": (214.1, 13.2)},
}


def view_names(kind):
    names = [f"{kind}.lef", f"{kind}.latency.json", f"{kind}.v"]
    for corner in ("slow", "fast", "typical"):
        names += [f"{kind}_{corner}.lib", f"{kind}_{corner}.spef"]
    return names


def record(kind, period_ps=PERIOD_PS, closed=True):
    corners = {corner: {"setup_ps": setup, "hold_ps": hold,
                        "setup_failing": 0, "hold_failing": 0}
               for corner, (setup, hold) in SLACKS[kind].items()}
    return {"kind": kind, "period_ps": period_ps, "corners": corners,
            "cells": 2962, "macros": 4, "closed": closed}


def write_record(folder, kind, **fields):
    (folder / kind / "record.json").write_text(json.dumps(record(kind, **fields), indent=1))


@pytest.fixture
def folder(tmp_path):
    variant = tmp_path / "partition" / "reduced"
    for kind in KINDS:
        views = variant / kind / "views"
        views.mkdir(parents=True)
        for name in view_names(kind):
            (views / name).write_text(f"{name}\n")
        write_record(variant, kind)
    return variant


def views_ready(folder, *args):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), *args], cwd=folder,
                          capture_output=True, text=True, timeout=60)


def assert_refused(folder, *names, args=()):
    """Exit 1, no marker, and every named file mentioned on stderr."""
    result = views_ready(folder, *args)
    assert result.returncode == 1, (result.returncode, result.stderr)
    assert not (folder / "VIEWS_READY").exists(), "VIEWS_READY left after a failure"
    assert result.stderr.strip(), "no problem printed"
    for name in names:
        assert name in result.stderr, (name, result.stderr)
    return result.stderr.splitlines()


def numbers(line):
    return [float(text) for text in re.findall(r"-?\d+(?:\.\d+)?", line)]


def shows(values, wanted):
    return any(abs(value - wanted) <= 0.51 for value in values)


# ------------------------------------------------------------------
# Complete views
# ------------------------------------------------------------------

def test_complete_views_write_the_marker(folder):
    result = views_ready(folder)
    assert result.returncode == 0, result.stderr
    lines = [line for line in (folder / "VIEWS_READY").read_text().splitlines() if line.strip()]
    assert "views_ready" in lines[0], "first line does not name the script"

    body = lines[1:]
    assert len(body) == len(KINDS), body
    for kind in KINDS:
        line = next((line for line in body if kind in line), None)
        assert line is not None, f"no line for {kind}"
        values = numbers(line.replace(kind, ""))
        assert shows(values, PERIOD_PS), line
        assert shows(values, SLACKS[kind]["slow"][0]), f"slow setup slack missing: {line}"
        assert shows(values, SLACKS[kind]["fast"][1]), f"fast hold slack missing: {line}"
        assert "closed" in line, line


def test_stale_marker_is_replaced(folder):
    (folder / "VIEWS_READY").write_text("stale\n")
    result = views_ready(folder)
    assert result.returncode == 0, result.stderr
    assert "stale" not in (folder / "VIEWS_READY").read_text()


def test_kinds_option_limits_the_check(folder):
    (folder / "pkt_buffer" / "record.json").unlink()
    result = views_ready(folder, "--kinds", "hdr_parser")
    assert result.returncode == 0, result.stderr
    text = (folder / "VIEWS_READY").read_text()
    assert "hdr_parser" in text
    assert "pkt_buffer" not in text and "out_sched" not in text


# ------------------------------------------------------------------
# Refusals
# ------------------------------------------------------------------

def test_missing_record_fails(folder):
    (folder / "hdr_parser" / "record.json").unlink()
    assert_refused(folder, "hdr_parser/record.json")


def test_missing_kind_in_default_list_fails(folder):
    shutil.rmtree(folder / "out_sched")
    assert_refused(folder, "out_sched")


@pytest.mark.parametrize("name", view_names("pkt_buffer"))
def test_empty_view_fails(folder, name):
    (folder / "pkt_buffer" / "views" / name).write_text("")
    assert_refused(folder, name)


@pytest.mark.parametrize("name", ["out_sched.lef", "out_sched_typical.spef"])
def test_missing_view_fails(folder, name):
    (folder / "out_sched" / "views" / name).unlink()
    assert_refused(folder, name)


def test_mixed_periods_fail(folder):
    write_record(folder, "out_sched", period_ps=2 * PERIOD_PS)
    lines = assert_refused(folder)
    assert any("record.json" in line and "period" in line for line in lines), lines


def test_kind_not_closed_fails(folder):
    write_record(folder, "pkt_buffer", closed=False)
    assert_refused(folder, "pkt_buffer/record.json")


def test_accepted_open_kind_is_marked_open(folder):
    write_record(folder, "pkt_buffer", closed=False)
    result = views_ready(folder, "--accept-open", "pkt_buffer")
    assert result.returncode == 0, result.stderr
    lines = (folder / "VIEWS_READY").read_text().splitlines()
    assert any(line.startswith("pkt_buffer") and line.endswith("open") for line in lines), lines

    # only the kind named is accepted
    write_record(folder, "out_sched", closed=False)
    assert_refused(folder, "out_sched/record.json", args=("--accept-open", "pkt_buffer"))


def test_record_without_closed_fails(folder):
    fields = record("hdr_parser")
    del fields["closed"]
    (folder / "hdr_parser" / "record.json").write_text(json.dumps(fields))
    assert_refused(folder, "hdr_parser/record.json")


def test_unreadable_record_fails(folder):
    (folder / "out_sched" / "record.json").write_text('{"period_ps": 1200,')
    assert_refused(folder, "out_sched/record.json")


def test_stale_marker_removed_on_failure(folder):
    (folder / "VIEWS_READY").write_text("stale\n")
    (folder / "hdr_parser" / "views" / "hdr_parser.v").write_text("")
    assert_refused(folder, "hdr_parser.v")


def test_one_line_per_problem(folder):
    (folder / "hdr_parser" / "record.json").unlink()
    (folder / "out_sched" / "views" / "out_sched_fast.lib").write_text("")
    lines = assert_refused(folder, "hdr_parser/record.json", "out_sched_fast.lib")
    record_lines = [line for line in lines if "hdr_parser/record.json" in line]
    view_lines = [line for line in lines if "out_sched_fast.lib" in line]
    assert not set(record_lines) & set(view_lines), "two problems share one line"
