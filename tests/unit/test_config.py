# ------------------------------------------------------------------
# test_config.py  Configuration loading and its errors
# ------------------------------------------------------------------
import os
from pathlib import Path

import pytest

from support import CASES, error_parts, input_error, walk_values


def load(cases, name):
    from cuamba_cts import config
    return config.load(cases / "config" / name)


def test_good_configuration_loads(config_cases):
    loaded = load(config_cases, "good.toml")
    values = {str(value) for value in walk_values(loaded) if value is not None}

    # relative paths count from the file's folder
    database = config_cases / "config" / "top.odb"
    assert any(Path(value) in (database, database.resolve()) for value in values), \
        "design.database was not resolved against the file's folder"

    # environment expansion
    flow_home = os.environ["FLOW_HOME"]
    assert not any("$FLOW_HOME" in value for value in values)
    assert any(value.startswith(flow_home) and value.endswith("asap7_tech_1x_201209.lef")
               for value in values)


def test_good_configuration_expands_liberty_globs(config_cases):
    loaded = load(config_cases, "good.toml")
    values = {str(value) for value in walk_values(loaded) if value is not None}
    for name in ("tiny_slow.lib", "tiny_fast.lib"):
        assert any(value.endswith(name) and "*" not in value for value in values), name
    assert not any("*slow*" in value or "*fast*" in value for value in values)


@pytest.mark.parametrize("name, object_word", [
    ("unknown_key.toml", "skew_fracton"),
    ("missing_key.toml", "period_ps"),
    ("wrong_type.toml", "max_fanout"),
    ("no_slow_corner.toml", "corner"),
    ("no_fast_corner.toml", "corner"),
    ("empty_glob.toml", "liberty"),
])
def test_bad_configuration_names_file_object_and_rule(config_cases, name, object_word):
    with pytest.raises(input_error()) as caught:
        load(config_cases, name)
    obj, rule = error_parts(caught.value, config_cases / "config" / name)
    assert object_word in obj or object_word in rule, (obj, rule)


def test_missing_corner_rule_names_the_corner(config_cases):
    for name, corner in (("no_slow_corner.toml", "slow"), ("no_fast_corner.toml", "fast")):
        with pytest.raises(input_error()) as caught:
            load(config_cases, name)
        obj, rule = error_parts(caught.value, config_cases / "config" / name)
        assert corner in obj or corner in rule, (name, obj, rule)


def test_empty_glob_names_the_pattern(config_cases):
    with pytest.raises(input_error()) as caught:
        load(config_cases, "empty_glob.toml")
    obj, rule = error_parts(caught.value, config_cases / "config" / "empty_glob.toml")
    assert "ff_corner" in obj + rule, (obj, rule)


def test_command_line_database_and_output_take_the_place_of_the_file(config_cases, tmp_path, monkeypatch):
    from cuamba_cts import config
    other = tmp_path / "start.odb"
    other.write_bytes(b"")
    monkeypatch.chdir(tmp_path)
    loaded = config.load(config_cases / "config" / "good.toml", database="start.odb", output="out")
    assert Path(loaded.design.database) == other.resolve()
    assert Path(loaded.design.output) == (tmp_path / "out").resolve()

    # a database that does not exist is refused like one in the file
    with pytest.raises(Exception) as error:
        config.load(config_cases / "config" / "good.toml", database="missing.odb")
    assert "design.database" in str(error.value)


def with_guard(cases, text):
    good = (cases / "config" / "good.toml").read_text()
    line = "target_slew_ps = 60.0\n"
    assert line in good
    path = cases / "config" / "guard.toml"
    path.write_text(good.replace(line, line + text))
    return path


@pytest.mark.parametrize("text, guard", [("", 0.0), ("setup_guard_ps = 0\n", 0.0),
                                         ("setup_guard_ps = 30.0\n", 30.0)])
def test_setup_guard(config_cases, text, guard):
    from cuamba_cts import config
    loaded = config.load(with_guard(config_cases, text))
    assert loaded.balance.setup_guard_ps == guard


@pytest.mark.parametrize("text", ["setup_guard_ps = -0.5\n", "setup_guard_ps = \"30\"\n",
                                  "setup_guard_ps = true\n"])
def test_bad_setup_guard(config_cases, text):
    from cuamba_cts import config
    path = with_guard(config_cases, text)
    with pytest.raises(input_error()) as caught:
        config.load(path)
    obj, rule = error_parts(caught.value, path)
    assert "setup_guard_ps" in obj, (obj, rule)
