# ------------------------------------------------------------------
# test_divided_clock.py  Divided clock latency file reader and hook-up
# ------------------------------------------------------------------
import os
import re
import shutil
import subprocess

import pytest

from support import REPO

pytestmark = pytest.mark.openroad

FLOW_TOP = REPO / "flow" / "top"
DIVIDED_CLOCK = FLOW_TOP / "divided_clock.tcl"
CTS_POST = FLOW_TOP / "cts_post.tcl"
MARKER = "divided_clock_probe"

# Reads every *.txt file of the case folder and prints what the reader
# made of it, one marked line per value or error.
PROBE = """\
source $::env(DIVIDED_CLOCK_SCRIPT)
if {[info procs divided_clock_latency] != {}} {
  puts "%(marker)s proc divided_clock_latency"
}
foreach path [lsort [glob -directory $::env(DIVIDED_CLOCK_CASES) *.txt]] {
  set name [file rootname [file tail $path]]
  if {[catch {divided_clock_read $path} result]} {
    puts "%(marker)s $name error $result"
    continue
  }
  dict for {clock edges} $result {
    dict for {edge pair} $edges {
      puts "%(marker)s $name value $clock $edge [lindex $pair 0] [lindex $pair 1]"
    }
  }
  puts "%(marker)s $name read"
}
puts "%(marker)s done"
""" % {"marker": MARKER}


def read_cases(tmp_path, files):
    """Run divided_clock_read in OpenROAD on each named file text.

    Returns, by file name, the values {clock: {edge: (early, late)}} or the
    error message, and whether divided_clock_latency was defined.
    """
    assert shutil.which("openroad"), "openroad is not on PATH"
    cases = tmp_path / "cases"
    cases.mkdir()
    for name, text in files.items():
        (cases / f"{name}.txt").write_text(text)
    script = tmp_path / "probe.tcl"
    script.write_text(PROBE)

    result = subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-exit", str(script)],
        env={**os.environ, "DIVIDED_CLOCK_SCRIPT": str(DIVIDED_CLOCK),
             "DIVIDED_CLOCK_CASES": str(cases)},
        capture_output=True, text=True, timeout=120)
    output = result.stdout + result.stderr
    assert result.returncode == 0, f"openroad failed:\n{output}"

    found = {}
    defined = False
    lines = [line[len(MARKER) + 1:] for line in result.stdout.splitlines()
             if line.startswith(MARKER + " ")]
    assert lines and lines[-1] == "done", f"probe did not finish:\n{output}"
    for line in lines[:-1]:
        if line == "proc divided_clock_latency":
            defined = True
            continue
        name, kind, rest = (line.split(" ", 2) + [""])[:3]
        if kind == "error":
            found[name] = rest
        elif kind == "value":
            clock, edge, early, late = rest.split(" ")
            try:
                pair = (float(early), float(late))
            except ValueError:
                raise AssertionError(f"{name}: {clock} {edge} read as {early!r} {late!r}") from None
            found.setdefault(name, {}).setdefault(clock, {})[edge] = pair
        elif kind == "read":
            found.setdefault(name, {})
        else:
            raise AssertionError(f"unparsed probe line: {line!r}")
    assert set(found) == set(files), f"cases missing from the output:\n{output}"
    return found, defined


# ------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------

# A blank line and a line of spaces lie between the values
GOOD = "\n".join(["clk_div2 rise 101.5 -3", "", "clk_div2 fall 99 7.25", "   ",
                  "clk_div4 rise 0.0 212.125", "clk_div4 fall -12.5 0", ""])


def test_good_file_values(tmp_path):
    """Every clock and edge of a good file is read as its early and late numbers, blank lines skipped."""
    found, defined = read_cases(tmp_path, {"good": GOOD})

    assert found["good"] == {
        "clk_div2": {"rise": (101.5, -3.0), "fall": (99.0, 7.25)},
        "clk_div4": {"rise": (0.0, 212.125), "fall": (-12.5, 0.0)},
    }
    assert defined, "divided_clock.tcl defines no divided_clock_latency"


def test_empty_file_reads_nothing(tmp_path):
    found, _ = read_cases(tmp_path, {"empty": "\n  \n"})

    assert found["empty"] == {}


BAD_LINES = {
    "word_for_early": "clk_div2 fall early 7.25",
    "word_for_late": "clk_div2 fall 99 late",
    "third_edge": "clk_div2 both 101.5 -3",
    "missing_field": "clk_div2 fall 99",
    "missing_clock": "rise 101.5 -3",
}


@pytest.mark.parametrize("case", BAD_LINES)
def test_bad_line_is_an_error(tmp_path, case):
    """A bad line after a good one raises an error that names the file and the unparsed line."""
    bad = BAD_LINES[case]
    found, _ = read_cases(tmp_path, {case: f"clk_div2 rise 101.5 -3\n{bad}\n"})

    message = found[case]
    assert isinstance(message, str), f"{bad!r} was read as {message!r}"
    assert "unparsed line" in message
    assert f"{case}.txt" in message
    assert bad in message


# ------------------------------------------------------------------
# Hook-up after the tree
# ------------------------------------------------------------------

def commands(path):
    """Non-comment lines of a Tcl file with their line numbers."""
    result = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        text = line.strip()
        if text and not text.startswith("#"):
            result.append((number, text))
    return result


def first_line(lines, pattern):
    for number, text in lines:
        if re.search(pattern, text):
            return number
    return None


def test_cts_post_sets_latency_before_repair():
    """cts_post.tcl sources divided_clock.tcl and calls divided_clock_latency before repair_timing_helper."""
    lines = commands(CTS_POST)

    sourced = first_line(lines, r"^source\b.*\bdivided_clock\.tcl\b")
    called = first_line(lines, r"^divided_clock_latency\b")
    repair = first_line(lines, r"^repair_timing_helper\b")

    assert sourced, "cts_post.tcl does not source divided_clock.tcl"
    assert called, "cts_post.tcl does not call divided_clock_latency"
    assert repair, "cts_post.tcl does not call repair_timing_helper"
    assert sourced < called < repair, (sourced, called, repair)
    assert DIVIDED_CLOCK.exists()
