# ------------------------------------------------------------------
# test_eco_folders.py  Eco folders refused before anything is written
# ------------------------------------------------------------------
import hashlib
import json

import pytest

from support import run_cli

SPEF = '*SPEF "IEEE 1481-1998"\n*DESIGN "swchip_top"\n'

# Each case breaks one rule that eco checks on its folders and files
# alone. final.odb is an empty file, so the refusal must come before any
# session opens the database, as nothing may be written on exit status 2.


def refined_output(folder, rebuild=False, written=True):
    """A folder with the files of a refined build, as eco reads them before any session.

    Its report records the digests of final.odb and final.spef unless
    written is False, as an output of a release before the digests.
    """
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "changes.tcl").write_text("# cuamba-cts stage: place\n"
                                        "# cuamba-cts stage: final\n")
    (folder / "trunk.json").write_text(json.dumps({"format": "cuamba-trunk/1", "elements": {},
                                                   "leaves": [], "muxes": [],
                                                   "root_net": "clk_root", "nets": [],
                                                   "warnings": []}))
    (folder / "trunk.def").write_text("VERSION 5.8 ;\nDESIGN swchip_top ;\nEND DESIGN\n")
    (folder / "final.odb").write_bytes(b"")
    (folder / "final.spef").write_text(SPEF)
    report = {"format": "cuamba-report/1", "stage": "final", "period_ps": 500.0,
              "bound_ps": 15.0, "modes": [],
              "trunk": {"buffers": 0, "delay_cells": 0, "detour_um": 0.0, "wire_um": 0.0,
                        "cell_area_um2": 0.0}}
    if written:
        report["written"] = {"database": "final.odb", "digest": "12-30-0a1b2c3d-0e0f1011",
                             "spef": "final.spef",
                             "spef_sha256": hashlib.sha256(SPEF.encode()).hexdigest()}
    (folder / "report.json").write_text(json.dumps(report))
    if rebuild:
        (folder / "plan.json").write_text(json.dumps({"format": "cuamba-plan/1", "cells": [],
                                                      "nets": [], "moves": []}))
    return folder


def snapshot(root):
    return sorted((str(path.relative_to(root)), path.stat().st_size, path.stat().st_mtime_ns)
                  for path in root.rglob("*"))


def eco(config_cases, previous, rebuild, output, spef=None):
    return run_cli("eco", "--config", config_cases / "config" / "good.toml",
                   "--previous", previous, "--database", previous / "final.odb",
                   "--spef", spef or previous / "final.spef", "--rebuild", rebuild,
                   "--output", output, timeout=120)


def refused(result, before, root, name):
    """Exit status 2, a message that names the folder or file, and nothing written."""
    assert result.returncode == 2, (result.returncode, result.stdout, result.stderr)
    assert name in result.stderr, result.stderr
    assert snapshot(root) == before


# ------------------------------------------------------------------
# R61: output and rebuild folders
# ------------------------------------------------------------------

LAYOUTS = {
    # name: (previous, rebuild, output, folder that the message names)
    "rebuild_is_previous": ("old", "old", "eco", "old"),
    "rebuild_inside_previous": ("old", "old/rebuild", "eco", "rebuild"),
    "previous_inside_rebuild": ("rebuild/old", "rebuild", "eco", "rebuild"),
    "output_exists": ("old", "rebuild", "eco_existing", "eco_existing"),
    "output_inside_previous": ("old", "rebuild", "old/eco", "eco"),
    "output_inside_rebuild": ("old", "rebuild", "rebuild/eco", "eco"),
    "output_contains_previous": ("outer/old", "rebuild", "outer", "outer"),
}


@pytest.mark.parametrize("layout", list(LAYOUTS))
def test_r61_folders_refused(config_cases, tmp_path, layout):
    previous_name, rebuild_name, output_name, named = LAYOUTS[layout]
    previous = refined_output(tmp_path / previous_name)
    rebuild = tmp_path / rebuild_name
    if rebuild != previous:
        refined_output(rebuild, rebuild=True)
    else:
        (rebuild / "plan.json").write_text(json.dumps({"format": "cuamba-plan/1", "cells": [],
                                                       "nets": [], "moves": []}))
    output = tmp_path / output_name
    if layout == "output_exists":
        output.mkdir()
    before = snapshot(tmp_path)

    result = eco(config_cases, previous, rebuild, output)

    refused(result, before, tmp_path, named)


# ------------------------------------------------------------------
# R60: digests of final.odb and final.spef
# ------------------------------------------------------------------

def test_r60_previous_without_digests_refused(config_cases, tmp_path):
    """An output refined before refine recorded its digests is no eco input."""
    previous = refined_output(tmp_path / "old", written=False)
    rebuild = refined_output(tmp_path / "rebuild", rebuild=True)
    before = snapshot(tmp_path)

    result = eco(config_cases, previous, rebuild, tmp_path / "eco")

    refused(result, before, tmp_path, "report.json")


def test_r60_spef_other_than_final_refused(config_cases, tmp_path):
    """The SPEF that refine was given differs from final.spef, whose SHA-256 the report holds."""
    previous = refined_output(tmp_path / "old")
    rebuild = refined_output(tmp_path / "rebuild", rebuild=True)
    given = tmp_path / "routed.spef"
    given.write_text(SPEF + "*DATE \"before the last round\"\n")
    before = snapshot(tmp_path)

    result = eco(config_cases, previous, rebuild, tmp_path / "eco", spef=given)

    refused(result, before, tmp_path, "routed.spef")
