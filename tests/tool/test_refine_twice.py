# ------------------------------------------------------------------
# test_refine_twice.py  Refine refuses an output refined already
# ------------------------------------------------------------------
import re
import shutil

import pytest

from support import config_copy, digest, error_parts, run_cli, tree_digest

pytestmark = pytest.mark.openroad


def test_refine_rejects_refined_output(refined, scratch):
    folder = scratch / "refine"
    out = folder / "out"
    shutil.copytree(refined.out, out)
    config = config_copy(refined.config, folder / "config.toml", output=str(out))
    changes = out / "changes.tcl"
    assert re.search(r"(?m)^# cuamba-cts stage: final\s*$", changes.read_text()), (
        "the refined output holds no final stage")

    before = tree_digest(folder)
    database_before = digest(refined.routed)

    result = run_cli("refine", "--config", config, "--database", refined.routed,
                     "--spef", refined.spef)
    message = result.stderr + result.stdout
    (scratch / "refine.log").write_text(message)

    assert result.returncode == 2, (result.returncode, result.stderr[-2000:])

    # The copy's change list must be the FILE, not the one it was copied from
    names = {str(changes), str(changes.resolve())}
    lines = [line for line in message.splitlines()
             if any(name + ":" in line for name in names)]
    assert len(lines) == 1, f"expected one message line naming {changes}: {message!r}"
    error_parts(lines[0], changes)

    assert tree_digest(folder) == before, "refine wrote files on bad input"
    assert digest(refined.routed) == database_before, "refine wrote its input database"
