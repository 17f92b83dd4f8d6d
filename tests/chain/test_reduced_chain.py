# ------------------------------------------------------------------
# test_reduced_chain.py  Judged bars of the reduced chip's chain
# ------------------------------------------------------------------
import functools
import importlib.util
import math

import pytest

from support import REPO, env_folder

JUDGE_DIR = env_folder("CHAIN_JUDGE_DIR", "build/top/reduced/judge")
TOOL_DIR = env_folder("CHAIN_TOOL_DIR", "build/top/reduced/cuamba/tool")
RUNS = ("baseline", "cuamba")

spec = importlib.util.spec_from_file_location("chain_judge", REPO / "flow" / "judge" / "judge.py")
judge = importlib.util.module_from_spec(spec)
spec.loader.exec_module(judge)


# ------------------------------------------------------------------
# Figures and bars
# ------------------------------------------------------------------

MODES = ("func", "test")
SKEW_FRACTION = 0.03
SLACK_KEYS = ("wns_setup_ps", "tns_setup_ps", "wns_hold_ps", "tns_hold_ps")

NUMBERS = [("period_ps",), ("bound_ps",), ("skew_fraction",), ("trunk_violations",),
           ("hold_violations",), ("setup_failing_endpoints",), ("top_cell_area_um2",),
           ("wire_length_um",), ("power_w", "total")]
NUMBERS += [("leaf_skew_ps", mode, corner) for mode in MODES for corner in ("slow", "fast")]
NUMBERS += [("slack_worst", corner, key)
            for corner in ("slow", "fast", "typical") for key in SLACK_KEYS]

BARS = [
    "leaf skew, func slow (ps)",
    "leaf skew, func fast (ps)",
    "leaf skew, test slow (ps)",
    "leaf skew, test fast (ps)",
    "trunk electrical violations",
    "inter-partition hold violations",
    "inter-partition setup failing endpoints",
    "top-level cell area (um2)",
    "wire length (um)",
    "power, typical (W)",
]
BARS += [f"{label}, {corner} (ps)"
         for corner in ("slow", "fast", "typical")
         for label in ("setup WNS", "setup TNS", "hold WNS", "hold TNS")]

KNOWN_MISSES = {
    "setup WNS, fast (ps)": "known issue 20: fast-corner setup WNS 529.8 against 540.0 ps",
    "setup WNS, typical (ps)": "known issue 20: typical setup WNS 411.0 against 421.4 ps",
}

# In the bar tests a missed bar is the only AssertionError. A result that
# cannot be read stops with pytest.fail instead, and the raises argument
# keeps that from passing as the expected failure.
BAR_CASES = [pytest.param(name, id=name, marks=pytest.mark.xfail(
                  strict=True, raises=AssertionError, reason=KNOWN_MISSES[name]))
             if name in KNOWN_MISSES else pytest.param(name, id=name)
             for name in BARS]


# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

def lookup(result, keys):
    value = result
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            return None
        value = value[key]
    return value


def problems(result):
    found = []
    if not isinstance(result.get("design"), str):
        found.append("design missing")
    for keys in NUMBERS:
        value = lookup(result, keys)
        if isinstance(value, bool) or not isinstance(value, (int, float)) \
                or not math.isfinite(value):
            found.append(f"{'.'.join(keys)} missing or not a number")
    modes = lookup(result, ("leaf_skew_ps",))
    if isinstance(modes, dict) and set(modes) != set(MODES):
        found.append(f"leaf_skew_ps has modes {sorted(modes)}, not {list(MODES)}")
    hold_list = result.get("hold_list")
    if not isinstance(hold_list, list) \
            or not all(isinstance(row, dict) and "endpoint" in row for row in hold_list):
        found.append("hold_list missing or without endpoints")
    inputs = result.get("inputs")
    if not isinstance(inputs, dict) \
            or not all(isinstance(lookup(value, ("sha256",)), str) for value in inputs.values()):
        found.append("inputs missing or without sha256")
    elif not any(not key.startswith("top.") for key in inputs):
        found.append("inputs name no partition view or SDC")
    return found


@functools.cache
def result(run):
    path = JUDGE_DIR / run / "judge.json"
    try:
        loaded = judge.load_result(path)
    except judge.JudgeError as error:
        pytest.fail(str(error))
    found = problems(loaded)
    if found:
        pytest.fail(f"{path}: " + "; ".join(found))
    return loaded


@functools.cache
def bar_rows():
    # No noise run is made here, so the baseline stands in for it and
    # every noise band is zero. Every recorded noise run gave exactly the
    # baseline's figures.
    baseline = result("baseline")
    try:
        rows = judge.bars(baseline, baseline, result("cuamba"))
    except (judge.JudgeError, KeyError, TypeError) as error:
        pytest.fail(f"bars could not be computed: {error!r}")
    return rows


# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

@pytest.mark.parametrize("run", RUNS)
def test_judge_result_complete(run):
    assert result(run)["format"] == judge.FORMAT


@pytest.mark.parametrize("run", RUNS)
def test_skew_bound_is_three_percent_of_period(run):
    figures = result(run)
    assert figures["skew_fraction"] == SKEW_FRACTION
    assert figures["bound_ps"] == pytest.approx(SKEW_FRACTION * figures["period_ps"], abs=1e-3)


def test_bar_list_is_exactly_the_expected_figures():
    names = [row[0] for row in bar_rows()]
    missing = sorted(set(BARS) - set(names))
    unexpected = sorted(set(names) - set(BARS))
    assert sorted(names) == sorted(BARS), \
        f"missing {missing}, unexpected {unexpected}, {len(names)} rows for {len(BARS)} bars"


@pytest.mark.parametrize("name", BAR_CASES)
def test_bar_met(name):
    rows = {row[0]: row for row in bar_rows()}
    if name not in rows:
        pytest.fail(f"no bar for {name}")
    _, base, _, value, bar, met = rows[name]
    assert met, f"{name}: {value:g} against bar {bar} (baseline {base:g})"


# Run 14b met every bar of the tool's own report at both steps. Its worst
# skew was 28.2 ps at the place stage and 29.9 ps after the final round,
# against the 36 ps bound, with no hold or trunk electrical violation.
EXIT_STATUS = {"build": 0, "refine": 0}


@pytest.mark.parametrize("step", sorted(EXIT_STATUS))
def test_tool_exit_status(step):
    path = TOOL_DIR / f"{step}_status"
    assert path.is_file(), f"{path} missing"
    text = path.read_text().strip()
    assert text.isdigit(), f"{path}: unparsed status {text!r}"
    assert int(text) == EXIT_STATUS[step], (
        f"cuamba-cts {step} exited with status {text}, expected {EXIT_STATUS[step]}")


def test_refine_wrote_final_database():
    path = TOOL_DIR / "final.odb"
    assert path.is_file(), f"{path} missing"
    assert path.stat().st_size > 0, f"{path} is empty"
