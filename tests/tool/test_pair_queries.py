# ------------------------------------------------------------------
# test_pair_queries.py  Each partition pair's own slack in timing sessions
# ------------------------------------------------------------------
import itertools

import pytest

from support import SMALL_PARTITIONS, SMALL_SOURCES, TOOL_SCRIPTS, config_copy, run_openroad

pytestmark = pytest.mark.openroad

# pair_slack.tcl reports to 0.001 ps, as the timing file records
TOLERANCE_PS = 0.002

ORDERED_PAIRS = list(itertools.permutations(sorted(SMALL_PARTITIONS), 2))


# ------------------------------------------------------------------
# Timing and reference
# ------------------------------------------------------------------

def timed(config_path, database, folder):
    from cuamba_cts import config, openroad
    result = openroad.time_all(config.load(config_path), database, folder)
    return {(data["mode"], data["corner"]): data for data in result}


def reference(folder, mode, corner, worst):
    """Each ordered pair's own setup and hold slack, and the start of the worst path into pins.

    Every pair is reported from its launch clock pin to one capture input
    pin at a time, in a session that reads the inputs of the tool's own.
    """
    names = " ".join(name for pair in ORDERED_PAIRS for name in pair)
    text = run_openroad(TOOL_SCRIPTS / "pair_slack.tcl",
                        {"PAIR_SESSION": str(folder / f"timing_{mode}_{corner}.session.json"),
                         "PAIR_LIST": names, "PAIR_WORST": " ".join(worst)},
                        folder / f"pair_slack_{mode}_{corner}.log")
    slacks, starts = {}, {}
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["PAIR"]:
            _, launch, capture, check, value = fields
            slacks[(launch, capture, check)] = None if value == "none" else float(value)
        elif fields[:1] == ["WORST"]:
            _, pin, delay, start, value = fields
            starts[(pin, delay)] = (start, float(value))
    assert len(slacks) == 2 * len(ORDERED_PAIRS), f"pair_slack.tcl reported {len(slacks)} checks"
    assert len(starts) == len(worst) // 2, f"pair_slack.tcl found {sorted(starts)}, asked {worst}"
    return slacks, starts


def pair_problems(where, timing, slacks):
    listed = {(path["from"], path["to"]): path for path in timing["paths"]}
    expected = {(launch, capture) for (launch, capture, _), value in slacks.items()
                if value is not None}
    problems = [f"{where}: {pair} has a path but no record" for pair in sorted(expected - set(listed))]
    problems += [f"{where}: {pair} is listed without a path" for pair in sorted(set(listed) - expected)]
    for pair in sorted(expected & set(listed)):
        for check in ("setup", "hold"):
            ours, own = listed[pair][f"{check}_ps"], slacks[(*pair, check)]
            if (ours is None) != (own is None) or (own is not None and abs(ours - own) > TOLERANCE_PS):
                problems.append(f"{where}: {pair} {check} {ours} ps, its own path {own} ps")
    return problems


# ------------------------------------------------------------------
# Pair behind a feed-through
# ------------------------------------------------------------------

# Delay of the feed-through arc, long enough that the reset synchronizer's
# path through u_a0 is the latest into u_a1/din at both corners
FEEDTHROUGH_PS = {"slow": 250, "fast": 130}

FEEDTHROUGH_ARC = """
      timing () {{
        related_pin : "din";
        timing_sense : positive_unate;
        cell_rise (scalar) {{ values ("{delay}"); }}
        cell_fall (scalar) {{ values ("{delay}"); }}
        rise_transition (scalar) {{ values ("20"); }}
        fall_transition (scalar) {{ values ("20"); }}
      }}"""


def feedthrough_view(corner, target):
    """part_a's timing model with a combinational arc from din to dout."""
    text = (SMALL_SOURCES / f"part_a_{corner}.lib").read_text()
    start = text.index("    pin (dout) {")
    end = text.index("\n    }\n", start)
    target.write_text(text[:end] + FEEDTHROUGH_ARC.format(delay=FEEDTHROUGH_PS[corner])
                      + text[end:])
    return target


def test_pair_behind_feedthrough_gets_its_own_slack(built_ok, scratch):
    """u_a0 to u_a1 keeps its own setup slack behind the synchronizer's path through u_a0.

    Both paths leave u_a0/dout, the pair's own by the clock arc. Read as a
    later path into u_a1/din it lost its clock pessimism removal (104 ps at
    the slow corner on this trunk).
    """
    views = {f"part_a_{corner}.lib": str(feedthrough_view(corner, scratch / f"part_a_{corner}.lib"))
             for corner in FEEDTHROUGH_PS}
    config = config_copy(built_ok.config, scratch / "config.toml", **views)
    folder = scratch / "timing"
    timings = timed(config, built_ok.out / "trunk.odb", folder)

    problems = []
    for (mode, corner), timing in sorted(timings.items()):
        slacks, starts = reference(folder, mode, corner, ["u_a1/din", "max"])
        start, _ = starts[("u_a1/din", "max")]
        assert start == "u_rst_sync1", (
            f"{mode}/{corner}: the worst setup path into u_a1/din starts at {start}, "
            "so no pair lies behind another launch")
        problems += pair_problems(f"{mode}/{corner}", timing, slacks)
    assert not problems, "\n".join(problems)


# ------------------------------------------------------------------
# u_a3 to u_b0 behind an early synchronizer
# ------------------------------------------------------------------

def test_hold_u_a3_to_u_b0_is_its_own_behind_early_synchronizer(built_ok, scratch):
    """u_a3 to u_b0 keeps its own hold slack when a register hung early has a worse one into u_b0/din.

    The synchronizer's clock pin is moved onto the bypass mux output, ahead
    of the buffers that clock u_b0, as a register hung early in the trunk.
    Read from one query into u_b0/din, the pair had no hold slack in the
    func mode.
    """
    database = scratch / "reclocked.odb"
    run_openroad(TOOL_SCRIPTS / "reclock.tcl",
                 {"RECLOCK_DB": str(built_ok.out / "trunk.odb"), "RECLOCK_OUT": str(database),
                  "RECLOCK_PIN": "u_rst_div_sync1/CLK", "RECLOCK_NET": "clk_sched"},
                 scratch / "reclock.log")
    assert database.exists(), f"reclock.tcl wrote no {database}"
    folder = scratch / "timing"
    timings = timed(built_ok.config, database, folder)

    behind, problems = [], []
    for (mode, corner), timing in sorted(timings.items()):
        slacks, starts = reference(folder, mode, corner, ["u_b0/din", "min"])
        start, worst = starts[("u_b0/din", "min")]
        own = slacks[("u_a3", "u_b0", "hold")]
        assert own is not None, f"{mode}/{corner}: no hold path from u_a3 to u_b0"
        if start == "u_rst_div_sync1" and worst < own - TOLERANCE_PS:
            behind.append((mode, corner))
        listed = [path for path in timing["paths"] if (path["from"], path["to"]) == ("u_a3", "u_b0")]
        assert len(listed) == 1, f"{mode}/{corner}: u_a3 -> u_b0 listed {len(listed)} times"
        problems += pair_problems(f"{mode}/{corner}", timing, slacks)
    assert behind, "the synchronizer's hold path into u_b0/din is nowhere worse than u_a3's"
    assert not problems, "\n".join(problems)
