# ------------------------------------------------------------------
# rounds.py  Refine rounds, their undo and the missed bars
# ------------------------------------------------------------------

import copy
import json
import os
import shutil
import sys
from collections import namedtuple
from pathlib import Path

from . import refine as refining
from .errors import CuambaError

MAX_ROUNDS = 6
MAX_REJECTIONS = 3

# Stages that edit the flow's routed database, whose SPEF holds every net
ROUTED_STAGES = ("final", "eco", "eco_final")

Rejection = namedtuple("Rejection", "moves reason leg details")


class RoundState:
    """Where the rounds of a stage stand: the kept timing and what the rounds so far left."""

    def __init__(self, timings, analysis, database, spef=None):
        self.timings = timings
        self.analysis = analysis
        self.database = database
        self.spef = spef
        self.number = 0
        self.rejections = 0
        self.applied = False
        self.banned = {}
        self.held = {}
        self.reasons = {}
        self.written = None


def stage_files(stage):
    """Database and SPEF that an edit session of the stage writes."""
    if stage in ROUTED_STAGES:
        return f"{stage}.odb", f"{stage}.spef"
    return "trunk.odb", "trunk.spef"


# ------------------------------------------------------------------
# Session results
# ------------------------------------------------------------------

def time_database(session, config, database, folder, spef=None):
    folder.mkdir(parents=True, exist_ok=True)
    if spef is None:
        result = session.time_all(config, database, folder)
    else:
        result = session.time_all(config, database, folder, spef=spef)
    return refining.collect_timing(result, folder, config.mode_names, config.corner_names)


def database_after(result, folder, default):
    if isinstance(result, dict):
        result = result.get("database")
    if isinstance(result, (str, Path)) and Path(result).exists():
        return Path(result)
    return Path(folder) / default


def spef_after(result):
    if isinstance(result, dict) and result.get("spef") and Path(result["spef"]).exists():
        return Path(result["spef"])
    return None


def _write_json(path, data):
    Path(path).write_text(json.dumps(data, indent=1) + "\n")


# ------------------------------------------------------------------
# Undo
# ------------------------------------------------------------------

def written_digest(result):
    """Digest of the database that an edit session wrote, where it names one."""
    return result.get("written_digest") if isinstance(result, dict) else None


def round_files(work, stage):
    """Files that an edit session of the stage replaces in the work folder."""
    names = ["changes.tcl", "trunk.def"] + list(stage_files(stage))
    return [work / name for name in names]


def save_round(work, stage):
    keep = work / ".undo"
    shutil.rmtree(keep, ignore_errors=True)
    keep.mkdir()
    saved = []
    for path in round_files(work, stage):
        if path.exists():
            shutil.copyfile(path, keep / path.name)
            saved.append(path)
    return keep, saved


def restore_round(work, stage, keep, saved):
    for path in round_files(work, stage):
        if path in saved:
            os.replace(keep / path.name, path)
        elif path.exists():
            path.unlink()
    shutil.rmtree(keep, ignore_errors=True)


def set_aside(work, stage, number, attempt):
    """Moves a rejected round's timing, where it was timed, and edits under rejected/."""
    name = f"{stage}_{number}"
    target = work / "rejected" / f"{name}_try{attempt}"
    target.mkdir(parents=True)
    if (work / "timing" / name).exists():
        os.replace(work / "timing" / name, target / "timing")
    os.replace(work / "edits" / f"{name}.json", target / "edits.json")
    return target


def undo_round(work, stage, keep, saved, trunk, trunk_before, number, attempt):
    """Puts the files and the trunk back as they were before a round, and sets the round aside."""
    restore_round(work, stage, keep, saved)
    trunk.clear()
    trunk.update(trunk_before)
    return set_aside(work, stage, number, attempt)


# ------------------------------------------------------------------
# Timed check of a round
# ------------------------------------------------------------------

