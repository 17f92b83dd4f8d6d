# ------------------------------------------------------------------
# test_eco.py  Eco of the small case's part_a drop and its bad inputs
# ------------------------------------------------------------------
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

import pytest

from support import (CASES, SMALL_SOURCES, TOOL_SCRIPTS, config_copy, digest,
                     error_parts, report_problems, run_cli, run_openroad, tree_digest)

pytestmark = pytest.mark.openroad

DROP = CASES / "small_drop"
DROP_VIEWS = {"part_a.latency.json": str(DROP / "part_a.latency.json"),
              "part_a_slow.lib": str(DROP / "part_a_slow.lib"),
              "part_a_fast.lib": str(DROP / "part_a_fast.lib")}
STAGE_LINE = "# cuamba-cts stage: "


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

class Output:
    def __init__(self, folder, config, out, result):
        self.folder = folder
        self.config = config
        self.out = out
        self.result = result

    @property
    def report(self):
        return json.loads((self.out / "report.json").read_text())


@pytest.fixture(scope="session")
def rebuilt(small, run_folder):
    """Build, flow stand-in routing and refine of the small case on the drop's views."""
    folder = run_folder / "small_rebuild"
    folder.mkdir()
    out = folder / "out"
    config = config_copy(small / "config.toml", folder / "config.toml", output=str(out),
                         **DROP_VIEWS)
    # The rebuild is only counted, so a bar that it misses on the drop
    # (status 1) does not stop the eco's tests
    result = run_cli("build", "--config", config)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    assert result.returncode in (0, 1), f"rebuild exited {result.returncode}: {result.stderr[-2000:]}"

    route = folder / "route"
    routed = subprocess.run([sys.executable, str(SMALL_SOURCES / "build.py"), "--route",
                             str(out / "trunk.odb"), "--out", str(route)],
                            capture_output=True, text=True, timeout=3600)
    (folder / "route.out").write_text(routed.stdout + routed.stderr)
    assert routed.returncode == 0, f"flow stand-in routing failed: {routed.stderr[-2000:]}"

    result = run_cli("refine", "--config", config, "--database", route / "routed.odb",
                     "--spef", route / "routed.spef")
    (folder / "refine.log").write_text(result.stdout + result.stderr)
    assert result.returncode in (0, 1), f"rebuild's refine exited {result.returncode}"
    return Output(folder, config, out, result)


@pytest.fixture(scope="session")
def drop_config(refined, run_folder):
    folder = run_folder / "small_eco_config"
    folder.mkdir(exist_ok=True)
    return config_copy(refined.config, folder / "drop.toml", **DROP_VIEWS)


@pytest.fixture(scope="session")
def inputs_before(refined):
    return tree_digest(refined.out)


def eco_arguments(config, previous, output, rebuild, database=None, spef=None):
    return ["eco", "--config", config, "--previous", previous,
            "--database", database or previous / "final.odb",
            "--spef", spef or previous / "final.spef", "--rebuild", rebuild, "--output", output]


@pytest.fixture(scope="session")
def eco_run(refined, rebuilt, drop_config, inputs_before, run_folder):
    folder = run_folder / "small_eco"
    folder.mkdir()
    out = folder / "out"
    rebuild_before = tree_digest(rebuilt.out)
    result = run_cli(*eco_arguments(drop_config, refined.out, out, rebuilt.out))
    (folder / "eco.log").write_text(result.stdout + result.stderr)
    assert tree_digest(refined.out) == inputs_before, "eco wrote into --previous or its database"
    assert tree_digest(rebuilt.out) == rebuild_before, "eco wrote into --rebuild"
    return Output(folder, drop_config, out, result)


def stage_blocks(changes):
    """Stage name and body lines of a change list, in order."""
    blocks = []
    for line in changes.read_text().splitlines():
        if line.startswith(STAGE_LINE):
            blocks.append((line[len(STAGE_LINE):].strip(), []))
        elif blocks:
            blocks[-1][1].append(line)
    # the blank line before the next stage belongs to no stage
    for _, body in blocks:
        while body and not body[-1].strip():
            body.pop()
    return blocks


# ------------------------------------------------------------------
# Eco on the drop
# ------------------------------------------------------------------

