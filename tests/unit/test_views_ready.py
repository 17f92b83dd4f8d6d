# ------------------------------------------------------------------
# test_views_ready.py  Completion marker of the partition views
# ------------------------------------------------------------------
import importlib.util
import json
import re
import shutil
import subprocess
import sys

import pytest

from support import REPO

SCRIPT = REPO / "flow" / "partition" / "views_ready.py"
SPEC = importlib.util.spec_from_file_location("views_ready", SCRIPT)
views_module = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(views_module)

KINDS = ("hdr_parser", "pkt_buffer", "out_sched")
PERIOD_PS = 1200.0

# Worst setup slack is at the slow corner and worst hold slack at the fast
# one, so the marker shows them whether it lists both corners or the worst.
SLACKS = {
    "hdr_parser": {"slow": (96.4, 31.2), "fast": (188.7, 12.6)},
    "pkt_buffer": {"slow": (41.9, 27.5), "fast": (152.3, 8.4)},
    "out_sched": {"slow": (146.9, 51.0), "fast": (214.1, 13.2)},
}

# packet buffer as routed at 1200 ps, 34.9 ps short of the period
PKT_FIGURE = "-34.9"


def view_names(kind):
    names = [f"{kind}.lef", f"{kind}.latency.json", f"{kind}.v"]
    for corner in ("slow", "fast", "typical"):
        names += [f"{kind}_{corner}.lib", f"{kind}_{corner}.spef"]
    return names


def record(kind, period_ps=PERIOD_PS, closed=None, slacks=None):
    """closed is judged from the slacks as record.py does, unless given."""
    slacks = slacks or SLACKS[kind]
    corners = {corner: {"setup_ps": setup, "hold_ps": hold,
                        "setup_failing": int(setup < 0), "hold_failing": int(hold < 0)}
               for corner, (setup, hold) in slacks.items()}
    if closed is None:
        closed = all(value >= 0 for pair in slacks.values() for value in pair)
    return {"kind": kind, "period_ps": period_ps, "corners": corners,
            "cells": 2962, "macros": 4, "closed": closed}


def changed(kind, **figures):
    """SLACKS[kind] with some figures replaced, as in slow_setup=-20.0."""
    table = {corner: {"setup": setup, "hold": hold}
             for corner, (setup, hold) in SLACKS[kind].items()}
    for name, value in figures.items():
        corner, check = name.split("_")
        table[corner][check] = value
    return {corner: (values["setup"], values["hold"]) for corner, values in table.items()}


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


def shows(values, wanted, within=0.51):
    return any(abs(value - wanted) <= within for value in values)


def kind_lines(lines, kind, folder):
    """Lines naming kind, with the folder's own path taken out."""
    return [line.replace(str(folder), "") for line in lines if kind in line]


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


# ------------------------------------------------------------------
# Kinds accepted open
# ------------------------------------------------------------------

def test_accepted_open_kind_is_marked_open(folder):
    write_record(folder, "pkt_buffer", slacks=changed("pkt_buffer", slow_setup=-20.0))
    result = views_ready(folder, "--accept-open", f"pkt_buffer={PKT_FIGURE}")
    assert result.returncode == 0, result.stderr
    lines = (folder / "VIEWS_READY").read_text().splitlines()
    line = next((line for line in lines if line.startswith("pkt_buffer")), None)
    assert line is not None and line.endswith("open"), lines
    assert shows(numbers(line.replace("pkt_buffer", "")), -20.0, within=0.051), line

    # only the kind named is accepted
    write_record(folder, "out_sched", slacks=changed("out_sched", slow_setup=-10.0))
    assert_refused(folder, "out_sched/record.json", args=("--accept-open", f"pkt_buffer={PKT_FIGURE}"))


def test_open_kind_beyond_setup_and_hold_fails(folder):
    (folder / "VIEWS_READY").write_text("stale\n")
    write_record(folder, "pkt_buffer", slacks={"slow": (-250.0, -80.0), "fast": (50.0, -120.0)})
    lines = assert_refused(folder, "pkt_buffer/record.json", args=("--accept-open", f"pkt_buffer={PKT_FIGURE}"))
    named = kind_lines(lines, "pkt_buffer", folder)
    assert any(shows(numbers(line), float(PKT_FIGURE), within=0.051) for line in named), \
        f"the figure {PKT_FIGURE} ps is not named: {lines}"


