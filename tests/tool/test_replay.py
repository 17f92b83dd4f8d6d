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


# ------------------------------------------------------------------
# Difference lines
# ------------------------------------------------------------------

DIFFERENCE = "cuamba-cts replay: difference: "
DIFFERENCE_LINES = 50
SUMMARY = re.compile(r"^cuamba-cts replay: stage \w+ against .*, (\d+) differences$")


def replay_against(built, small, scratch, reference):
    fresh = scratch / "placed.odb"
    shutil.copyfile(small / "placed.odb", fresh)
    replayed = scratch / "replay" / "replayed.odb"
    result = run_cli("replay", "--config", built.config, "--changes",
                     built.out / "changes.tcl", "--stage", "place", "--database", fresh,
                     "--output", replayed, "--compare", reference)
    lines = result.stdout.splitlines()
    differences = [line for line in lines if line.startswith(DIFFERENCE)]
    summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    assert len(summaries) == 1, result.stdout[-2000:] + result.stderr[-2000:]
    others = [line for line in lines if line.startswith("cuamba-cts replay: ")
              and not line.startswith(DIFFERENCE) and not SUMMARY.match(line)]
    return result, differences, int(summaries[0].group(1)), others


def test_replay_command_limits_difference_lines(built_ok, small, scratch):
    # The start database lacks every trunk cell, net and wire, so the
    # replayed place stage differs from it in far more places than the limit.
    result, differences, total, others = replay_against(built_ok, small, scratch,
                                                        small / "placed.odb")

    assert result.returncode == 1, (result.returncode, result.stderr[-2000:])
    assert total > DIFFERENCE_LINES, f"only {total} differences, the case tests no limit"
    printed = (result.stdout + result.stderr).count(DIFFERENCE)
    assert len(differences) == printed == DIFFERENCE_LINES, (len(differences), printed)

    assert len(others) == 1, others
    rest = others[0]
    assert str(total - DIFFERENCE_LINES) in re.findall(r"\d+", rest), rest
    snapshots = scratch / "replay" / "compare_place"
    assert str(snapshots) in rest, rest
    for name in ("snapshot_a.json", "snapshot_b.json"):
        assert (snapshots / name).is_file(), name
    lines = result.stdout.splitlines()
    assert lines.index(rest) > lines.index(differences[-1]), "the count comes before a difference"


def test_replay_command_prints_every_difference_under_the_limit(built_ok, small, scratch):
    moved = scratch / "moved.odb"
    run_openroad(TOOL_SCRIPTS / "perturb.tcl",
                 {"PERTURB_DB": str(built_ok.out / "trunk.odb"), "PERTURB_INST": "u_din_gate",
                  "PERTURB_OUT": str(moved)}, scratch / "perturb.log")

    result, differences, total, others = replay_against(built_ok, small, scratch, moved)

    assert result.returncode == 1, (result.returncode, result.stderr[-2000:])
    assert 0 < total <= DIFFERENCE_LINES, total
    assert len(differences) == total, result.stdout[-2000:]
    assert any("u_din_gate" in line for line in differences), differences
    assert others == [], others