def check_round(inputs, trunk, planner, timings, after_timings, analysis):
    """The analysis of a timed round, and the Rejection that undoes it, if any."""
    config = inputs.config
    every_move = planner.round_moves()

    # The planner's hold check is a prediction, so the timed round is
    # checked again and undone when it broke a hold path that it had not.
    broken = refining.hold_broken(timings, after_timings)
    if broken:
        instances = {item[2] for item in broken} | {item[3] for item in broken}
        details = []
        for mode, corner, source, sink, old, new in broken:
            slack = "not timed" if new is None else f"{new:.1f} ps"
            details.append(f"{mode}/{corner} hold {source} -> {sink} {old:.1f} ps became {slack}")
        return None, Rejection(planner.moves_touching(instances) or every_move, "hold_limit",
                               None, details)

    # A round on the leg to a merge input must leave every other mode's
    # arrivals where they were, as timed, or it is undone.
    after_analysis = refining.analyze(trunk, after_timings, inputs.tables, config.mode_names,
                                      config.corner_names, config.balance.bound_ps)
    moved = []
    if planner.round_leg in planner.merge_modes:
        moved = refining.arrivals_moved(analysis, after_analysis, planner.round_leg)
    if moved:
        details = []
        for mode, corner, pin, old, new in moved[:5]:
            arrival = "not timed" if new is None else f"{new:.1f} ps"
            details.append(f"{mode}/{corner} {pin} arrival {old:.1f} ps became {arrival}")
        return after_analysis, Rejection(every_move, "mode_conflict", planner.round_leg, details)

    # The predicted delays leave out what the reroute does to each
    # stage's wires, so a round is timed again and undone when it left a
    # mode and corner over the bound and worse than before.
    worse = refining.skews_worse(analysis, after_analysis)
    if worse:
        details = [f"{mode}/{corner} skew {old:.1f} ps became {new:.1f} ps"
                   for mode, corner, old, new in worse]
        return after_analysis, Rejection(every_move, "timed_worse", None, details)

    # A setup recovery round must also stay under its own ceiling as timed
    if planner.recovery:
        over = refining.recovery_over(analysis, after_analysis)
        if over:
            ceiling = after_analysis.bound - refining.RECOVERY_SKEW_MARGIN_PS
            details = [f"{mode}/{corner} skew {old:.1f} ps became {new:.1f} ps, over the "
                       f"recovery ceiling of {max(ceiling, old):.1f} ps"
                       for mode, corner, old, new in over]
            return after_analysis, Rejection(every_move, "timed_worse", None, details)
    return after_analysis, None


# ------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------