def test_bare_kind_of_an_open_kind_is_refused(folder):
    write_record(folder, "pkt_buffer", slacks={"slow": (-250.0, -80.0), "fast": (50.0, -120.0)})
    result = views_ready(folder, "--accept-open", "pkt_buffer")
    assert result.returncode == 2, (result.returncode, result.stderr)
    assert not (folder / "VIEWS_READY").exists(), "VIEWS_READY written for a bare kind"


@pytest.mark.parametrize("kind, figure", [("pkt_buffer", PKT_FIGURE), ("pkt_buffer", "-23.5"),
                                          ("hdr_parser", "-4.7")])
def test_slow_setup_at_the_figure_passes(folder, kind, figure):
    write_record(folder, kind, slacks=changed(kind, slow_setup=float(figure)))
    result = views_ready(folder, "--accept-open", f"{kind}={figure}")
    assert result.returncode == 0, result.stderr
    lines = (folder / "VIEWS_READY").read_text().splitlines()
    assert any(line.startswith(kind) and line.endswith("open") for line in lines), lines


# The figures are listed to 0.1 ps, so a record is read to the same
@pytest.mark.parametrize("slack", [-34.94, -34.86])
def test_slow_setup_that_reads_as_the_figure_passes(folder, slack):
    write_record(folder, "pkt_buffer", slacks=changed("pkt_buffer", slow_setup=slack))
    result = views_ready(folder, "--accept-open", f"pkt_buffer={PKT_FIGURE}")
    assert result.returncode == 0, result.stderr


@pytest.mark.parametrize("slack", [-35.0, -34.96])
def test_slow_setup_below_the_figure_fails(folder, slack):
    write_record(folder, "pkt_buffer", slacks=changed("pkt_buffer", slow_setup=slack))
    assert_refused(folder, "pkt_buffer/record.json", args=("--accept-open", f"pkt_buffer={PKT_FIGURE}"))


@pytest.mark.parametrize("figures", [
    {"slow_hold": -0.1},
    {"fast_hold": -0.1},
    {"slow_hold": -80.0, "fast_hold": -120.0},
], ids=["slow", "fast", "both"])
def test_hold_must_close_whatever_the_figure(folder, figures):
    write_record(folder, "pkt_buffer", slacks=changed("pkt_buffer", slow_setup=-20.0, **figures))
    lines = assert_refused(folder, "pkt_buffer/record.json", args=("--accept-open", f"pkt_buffer={PKT_FIGURE}"))
    assert any("hold" in line for line in kind_lines(lines, "pkt_buffer", folder)), lines


@pytest.mark.parametrize("slack", [-0.1, -20.0])
def test_fast_setup_must_close_whatever_the_figure(folder, slack):
    write_record(folder, "pkt_buffer", slacks=changed("pkt_buffer", slow_setup=-20.0, fast_setup=slack))
    lines = assert_refused(folder, "pkt_buffer/record.json", args=("--accept-open", f"pkt_buffer={PKT_FIGURE}"))
    assert any("setup" in line for line in kind_lines(lines, "pkt_buffer", folder)), lines


def test_each_kind_has_its_own_figure(folder):
    accepted = ("--accept-open", "hdr_parser=-4.7", "pkt_buffer=-23.5")
    write_record(folder, "hdr_parser", slacks=changed("hdr_parser", slow_setup=-4.7))
    write_record(folder, "pkt_buffer", slacks=changed("pkt_buffer", slow_setup=-23.5))
    result = views_ready(folder, *accepted)
    assert result.returncode == 0, result.stderr

    # the packet buffer's larger figure is not lent to the parser
    write_record(folder, "hdr_parser", slacks=changed("hdr_parser", slow_setup=-20.0))
    assert_refused(folder, "hdr_parser/record.json", args=accepted)


