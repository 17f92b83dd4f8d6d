# ------------------------------------------------------------------
# test_cli.py  Command-line parser and unsupported commands
# ------------------------------------------------------------------
import re

from support import error_parts, run_cli

UNSUPPORTED = "not supported in this release"


def test_help_lists_eco_as_not_supported():
    from cuamba_cts import cli
    text = cli.parser().format_help()
    assert re.search(rf"^\s+eco\s+{UNSUPPORTED}\s*$", text, re.M), text


def test_eco_exits_2_and_writes_nothing(config_cases):
    config = config_cases / "config" / "good.toml"
    before = sorted(path.name for path in config.parent.iterdir())

    result = run_cli("eco", "--config", config, timeout=120)

    assert result.returncode == 2, (result.returncode, result.stdout, result.stderr)
    obj, rule = error_parts(result.stderr, config)
    assert obj == "eco" and UNSUPPORTED in rule, (obj, rule)
    assert sorted(path.name for path in config.parent.iterdir()) == before
