# ------------------------------------------------------------------
# test_eco.py  Eco of the small case's part_a drop and its bad inputs
# ------------------------------------------------------------------
import json
import re
import shutil
import tempfile
import threading
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

from small_runs import build_small, refine_small, route_small
from support import (CASES, TOOL_SCRIPTS, check_exit_status, config_copy, digest, error_parts,
                     report_problems, run_cli, run_openroad, tree_digest)

pytestmark = pytest.mark.openroad

DROP = CASES / "small_drop"
DROP_VIEWS = {"part_a.latency.json": str(DROP / "part_a.latency.json"),
              "part_a_slow.lib": str(DROP / "part_a_slow.lib"),
              "part_a_fast.lib": str(DROP / "part_a_fast.lib")}
STAGE_LINE = "# cuamba-cts stage: "


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------
# The build and refine of the small case, the full rebuild on the drop,
# the eco and the flow after it are made once for the module. They start
# as soon as their inputs exist and run side by side in threads, while the
# bad-input tests, which need the refined build alone, run in the main
# thread.

class Output:
    def __init__(self, folder, config, out, result):
        self.folder = folder
        self.config = config
        self.out = out
        self.result = result

    @property
    def report(self):
        return json.loads((self.out / "report.json").read_text())


class Runs:
    def __init__(self, small, run_folder):
        self.small = small
        self.folder = run_folder
        self.pool = ThreadPoolExecutor(max_workers=8)
        self.lock = threading.Lock()
        self.started = {}

    def get(self, name):
        """The result of a run, started on first use, re-raising its failure."""
        with self.lock:
            if name not in self.started:
                self.started[name] = self.pool.submit(getattr(self, f"make_{name}"))
            future = self.started[name]
        return future.result()

    def start(self, *names):
        for name in names:
            with self.lock:
                if name not in self.started:
                    self.started[name] = self.pool.submit(getattr(self, f"make_{name}"))

    # Previous output and full rebuild
    def make_built(self):
        return build_small(self.small / "config.toml", self.folder / "small_build")

    def make_refined(self):
        built = self.get("built")
        check_exit_status("build", built.result)
        return refine_small(built, self.folder / "small_refine")

    def make_rebuilt(self):
        # The rebuild is only counted, so a bar that it misses on the drop
        # (status 1) does not stop the eco's tests
        built = build_small(self.small / "config.toml", self.folder / "small_rebuild",
                            **DROP_VIEWS)
        assert built.result.returncode in (0, 1), (
            f"rebuild exited {built.result.returncode}: {built.result.stderr[-2000:]}")
        return refine_small(built, self.folder / "small_rebuild_refine", statuses=(0, 1))

    # Eco
    def make_drop_config(self):
        refined = self.get("refined")
        return config_copy(refined.config, self.folder / "small_eco_config" / "drop.toml",
                           **DROP_VIEWS)

    def make_eco(self):
        refined, rebuilt = self.get("refined"), self.get("rebuilt")
        config = self.get("drop_config")
        folder = self.folder / "small_eco"
        folder.mkdir()
        out = folder / "out"
        previous_before = tree_digest(refined.out)
        rebuild_before = tree_digest(rebuilt.out)
        result = run_cli(*eco_arguments(config, refined.out, out, rebuilt.out))
        (folder / "eco.log").write_text(result.stdout + result.stderr)
        assert tree_digest(refined.out) == previous_before, "eco wrote into --previous or its database"
        assert tree_digest(rebuilt.out) == rebuild_before, "eco wrote into --rebuild"
        return Output(folder, config, out, result)

    def make_eco_replay(self):
        eco, refined = self.get("eco"), self.get("refined")
        return replayed(eco.config, eco.out, "eco", refined.out / "final.odb", eco.out / "eco.odb",
                        self.folder / "small_eco_replay")

    # The flow after the eco and the eco's last round
    def make_eco_final(self):
        eco = self.get("eco")
        folder = self.folder / "small_eco_final"
        folder.mkdir()
        out = folder / "out"
        shutil.copytree(eco.out, out)
        routed, spef = route_small(out / "eco.odb", folder / "route", folder / "route.out")
        arguments = ["refine", "--config", eco.config, "--output", out, "--database", routed,
                     "--spef", spef]
        result = run_cli(*arguments)
        (folder / "refine.log").write_text(result.stdout + result.stderr)
        again = run_cli(*arguments) if result.returncode == 0 else None
        output = Output(folder, eco.config, out, result)
        output.routed, output.again = routed, again
        return output

    def make_eco_final_replay(self):
        final = self.get("eco_final")
        assert final.result.returncode == 0, (final.result.returncode,
                                              final.result.stderr[-2000:])
        return replayed(final.config, final.out, "eco_final", final.routed,
                        final.out / "eco_final.odb", self.folder / "small_eco_final_replay")


