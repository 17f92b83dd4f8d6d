# ------------------------------------------------------------------
# config.py  TOML configuration reader and checks
# ------------------------------------------------------------------

import glob
import os
import re
import tomllib
from dataclasses import dataclass
from pathlib import Path

from .errors import InputError
from .latency import LatencyTable

CORNER_NAMES = ("slow", "fast", "typical")


@dataclass
class Design:
    database: Path
    output: Path
    lef: list
    rc_script: Path
    rcx_rules: Path = None


@dataclass
class Balance:
    period_ps: float
    skew_fraction: float
    target_slew_ps: float
    setup_guard_ps: float = 0.0

    @property
    def bound_ps(self):
        return self.skew_fraction * self.period_ps


@dataclass
class Corner:
    name: str
    liberty: list
    derate: float


@dataclass
class Mode:
    name: str
    sdc: list


@dataclass
class Divider:
    instance: str
    clock_pin: str
    mode: str


@dataclass
class MergeMux:
    instance: str
    inputs: dict
    output: str


@dataclass
class Clocks:
    root_net: str
    dividers: list
    merges: list

    @property
    def divider(self):
        return self.dividers

    @property
    def merge(self):
        return self.merges


@dataclass
class Partition:
    master: str
    lef: Path
    clock_pin: str
    latency: Path
    liberty: dict


@dataclass
class Ndr:
    width: float
    spacing: float


@dataclass
class Trunk:
    buffers: list
    delay_cells: list
    layers: list
    ndr: Ndr
    max_fanout: int
    grid_um: float
    halo_um: float
    dont_touch_nets: list


@dataclass
class Config:
    path: Path
    design: Design
    balance: Balance
    corners: list
    modes: list
    clocks: Clocks
    partitions: list
    trunk: Trunk

    @property
    def folder(self):
        return self.path.parent

    @property
    def corner(self):
        return self.corners

    @property
    def mode(self):
        return self.modes

    @property
    def partition(self):
        return self.partitions

    @property
    def bound_ps(self):
        return self.balance.bound_ps

    @property
    def corner_names(self):
        return [corner.name for corner in self.corners]

    @property
    def mode_names(self):
        return [mode.name for mode in self.modes]

    def corner_by_name(self, name):
        for corner in self.corners:
            if corner.name == name:
                return corner
        raise KeyError(name)

    def partition_by_master(self, master):
        for partition in self.partitions:
            if partition.master == master:
                return partition
        return None


# ------------------------------------------------------------------
# Value checks
# ------------------------------------------------------------------

class _Reader:
    def __init__(self, path):
        self.file = Path(path)
        self.folder = self.file.parent

    def fail(self, obj, rule):
        raise InputError(self.file, obj, rule)

    def table(self, data, obj, required, optional=()):
        if not isinstance(data, dict):
            self.fail(obj, "must be a table")
        for key in data:
            if key not in required and key not in optional:
                self.fail(_join(obj, key), "unknown key")
        for key in required:
            if key not in data:
                self.fail(_join(obj, key), "missing key")
        return data

    def string(self, value, obj):
        if not isinstance(value, str) or not value:
            self.fail(obj, "must be a non-empty string")
        return value

    def strings(self, value, obj, allow_empty=True):
        if not isinstance(value, list):
            self.fail(obj, "must be a list of strings")
        for item in value:
            if not isinstance(item, str) or not item:
                self.fail(obj, "must be a list of strings")
        if not value and not allow_empty:
            self.fail(obj, "must not be empty")
        return list(value)

    def number(self, value, obj, low=None, high=None, low_open=False):
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            self.fail(obj, "must be a number")
        value = float(value)
        if low is not None:
            if low_open and value <= low:
                self.fail(obj, f"must be greater than {low:g}")
            if not low_open and value < low:
                self.fail(obj, f"must be at least {low:g}")
        if high is not None and value >= high:
            self.fail(obj, f"must be less than {high:g}")
        return value

    def integer(self, value, obj, low=None):
        if isinstance(value, bool) or not isinstance(value, int):
            self.fail(obj, "must be an integer")
        if low is not None and value < low:
            self.fail(obj, f"must be at least {low}")
        return value

    def expand(self, value, obj):
        def replace(match):
            name = match.group(1) or match.group(2)
            if name not in os.environ:
                self.fail(obj, f"environment variable {name} is not set")
            return os.environ[name]

        text = re.sub(r"\$\{(\w+)\}|\$(\w+)", replace, value)
        text = os.path.expanduser(text)
        if not os.path.isabs(text):
            text = os.path.join(self.folder, text)
        # Symlinks are resolved once here, so that two spellings of one file
        # (build/ is a link) never reach a copy as different paths
        return os.path.realpath(text)

    def path(self, value, obj, must_exist=True):
        text = self.expand(self.string(value, obj), obj)
        if must_exist and not os.path.exists(text):
            self.fail(obj, f"path {text} does not exist")
        return Path(text)

    def paths(self, value, obj):
        return [self.path(item, obj) for item in self.strings(value, obj, allow_empty=False)]

    def globs(self, value, obj):
        files = []
        for pattern in self.strings(value, obj, allow_empty=False):
            text = self.expand(pattern, obj)
            matches = sorted(glob.glob(text))
            if not matches:
                self.fail(obj, f"glob {pattern} matches no file")
            for match in matches:
                if match not in files:
                    files.append(match)
        return [Path(match) for match in files]