def test_eco_meets_bars_with_fewer_edits_than_rebuild(eco_run, rebuilt):
    assert eco_run.result.returncode == 0, (eco_run.result.returncode,
                                            eco_run.result.stderr[-2000:])
    report = eco_run.report
    assert report["stage"] == "eco"
    assert report_problems(report) == []
    for mode in report["modes"]:
        for corner in mode["corners"]:
            assert corner["skew_ps"] <= report["bound_ps"], (mode["name"], corner["name"])

    kinds = report["edits"]["kinds"]
    eco_total = sum(counts["eco"] for counts in kinds.values())
    rebuild_total = sum(counts["rebuild"] for counts in kinds.values())
    assert 0 < eco_total < rebuild_total, kinds
    assert all(counts["eco_final"] is None for counts in kinds.values()), kinds

    # the rebuild's column is every cell of its plan and every kept round
    from cuamba_cts import eco
    plan = json.loads((rebuilt.out / "plan.json").read_text())
    documents = [json.loads(path.read_text())
                 for path in sorted((rebuilt.out / "edits").glob("*.json"))]
    counted = eco.count_edits(documents, plan=plan)
    assert rebuild_total == sum(counted.values()) >= len(plan["cells"])
    text = (eco_run.out / "report.txt").read_text()
    assert re.search(rf"(?m)^total\s+{eco_total}\s+-\s+{rebuild_total}\s*$", text), text[-800:]


def test_eco_required_change_and_plan(eco_run):
    required = json.loads((eco_run.out / "eco" / "required.json").read_text())
    changed = set(required["changed"])
    # the drop changes part_a alone, and its four copies move
    assert {"u_a0/clk", "u_a1/clk", "u_a2/clk", "u_a3/clk"} <= changed, changed
    assert not any(pin.startswith("u_b") for pin in changed), changed
    plan = (eco_run.out / "eco" / "plan.txt").read_text()
    assert "chosen for branch" in plan
    assert (eco_run.out / "previous.json").exists()


def test_eco_change_list_holds_trunk_edits_only(eco_run, refined):
    blocks = stage_blocks(eco_run.out / "changes.tcl")
    names = []
    for name, _ in blocks:
        if not names or names[-1] != name:
            names.append(name)
    assert names == ["place", "final", "eco"], names
    eco_lines = [line for name, body in blocks if name == "eco" for line in body]
    assert not [line for line in eco_lines if "fill" in line], "fill in the eco stage"
    previous = stage_blocks(refined.out / "changes.tcl")
    assert blocks[:len(previous)] == previous, "the eco changed an earlier stage"


def test_eco_edits_are_legal_in_filled_rows(eco_run, scratch):
    edits = [edit for path in sorted((eco_run.out / "edits").glob("eco_*.json"))
             for edit in json.loads(path.read_text())["edits"]]
    assert edits, "the eco kept no edit"
    output = run_openroad(TOOL_SCRIPTS / "fill_check.tcl",
                          {"FILL_CHECK_DB": str(eco_run.out / "eco.odb")},
                          scratch / "fill_check.log", timeout=900)
    match = re.search(r"fill (\d+) eco_fill (\d+) placement ok", output)
    assert match, output[-2000:]
    assert int(match.group(1)) > 0, "the routed database holds no fill"
    if any(edit["op"] in ("insert", "move") for edit in edits):
        assert int(match.group(2)) > 0, "an edit in a filled row left its gap unfilled"


def test_eco_stage_replays_onto_fresh_routed_database(eco_run, refined, scratch):
    fresh = scratch / "final.odb"
    shutil.copyfile(refined.out / "final.odb", fresh)
    before = digest(fresh)
    replayed = scratch / "replayed.odb"

    result = run_cli("replay", "--config", eco_run.config, "--changes",
                     eco_run.out / "changes.tcl", "--stage", "eco", "--database", fresh,
                     "--output", replayed, "--compare", eco_run.out / "eco.odb")

    assert result.returncode == 0, (result.returncode, result.stdout[-2000:], result.stderr[-2000:])
    assert re.search(r", 0 differences$", result.stdout.strip()), result.stdout[-2000:]
    assert digest(fresh) == before, "replay wrote its input database"


# ------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------

def eco_scratch():
    return {path.name for path in Path(tempfile.gettempdir()).glob("cuamba-eco-*")}


def refused(arguments, output, refined, inputs_before, path):
    """Runs a bad eco and checks exit 2, its FILE: OBJECT: RULE line and that nothing was written."""
    scratch_before = eco_scratch()
    result = run_cli(*arguments)
    assert result.returncode == 2, (result.returncode, result.stderr[-2000:])
    obj, rule = error_parts(result.stderr, path)
    assert not output.exists(), "a refused eco wrote its output folder"
    assert not list(output.parent.glob(f".{output.name}.*")), "a refused eco left a work folder"
    assert eco_scratch() == scratch_before, "a refused eco left its scratch folder"
    assert tree_digest(refined.out) == inputs_before
    return obj, rule


