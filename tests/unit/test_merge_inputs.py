# ------------------------------------------------------------------
# test_merge_inputs.py  Merge mux inputs against each mode's constants
# ------------------------------------------------------------------
import pytest

from support import error_parts, input_error

# good.toml: u_bypass takes func on A and test on B, output Y
RIGHT = {"func": {"u_bypass": {"A": "selected", "B": "disabled"}},
         "test": {"u_bypass": {"A": "disabled", "B": "selected"}}}


@pytest.fixture
def config(config_cases):
    from cuamba_cts import config as configuration
    return configuration.load(config_cases / "config" / "good.toml")


def rejected(config, selections):
    from cuamba_cts import cli
    with pytest.raises(input_error()) as caught:
        cli.check_merge_inputs(config, selections)
    return error_parts(str(caught.value), config.path)


def test_inputs_as_configured_pass(config):
    from cuamba_cts import cli
    assert cli.check_merge_inputs(config, RIGHT) is None


def test_swapped_inputs_rejected_in_the_first_mode(config):
    swapped = {"func": {"u_bypass": {"A": "disabled", "B": "selected"}},
               "test": {"u_bypass": {"A": "selected", "B": "disabled"}}}

    obj, rule = rejected(config, swapped)

    assert obj == "clocks.merge[u_bypass].inputs.func"
    assert rule == "pin A is not selected in mode func, whose constraints select B of u_bypass"


def test_no_input_selected(config):
    selections = {"func": {"u_bypass": {"A": "disabled", "B": "disabled"}},
                  "test": RIGHT["test"]}

    obj, rule = rejected(config, selections)

    assert obj == "clocks.merge[u_bypass].inputs.func"
    assert rule.endswith("whose constraints select no configured input of u_bypass")


def test_other_mode_input_also_selected(config):
    selections = {"func": RIGHT["func"],
                  "test": {"u_bypass": {"A": "selected", "B": "selected"}}}

    obj, rule = rejected(config, selections)

    assert obj == "clocks.merge[u_bypass].inputs.test"
    assert rule == ("mode test selects pin A of mode func as well as B; "
                    "its constraints must select one input")


def test_missing_pin(config):
    selections = {"func": {"u_bypass": {"A": "missing", "B": "disabled"}},
                  "test": RIGHT["test"]}

    obj, rule = rejected(config, selections)

    assert (obj, rule) == ("clocks.merge[u_bypass].inputs.func", "u_bypass has no pin A")


def test_pin_without_arc(config):
    selections = {"func": RIGHT["func"],
                  "test": {"u_bypass": {"A": "disabled", "B": "no_arc"}}}

    obj, rule = rejected(config, selections)

    assert (obj, rule) == ("clocks.merge[u_bypass].inputs.test",
                           "pin B has no timing arc to the mux output Y")


@pytest.mark.parametrize("selections", [
    {"func": RIGHT["func"]},
    {"func": RIGHT["func"], "test": {}},
    {"func": RIGHT["func"], "test": {"u_bypass": {"B": "selected"}}},
])
def test_mode_not_read_is_rejected(config, selections):
    obj, rule = rejected(config, selections)

    assert obj == "clocks.merge[u_bypass]"
    assert "test" in rule
