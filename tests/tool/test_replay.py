# ------------------------------------------------------------------
# test_replay.py  Change list replay onto fresh and foreign databases
# ------------------------------------------------------------------
import re
import shutil

import pytest

from support import TOOL_SCRIPTS, digest, error_parts, run_cli, run_openroad

pytestmark = pytest.mark.openroad


@pytest.fixture(scope="module")
def loaded(small):
    from cuamba_cts import config
    return config.load(small / "config.toml")


def test_replay_of_place_stage_matches_build(built_ok, loaded, small, scratch):
    from cuamba_cts import openroad
    fresh = scratch / "placed.odb"
    shutil.copyfile(small / "placed.odb", fresh)
    before = digest(fresh)
    replayed = scratch / "replayed.odb"

    openroad.replay(loaded, built_ok.out / "changes.tcl", "place", fresh, replayed)

    assert replayed.exists(), "replay wrote no database"
    assert digest(fresh) == before, "replay wrote its input database"
    differences = openroad.compare(loaded, replayed, built_ok.out / "trunk.odb")
    assert list(differences) == [], differences


def test_compare_sees_a_moved_cell(loaded, small, scratch):
    from cuamba_cts import openroad
    moved = scratch / "moved.odb"
    run_openroad(TOOL_SCRIPTS / "perturb.tcl",
                 {"PERTURB_DB": str(small / "placed.odb"), "PERTURB_INST": "u_din_gate",
                  "PERTURB_OUT": str(moved)}, scratch / "perturb.log")
    differences = openroad.compare(loaded, moved, small / "placed.odb")
    assert list(differences), "compare found no difference after a cell moved"


def test_replay_refuses_another_database(built_ok, loaded, small, scratch):
    from cuamba_cts import openroad
    moved = scratch / "moved.odb"
    run_openroad(TOOL_SCRIPTS / "perturb.tcl",
                 {"PERTURB_DB": str(small / "placed.odb"), "PERTURB_INST": "u_din_gate",
                  "PERTURB_OUT": str(moved)}, scratch / "perturb.log")
    before = digest(moved)
    replayed = scratch / "replayed.odb"

    with pytest.raises(Exception) as caught:
        openroad.replay(loaded, built_ok.out / "changes.tcl", "place", moved, replayed)

    assert not replayed.exists(), "a refused replay still wrote a database"
    assert digest(moved) == before
    # the refusal must be the digest check, not some other failure
    message = str(caught.value).lower()
    assert any(word in message for word in ("digest", "differ", "mismatch", "expect", "refus")), \
        str(caught.value)[-1000:]


def test_replay_twice_is_refused(built_ok, loaded, scratch):
    from cuamba_cts import openroad
    again = scratch / "trunk.odb"
    shutil.copyfile(built_ok.out / "trunk.odb", again)
    replayed = scratch / "twice.odb"

    with pytest.raises(Exception):
        openroad.replay(loaded, built_ok.out / "changes.tcl", "place", again, replayed)

    assert not replayed.exists(), "a refused replay still wrote a database"


def test_replay_command_compares_equal(built_ok, small, scratch):
    fresh = scratch / "placed.odb"
    shutil.copyfile(small / "placed.odb", fresh)
    replayed = scratch / "replayed.odb"

    result = run_cli("replay", "--config", built_ok.config, "--changes",
                     built_ok.out / "changes.tcl", "--stage", "place", "--database", fresh,
                     "--output", replayed, "--compare", built_ok.out / "trunk.odb")

    assert result.returncode == 0, result.stderr[-2000:]
    assert replayed.exists()


def test_replay_command_compares_beside_its_output(built_ok, small, scratch):
    fresh = scratch / "placed.odb"
    shutil.copyfile(small / "placed.odb", fresh)
    replayed = scratch / "replay" / "replayed.odb"
    before = sorted(str(path.relative_to(built_ok.out)) for path in built_ok.out.rglob("*"))

    result = run_cli("replay", "--config", built_ok.config, "--changes",
                     built_ok.out / "changes.tcl", "--stage", "place", "--database", fresh,
                     "--output", replayed, "--compare", built_ok.out / "trunk.odb")

    assert result.returncode == 0, result.stderr[-2000:]
    for name in ("snapshot_a.json", "snapshot_b.json"):
        assert (scratch / "replay" / "compare_place" / name).is_file(), name
    after = sorted(str(path.relative_to(built_ok.out)) for path in built_ok.out.rglob("*"))
    assert after == before, "the comparison wrote into the build output"
    summary = re.search(r"(\d+) instances, (\d+) connected nets \((\d+) terminals\), "
                        r"(\d+) trunk nets with (\d+) wire segments, (\d+) vias and "
                        r"(\d+) patches compared, (\d+) differences", result.stdout)
    assert summary, result.stdout[-2000:]
    instances, nets, terminals, trunk_nets, segments = map(int, summary.groups()[:5])
    assert min(instances, nets, terminals, trunk_nets, segments) > 0, summary.group(0)
    assert summary.group(8) == "0"


def test_replay_command_refuses_another_database(built_ok, small, scratch):
    moved = scratch / "moved.odb"
    run_openroad(TOOL_SCRIPTS / "perturb.tcl",
                 {"PERTURB_DB": str(small / "placed.odb"), "PERTURB_INST": "u_din_gate",
                  "PERTURB_OUT": str(moved)}, scratch / "perturb.log")
    replayed = scratch / "replayed.odb"

    result = run_cli("replay", "--config", built_ok.config, "--changes",
                     built_ok.out / "changes.tcl", "--stage", "place", "--database", moved,
                     "--output", replayed)

    assert result.returncode == 2, (result.returncode, result.stderr[-2000:])
    error_parts(result.stderr + result.stdout, moved)
    assert not replayed.exists()