@pytest.mark.parametrize("abstract, words", [("part_a_pin_moved.lef", "pin clk"),
                                             ("part_a_outline.lef", "outline")])
def test_eco_refuses_a_changed_abstract(refined, drop_config, inputs_before, scratch, abstract,
                                        words):
    config = config_copy(drop_config, scratch / "bad.toml", **{"part_a.lef": str(DROP / abstract)})
    output = scratch / "eco"
    obj, rule = refused(eco_arguments(config, refined.out, output, refined.out), output, refined,
                        inputs_before, DROP / abstract)
    assert obj == "part_a" and words in rule, (obj, rule)


def test_eco_refuses_a_missing_master(refined, drop_config, inputs_before, scratch):
    text = drop_config.read_text()
    assert text.count('"BUFx12f_ASAP7_75t_R"') == 1, "the trunk's buffers changed"
    config = scratch / "bad.toml"
    config.write_text(text.replace('"BUFx12f_ASAP7_75t_R"', '"BUFx12f_ASAP7_75t_R", "BUFx99_ASAP7_75t_R"'))
    output = scratch / "eco"
    obj, rule = refused(eco_arguments(config, refined.out, output, refined.out), output, refined,
                        inputs_before, config)
    assert obj == "trunk.buffers" and "BUFx99_ASAP7_75t_R" in rule, (obj, rule)


def test_eco_refuses_a_database_that_the_change_list_did_not_leave(refined, drop_config,
                                                                    inputs_before, scratch):
    moved = scratch / "moved.odb"
    run_openroad(TOOL_SCRIPTS / "perturb.tcl",
                 {"PERTURB_DB": str(refined.out / "final.odb"), "PERTURB_INST": "cuamba_buf_1",
                  "PERTURB_OUT": str(moved)}, scratch / "perturb.log")
    output = scratch / "eco"
    obj, rule = refused(eco_arguments(drop_config, refined.out, output, refined.out,
                                      database=moved), output, refined, inputs_before, moved)
    assert obj == "cuamba_buf_1" and "placed at" in rule, (obj, rule)


def test_eco_refuses_an_unrefined_previous_output(built_ok, refined, drop_config, inputs_before,
                                                  scratch):
    output = scratch / "eco"
    obj, rule = refused(eco_arguments(drop_config, built_ok.out, output, refined.out,
                                      database=refined.out / "final.odb",
                                      spef=refined.out / "final.spef"),
                        output, refined, inputs_before, built_ok.out / "changes.tcl")
    assert obj == "--previous" and "place and final" in rule, (obj, rule)


# ------------------------------------------------------------------
# The eco's last round
# ------------------------------------------------------------------

def test_refine_of_eco_output_appends_eco_final(eco_run, scratch):
    out = scratch / "out"
    shutil.copytree(eco_run.out, out)
    route = scratch / "route"
    routed = subprocess.run([sys.executable, str(SMALL_SOURCES / "build.py"), "--route",
                             str(out / "eco.odb"), "--out", str(route)],
                            capture_output=True, text=True, timeout=3600)
    assert routed.returncode == 0, f"flow stand-in routing failed: {routed.stderr[-2000:]}"

    arguments = ["refine", "--config", eco_run.config, "--output", out,
                 "--database", route / "routed.odb", "--spef", route / "routed.spef"]
    result = run_cli(*arguments)
    assert result.returncode == 0, (result.returncode, result.stderr[-2000:])
    names = []
    for name, _ in stage_blocks(out / "changes.tcl"):
        if not names or names[-1] != name:
            names.append(name)
    assert names == ["place", "final", "eco", "eco_final"], names
    report = json.loads((out / "report.json").read_text())
    assert report["stage"] == "eco_final" and report_problems(report) == []
    assert all(isinstance(counts["eco_final"], int) for counts in report["edits"]["kinds"].values())
    assert set(report["flow_edits"]) == {"inserted", "removed", "resized", "moved"}
    assert (out / "eco_final.odb").exists() and (out / "eco_final.spef").exists()

    again = run_cli(*arguments)
    assert again.returncode == 2, again.stderr[-2000:]
    obj, rule = error_parts(again.stderr, out / "changes.tcl")
    assert obj == "stage eco_final", (obj, rule)