def eco_arguments(config, previous, output, rebuild, database=None, spef=None):
    return ["eco", "--config", config, "--previous", previous,
            "--database", database or previous / "final.odb",
            "--spef", spef or previous / "final.spef", "--rebuild", rebuild, "--output", output]


def replayed(config, out, stage, database, reference, folder):
    """Replay of one stage onto a fresh copy of database, compared with reference."""
    folder.mkdir()
    fresh = folder / "fresh.odb"
    shutil.copyfile(database, fresh)
    before = digest(fresh)
    result = run_cli("replay", "--config", config, "--changes", out / "changes.tcl",
                     "--stage", stage, "--database", fresh, "--output", folder / "replayed.odb",
                     "--compare", reference)
    (folder / "replay.log").write_text(result.stdout + result.stderr)
    return result, digest(fresh) == before


@pytest.fixture(scope="module")
def runs(small, run_folder):
    found = Runs(small, run_folder)
    found.start("refined", "rebuilt")
    yield found
    found.pool.shutdown(wait=True, cancel_futures=True)


@pytest.fixture(scope="module")
def built(runs):
    return runs.get("built")


@pytest.fixture(scope="module")
def refined(runs):
    return runs.get("refined")


@pytest.fixture(scope="module")
def drop_config(runs):
    return runs.get("drop_config")


@pytest.fixture(scope="module")
def inputs_before(refined):
    return tree_digest(refined.out)


@pytest.fixture(scope="module")
def rebuild_stand_in(refined, run_folder):
    """The files of a refined output, for a bad eco that stops before it counts the rebuild."""
    folder = run_folder / "small_rebuild_stand_in"
    folder.mkdir()
    for name in ("changes.tcl", "trunk.json", "trunk.def", "report.json", "plan.json"):
        shutil.copyfile(refined.out / name, folder / name)
    return folder


@pytest.fixture(scope="module")
def eco_run(runs):
    eco = runs.get("eco")
    # the flow after the eco and both replays need the eco alone
    runs.start("eco_replay", "eco_final", "eco_final_replay")
    return eco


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


def stage_names(changes):
    names = []
    for name, _ in stage_blocks(changes):
        if not names or names[-1] != name:
            names.append(name)
    return names


def fill_count(database, log):
    """Fill cells of a database, after a placement check that stops on an illegal cell."""
    output = run_openroad(TOOL_SCRIPTS / "fill_check.tcl", {"FILL_CHECK_DB": str(database)},
                          log, timeout=900)
    match = re.search(r"fill (\d+) placement ok", output)
    assert match, output[-2000:]
    return int(match.group(1))


# ------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------
# These come first, so that they run while the rebuild is still going.

def eco_scratch():
    return {path.name for path in Path(tempfile.gettempdir()).glob("cuamba-eco-*")}


def refused(arguments, output, refined, inputs_before, path):
    """Runs a bad eco and checks exit 2, its FILE: OBJECT: RULE line and that nothing was written."""
    scratch_before = eco_scratch()
    existed = output.exists()
    result = run_cli(*arguments)
    assert result.returncode == 2, (result.returncode, result.stderr[-2000:])
    obj, rule = error_parts(result.stderr, path)
    if not existed:
        assert not output.exists(), "a refused eco wrote its output folder"
    assert not list(output.parent.glob(f".{output.name}.*")), "a refused eco left a work folder"
    assert eco_scratch() <= scratch_before, "a refused eco left its scratch folder"
    assert tree_digest(refined.out) == inputs_before
    return obj, rule


@pytest.mark.parametrize("abstract, words", [("part_a_pin_moved.lef", "pin clk"),
                                             ("part_a_outline.lef", "outline")])
def test_eco_refuses_a_changed_abstract(refined, rebuild_stand_in, drop_config, inputs_before,
                                        scratch, abstract, words):
    config = config_copy(drop_config, scratch / "bad.toml", **{"part_a.lef": str(DROP / abstract)})
    output = scratch / "eco"
    obj, rule = refused(eco_arguments(config, refined.out, output, rebuild_stand_in), output,
                        refined, inputs_before, DROP / abstract)
    assert obj == "part_a" and words in rule, (obj, rule)


