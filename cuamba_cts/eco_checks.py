# ------------------------------------------------------------------
# eco_checks.py  Input checks of the eco command
# ------------------------------------------------------------------

import hashlib
import json
import re
from pathlib import Path

from . import liberty
from .errors import InputError
from .lef import abstract_differences

STAGE_LINE = "# cuamba-cts stage: "
REFINED_FILES = ("changes.tcl", "trunk.json", "trunk.def", "report.json")
REFINED_STAGES = ["place", "final"]
REPORTED = ("partition", "register")

# DEF orientations and their OpenDB names
DEF_ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
               "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def options(args):
    """Every option of eco is given, and the files it names exist."""
    for name in ("previous", "database", "spef", "rebuild", "output"):
        if not getattr(args, name, None):
            rule = f"--{name} is required"
            if name == "spef":
                rule += ", since the routed database is timed from its parasitics"
            raise InputError(args.config, "eco", rule)
    for name in ("database", "spef"):
        path = Path(getattr(args, name))
        if not path.is_file():
            raise InputError(path, name, "does not exist")
    previous = Path(args.previous).resolve()
    rebuild = Path(args.rebuild).resolve()
    if nested(previous, rebuild):
        raise InputError(args.rebuild, "rebuild",
                         "is, lies inside or contains the --previous folder, whose edits are "
                         "not a rebuild's")
    output = Path(args.output)
    if output.exists():
        raise InputError(args.output, "output", "exists, and the eco writes a new folder")
    for name, folder in (("previous", previous), ("rebuild", rebuild)):
        if nested(output.resolve(), folder):
            raise InputError(args.output, "output",
                             f"lies inside or contains the --{name} folder, into which "
                             "nothing is written")


def nested(first, second):
    """Whether two resolved folders are the same or one lies inside the other."""
    return first == second or first in second.parents or second in first.parents


# ------------------------------------------------------------------
# Refined build outputs
# ------------------------------------------------------------------

def stages(changes):
    """Stage names of a change list in order, each run of one name taken once."""
    found = []
    for line in Path(changes).read_text(errors="replace").splitlines():
        if line.startswith(STAGE_LINE):
            name = line[len(STAGE_LINE):].strip()
            if not found or found[-1] != name:
                found.append(name)
    return found


def refined_output(folder, option, needs_plan=False):
    """A refined build output: its files, and a change list of stages place and final."""
    folder = Path(folder)
    if not folder.is_dir():
        raise InputError(folder, option, "is not a folder")
    names = list(REFINED_FILES) + (["plan.json"] if needs_plan else [])
    for name in names:
        if not (folder / name).is_file():
            raise InputError(folder / name, option, "missing, so the folder is not a refined build output")
    found = stages(folder / "changes.tcl")
    if found != REFINED_STAGES:
        shown = ", ".join(found) or "none"
        raise InputError(folder / "changes.tcl", option,
                         f"holds the stages {shown}, where a refined build output holds "
                         "exactly place and final, in that order")
    return folder


def written(path, report, option):
    """The digests of final.odb and final.spef that refine recorded in its report."""
    record = report.get("written")
    wanted = {"database": "final.odb", "spef": "final.spef"}
    if not isinstance(record, dict) or any(record.get(key) != value for key, value in wanted.items()):
        raise InputError(path, option, "records no digests of final.odb and final.spef, so "
                         "the output was not refined by this release")
    if not isinstance(record.get("digest"), str) or \
            not re.fullmatch(r"[0-9a-f]{64}", str(record.get("spef_sha256"))):
        raise InputError(path, option, "records the digests of final.odb and final.spef "
                         "in another form")
    return record


def spef_matches(spef, record):
    if sha256(spef) != record["spef_sha256"]:
        raise InputError(spef, "spef", "SHA-256 differs from that of final.spef in the previous "
                         "report, whose arrivals were timed with it")


def database_matches(database, design, record):
    if design.get("digest") != record["digest"]:
        raise InputError(database, "digest", f"netlist, placement and routing digest "
                         f"{design.get('digest')} differs from {record['digest']} of final.odb "
                         "in the previous report")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_json(path, option, form=None):
    try:
        data = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise InputError(path, option, f"cannot be read ({error})") from None
    if form is not None and (not isinstance(data, dict) or data.get("format") != form):
        raise InputError(path, option, f"format must be {form}")
    return data


def report_rows(path, report, trunk, modes, corners):
    """The previous report has a final row for every reported leaf, mode and corner."""
    if report.get("stage") != "final":
        raise InputError(path, "stage", f"is {report.get('stage')!r}, not final, so the report "
                         "has no final rows")
    rows = set()
    for mode in report.get("modes", []):
        for corner in mode.get("corners", []):
            for leaf in corner.get("leaves", []):
                rows.add((f"{leaf.get('instance')}/{leaf.get('pin')}", mode.get("name"),
                          corner.get("name")))
    for leaf in trunk["leaves"]:
        if leaf["kind"] not in REPORTED:
            continue
        for mode in modes:
            for corner in corners:
                if (leaf["pin"], mode, corner) not in rows:
                    raise InputError(path, f"{leaf['pin']} {mode}/{corner}",
                                     "the previous report has no final row for this leaf")