def refine_rounds(inputs, trunk, session, work, database, stage, spef=None, state=None,
                  planner=None, setup=True):
    """Refine rounds of a stage. state, where given, continues the rounds of
    another planner in the same stage, and planner replaces refine.Planner;
    setup=False leaves out setup recovery."""
    config = inputs.config
    bound = config.balance.bound_ps
    modes, corners = config.mode_names, config.corner_names
    make = planner or refining.Planner
    if state is None:
        state = RoundState(None, None, database, spef)
    if state.timings is None:
        state.timings = time_database(session, config, state.database,
                                      work / "timing" / f"{stage}_0", state.spef)
        state.analysis = refining.analyze(trunk, state.timings, inputs.tables, modes, corners,
                                          bound)
    timings, analysis, database, spef = state.timings, state.analysis, state.database, state.spef
    reasons, banned, held = state.reasons, state.banned, state.held
    default_database = stage_files(stage)[0]
    while state.number < MAX_ROUNDS and state.rejections < MAX_REJECTIONS:
        number = state.number
        trunk_before = copy.deepcopy(trunk)
        sites_before = copy.deepcopy(inputs.site_map)
        planner = make(trunk, analysis, timings, inputs.tables, inputs.tech,
                       inputs.site_map, modes, corners, stage, banned,
                       setup_guard=config.balance.setup_guard_ps)
        if not setup:
            planner.recover_setup = lambda: None
        edits = planner.run()
        if not edits:
            reasons.update(planner.reasons)
            break
        edits_json = work / "edits" / f"{stage}_{number + 1}.json"
        edits_json.parent.mkdir(parents=True, exist_ok=True)
        _write_json(edits_json, refining.edits_document(stage, edits))
        keep, saved = save_round(work, stage)

        def undo(rejection):
            """Puts the round back, bans its moves and tells whether the rounds must stop."""
            inputs.site_map = sites_before
            state.rejections += 1
            folder = undo_round(work, stage, keep, saved, trunk, trunk_before,
                                number + 1, state.rejections)
            banned.update(dict.fromkeys(rejection.moves, rejection.reason))
            held.update(refining.undone_reasons(
                analysis, [item for item in planner.chosen if item[0] in rejection.moves],
                rejection.reason))
            leg = f" on the {rejection.leg} leg" if rejection.leg else ""
            for detail in rejection.details:
                print(f"cuamba-cts: {stage} round {number + 1}{leg} undone, {detail} "
                      f"({folder.name})", file=sys.stderr)
            return state.rejections >= MAX_REJECTIONS

        try:
            result = session.apply_edits(config, database, edits_json, work)
        except session.OffRangeError as error:
            # The router took a trunk net off the trunk layers. The round is
            # undone and planned again without its moves, as for hold.
            every_move = planner.round_moves()
            if undo(Rejection(every_move, "route_limit", None, [str(error).splitlines()[0]])):
                break
            continue
        after = database_after(result, work, default_database)

        # The place stage's SPEF holds the trunk nets only, and time_all
        # extracts them again itself. A routed stage's SPEF holds every net.
        after_spef = spef
        if stage in ROUTED_STAGES:
            after_spef = spef_after(result)
            if after_spef is None:
                raise CuambaError(f"{work}: {stage}.spef: the edit session wrote no parasitics")
        after_timings = time_database(session, config, after,
                                      work / "timing" / f"{stage}_{number + 1}", after_spef)

        after_analysis, rejection = check_round(inputs, trunk, planner, timings, after_timings,
                                                analysis)
        if rejection:
            if undo(rejection):
                break
            continue

        shutil.rmtree(keep, ignore_errors=True)
        state.number += 1
        state.applied = True
        state.written = written_digest(result)
        database, spef, timings = after, after_spef, after_timings
        reasons.update(planner.reasons)
        analysis = after_analysis

    # A routed stage without edits is still written, so that the change list
    # records the routed database it expects and replay can check it.
    if stage in ROUTED_STAGES and not state.applied:
        edits_json = work / "edits" / f"{stage}_{state.number + 1}.json"
        edits_json.parent.mkdir(parents=True, exist_ok=True)
        _write_json(edits_json, refining.edits_document(stage, []))
        result = session.apply_edits(config, database, edits_json, work)
        database = database_after(result, work, default_database)
        state.written = written_digest(result)
        # every round kept under edits/ has its timing, so the empty one is timed too
        spef = spef_after(result)
        if spef is None:
            raise CuambaError(f"{work}: {stage}.spef: the edit session wrote no parasitics")
        timings = time_database(session, config, database,
                                work / "timing" / f"{stage}_{state.number + 1}", spef)
        analysis = refining.analyze(trunk, timings, inputs.tables, modes, corners, bound)
    for key, reason in held.items():
        reasons.setdefault(key, reason)
    refining.assign_reasons(analysis, reasons)
    state.timings, state.analysis, state.database, state.spef = timings, analysis, database, spef
    return analysis, timings, database


# ------------------------------------------------------------------
# Bars
# ------------------------------------------------------------------

def _counted(counts, what):
    """One sentence for a bar counted over every mode and corner, or none."""
    counts = {key: count for key, count in sorted(counts.items()) if count}
    if not counts:
        return []
    return [f"{sum(counts.values())} {what} ("
            + ", ".join(f"{count} in {mode}/{corner}" for (mode, corner), count in counts.items()) + ")"]


def missed_bars(analysis, timings):
    """One sentence per missed bar, each bar taken over every mode and corner."""
    missed = []
    for (mode, corner), skew in sorted(analysis.skews.items()):
        if skew > analysis.bound + 1e-9:
            missed.append(f"leaf skew {skew:.1f} ps over {analysis.bound:.1f} ps in {mode}/{corner}")
    missed += _counted({key: len(timing["electrical"]) for key, timing in timings.items()},
                       "trunk electrical violations")
    missed += _counted({key: sum(1 for path in timing["paths"]
                                 if path["hold_ps"] is not None and path["hold_ps"] < 0.0)
                        for key, timing in timings.items()},
                       "inter-partition hold violations")
    return missed