def test_eco_refuses_a_missing_master(refined, rebuild_stand_in, drop_config, inputs_before,
                                      scratch):
    text = drop_config.read_text()
    assert text.count('"BUFx12f_ASAP7_75t_R"') == 1, "the trunk's buffers changed"
    config = scratch / "bad.toml"
    config.write_text(text.replace('"BUFx12f_ASAP7_75t_R"', '"BUFx12f_ASAP7_75t_R", "BUFx99_ASAP7_75t_R"'))
    output = scratch / "eco"
    obj, rule = refused(eco_arguments(config, refined.out, output, rebuild_stand_in), output,
                        refined, inputs_before, config)
    assert obj == "trunk.buffers" and "BUFx99_ASAP7_75t_R" in rule, (obj, rule)


def test_eco_refuses_a_database_that_the_change_list_did_not_leave(refined, rebuild_stand_in,
                                                                    drop_config, inputs_before,
                                                                    scratch):
    moved = scratch / "moved.odb"
    run_openroad(TOOL_SCRIPTS / "perturb.tcl",
                 {"PERTURB_DB": str(refined.out / "final.odb"), "PERTURB_INST": "cuamba_buf_1",
                  "PERTURB_OUT": str(moved)}, scratch / "perturb.log")
    output = scratch / "eco"
    obj, rule = refused(eco_arguments(drop_config, refined.out, output, rebuild_stand_in,
                                      database=moved), output, refined, inputs_before, moved)
    assert obj == "digest" and "final.odb" in rule, (obj, rule)


def test_eco_refuses_the_spef_that_refine_was_given(refined, rebuild_stand_in, drop_config,
                                                    inputs_before, scratch):
    output = scratch / "eco"
    obj, rule = refused(eco_arguments(drop_config, refined.out, output, rebuild_stand_in,
                                      spef=refined.spef), output, refined, inputs_before,
                        refined.spef)
    assert obj == "spef" and "SHA-256" in rule, (obj, rule)


def test_eco_refuses_an_unrefined_previous_output(built, refined, rebuild_stand_in, drop_config,
                                                  inputs_before, scratch):
    check_exit_status("build", built.result)
    output = scratch / "eco"
    obj, rule = refused(eco_arguments(drop_config, built.out, output, rebuild_stand_in,
                                      database=refined.out / "final.odb",
                                      spef=refined.out / "final.spef"),
                        output, refined, inputs_before, built.out / "changes.tcl")
    assert obj == "--previous" and "place and final" in rule, (obj, rule)


@pytest.mark.parametrize("where", ["inside_previous", "existing"])
def test_eco_refuses_an_output_folder(refined, rebuild_stand_in, drop_config, inputs_before,
                                      scratch, where):
    output = refined.out / "eco" if where == "inside_previous" else scratch / "eco"
    if where == "existing":
        output.mkdir()
    obj, rule = refused(eco_arguments(drop_config, refined.out, output, rebuild_stand_in),
                        output, refined, inputs_before, output)
    assert obj == "output", (obj, rule)


def test_eco_refuses_the_previous_output_as_rebuild(refined, drop_config, inputs_before, scratch):
    output = scratch / "eco"
    obj, rule = refused(eco_arguments(drop_config, refined.out, output, refined.out), output,
                        refined, inputs_before, refined.out)
    assert obj == "rebuild" and "--previous" in rule, (obj, rule)


def test_refine_records_the_digests_of_what_it_wrote(refined):
    written = json.loads((refined.out / "report.json").read_text())["written"]
    assert written["database"] == "final.odb" and written["spef"] == "final.spef", written
    import hashlib
    assert written["spef_sha256"] == hashlib.sha256((refined.out / "final.spef").read_bytes()).hexdigest()


# ------------------------------------------------------------------
# Eco on the drop
# ------------------------------------------------------------------

def test_eco_meets_bars_with_fewer_edits_than_rebuild(eco_run, runs):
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
    rebuilt = runs.get("rebuilt")
    plan = json.loads((rebuilt.out / "plan.json").read_text())
    documents = [json.loads(path.read_text())
                 for path in sorted((rebuilt.out / "edits").glob("*.json"))]
    counted = eco.count_edits(documents, plan=plan)
    assert rebuild_total == sum(counted.values()) >= len(plan["cells"])
    text = (eco_run.out / "report.txt").read_text()
    assert re.search(rf"(?m)^total\s+{eco_total}\s+-\s+{rebuild_total}\s*$", text), text[-800:]


