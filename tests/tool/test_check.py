# ------------------------------------------------------------------
# test_check.py  Input checks of check and build on the small case
# ------------------------------------------------------------------
import json

import pytest

from support import (CASES, SMALL_SOURCES, config_copy, digest, error_parts, run_cli,
                     tree_digest)

pytestmark = pytest.mark.openroad

UNREADABLE_SDC = CASES / "tool_errors" / "unreadable.sdc"
MERGE_INPUTS = 'inputs = { func = "A1", test = "B1" }'


def test_check_passes_on_good_case(small, scratch):
    out = scratch / "out"
    config = config_copy(small / "config.toml", scratch / "config.toml", output=str(out))
    before = digest(small / "placed.odb")

    result = run_cli("check", "--config", config)

    assert result.returncode == 0, result.stderr[-2000:]
    assert not out.exists(), "check wrote its output folder"
    assert digest(small / "placed.odb") == before


def bad_case(small, scratch, variant):
    """Config, database and faulty file of one bad variant."""
    out = scratch / "out"
    if variant == "unreadable_sdc":
        config = config_copy(small / "config.toml", scratch / "config.toml",
                             output=str(out), **{"func.sdc": str(UNREADABLE_SDC)})
        return config, small / "placed.odb", UNREADABLE_SDC, out
    if variant == "swapped_merge":
        config = config_copy(small / "config.toml", scratch / "config.toml", output=str(out))
        text = config.read_text()
        assert text.count(MERGE_INPUTS) == 1
        config.write_text(text.replace(MERGE_INPUTS, 'inputs = { func = "B1", test = "A1" }'))
        return config, small / "placed.odb", config, out
    if variant == "no_case_analysis":
        # test.sdc without its constant on test_mode, so both bypass inputs pass
        sdc = scratch / "test.sdc"
        lines = (SMALL_SOURCES / "test.sdc").read_text().splitlines()
        kept = [line for line in lines if not line.startswith("set_case_analysis")]
        assert len(kept) == len(lines) - 1
        sdc.write_text("\n".join(kept) + "\n")
        config = config_copy(small / "config.toml", scratch / "config.toml",
                             output=str(out), **{"test.sdc": str(sdc)})
        return config, small / "placed.odb", config, out
    if variant == "missing_clock_pin":
        # The latency table is made to agree with the renamed pin, so that
        # only the abstract lacks it.
        table = json.loads((SMALL_SOURCES / "part_a.latency.json").read_text())
        table["clock_pin"] = "clk_in"
        renamed = scratch / "part_a.latency.json"
        renamed.write_text(json.dumps(table))
        config = config_copy(small / "config.toml", scratch / "config.toml", output=str(out),
                             **{"part_a.latency.json": str(renamed)})
        text = config.read_text()
        assert text.count('clock_pin = "clk"') == 2
        config.write_text(text.replace('clock_pin = "clk"', 'clock_pin = "clk_in"', 1))
        return config, small / "placed.odb", (SMALL_SOURCES / "part_a.lef", config), out
    folder = small / variant
    assert (folder / "config.toml").exists(), f"variant {variant} not built"
    config = config_copy(folder / "config.toml", scratch / "config.toml", output=str(out))
    faulty = folder / "part_b.latency.json" if variant == "missing_corner" else folder / "placed.odb"
    return config, folder / "placed.odb", faulty, out


def named_parts(message, faulty):
    # A pin missing from the abstract may be reported against the abstract
    # or against the configuration that names the pin.
    if not isinstance(faulty, tuple):
        return error_parts(message, faulty)
    try:
        return error_parts(message, faulty[0])
    except AssertionError:
        return error_parts(message, faulty[1])


def expect_rejected(small, scratch, command, variant, words):
    config, database, faulty, out = bad_case(small, scratch, variant)
    before = digest(database)
    folder_before = tree_digest(database.parent)

    result = run_cli(command, "--config", config)

    assert result.returncode == 2, (result.returncode, result.stderr[-2000:])
    obj, rule = named_parts(result.stderr + result.stdout, faulty)
    text = f"{obj}: {rule}".lower()
    assert any(word.lower() in text for word in words), (obj, rule)
    assert not out.exists(), f"{command} wrote {out} on bad input"
    assert digest(database) == before, "input database changed"
    assert tree_digest(database.parent) == folder_before, "files beside the database changed"
    return obj, rule


@pytest.mark.parametrize("command", ["check", "build"])
@pytest.mark.parametrize("variant, words", [
    ("rotated", ["u_a1"]),
    ("unplaced", ["u_a2"]),
    ("missing_corner", ["fast"]),
    ("unreadable_sdc", ["sdc", "read", "bracket", "parse", "error"]),
    ("missing_clock_pin", ["clk_in"]),
])
def test_bad_input_exits_2_and_writes_nothing(small, scratch, command, variant, words):
    expect_rejected(small, scratch, command, variant, words)


@pytest.mark.parametrize("command", ["check", "build"])
@pytest.mark.parametrize("variant, obj, rule", [
    ("swapped_merge", "clocks.merge[u_bypass].inputs.func",
     "pin B1 is not selected in mode func, whose constraints select A1 of u_bypass"),
    ("no_case_analysis", "clocks.merge[u_bypass].inputs.test",
     "mode test selects pin A1 of mode func as well as B1; its constraints must select one input"),
])
def test_merge_inputs_against_constraints(small, scratch, command, variant, obj, rule):
    assert expect_rejected(small, scratch, command, variant, [obj]) == (obj, rule)
    assert [item.name for item in scratch.iterdir() if "out" in item.name] == []


@pytest.mark.parametrize("command", ["check", "build"])
def test_finding3_dont_touch_clock_sink_rejected(small, scratch, command):
    expect_rejected(small, scratch, command, "dont_touch_sink", ["u_rst_sync0"])