def _join(obj, key):
    return f"{obj}.{key}" if obj else key


def _indexed(section, index, item):
    name = item.get("name") if isinstance(item, dict) else None
    if isinstance(name, str) and name:
        return f"{section}[{name}]"
    return f"{section}[{index}]"


def _array(reader, data, key, obj=None, required=True):
    obj = _join(obj, key) if obj else key
    value = data.get(key, [] if not required else None)
    if value is None:
        reader.fail(obj, "missing key")
    if isinstance(value, dict):
        value = [value]
    if not isinstance(value, list) or not all(isinstance(item, dict) for item in value):
        reader.fail(obj, "must be an array of tables")
    if required and not value:
        reader.fail(obj, "must have at least one entry")
    return value


# ------------------------------------------------------------------
# Sections
# ------------------------------------------------------------------

def load(path, database=None, output=None):
    """Reads a configuration. database and output, when given, take the
    place of design.database and design.output, relative to the current
    folder."""
    path = Path(path)
    reader = _Reader(path)
    if not path.is_file():
        raise InputError(path, "config", "file does not exist")
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise InputError(path, "config", f"TOML syntax error ({error})") from None
    except OSError as error:
        raise InputError(path, "config", f"cannot be read ({error.strerror})") from None

    reader.table(data, "", ("design", "balance", "corner", "mode", "clocks",
                            "partition", "trunk"))

    # design
    section = reader.table(data["design"], "design",
                           ("database", "output", "lef", "rc_script"), ("rcx_rules",))
    if database is not None:
        section["database"] = str(Path(database).resolve())
    if output is not None:
        section["output"] = str(Path(output).resolve())
    design = Design(
        database=reader.path(section["database"], "design.database"),
        output=reader.path(section["output"], "design.output", must_exist=False),
        lef=reader.paths(section["lef"], "design.lef"),
        rc_script=reader.path(section["rc_script"], "design.rc_script"),
    )
    if "rcx_rules" in section:
        design.rcx_rules = reader.path(section["rcx_rules"], "design.rcx_rules")
    else:
        design.rcx_rules = design.rc_script.parent / "rcx_patterns.rules"
        if not design.rcx_rules.is_file():
            reader.fail("design.rcx_rules", f"no {design.rcx_rules.name} beside design.rc_script")
    if design.output.resolve() == design.database.resolve():
        reader.fail("design.output", "must not be the input database")

    # balance
    section = reader.table(data["balance"], "balance",
                           ("period_ps", "skew_fraction", "target_slew_ps"), ("setup_guard_ps",))
    balance = Balance(
        period_ps=reader.number(section["period_ps"], "balance.period_ps", 0, low_open=True),
        skew_fraction=reader.number(section["skew_fraction"], "balance.skew_fraction",
                                    0, 1, low_open=True),
        target_slew_ps=reader.number(section["target_slew_ps"], "balance.target_slew_ps",
                                     0, low_open=True),
        setup_guard_ps=reader.number(section.get("setup_guard_ps", 0.0),
                                     "balance.setup_guard_ps", 0),
    )

    # corners
    corners = []
    for index, item in enumerate(_array(reader, data, "corner")):
        obj = _indexed("corner", index, item)
        reader.table(item, obj, ("name", "liberty", "derate"))
        name = reader.string(item["name"], f"{obj}.name")
        if name not in CORNER_NAMES:
            reader.fail(f"{obj}.name", "must be slow, fast or typical")
        if name in [corner.name for corner in corners]:
            reader.fail(f"{obj}.name", "corner is defined twice")
        corners.append(Corner(
            name=name,
            liberty=reader.globs(item["liberty"], f"{obj}.liberty"),
            derate=reader.number(item["derate"], f"{obj}.derate", 0, 1),
        ))
    for needed in ("slow", "fast"):
        if needed not in [corner.name for corner in corners]:
            reader.fail("corner", f"a corner named {needed} is required")
    corner_names = [corner.name for corner in corners]

    # modes
    modes = []
    for index, item in enumerate(_array(reader, data, "mode")):
        obj = _indexed("mode", index, item)
        reader.table(item, obj, ("name", "sdc"))
        name = reader.string(item["name"], f"{obj}.name")
        if name in [mode.name for mode in modes]:
            reader.fail(f"{obj}.name", "mode is defined twice")
        modes.append(Mode(name=name, sdc=reader.paths(item["sdc"], f"{obj}.sdc")))
    mode_names = [mode.name for mode in modes]

    # clocks
    section = reader.table(data["clocks"], "clocks", ("root_net",), ("divider", "merge"))
    dividers = []
    for index, item in enumerate(_array(reader, section, "divider", "clocks", required=False)):
        obj = f"clocks.divider[{index}]"
        reader.table(item, obj, ("instance", "clock_pin", "mode"))
        mode = reader.string(item["mode"], f"{obj}.mode")
        if mode not in mode_names:
            reader.fail(f"{obj}.mode", f"mode {mode} is not configured")
        dividers.append(Divider(
            instance=reader.string(item["instance"], f"{obj}.instance"),
            clock_pin=reader.string(item["clock_pin"], f"{obj}.clock_pin"),
            mode=mode,
        ))
    merges = []
    for index, item in enumerate(_array(reader, section, "merge", "clocks", required=False)):
        obj = f"clocks.merge[{index}]"
        reader.table(item, obj, ("instance", "inputs", "output"))
        inputs = item["inputs"]
        if not isinstance(inputs, dict):
            reader.fail(f"{obj}.inputs", "must be a table of mode and pin")
        for mode, pin in inputs.items():
            if mode not in mode_names:
                reader.fail(f"{obj}.inputs.{mode}", f"mode {mode} is not configured")
            reader.string(pin, f"{obj}.inputs.{mode}")
        for mode in mode_names:
            if mode not in inputs:
                reader.fail(f"{obj}.inputs", f"no input for mode {mode}")
        merges.append(MergeMux(
            instance=reader.string(item["instance"], f"{obj}.instance"),
            inputs=dict(inputs),
            output=reader.string(item["output"], f"{obj}.output"),
        ))
    clocks = Clocks(root_net=reader.string(section["root_net"], "clocks.root_net"),
                    dividers=dividers, merges=merges)

    # partitions
    partitions = []
    for index, item in enumerate(_array(reader, data, "partition")):
        master = item.get("master") if isinstance(item, dict) else None
        obj = f"partition[{master}]" if isinstance(master, str) and master else f"partition[{index}]"
        reader.table(item, obj, ("master", "lef", "clock_pin", "latency", "liberty"))
        master = reader.string(item["master"], f"{obj}.master")
        if master in [partition.master for partition in partitions]:
            reader.fail(f"{obj}.master", "master is defined twice")
        liberty = item["liberty"]
        if not isinstance(liberty, dict):
            reader.fail(f"{obj}.liberty", "must be a table of corner and path")
        for name in liberty:
            if name not in corner_names:
                reader.fail(f"{obj}.liberty.{name}", f"corner {name} is not configured")
        for name in corner_names:
            if name not in liberty:
                reader.fail(f"{obj}.liberty", f"no timing model for corner {name}")
        partitions.append(Partition(
            master=master,
            lef=reader.path(item["lef"], f"{obj}.lef"),
            clock_pin=reader.string(item["clock_pin"], f"{obj}.clock_pin"),
            latency=reader.path(item["latency"], f"{obj}.latency"),
            liberty={name: reader.path(liberty[name], f"{obj}.liberty.{name}")
                     for name in corner_names},
        ))

    # latency tables against the corners and the target slew
    for partition in partitions:
        table = LatencyTable.load(partition.latency, corner_names, balance.target_slew_ps)
        if table.master != partition.master:
            raise InputError(partition.latency, "master",
                             f"table is for {table.master}, not {partition.master}")
        if table.clock_pin != partition.clock_pin:
            raise InputError(partition.latency, "clock_pin",
                             f"table is for pin {table.clock_pin}, not {partition.clock_pin}")

    # trunk
    section = reader.table(data["trunk"], "trunk",
                           ("buffers", "delay_cells", "layers", "ndr", "max_fanout",
                            "grid_um", "halo_um", "dont_touch_nets"))
    ndr = reader.table(section["ndr"], "trunk.ndr", ("width", "spacing"))
    trunk = Trunk(
        buffers=reader.strings(section["buffers"], "trunk.buffers", allow_empty=False),
        delay_cells=reader.strings(section["delay_cells"], "trunk.delay_cells"),
        layers=reader.strings(section["layers"], "trunk.layers", allow_empty=False),
        ndr=Ndr(width=reader.number(ndr["width"], "trunk.ndr.width", 1),
                spacing=reader.number(ndr["spacing"], "trunk.ndr.spacing", 1)),
        max_fanout=reader.integer(section["max_fanout"], "trunk.max_fanout", 2),
        grid_um=reader.number(section["grid_um"], "trunk.grid_um", 0, low_open=True),
        halo_um=reader.number(section["halo_um"], "trunk.halo_um", 0),
        dont_touch_nets=reader.strings(section["dont_touch_nets"], "trunk.dont_touch_nets"),
    )
    for key in ("buffers", "delay_cells", "layers"):
        names = getattr(trunk, key)
        if len(set(names)) != len(names):
            reader.fail(f"trunk.{key}", "names a cell or layer twice")

    return Config(path=path.resolve(), design=design, balance=balance, corners=corners,
                  modes=modes, clocks=clocks, partitions=partitions, trunk=trunk)
