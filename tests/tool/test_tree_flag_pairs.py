# ------------------------------------------------------------------
# test_tree_flag_pairs.py  Tree flag left unset in the pairs session
# ------------------------------------------------------------------
import dataclasses

import pytest

pytestmark = pytest.mark.openroad

# Written by the constraints as they are read, so the session's flag is
# seen whether or not the divided clock then exists.
PROBE_SDC = """\
set probe [open $::env(CUAMBA_TREE_FLAG_PROBE) w]
if {[info exists ::clock_tree_built]} {
    puts $probe "set $::clock_tree_built"
} else {
    puts $probe "unset"
}
close $probe
"""


def test_pairs_session_leaves_the_tree_flag_unset(small, scratch, monkeypatch):
    """One pairs session, functional mode at the slow corner, on the placed small case."""
    from cuamba_cts import config, openroad

    loaded = config.load(small / "config.toml")
    func = next(mode for mode in loaded.modes if mode.name == "func")
    probe_sdc = scratch / "probe.sdc"
    probe_sdc.write_text(PROBE_SDC)
    loaded.modes = [dataclasses.replace(func, sdc=list(func.sdc) + [probe_sdc])]
    probe = scratch / "probe.txt"
    monkeypatch.setenv("CUAMBA_TREE_FLAG_PROBE", str(probe))

    slacks = openroad.pair_slacks(loaded, loaded.design.database, scratch / "pairs")

    assert slacks, "the pairs session found no inter-partition path"
    assert probe.exists(), "the probe constraints were not read"
    assert probe.read_text().strip() == "unset"
