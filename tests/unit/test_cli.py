# ------------------------------------------------------------------
# test_cli.py  Command-line parser and the eco options
# ------------------------------------------------------------------
import re

from support import error_parts, run_cli


def test_help_lists_eco():
    from cuamba_cts import cli
    text = cli.parser().format_help()
    assert re.search(r"^\s+eco\s+rebalance a refined trunk", text, re.M), text


def eco_options(cases, **given):
    folder = cases / "config"
    options = {"previous": folder / "previous", "database": folder / "top.odb",
               "spef": folder / "good.toml", "rebuild": folder / "rebuild",
               "output": folder / "eco"}
    options.update(given)
    arguments = ["eco", "--config", folder / "good.toml"]
    for name, value in options.items():
        if value is not None:
            arguments += [f"--{name}", value]
    return arguments


def listing(folder):
    return sorted(str(path.relative_to(folder)) for path in folder.rglob("*"))


def test_eco_without_spef_exits_2_and_writes_nothing(config_cases):
    config = config_cases / "config" / "good.toml"
    before = listing(config_cases)

    result = run_cli(*eco_options(config_cases, spef=None), timeout=120)

    assert result.returncode == 2, (result.returncode, result.stdout, result.stderr)
    obj, rule = error_parts(result.stderr, config)
    assert obj == "eco" and "--spef is required" in rule, (obj, rule)
    assert listing(config_cases) == before


def test_eco_needs_every_option(config_cases):
    config = config_cases / "config" / "good.toml"
    for name in ("previous", "database", "rebuild", "output"):
        result = run_cli(*eco_options(config_cases, **{name: None}), timeout=120)
        assert result.returncode == 2, (name, result.stderr)
        obj, rule = error_parts(result.stderr, config)
        assert obj == "eco" and f"--{name} is required" in rule, (name, obj, rule)


def test_eco_output_must_not_be_the_previous_folder(config_cases):
    previous = config_cases / "config" / "previous"
    before = listing(config_cases)

    result = run_cli(*eco_options(config_cases, output=previous), timeout=120)

    assert result.returncode == 2, result.stderr
    obj, rule = error_parts(result.stderr, previous)
    assert obj == "output" and "--previous" in rule, (obj, rule)
    assert listing(config_cases) == before


def test_eco_refuses_a_missing_database(config_cases):
    missing = config_cases / "config" / "no_such.odb"
    result = run_cli(*eco_options(config_cases, database=missing), timeout=120)
    assert result.returncode == 2, result.stderr
    obj, rule = error_parts(result.stderr, missing)
    assert obj == "database" and "does not exist" in rule, (obj, rule)
