# ------------------------------------------------------------------
# test_timing.py  Divided clock in the tool's timing sessions
# ------------------------------------------------------------------
import os
import re
import tomllib
from pathlib import Path

import pytest

from support import KIT, SMALL_DIVIDED, TOOL_SCRIPTS, run_openroad

pytestmark = pytest.mark.openroad

ROOT_DRIVER = "u_clkmux/Y"


def arrivals(log):
    """Latest rise arrival per pin and clock from report_arrival lines."""
    found, pin = {}, None
    for line in log.splitlines():
        if line.startswith("ARRIVAL "):
            pin = line.split()[1]
            continue
        match = re.match(r"\((\S+) \^\) r (\S+):(\S+) f", line.strip())
        if pin and match and match.group(3) != "---":
            found[(pin, match.group(1))] = float(match.group(3))
    return found


def one_corner_arrival(config, database, corner, mode, folder):
    liberty = [os.path.expandvars(path) for entry in config["corner"]
               if entry["name"] == corner for path in entry["liberty"]]
    liberty += [os.path.expandvars(part["liberty"][corner]) for part in config["partition"]]
    sdc = [os.path.expandvars(path) for entry in config["mode"]
           if entry["name"] == mode for path in entry["sdc"]]
    derate = next(entry["derate"] for entry in config["corner"] if entry["name"] == corner)
    rcx = KIT / "rcx_patterns.rules"
    assert rcx.exists(), f"{rcx} missing"
    log = run_openroad(TOOL_SCRIPTS / "pin_arrival.tcl", {
        "ARRIVAL_DB": str(database),
        "ARRIVAL_LIBERTY": " ".join(liberty),
        "ARRIVAL_SDC": " ".join(sdc),
        "ARRIVAL_RC": os.path.expandvars(config["design"]["rc_script"]),
        "ARRIVAL_RCX": str(rcx),
        "ARRIVAL_SPEF": str(folder / f"{mode}_{corner}.spef"),
        "ARRIVAL_DERATE": str(derate),
        "ARRIVAL_PINS": f"{SMALL_DIVIDED}/clk {ROOT_DRIVER}",
    }, folder / f"{mode}_{corner}.log")
    found = arrivals(log)
    leaf = found.get((f"{SMALL_DIVIDED}/clk", "clk_div2"))
    root = found.get((ROOT_DRIVER, "clk"))
    assert leaf is not None and root is not None, f"arrivals not found in {folder}"
    return leaf - root


def test_finding6_fast_corner_own_session(built_ok, scratch):
    config = tomllib.loads(Path(built_ok.config).read_text())
    ours = one_corner_arrival(config, built_ok.out / "trunk.odb", "fast", "func", scratch)
    rows = [leaf for mode, corner, leaf in built_ok.rows()
            if mode == "func" and corner == "fast" and leaf["instance"] == SMALL_DIVIDED]
    assert len(rows) == 1, rows
    assert rows[0]["pin_arrival_ps"] == pytest.approx(ours, abs=2.0), (
        f"tool {rows[0]['pin_arrival_ps']:.1f} ps, one-corner sta {ours:.1f} ps")


# ------------------------------------------------------------------
# Clock created after the tree
# ------------------------------------------------------------------

def guarded_sdc(source, target):
    """The small case's func.sdc with clk_div2 created only once the tree is built, as swchip's is."""
    text = Path(source).read_text()
    start = text.index("create_generated_clock")
    end = text.index("\n\n", start)
    body = text[start:end].replace("\n", "\n  ")
    target.write_text(text[:start] + "if {[info exists ::clock_tree_built] && $::clock_tree_built} {\n  "
                      + body + "\n}" + text[end:])
    return target


def divided_pairs(timings):
    return sorted((mode, corner, path["from"], path["to"])
                  for (mode, corner), timing in timings.items() for path in timing["paths"]
                  if SMALL_DIVIDED in (path["from"], path["to"]) and path["setup_ps"] is not None)


def test_divided_clock_made_after_the_tree_is_timed(built_ok, scratch):
    """A timing session reads the constraints as after the tree, so u_b0's func paths are timed."""
    from cuamba_cts import config as configuration, openroad, refine
    config = configuration.load(built_ok.config)
    plain = refine.collect_timing(openroad.time_all(config, built_ok.out / "trunk.odb", scratch / "plain"),
                                  scratch / "plain", config.mode_names, config.corner_names)
    for mode in config.modes:
        mode.sdc = [guarded_sdc(path, scratch / path.name) if path.name == "func.sdc" else path
                    for path in mode.sdc]

    folder = scratch / "guarded"
    guarded = refine.collect_timing(openroad.time_all(config, built_ok.out / "trunk.odb", folder),
                                    folder, config.mode_names, config.corner_names)

    expected = divided_pairs(plain)
    assert any(mode == "func" for mode, *_ in expected), expected
    assert divided_pairs(guarded) == expected
