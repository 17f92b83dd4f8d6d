# ------------------------------------------------------------------
# test_connectivity.py  Trunk connectivity of routed databases
# ------------------------------------------------------------------
import json
import re
import shutil

import pytest

from support import (TOOL_SCRIPTS, config_copy, digest, error_parts, run_cli,
                     run_openroad, tree_digest)

pytestmark = pytest.mark.openroad


# ------------------------------------------------------------------
# Broken copies of the routed database
# ------------------------------------------------------------------

def broken_copy(refined, folder, mode):
    """Copy of the routed database with one trunk wire destroyed or cut."""
    database = folder / f"{mode}.odb"
    record = folder / f"{mode}.json"
    run_openroad(TOOL_SCRIPTS / "cut_wire.tcl",
                 {"CUT_DB": str(refined.routed), "CUT_OUT": str(database),
                  "CUT_MODE": mode, "CUT_JSON": str(record)},
                 folder / f"{mode}.log")
    assert database.exists(), f"cut_wire.tcl wrote no {database}"
    damage = json.loads(record.read_text())
    assert damage["net"].startswith("cuamba_"), damage
    return database, damage


def refine_rejects(built, refined, folder, database, net):
    """Refine on database exits 2 naming net and writes nothing."""
    out = folder / "out"
    shutil.copytree(built.out, out)
    config = config_copy(built.config, folder / "config.toml", output=str(out))
    before = tree_digest(folder)
    database_before = digest(database)

    result = run_cli("refine", "--config", config, "--database", database,
                     "--spef", refined.spef)
    (folder.parent / f"{folder.name}.refine.log").write_text(result.stdout + result.stderr)

    assert result.returncode == 2, (result.returncode, result.stderr[-2000:])
    obj, rule = error_parts(result.stderr + result.stdout, database)
    assert re.search(rf"(?<![\w.]){re.escape(net)}(?![\w\[])", obj), (obj, rule)
    assert tree_digest(folder) == before, "refine wrote files on bad input"
    assert digest(database) == database_before, "refine wrote its input database"


def test_refine_rejects_destroyed_trunk_wire(built, refined, scratch):
    database, damage = broken_copy(refined, scratch, "destroy")
    refine_rejects(built, refined, scratch / "refine", database, damage["net"])


def test_refine_rejects_cut_trunk_wire(built, refined, scratch):
    database, damage = broken_copy(refined, scratch, "cut")

    # The cut drops exactly one segment, so the rest of the wire is kept.
    layer, x0, y0, x1, y1 = damage["segment"]
    before, after = damage["length_before_after"]
    assert after == before - abs(x1 - x0) - abs(y1 - y0) and after > 0, damage

    refine_rejects(built, refined, scratch / "refine", database, damage["net"])


# ------------------------------------------------------------------
# Routed databases that pass
# ------------------------------------------------------------------

def trunk_failures(config_path, database, folder):
    from cuamba_cts import config, openroad, routes
    out_json = folder / f"{database.stem}.routes.json"
    openroad.trunk_routes(config.load(config_path), database, out_json)
    document = json.loads(out_json.read_text())

    trunk = [name for name in document["nets"] if name.startswith("cuamba_")]
    assert trunk, f"{out_json} holds no cuamba_ net"
    assert all(document["nets"][name]["routed"] for name in trunk), "a trunk net is unrouted"
    return routes.check(document)


def test_routed_database_passes(refined, scratch):
    before = digest(refined.routed)
    assert trunk_failures(refined.config, refined.routed, scratch) == {}
    assert digest(refined.routed) == before


def test_final_database_passes(refined, scratch):
    final = refined.out / "final.odb"
    assert final.exists(), "refine wrote no final.odb"
    assert trunk_failures(refined.config, final, scratch) == {}