# ------------------------------------------------------------------
# Trunk in the database against the previous trunk.def
# ------------------------------------------------------------------

def read_def(path):
    """Components and nets of a trunk DEF: {name: (master, x, y, orient)}, {name: pins}."""
    text = Path(path).read_text(errors="replace")
    components, nets = {}, {}
    for section, store in (("COMPONENTS", components), ("NETS", nets)):
        match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\s*$", text, re.M | re.S)
        if match is None:
            raise InputError(path, section, "section missing")
        for entry in match.group(1).split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            if section == "COMPONENTS":
                placed = re.search(r"\+\s*(?:FIXED|PLACED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                   entry)
                if placed is None:
                    raise InputError(path, words[1], "component without a placement")
                orient = DEF_ORIENTS.get(placed.group(3), placed.group(3))
                store[words[1]] = (words[2], int(placed.group(1)), int(placed.group(2)), orient)
            else:
                head = entry.split("+", 1)[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                store[words[1]] = sorted(f"{'PIN' if inst == 'PIN' else inst}/{pin}"
                                         for inst, pin in pins)
    return components, nets


def trunk_matches(def_path, design, database):
    """The database holds the trunk that the previous change list left."""
    components, nets = read_def(def_path)
    cells = {cell["name"]: cell for cell in design.get("trunk_cells", [])}
    for name in sorted(components):
        master, x, y, orient = components[name]
        cell = cells.get(name)
        if cell is None:
            raise InputError(database, name, f"trunk cell of {Path(def_path).name} is missing")
        if cell["master"] != master:
            raise InputError(database, name, f"has master {cell['master']}, the previous "
                             f"trunk {master}")
        if list(cell["location"]) != [x, y] or cell["orient"] != orient:
            raise InputError(database, name, f"is placed at {tuple(cell['location'])} {cell['orient']}, "
                             f"the previous trunk at {(x, y)} {orient}")
    for name in sorted(set(cells) - set(components)):
        raise InputError(database, name, f"trunk cell is not in the previous {Path(def_path).name}")
    database_nets = design.get("trunk_nets", {})
    for name in sorted(nets):
        if name not in database_nets:
            raise InputError(database, name, f"trunk net of {Path(def_path).name} is missing")
        if sorted(database_nets[name]) != nets[name]:
            raise InputError(database, name, f"has the pins {', '.join(sorted(database_nets[name]))}, "
                             f"the previous trunk {', '.join(nets[name])}")
    for name in sorted(database_nets):
        if name.startswith("cuamba_") and name not in nets:
            raise InputError(database, name, f"trunk net is not in the previous {Path(def_path).name}")


# ------------------------------------------------------------------
# Views and masters
# ------------------------------------------------------------------

def abstracts(config, design, database):
    """Every configured abstract has the outline and pins of the database's master."""
    dbu = design.get("dbu_per_um", 1000)
    masters = design.get("masters", {})
    for partition in config.partitions:
        if partition.master not in masters:
            raise InputError(database, partition.master, "partition master is not in the database")
        found = abstract_differences(partition.lef, partition.master, masters[partition.master], dbu)
        if found:
            raise InputError(partition.lef, partition.master,
                             "; ".join(found) + "; the eco needs the same outline and pins")


def trunk_cells_in_liberty(config):
    """Every configured trunk cell is in the Liberty files of every corner."""
    names = list(config.trunk.buffers) + list(config.trunk.delay_cells)
    for corner in config.corners:
        found = liberty.read(corner.liberty, cells=set(names))
        for key in ("buffers", "delay_cells"):
            for name in getattr(config.trunk, key):
                if name not in found:
                    raise InputError(config.path, f"trunk.{key}",
                                     f"cell {name} is not in the Liberty files of corner "
                                     f"{corner.name}")


def masters_present(config, design, database):
    """Every trunk cell's master and every configured trunk cell is in the database's libraries."""
    known = set(design.get("library_cells", []))
    for cell in design.get("trunk_cells", []):
        if cell["master"] not in known:
            raise InputError(database, cell["name"],
                             f"master {cell['master']} is not in the database's libraries")
    for key in ("buffers", "delay_cells"):
        for name in getattr(config.trunk, key):
            if name not in known:
                raise InputError(config.path, f"trunk.{key}",
                                 f"cell {name} is not in the database's libraries")
    # The eco characterizes and resizes trunk cells as cells of the trunk's own kit
    allowed = set(config.trunk.buffers) | set(config.trunk.delay_cells)
    for cell in design.get("trunk_cells", []):
        if cell["master"] not in allowed:
            raise InputError(config.path, "trunk",
                             f"master {cell['master']} of trunk cell {cell['name']} is in neither "
                             "trunk.buffers nor trunk.delay_cells")
    return sorted({cell["master"] for cell in design.get("trunk_cells", [])})