def test_eco_required_change_and_plan(eco_run):
    required = json.loads((eco_run.out / "eco" / "required.json").read_text())
    zero = required["shifts"][0]
    assert set(zero["shift_ps"].values()) == {0.0}, zero["shift_ps"]
    changed = set(zero["changed"])
    # the drop changes part_a alone, and its four copies move
    assert {"u_a0/clk", "u_a1/clk", "u_a2/clk", "u_a3/clk"} <= changed, changed
    assert not any(pin.startswith("u_b") for pin in changed), changed
    # the second shift, where tried, is the one that puts the part_a copies on their aims
    assert len(required["shifts"]) in (1, 2) and required["changed"] == \
        required["shifts"][required["kept"]]["changed"]
    plan = (eco_run.out / "eco" / "plan.txt").read_text()
    assert "chosen for branch" in plan
    assert (eco_run.out / "previous.json").exists()


def test_eco_checked_the_digest_that_refine_recorded(eco_run, refined):
    written = json.loads((refined.out / "report.json").read_text())["written"]
    dumped = json.loads((eco_run.out / "eco" / "design.json").read_text())
    assert dumped["digest"] == written["digest"]


def test_eco_removes_fill_once_in_its_first_round(eco_run, refined):
    blocks = stage_blocks(eco_run.out / "changes.tcl")
    assert stage_names(eco_run.out / "changes.tcl") == ["place", "final", "eco"]
    eco_blocks = [body for name, body in blocks if name == "eco"]
    removals = [index for index, body in enumerate(eco_blocks)
                if any(line.strip() == "remove_fillers" for line in body)]
    assert removals == [0], f"fill removed in the eco's rounds {removals}"
    assert not [line for body in eco_blocks for line in body if "filler_placement" in line], \
        "the eco stage puts fill back"
    previous = stage_blocks(refined.out / "changes.tcl")
    for index, (old, new) in enumerate(zip(previous, blocks)):
        assert old == new, f"the eco changed block {index} ({old[0]}) of the previous change list"


def test_eco_database_holds_no_fill_and_legal_placement(eco_run, refined, scratch):
    edits = [edit for path in sorted((eco_run.out / "edits").glob("eco_*.json"))
             for edit in json.loads(path.read_text())["edits"]]
    assert edits, "the eco kept no edit"
    assert fill_count(eco_run.out / "eco.odb", scratch / "eco_fill.log") == 0
    assert fill_count(refined.out / "final.odb", scratch / "final_fill.log") > 0, \
        "the routed database holds no fill"


def test_eco_stage_replays_onto_fresh_routed_database(eco_run, runs):
    result, unchanged = runs.get("eco_replay")
    assert result.returncode == 0, (result.returncode, result.stdout[-2000:], result.stderr[-2000:])
    assert re.search(r", 0 differences$", result.stdout.strip()), result.stdout[-2000:]
    assert unchanged, "replay wrote its input database"


# ------------------------------------------------------------------
# The eco's last round
# ------------------------------------------------------------------

def test_refine_of_eco_output_appends_eco_final(eco_run, runs):
    final = runs.get("eco_final")
    assert final.result.returncode == 0, (final.result.returncode, final.result.stderr[-2000:])
    out = final.out
    assert stage_names(out / "changes.tcl") == ["place", "final", "eco", "eco_final"]
    report = json.loads((out / "report.json").read_text())
    assert report["stage"] == "eco_final" and report_problems(report) == []
    assert all(isinstance(counts["eco_final"], int) for counts in report["edits"]["kinds"].values())
    assert set(report["flow_edits"]) == {"inserted", "removed", "resized", "moved"}
    assert (out / "eco_final.odb").exists() and (out / "eco_final.spef").exists()
    written = report["written"]
    assert (written["database"], written["spef"]) == ("eco_final.odb", "eco_final.spef"), written
    import hashlib
    assert written["spef_sha256"] == hashlib.sha256((out / "eco_final.spef").read_bytes()).hexdigest()

    assert final.again.returncode == 2, final.again.stderr[-2000:]
    obj, rule = error_parts(final.again.stderr, out / "changes.tcl")
    assert obj == "stage eco_final", (obj, rule)


def test_eco_final_database_is_filled_and_legal(eco_run, runs, scratch):
    final = runs.get("eco_final")
    assert final.result.returncode == 0, final.result.stderr[-2000:]
    assert fill_count(final.out / "eco_final.odb", scratch / "fill.log") > 0


def test_eco_final_stage_replays_onto_fresh_routed_database(eco_run, runs):
    result, unchanged = runs.get("eco_final_replay")
    assert result.returncode == 0, (result.returncode, result.stdout[-2000:], result.stderr[-2000:])
    assert re.search(r", 0 differences$", result.stdout.strip()), result.stdout[-2000:]
    assert unchanged, "replay wrote its input database"
