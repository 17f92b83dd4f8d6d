# ------------------------------------------------------------------
# test_timing.py  Divided clock arrival against a one-corner run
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
