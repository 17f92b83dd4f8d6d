# ------------------------------------------------------------------
# test_eco_options.py  Required options of the eco command
# ------------------------------------------------------------------
import pytest

from support import run_cli

OPTIONS = ("--previous", "--database", "--spef", "--rebuild", "--output")


@pytest.mark.parametrize("missing", OPTIONS)
def test_every_option_is_required(config_cases, tmp_path, missing):
    """eco without one of its options exits 2 before it reads or writes anything."""
    previous = tmp_path / "previous"
    previous.mkdir()
    (previous / "final.odb").write_bytes(b"")
    (previous / "final.spef").write_text("*SPEF \"IEEE 1481-1998\"\n")
    values = {"--previous": previous, "--database": previous / "final.odb",
              "--spef": previous / "final.spef", "--rebuild": tmp_path / "rebuild",
              "--output": tmp_path / "eco"}
    arguments = ["eco", "--config", config_cases / "config" / "good.toml"]
    for option in OPTIONS:
        if option != missing:
            arguments += [option, values[option]]
    before = sorted(path.name for path in tmp_path.rglob("*"))

    result = run_cli(*arguments, timeout=120)

    assert result.returncode == 2, (result.returncode, result.stdout, result.stderr)
    assert missing in result.stderr, result.stderr
    assert sorted(path.name for path in tmp_path.rglob("*")) == before