@pytest.mark.parametrize("figure", [PKT_FIGURE, "0"])
def test_listed_kind_that_closes_passes(folder, figure):
    result = views_ready(folder, "--accept-open", f"pkt_buffer={figure}")
    assert result.returncode == 0, result.stderr
    lines = (folder / "VIEWS_READY").read_text().splitlines()
    assert any(line.startswith("pkt_buffer") and line.endswith("closed") for line in lines), lines


def test_empty_accept_open_as_make_passes_it(folder):
    # PARTITION_OPEN is empty for every variant but full
    result = views_ready(folder, "--accept-open")
    assert result.returncode == 0, result.stderr

    write_record(folder, "pkt_buffer", slacks=changed("pkt_buffer", slow_setup=-20.0))
    assert_refused(folder, "pkt_buffer/record.json", args=("--accept-open",))


# ------------------------------------------------------------------
# Refused --accept-open items
# ------------------------------------------------------------------

# The second field is the text that the refusal must quote.
REFUSED = [
    (["pkt_buffer"], "pkt_buffer"),
    (["hdr_parser=-4.7", "pkt_buffer"], "pkt_buffer"),
    (["pkt_buffer="], "pkt_buffer"),
    (["pkt_buffer=abc"], "abc"),
    (["pkt_buffer=-34.9ps"], "-34.9ps"),
    (["pkt_buffer=-34,9"], "-34,9"),
    (["pkt_buffer=nan"], "nan"),
    (["pkt_buffer=-inf"], "-inf"),
    (["pkt_buffer=12.5"], "12.5"),
    (["pkt_buffer=+0.1"], "+0.1"),
    (["hdr_parser=-4.7", "pkt_buffer=23.5"], "23.5"),
    (["pkt_buffr=-34.9"], "pkt_buffr"),
    (["clock_trunk=-1"], "clock_trunk"),
    (["=-34.9"], "=-34.9"),
]


@pytest.mark.parametrize("items, quoted", REFUSED, ids=[" ".join(items) for items, _ in REFUSED])
def test_bad_item_is_refused(folder, items, quoted):
    result = views_ready(folder, "--accept-open", *items)
    assert result.returncode == 2, (result.returncode, result.stderr)
    assert "error" in result.stderr, result.stderr
    assert quoted in result.stderr, (quoted, result.stderr)
    assert not (folder / "VIEWS_READY").exists(), "VIEWS_READY written after a refused item"


# ------------------------------------------------------------------
# check() called from Python
# ------------------------------------------------------------------

def test_check_passes_within_the_figure(folder):
    write_record(folder, "pkt_buffer", slacks=changed("pkt_buffer", slow_setup=-34.9))
    lines, problems = views_module.check(str(folder), KINDS, {"pkt_buffer": -34.9})
    assert problems == []
    assert any(line.startswith("pkt_buffer") and line.endswith("open") for line in lines), lines


def test_check_names_kind_and_figure(folder):
    write_record(folder, "pkt_buffer", slacks={"slow": (-250.0, -80.0), "fast": (50.0, -120.0)})
    _, problems = views_module.check(str(folder), KINDS, {"pkt_buffer": -34.9})
    named = kind_lines(problems, "pkt_buffer", folder)
    assert named, problems
    assert any(shows(numbers(line), -34.9, within=0.051) for line in named), problems


def test_check_holds_an_accepted_kind_to_hold(folder):
    write_record(folder, "pkt_buffer", slacks=changed("pkt_buffer", slow_setup=-20.0, fast_hold=-0.1))
    _, problems = views_module.check(str(folder), KINDS, {"pkt_buffer": -34.9})
    assert any("hold" in line for line in kind_lines(problems, "pkt_buffer", folder)), problems


def test_check_with_nothing_accepted_needs_closure(folder):
    write_record(folder, "pkt_buffer", slacks=changed("pkt_buffer", slow_setup=-20.0))
    _, problems = views_module.check(str(folder), KINDS, {})
    assert kind_lines(problems, "pkt_buffer", folder), problems
