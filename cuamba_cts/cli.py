# ------------------------------------------------------------------
# cli.py  cuamba-cts command line and build flow
# ------------------------------------------------------------------

import argparse
import json
import os
import math
import re
import shutil
import sys
import tempfile
from pathlib import Path

from . import __version__
from . import config as configuration
from . import eco as eco_module
from . import eco_checks
from . import embed as embedding
from . import liberty
from . import merge as merging
from . import refine as refining
from . import report as reporting
from . import rounds
from . import routes
from .errors import CuambaError, InfeasibleMerge, InputError
from .geometry import is_rotated, pin_location
from .latency import LatencyTable
from .lef import read_macro
from .model import CORNERS, LN9, Pair, Technology, elmore_ps, instance_of, manhattan
from .sitemap import SiteMap
from .trunk import Leaf, build_tree

DESIGN_FORMAT = "cuamba-design/1"
# differences that replay prints before it gives the count of the rest
REPLAY_LINES = 50


class BarMissed(CuambaError):
    pass


# Threads of the OpenROAD sessions: --threads, else CUAMBA_THREADS from
# the environment, else 3. Each routing session (trunk realization and
# edit rounds) runs that many, and the timing sessions, one thread each,
# run at most that many side by side.
def session_threads(args):
    if getattr(args, "threads", None):
        return args.threads
    return positive_int(os.environ.get("CUAMBA_THREADS", "3"))


def _openroad():
    try:
        from . import openroad
    except ImportError as error:
        raise CuambaError(f"cuamba_cts.openroad cannot be imported ({error})") from None
    return openroad


def _is_session_error(error):
    """Whether an error is an OpenROAD session's, without importing the session module."""
    return any(cls.__name__ == "SessionError" for cls in type(error).__mro__)


def _session_error(openroad):
    return getattr(openroad, "SessionError", CuambaError)


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

class Inputs:
    """Everything read and checked before the trunk is built."""

    def __init__(self, config):
        self.config = config
        self.tables = {}
        self.abstracts = {}
        self.design = None
        self.design_file = None
        self.libraries = None
        self.tech = None
        self.site_map = None
        self.sinks = []
        self.blocks = {}
        self.clock_names = {}
        self.leaves = []
        self.divider_delays = {}
        self.pair_slacks = {}
        self.warnings = []


def read_views(config):
    inputs = Inputs(config)
    corners = config.corner_names
    for partition in config.partitions:
        inputs.tables[partition.master] = LatencyTable.load(
            partition.latency, corners, config.balance.target_slew_ps)
        macro = read_macro(partition.lef, partition.master)
        if partition.clock_pin not in macro["pins"]:
            raise InputError(partition.lef, f"{partition.master}/{partition.clock_pin}",
                             "clock pin is not in the abstract")
        inputs.abstracts[partition.master] = macro
    inputs.clock_names = _clock_names(config)
    return inputs


def _clock_names(config):
    names = {}
    for mode in config.modes:
        created, generated = [], []
        for path in mode.sdc:
            try:
                text = Path(path).read_text(errors="replace").replace("\\\n", " ")
            except OSError as error:
                raise InputError(path, "sdc", f"cannot be read ({error.strerror})") from None
            for line in text.splitlines():
                match = re.search(r"\bcreate_(generated_)?clock\b.*?-name\s+\{?([^\s}]+)", line)
                if match:
                    (generated if match.group(1) else created).append((match.group(2), line))
        names[mode.name] = {"root": created[0][0] if created else "", "generated": generated}
    return names


def read_design(inputs, path):
    config = inputs.config
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise InputError(path, "design", f"cannot be read ({error})") from None
    if not isinstance(design, dict) or design.get("format") != DESIGN_FORMAT:
        raise InputError(path, "format", f"must be {DESIGN_FORMAT}")
    for key in ("site", "rows", "blocks", "obstructions", "root", "sinks", "merges", "layers",
                "dont_touch"):
        if key not in design:
            raise InputError(path, key, "missing field")
    inputs.design = design
    inputs.design_file = str(path)
    database = str(config.design.database)
    masters = {partition.master for partition in config.partitions}
    dont_touch = set(design["dont_touch"]) | set(config.trunk.dont_touch_nets)

    # partitions and macros
    for block in design["blocks"]:
        inputs.blocks[block["name"]] = block
        if block.get("kind") != "partition" and block.get("master") not in masters:
            continue
        if not block.get("placed", False):
            raise InputError(database, block["name"], "partition instance is not placed")
        try:
            rotated = is_rotated(block.get("orient", "R0"))
        except ValueError:
            raise InputError(database, block["name"], f"unknown orientation {block.get('orient')}") from None
        if rotated:
            raise InputError(database, block["name"],
                             f"partition instance is rotated ({block['orient']}), only R0, MX and MY are accepted")

    # clock root and sinks
    root = design["root"]
    if root.get("net") != config.clocks.root_net:
        raise InputError(database, config.clocks.root_net, "root net is not in the database")
    if config.clocks.root_net in dont_touch:
        raise InputError(database, config.clocks.root_net, "root net is dont_touch")
    clock_nets = {config.clocks.root_net}
    merges = {item["instance"]: item for item in design["merges"]}
    for mux in config.clocks.merges:
        if mux.instance not in merges:
            raise InputError(database, mux.instance, "merge mux is not in the database")
        clock_nets.add(merges[mux.instance]["output_net"])
    for sink in design["sinks"]:
        if sink["net"] not in clock_nets:
            continue
        if sink["instance"] in dont_touch:
            raise InputError(database, sink["pin"],
                             "cell with a pin on a clock net is dont_touch (ODB-0369 and ODB-0370 would stop the edit)")
        if sink["kind"] == "partition" and sink["master"] not in masters:
            raise InputError(database, sink["pin"], f"partition master {sink['master']} is not configured")
        inputs.sinks.append(sink)
    for net in clock_nets:
        if net in dont_touch:
            raise InputError(database, net, "clock net is dont_touch")
    driver = instance_of(root.get("driver", ""))
    if driver in dont_touch:
        raise InputError(database, root["driver"], "root driver is dont_touch")
    for mux in config.clocks.merges:
        if mux.instance in dont_touch:
            raise InputError(database, mux.instance, "merge mux is dont_touch")
    for divider in config.clocks.dividers:
        if divider.instance in dont_touch:
            raise InputError(database, divider.instance, "divider is dont_touch")
        pin = f"{divider.instance}/{divider.clock_pin}"
        if not any(sink["pin"] == pin for sink in inputs.sinks):
            raise InputError(database, pin, "divider clock pin is not on the root net")
    partition_sinks = [sink for sink in inputs.sinks if sink["kind"] == "partition"]
    placed = {block["name"] for block in design["blocks"] if block.get("master") in masters}
    for name in sorted(placed - {sink["instance"] for sink in partition_sinks}):
        raise InputError(database, name, "partition clock pin is not on the root net or a merge mux output")
    return design


def read_libraries(inputs, extra=()):
    config = inputs.config
    needed = set(config.trunk.buffers) | set(config.trunk.delay_cells) | set(extra)
    needed |= {sink["master"] for sink in inputs.sinks if sink["kind"] != "partition"}
    for mux in config.clocks.merges:
        block = inputs.blocks.get(mux.instance)
        if block:
            needed.add(block["master"])
    libraries = {}
    for corner in config.corners:
        libraries[corner.name] = liberty.read(corner.liberty, cells=needed)
    for name in sorted(needed):
        for corner in config.corners:
            if name not in libraries[corner.name]:
                raise InputError(config.path, f"corner[{corner.name}].liberty",
                                 f"cell {name} is not in the corner's Liberty files")
    inputs.libraries = libraries
    inputs.tech = Technology.build(config, libraries, layers=inputs.design["layers"]
                                   if inputs.design else None)
    return libraries


def build_site_map(inputs):
    inputs.site_map = SiteMap.from_design(inputs.design, halo_um=inputs.config.trunk.halo_um,
                                          max_unbuffered_um=inputs.tech.max_unbuffered_um)
    return inputs.site_map


# ------------------------------------------------------------------
# Leaves and trees
# ------------------------------------------------------------------

def _pin_cap(inputs, master, pin):
    return Pair(*(inputs.libraries[corner].cell(master).input_cap(pin) for corner in CORNERS))


def _partition_leaf(inputs, sink):
    config = inputs.config
    tech = inputs.tech
    table = inputs.tables[sink["master"]]
    partition = config.partition_by_master(sink["master"])
    block = inputs.blocks.get(sink["instance"])
    location = tuple(sink["location"])
    if block is not None:
        offset = inputs.abstracts[sink["master"]]["pins"][partition.clock_pin]
        location = pin_location(block, offset)
        if manhattan(location, sink["location"]) > 1.0:
            inputs.warnings.append(f"{sink['pin']}: abstract pin at {location}, database at "
                                   f"{tuple(sink['location'])}")
    # The tables hold derated arrivals and the trunk model does not, so the
    # latency is taken back to underated time before it is balanced.
    derate = _late_derate(inputs)
    delay = _pair(lambda corner: table.latency(corner, tech.nominal_slew[corner]) / derate[corner])
    slope = _pair(lambda corner: (table.latency(corner, tech.nominal_slew[corner] + 5.0)
                                  - table.latency(corner, tech.nominal_slew[corner] - 5.0))
                  / 10.0 / derate[corner])
    cap = Pair(table.pin_cap("slow"), table.pin_cap("fast"))
    return Leaf(sink["pin"], sink["instance"], sink["master"], "partition", location,
                sink["net"], delay, cap, slope=slope)


def _late_derate(inputs):
    corners = {corner.name: corner for corner in inputs.config.corners}
    return _pair(lambda name: 1.0 + corners[name].derate)


def _pin_slope(inputs, master, load, pin):
    tech = inputs.tech

    def slope(corner):
        cell = inputs.libraries[corner].cell(master)
        nominal = tech.nominal_slew[corner]
        return (cell.delay(nominal + 5.0, load[corner], pin)
                - cell.delay(nominal - 5.0, load[corner], pin)) / 10.0
    return _pair(slope)


def _register_leaf(inputs, sink):
    pin = sink["pin"].rsplit("/", 1)[1]
    return Leaf(sink["pin"], sink["instance"], sink["master"], "register",
                tuple(sink["location"]), sink["net"], Pair(0.0, 0.0),
                _pin_cap(inputs, sink["master"], pin))


def _drive_delay(tech, tree, location, cell=None, pin=None):
    branch = merging.drive(tree.subtree, location, tech)
    if cell is not None:
        # the mux, not a buffer, drives the first wire of the branch
        slew = _pair(lambda corner: cell[corner].slew(tech.nominal_slew[corner],
                                                      branch.load[corner], pin))
        branch = merging.drive(tree.subtree, location, tech, first_slew=slew)
    return branch, branch.delay + tree.subtree.delay


def build_trees(inputs):
    config = inputs.config
    tech = inputs.tech
    bound = config.balance.bound_ps
    design = inputs.design
    merges = {item["instance"]: item for item in design["merges"]}
    sources = []
    main = []
    behind = {}
    mux_records = []

    # subtrees behind each merge mux
    mux_nets = {}
    for mux in config.clocks.merges:
        mux_nets[merges[mux.instance]["output_net"]] = mux
    for sink in inputs.sinks:
        if sink["net"] in mux_nets:
            behind.setdefault(sink["net"], []).append(sink)
    mux_delays = {}
    represents = {}
    for net, mux in sorted(mux_nets.items(), key=lambda item: item[1].instance):
        sinks = behind.get(net, [])
        if not sinks:
            raise InputError(config.design.database, mux.instance, "merge mux drives no clock sink")
        leaves = [_leaf(inputs, sink) for sink in sorted(sinks, key=lambda s: s["pin"])]
        tree = build_tree(leaves, tech, bound, inputs.site_map)
        location = tuple(merges[mux.instance]["location"])
        master = inputs.blocks[mux.instance]["master"] if mux.instance in inputs.blocks else \
            _sink_master(inputs, mux.instance)
        cell = {corner: inputs.libraries[corner].cell(master) for corner in CORNERS}
        branch, downstream = _drive_delay(tech, tree, location, cell, next(iter(mux.inputs.values())))
        mux_delays[mux.instance] = (master, branch.load, downstream)
        sources.append(embedding.Source(net, f"{mux.instance}/{mux.output}", location, tree, mux))
        mux_records.append({"instance": mux.instance, "net": net, "leaves": leaves})
        represents[mux.instance] = [leaf.instance for leaf in leaves if leaf.kind == "partition"]

    # root net sinks, with the divider and mux legs as internal nodes
    dividers = {f"{item.instance}/{item.clock_pin}": item for item in config.clocks.dividers}
    for sink in sorted(inputs.sinks, key=lambda s: s["pin"]):
        if sink["net"] != config.clocks.root_net:
            continue
        if sink["kind"] in ("partition", "register") and sink["pin"] not in dividers:
            main.append(_leaf(inputs, sink))
            continue
        if sink["pin"] in dividers:
            divider = dividers[sink["pin"]]
            mux = next((item for item in config.clocks.merges
                        if divider.mode in item.inputs), None)
            if mux is None:
                raise InputError(config.path, "clocks.divider", f"no merge mux takes mode {divider.mode}")
            master, load, downstream = mux_delays[mux.instance]
            represents[sink["pin"]] = represents[mux.instance]
            pin = mux.inputs[divider.mode]
            mux_location = tuple(merges[mux.instance]["location"])
            if divider.instance in inputs.divider_delays:
                # timed on the placed database, with every gate between the
                # register and the mux
                measured = inputs.divider_delays[divider.instance]
                clock = _pair(lambda corner: measured[corner])
                wire = Pair(0.0, 0.0)
            else:
                clock = _pair(lambda corner: inputs.libraries[corner].cell(sink["master"]).delay(
                    tech.nominal_slew[corner], 2.0, divider.clock_pin))
                wire = elmore_ps(tech.r_ohm_per_um * 2.0, tech.c_ff_per_um,
                                 manhattan(sink["location"], mux_location), 1.0)
            through = _pair(lambda corner: inputs.libraries[corner].cell(master).delay(
                tech.nominal_slew[corner], load[corner], pin))
            delay = clock + wire + through + downstream
            main.append(Leaf(sink["pin"], sink["instance"], sink["master"], "divider",
                             tuple(sink["location"]), sink["net"], delay,
                             _pin_cap(inputs, sink["master"], divider.clock_pin), divider.mode,
                             slope=_pin_slope(inputs, sink["master"], Pair(2.0, 2.0),
                                              divider.clock_pin)))
            continue
        mux = next((item for item in config.clocks.merges if item.instance == sink["instance"]), None)
        if mux is None:
            raise InputError(config.design.database, sink["pin"], "clock sink of an unknown kind")
        mode = next((name for name, pin in mux.inputs.items()
                     if f"{mux.instance}/{pin}" == sink["pin"]), None)
        if mode is None:
            raise InputError(config.path, f"clocks.merge[{mux.instance}]",
                             f"pin {sink['pin']} on the root net is not a configured input")
        master, load, downstream = mux_delays[mux.instance]
        represents[sink["pin"]] = represents[mux.instance]
        pin = mux.inputs[mode]
        through = _pair(lambda corner: inputs.libraries[corner].cell(master).delay(
            tech.nominal_slew[corner], load[corner], pin))
        main.append(Leaf(sink["pin"], sink["instance"], master, "merge",
                         tuple(sink["location"]), sink["net"], through + downstream,
                         _pin_cap(inputs, master, pin), mode,
                         slope=_pin_slope(inputs, master, load, pin)))
    if not main:
        raise InputError(config.design.database, config.clocks.root_net, "root net has no clock sink")
    weights = pair_weights(main, represents, inputs.pair_slacks,
                           config.balance.period_ps)
    tree = build_tree(main, tech, bound, inputs.site_map, pair_weights=weights)
    inputs.leaves = list(main) + [leaf for record in mux_records for leaf in record["leaves"]]
    root = design["root"]
    sources.insert(0, embedding.Source(root["net"], root["driver"], tuple(root["location"]), tree))
    return sources, main, mux_records


# A pair of partitions is critical for the trunk when its setup slack
# before the trunk lies below this fraction of the period: derate on both
# ends of an unshared clock path of half the period takes a tenth of it at
# a 10% derate sum. A pair with more slack keeps a small weight, so that
# sharing still breaks ties, and a pair with no path weighs nothing.
CRITICAL_FRACTION = 0.1
FLOOR_FRACTION = 0.05


def pair_weights(leaves, represents, slacks, period_ps):
    """Setup weight of each pair of leaves, {(i, j): ps}, from the worst
    slack of the paths between the partitions they stand for."""
    margin = CRITICAL_FRACTION * period_ps
    floor = FLOOR_FRACTION * period_ps

    def plain(name):
        return name.replace("\\", "")

    worst = {}
    for (launch, capture), slack in slacks.items():
        key = (plain(launch), plain(capture))
        if key[0] != key[1]:
            worst[key] = min(slack, worst.get(key, float("inf")))
    stands_for = []
    for leaf in leaves:
        if leaf.kind == "partition":
            stands_for.append([plain(leaf.instance)])
        else:
            stands_for.append([plain(name) for name in represents.get(leaf.pin, [])])
    weights = {}
    for i in range(len(leaves)):
        for j in range(i + 1, len(leaves)):
            total = 0.0
            for a in stands_for[i]:
                for b in stands_for[j]:
                    for key in ((a, b), (b, a)):
                        if key in worst:
                            total += max(margin - worst[key], floor)
            if total > 0.0:
                weights[(i, j)] = total
    return weights


def _pair(function):
    return Pair(function("slow"), function("fast"))


def _sink_master(inputs, instance):
    for sink in inputs.sinks:
        if sink["instance"] == instance:
            return sink["master"]
    raise InputError(inputs.config.design.database, instance, "master is unknown")


def _leaf(inputs, sink):
    if sink["kind"] == "partition":
        return _partition_leaf(inputs, sink)
    if sink["kind"] == "register":
        return _register_leaf(inputs, sink)
    raise InputError(inputs.config.design.database, sink["pin"],
                     f"a {sink['kind']} sink behind a merge mux is not supported")


def describe(inputs, embedder, main, mux_records):
    """Trunk state for refine and report, with each mode's route to leaves behind a mux."""
    config = inputs.config
    leaves = list(main)
    for record in mux_records:
        leaves += record["leaves"]
    trunk = embedder.description(leaves)
    moves = {move["pin"]: move["to_net"] for move in embedder.moves}
    records = {record["pin"]: record for record in trunk["leaves"]}
    for record in trunk["leaves"]:
        record["trunk_net"] = moves.get(record["pin"], record["net"])
    trunk["muxes"] = []
    for mux in config.clocks.merges:
        net = next((item["net"] for item in mux_records if item["instance"] == mux.instance), None)
        entry = {"instance": mux.instance, "net": net, "inputs": {}}
        for mode, pin in mux.inputs.items():
            full = f"{mux.instance}/{pin}"
            if full in records:
                entry["inputs"][mode] = {"pin": full, "through": []}
                continue
            divider = next((item for item in config.clocks.dividers if item.mode == mode), None)
            if divider is not None:
                entry["inputs"][mode] = {"pin": f"{divider.instance}/{divider.clock_pin}",
                                         "through": []}
        trunk["muxes"].append(entry)
        for record in mux_records:
            if record["instance"] != mux.instance:
                continue
            for leaf in record["leaves"]:
                records[leaf.pin]["source"] = net
    for record in trunk["leaves"]:
        record["clocks"] = _leaf_clocks(inputs, record)
    trunk["root_net"] = config.clocks.root_net
    trunk["wire_um"] = round(sum(_net_length(net) for net in embedder.nets), 1)
    trunk["nets"] = [{"name": net["name"], "path": net["path"]} for net in embedder.nets]
    trunk["warnings"] = inputs.warnings + embedder.warnings
    return trunk


def _net_length(net):
    points = net["path"]
    return sum(manhattan(points[0], point) for point in points[1:])


def _leaf_clocks(inputs, record):
    clocks = {}
    for mode in inputs.config.modes:
        names = inputs.clock_names.get(mode.name, {})
        clock = names.get("root", "")
        if record.get("source"):
            divided = [item for item in inputs.config.clocks.dividers if item.mode == mode.name]
            generated = names.get("generated", [])
            if divided and generated:
                clock = generated[0][0]
                for name, line in generated:
                    if divided[0].instance in line:
                        clock = name
        clocks[mode.name] = clock
    return clocks


# ------------------------------------------------------------------
# Predicted arrivals
# ------------------------------------------------------------------

def predict(inputs, embedder, mux_records):
    """Pin arrival and slew per trunk pin as the delay model sees the embedded plan.

    Arrivals count from the root driver's output with the late derate, as
    the timing sessions do. The root driver's own output slew is taken as
    the nominal slew. Leaves behind a merge mux are predicted through its
    test input only, since the divided path holds cells the model does not
    walk.
    """
    tech = inputs.tech
    derate = _late_derate(inputs)
    elements = embedder.elements
    by_input = {element["input"]: name for name, element in elements.items()}
    nets = {net["name"]: net for net in embedder.nets}
    leaves = {}
    for leaf in inputs.leaves:
        leaves[leaf.pin] = leaf
    result = {}

    def pin_cap(pin, corner):
        if pin in by_input:
            return tech.cell(corner, elements[by_input[pin]]["master"]).input_cap()
        leaf = leaves.get(pin)
        if leaf is not None:
            return leaf.cap[corner]
        return 1.0

    def location(pin):
        if pin in by_input:
            return elements[by_input[pin]]["location"]
        leaf = leaves.get(pin)
        return leaf.location if leaf is not None else None

    def walk(net, start, in_slew, master, pin_name=None):
        origin = net["path"][0]
        lengths = {}
        for pin in net["loads"]:
            point = location(pin)
            lengths[pin] = manhattan(origin, point) if point is not None else 0.0
        arrivals, slews = {}, {}
        for corner in CORNERS:
            total = tech.c_ff_per_um * sum(lengths.values()) + sum(pin_cap(pin, corner) for pin in lengths)
            if master is None:
                delay, out = 0.0, tech.nominal_slew[corner]
            else:
                cell = master[corner] if isinstance(master, dict) else tech.cell(corner, master)
                delay = cell.delay(in_slew[corner], total, pin_name)
                out = cell.slew(in_slew[corner], total, pin_name)
            for pin, length in lengths.items():
                wire = tech.wire_delay(length, pin_cap(pin, corner))
                arrivals.setdefault(pin, {})[corner] = start[corner] + (delay + wire) * derate[corner]
                slews.setdefault(pin, {})[corner] = math.sqrt(out * out + (LN9 * wire) ** 2)
        for pin in lengths:
            arrival = Pair(arrivals[pin]["slow"], arrivals[pin]["fast"])
            slew = Pair(slews[pin]["slow"], slews[pin]["fast"])
            result[pin] = (arrival, slew)
            if pin in by_input:
                element = elements[by_input[pin]]
                following = nets.get(element["net_out"])
                if following is not None:
                    walk(following, arrival, slew, element["master"])

    root = inputs.config.clocks.root_net
    walk(nets[root], Pair(0.0, 0.0), tech.nominal_slew, None)
    for record in mux_records:
        mux = next(item for item in inputs.config.clocks.merges if item.instance == record["instance"])
        for mode, pin in mux.inputs.items():
            full = f"{mux.instance}/{pin}"
            if full not in result:
                continue
            master = _sink_master(inputs, mux.instance)
            cell = {corner: inputs.libraries[corner].cell(master) for corner in CORNERS}
            before = dict(result)
            walk(nets[record["net"]], result[full][0], result[full][1], cell, pin)
            for key, value in list(result.items()):
                if key not in before:
                    result[key] = value
    return result


def print_prediction(prediction, timings, leaves):
    """Predicted against timed pin arrivals of every leaf, one line each."""
    lines = []
    for leaf in leaves:
        if leaf.pin not in prediction:
            continue
        arrival, slew = prediction[leaf.pin]
        for corner in CORNERS:
            for (mode, name), timing in sorted(timings.items()):
                if name != corner or leaf.pin not in timing["pins"]:
                    continue
                if leaf.mode and leaf.mode != mode:
                    continue
                timed, timed_slew, _ = timing["pins"][leaf.pin]
                lines.append(f"{leaf.pin:22s} {mode:5s} {corner:5s} predicted {arrival[corner]:7.1f} ps "
                             f"slew {slew[corner]:6.1f}, timed {timed:7.1f} ps slew {timed_slew:6.1f}, "
                             f"gap {timed - arrival[corner]:+6.1f} ps")
    return lines


# ------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------

def check_sdc(openroad, config, folder):
    checked = openroad.check_sdc(config, config.design.database, folder)
    for path, message in checked:
        raise InputError(path, "sdc", f"cannot be read by the timer ({message})")
    check_merge_inputs(config, checked.selections)


def check_merge_inputs(config, selections):
    """Every merge mux must pass, in each mode, the input configured for it.

    selections holds, per mode name, the state of each configured input pin
    of each mux as the mode's constraints leave it: {mode: {instance: {pin:
    state}}}, state being selected, disabled, no_arc or missing.
    """
    for mode in config.modes:
        for mux in config.clocks.merges:
            states = selections.get(mode.name, {}).get(mux.instance)
            if states is None or set(states) != set(mux.inputs.values()):
                raise InputError(config.path, f"clocks.merge[{mux.instance}]",
                                 f"the inputs of mode {mode.name} were not read by the timer")
            pin = mux.inputs[mode.name]
            where = f"clocks.merge[{mux.instance}].inputs.{mode.name}"
            if states[pin] == "missing":
                raise InputError(config.path, where, f"{mux.instance} has no pin {pin}")
            if states[pin] == "no_arc":
                raise InputError(config.path, where,
                                 f"pin {pin} has no timing arc to the mux output {mux.output}")
            chosen = sorted(name for name, state in states.items() if state == "selected")
            if pin not in chosen:
                found = " and ".join(chosen) if chosen else "no configured input"
                raise InputError(config.path, where,
                                 f"pin {pin} is not selected in mode {mode.name}, whose "
                                 f"constraints select {found} of {mux.instance}")
            others = [name for name in chosen if name != pin]
            if others:
                owner = next(name for name, value in mux.inputs.items() if value == others[0])
                raise InputError(config.path, where,
                                 f"mode {mode.name} selects pin {others[0]} of mode {owner} "
                                 f"as well as {pin}; its constraints must select one input")


def command_check(args):
    config = configuration.load(args.config, database=args.database)
    inputs = read_views(config)
    openroad = _openroad()
    # The scratch folder is kept after a failed session, for its logs
    folder = Path(tempfile.mkdtemp(prefix="cuamba-check-"))
    try:
        design_json = folder / "design.json"
        try:
            openroad.dump_design(config, config.design.database, design_json)
        except _session_error(openroad) as error:
            # The scratch folder goes with its log, so the log's lines are given alone
            tail = getattr(error, "tail", "")
            raise InputError(config.design.database, "database",
                             f"cannot be read ({getattr(error, 'message', error)})"
                             + (f"\n{tail}" if tail else "")) from None
        read_design(inputs, design_json)
        check_sdc(openroad, config, folder / "sdc")
    except BaseException as error:
        if _is_session_error(error):
            error.moved(folder, folder)
        else:
            shutil.rmtree(folder, ignore_errors=True)
        raise
    shutil.rmtree(folder, ignore_errors=True)
    read_libraries(inputs)
    build_site_map(inputs)
    print(f"cuamba-cts check: {config.path}: {len(inputs.sinks)} clock sinks, "
          f"{len(config.partitions)} partition masters, inputs accepted")
    return 0


def _workspace(output):
    output = Path(output)
    output.parent.mkdir(parents=True, exist_ok=True)
    return Path(tempfile.mkdtemp(prefix=f".{output.name}.", dir=output.parent))


def _publish(work, output):
    output = Path(output)
    old = None
    if output.exists():
        old = output.parent / f".{output.name}.old"
        if old.exists():
            shutil.rmtree(old)
        output.rename(old)
    work.rename(output)
    if old is not None:
        shutil.rmtree(old)


def _discard(work, error):
    """Drop a failed run's folder, but keep it after an OpenROAD failure for its logs."""
    if _is_session_error(error):
        kept = work.parent / f"{work.name[1:].rsplit('.', 1)[0]}.failed"
        shutil.rmtree(kept, ignore_errors=True)
        work = work.resolve()
        work.rename(kept)
        error.moved(work, kept)
        return
    shutil.rmtree(work, ignore_errors=True)


def _write_json(path, data):
    Path(path).write_text(json.dumps(data, indent=1) + "\n")


def command_build(args):
    config = configuration.load(args.config, database=args.database, output=args.output)
    inputs = read_views(config)
    openroad = _openroad()
    work = _workspace(config.design.output)
    try:
        design_json = work / "design.json"
        openroad.dump_design(config, config.design.database, design_json)
        read_design(inputs, design_json)
        check_sdc(openroad, config, work / "sdc")
        read_libraries(inputs)
        build_site_map(inputs)
        inputs.divider_delays = openroad.divider_delays(config, config.design.database, work / "divider")
        inputs.pair_slacks = openroad.pair_slacks(config, config.design.database, work / "pairs")

        sources, main, mux_records = build_trees(inputs)
        embedder = embedding.embed(sources, inputs.tech, inputs.site_map, config.trunk.grid_um,
                                   inputs.design_file)
        plan_json = work / "plan.json"
        _write_json(plan_json, embedder.plan())
        trunk = describe(inputs, embedder, main, mux_records)
        prediction = predict(inputs, embedder, mux_records)

        result = openroad.realize(config, config.design.database, plan_json, work)
        _check_rule(inputs, result)
        database = rounds.database_after(result, work, "trunk.odb")
        analysis, timings, database = rounds.refine_rounds(inputs, trunk, openroad, work, database,
                                                           "place")
        _check_routes(openroad, config, database, work / "routes" / "trunk.json")
        _write_json(work / "trunk.json", trunk)
        first = refining.collect_timing(None, work / "timing" / "place_0", config.mode_names,
                                        config.corner_names)
        lines = print_prediction(prediction, first, inputs.leaves)
        (work / "prediction.txt").write_text("\n".join(lines) + "\n")
        for line in lines:
            print(f"cuamba-cts build: {line}")

        document = reporting.build(analysis, trunk, inputs.tech, "place",
                                   config.balance.period_ps, config.mode_names, config.corner_names)
        bars = rounds.missed_bars(analysis, timings)
        reporting.write(work, document, bars)
        if database != work / "trunk.odb" and database.exists():
            shutil.copyfile(database, work / "trunk.odb")
        for name in ("changes.tcl", "trunk.def", "trunk.odb"):
            if not (work / name).exists():
                raise CuambaError(f"{work / name}: output: the realization session did not write it")
    except BaseException as error:
        _discard(work, error)
        raise
    _publish(work, config.design.output)
    for line in bars:
        print(f"cuamba-cts build: bar missed: {line}", file=sys.stderr)
    print(f"cuamba-cts build: {config.design.output}: skew "
          + ", ".join(f"{mode}/{corner} {skew:.1f} ps" for (mode, corner), skew in sorted(analysis.skews.items()))
          + f", bound {analysis.bound:.1f} ps")
    return 1 if bars else 0


def _check_rule(inputs, result):
    """The realized trunk rule must have the widths that the delay model used."""
    rule = result.get("rule", {}) if isinstance(result, dict) else {}
    for layer, width in inputs.tech.rule_widths.items():
        realized = rule.get(layer, {}).get("width_um")
        if realized is None or abs(realized - width) > 1e-4:
            raise CuambaError(f"{result.get('log', 'realize')}: {layer}: trunk rule width {realized} um "
                              f"differs from the {width:g} um of the delay model")


def _check_routes(openroad, config, database, out_json, given=False):
    """Every trunk net's wire must join all of its pins.

    A given database that fails is bad input, one that a session of the
    tool wrote is a failed session."""
    found = routes.check(openroad.trunk_routes(config, database, out_json))
    if not found:
        return
    name, problems = next(iter(found.items()))
    more = f" (and {len(found) - 1} more nets)" if len(found) > 1 else ""
    if given:
        raise InputError(database, f"trunk net {name}", "; ".join(problems) + more)
    raise openroad.SessionError(f"{database}: trunk net {name}: " + "; ".join(problems) + more)


def command_refine(args):
    config = configuration.load(args.config, output=args.output)
    inputs = read_views(config)
    openroad = _openroad()
    output = Path(config.design.output)
    state = output / "trunk.json"
    if not state.exists():
        raise InputError(state, "trunk", "no build output to refine")
    trunk = json.loads(state.read_text())
    # A second refine would start from the refined trunk description on the
    # flow's unrefined database, and append a second final stage.
    changes = output / "changes.tcl"
    stages = eco_checks.stages(changes) if changes.exists() else []
    if "eco_final" in stages:
        raise InputError(changes, "stage eco_final",
                         "the eco output was refined already; run the eco again to refine anew")
    stage = "eco_final" if stages and stages[-1] == "eco" else "final"
    if stage == "final" and "final" in stages:
        raise InputError(changes, "stage final", "the build output was refined already; build again to refine anew")
    database = Path(args.database)
    if not database.exists():
        raise InputError(database, "database", "does not exist")
    if not args.spef:
        raise InputError(args.config, "refine", "--spef is required, since the routed database is timed from its parasitics")
    if not Path(args.spef).exists():
        raise InputError(args.spef, "spef", "does not exist")
    work = _workspace(output)
    try:
        for item in output.iterdir():
            if item.is_dir():
                shutil.copytree(item, work / item.name)
            elif item.is_file():
                shutil.copyfile(item, work / item.name)
        _check_routes(openroad, config, database, work / "routes" / "given.json", given=True)
        design_json = work / "design_final.json"
        openroad.dump_design(config, database, design_json, probe=False)
        inputs.design = json.loads(design_json.read_text())
        if stage == "eco_final":
            eco_checks.trunk_matches(output / "trunk.def", inputs.design, database)
        # The trunk rule's parasitics come from the build's probe, because
        # extraction on a routed database covers every net
        built = json.loads((work / "design.json").read_text())
        inputs.design["layers"] = built["layers"]
        inputs.design_file = str(design_json)
        for block in inputs.design.get("blocks", []):
            inputs.blocks[block["name"]] = block
        read_libraries(inputs)
        build_site_map(inputs)
        state = rounds.RoundState(None, None, database, args.spef)
        analysis, timings, final = rounds.refine_rounds(inputs, trunk, openroad, work, database,
                                                        stage, spef=args.spef, state=state)
        if Path(final) != database:
            _check_routes(openroad, config, final, work / "routes" / f"{stage}.json")
        _write_json(work / "trunk.json", trunk)
        document = reporting.build(analysis, trunk, inputs.tech, stage,
                                   config.balance.period_ps, config.mode_names, config.corner_names)
        if stage == "eco_final":
            previous = json.loads((output / "report.json").read_text()).get("edits", {})
            rebuild = (output / previous.get("rebuild", "")).resolve()
            trunk_before = json.loads((work / "eco" / "trunk_before.json").read_text())
            document["edits"] = edit_counts(work, rebuild, trunk_before, inputs.tech, output)
            document["flow_edits"] = flow_edits(openroad, config, work / "eco.odb", database,
                                                work / "flow_edits")
        document["written"] = {"database": f"{stage}.odb", "digest": state.written,
                               "spef": f"{stage}.spef",
                               "spef_sha256": eco_checks.sha256(work / f"{stage}.spef")}
        bars = rounds.missed_bars(analysis, timings)
        # The text report keeps the place rows above the final ones, while the
        # JSON copy holds the final stage, which is the one judged.
        earlier = (work / "report.txt").read_text() if (work / "report.txt").exists() else ""
        reporting.write(work, document, bars)
        if stage == "eco_final":
            lines = edit_count_lines(document["edits"]) + flow_edit_lines(document["flow_edits"])
            with open(work / "report.txt", "a") as stream:
                stream.write("\n".join(lines) + "\n")
        if earlier:
            (work / "report.txt").write_text(earlier + "\n" + (work / "report.txt").read_text())
        for name in (f"{stage}.odb", f"{stage}.spef", "changes.tcl"):
            if not (work / name).exists():
                raise CuambaError(f"{work / name}: output: the edit session did not write it")
    except BaseException as error:
        _discard(work, error)
        raise
    _publish(work, output)
    for line in bars:
        print(f"cuamba-cts refine: bar missed: {line}", file=sys.stderr)
    return 1 if bars else 0


def command_replay(args):
    config = configuration.load(args.config)
    openroad = _openroad()
    for path, name in ((args.changes, "changes"), (args.database, "database")):
        if not Path(path).exists():
            raise InputError(path, name, "does not exist")
    out_db = Path(args.output)
    if out_db.resolve() == Path(args.database).resolve():
        raise InputError(out_db, "output", "must not be the input database")
    try:
        openroad.replay(config, args.changes, args.stage, args.database, out_db)
    except openroad.SessionError as error:
        if "which stage" in str(error):
            raise InputError(args.database, f"stage {args.stage}",
                             "netlist, placement and routing digest differs from the one the stage expects") from None
        raise
    if args.compare:
        snapshots = out_db.parent / f"compare_{args.stage}"
        differences = openroad.compare(config, out_db, args.compare, out_dir=snapshots)
        for line in differences[:REPLAY_LINES]:
            print(f"cuamba-cts replay: difference: {line}")
        if len(differences) > REPLAY_LINES:
            print(f"cuamba-cts replay: {len(differences) - REPLAY_LINES} more differences, "
                  f"in the snapshots under {snapshots}")
        counts = differences.counts
        print(f"cuamba-cts replay: stage {args.stage} against {args.compare}: "
              f"{counts['instances']} instances, {counts['nets']} connected nets "
              f"({counts['connections']} terminals), {counts['trunk_nets']} trunk nets with "
              f"{counts['segments']} wire segments, {counts['vias']} vias and "
              f"{counts['patches']} patches compared, {len(differences)} differences")
        if differences:
            return 1
    return 0


def eco_inputs(args, openroad, scratch):
    """Reads and checks every input of eco in a scratch folder, before anything is written."""
    eco_checks.options(args)
    config = configuration.load(args.config, database=args.database, output=args.output)
    previous = eco_checks.refined_output(args.previous, "--previous")
    rebuild = eco_checks.refined_output(args.rebuild, "--rebuild", needs_plan=True)
    trunk = eco_checks.read_json(previous / "trunk.json", "--previous")
    report = eco_checks.read_json(previous / "report.json", "--previous", reporting.REPORT_FORMAT)
    written = eco_checks.written(previous / "report.json", report, "--previous")
    eco_checks.spef_matches(args.spef, written)
    eco_checks.report_rows(previous / "report.json", report, trunk, config.mode_names,
                           config.corner_names)
    inputs = read_views(config)
    eco_checks.trunk_cells_in_liberty(config)

    database = Path(args.database)
    design_json = scratch / "design.json"
    openroad.dump_design(config, database, design_json, probe=False)
    design = json.loads(design_json.read_text())
    eco_checks.database_matches(database, design, written)
    eco_checks.trunk_matches(previous / "trunk.def", design, database)
    _check_routes(openroad, config, database, scratch / "routes" / "given.json", given=True)
    eco_checks.abstracts(config, design, database)
    masters = eco_checks.masters_present(config, design, database)

    # The trunk rule's parasitics come from the build's probe, as in refine
    inputs.design = design
    built = eco_checks.read_json(previous / "design.json", "--previous")
    inputs.design["layers"] = built["layers"]
    inputs.design_file = str(design_json)
    for block in design.get("blocks", []):
        inputs.blocks[block["name"]] = block
    root_master = design.get("root", {}).get("master")
    extra = masters + ([root_master] if root_master else [])
    extra += [leaf["master"] for leaf in trunk["leaves"] if leaf["kind"] != "partition"]
    read_libraries(inputs, extra=extra)
    build_site_map(inputs)
    return config, inputs, previous, rebuild, trunk, report


def required_document(shifts):
    """The required changes of every shift tried and the shift kept, as eco/required.json."""
    tried = []
    for entry in shifts["tried"]:
        change = entry["required"]
        tried.append({"shift_ps": {corner: round(value, 3) for corner, value in entry["shift"].items()},
                      "changed": eco_module.changed_leaves(change),
                      "required": [{"pin": pin, "mode": mode, "corner": corner, "ps": round(value, 3)}
                                   for (pin, mode, corner), value in sorted(change.items())]})
    kept = next(index for index, entry in enumerate(shifts["tried"])
                if entry["shift"] == shifts["kept"])
    return {"format": "cuamba-eco-required/1", "tolerance_ps": eco_module.ECO_TOLERANCE_PS,
            "shifts": tried, "kept": kept, "changed": tried[kept]["changed"]}


def _name_counters(changes):
    """Highest number of each cuamba_ name kind that a change list has used."""
    counters = {"buf": 0, "dly": 0, "net": 0}
    for kind, number in re.findall(r"cuamba_(buf|dly|net)_(\d+)", Path(changes).read_text()):
        counters[kind] = max(counters[kind], int(number))
    return counters


def _planner_settings(inputs, trunk, changes):
    """What the eco planner needs from the database and the configuration."""
    config = inputs.config
    design = inputs.design
    root = design.get("root", {})
    settings = {"max_fanout": config.trunk.max_fanout,
                "derate": {corner.name: 1.0 + corner.derate for corner in config.corners},
                "counters": _name_counters(changes)}
    if root.get("master"):
        settings["root_cells"] = {corner: inputs.libraries[corner].cell(root["master"])
                                  for corner in CORNERS}
        settings["root_location"] = tuple(root["location"])
    caps = {}
    for leaf in trunk["leaves"]:
        if leaf["kind"] == "partition" or "/" not in leaf["pin"]:
            continue
        pin = leaf["pin"].rsplit("/", 1)[1]
        try:
            caps[leaf["pin"]] = {corner: inputs.libraries[corner].cell(leaf["master"]).input_cap(pin)
                                 for corner in CORNERS}
        except (KeyError, InputError):
            continue
    settings["pin_caps"] = caps
    return settings


def _edit_documents(folder, stages):
    documents = []
    edits = Path(folder) / "edits"
    if not edits.is_dir():
        return documents
    for path in sorted(edits.glob("*.json"), key=lambda item: _round_order(item.stem)):
        data = json.loads(path.read_text())
        if data.get("stage") in stages:
            documents.append(data)
    return documents


def _round_order(stem):
    stage, _, number = stem.rpartition("_")
    return (stage, int(number) if number.isdigit() else 0)


def flow_edits(openroad, config, eco_database, database, folder):
    """Cells other than trunk cells and fill that the flow inserted, removed,
    resized or moved between the eco and its last round."""
    folder.mkdir(parents=True, exist_ok=True)
    before = openroad.snapshot(config, eco_database, folder / "eco.json")
    after = openroad.snapshot(config, database, folder / "given.json")
    spacers = set(before.get("spacers", [])) | set(after.get("spacers", []))

    def cells(snapshot):
        return {name: master for name, master in snapshot["instances"].items()
                if not name.startswith("cuamba_") and master not in spacers}

    old, new = cells(before), cells(after)
    moved = sum(1 for name in old.keys() & new.keys() if old[name] == new[name]
                and before["placement"][name] != after["placement"][name])
    return {"inserted": [{"instance": name, "master": new[name]} for name in sorted(new.keys() - old.keys())],
            "removed": [{"instance": name, "master": old[name]} for name in sorted(old.keys() - new.keys())],
            "resized": [{"instance": name, "from": old[name], "to": new[name]}
                        for name in sorted(old.keys() & new.keys()) if old[name] != new[name]],
            "moved": moved}


def flow_edit_lines(edits):
    lines = ["", f"flow's data-path edits between the eco and its last round: "
             f"{len(edits['inserted'])} inserted, {len(edits['removed'])} removed, "
             f"{len(edits['resized'])} resized, {edits['moved']} moved"]
    for item in edits["inserted"]:
        lines.append(f"inserted  {item['instance']}  {item['master']}")
    for item in edits["removed"]:
        lines.append(f"removed   {item['instance']}  {item['master']}")
    for item in edits["resized"]:
        lines.append(f"resized   {item['instance']}  {item['from']} -> {item['to']}")
    return lines


def edit_counts(work, rebuild, trunk_before, tech, output=None):
    """Trunk edits by kind of the eco, its last round and the full rebuild."""
    buffers = set(tech.buffer_names)
    masters = {name: element["master"] for name, element in trunk_before["elements"].items()}
    eco_documents = _edit_documents(work, ("eco",))
    final_documents = _edit_documents(work, ("eco_final",))
    eco_counts = eco_module.count_edits(eco_documents, buffers=buffers, masters=masters)
    final_counts = None
    if final_documents:
        after = dict(masters)
        for document in eco_documents:
            for edit in document["edits"]:
                if edit["op"] == "insert":
                    after[edit["name"]] = edit["master"]
                elif edit["op"] == "resize":
                    after[edit["instance"]] = edit["master"]
        final_counts = eco_module.count_edits(final_documents, buffers=buffers, masters=after)
    plan = json.loads((Path(rebuild) / "plan.json").read_text())
    rebuild_counts = eco_module.count_edits(_edit_documents(rebuild, ("place", "final")), plan=plan,
                                            buffers=buffers)
    kinds = {}
    for kind in eco_module.EDIT_KINDS:
        kinds[kind] = {"eco": eco_counts[kind],
                       "eco_final": None if final_counts is None else final_counts[kind],
                       "rebuild": rebuild_counts[kind]}
    # the rebuild is named from the output folder, which the eco's last round reads
    where = os.path.relpath(Path(rebuild).resolve(), Path(output or work).resolve())
    return {"rebuild": where, "kinds": kinds}


def edit_count_lines(edits):
    lines = ["", f"trunk edits, full rebuild in {edits['rebuild']}",
             f"{'kind':20s}  {'eco':>5s}  {'eco_final':>9s}  {'rebuild':>7s}"]
    totals = {"eco": 0, "eco_final": None, "rebuild": 0}
    for kind, counts in edits["kinds"].items():
        final = "-" if counts["eco_final"] is None else str(counts["eco_final"])
        lines.append(f"{kind:20s}  {counts['eco']:5d}  {final:>9s}  {counts['rebuild']:7d}")
        totals["eco"] += counts["eco"]
        totals["rebuild"] += counts["rebuild"]
        if counts["eco_final"] is not None:
            totals["eco_final"] = (totals["eco_final"] or 0) + counts["eco_final"]
    final = "-" if totals["eco_final"] is None else str(totals["eco_final"])
    lines.append(f"{'total':20s}  {totals['eco']:5d}  {final:>9s}  {totals['rebuild']:7d}")
    return lines


def command_eco(args):
    openroad = _openroad()
    scratch = Path(tempfile.mkdtemp(prefix="cuamba-eco-"))
    try:
        config, inputs, previous, rebuild, trunk, report = eco_inputs(args, openroad, scratch)
    except BaseException as error:
        if _is_session_error(error):
            error.moved(scratch, scratch)
        else:
            shutil.rmtree(scratch, ignore_errors=True)
        raise
    output = Path(args.output)
    work = _workspace(output)
    try:
        for item in previous.iterdir():
            if item.is_dir():
                shutil.copytree(item, work / item.name)
            elif item.is_file():
                shutil.copyfile(item, work / item.name)
        shutil.copytree(scratch, work / "eco")
        shutil.rmtree(scratch, ignore_errors=True)
        inputs.design_file = str(work / "eco" / "design.json")
        _write_json(work / "previous.json", report)
        trunk_before = json.loads(json.dumps(trunk))
        _write_json(work / "eco" / "trunk_before.json", trunk_before)

        settings = _planner_settings(inputs, trunk, previous / "changes.tcl")
        analysis, timings, database, shifts, plan_lines = eco_module.eco_rounds(
            inputs, trunk, openroad, work, Path(args.database), Path(args.spef), report, settings)
        _write_json(work / "eco" / "required.json", required_document(shifts))
        (work / "eco" / "plan.txt").write_text("\n".join(plan_lines) + "\n")
        _check_routes(openroad, config, database, work / "routes" / "eco.json")

        trunk["counters"] = _name_counters(work / "changes.tcl")
        _write_json(work / "trunk.json", trunk)
        document = reporting.build(analysis, trunk, inputs.tech, "eco", config.balance.period_ps,
                                   config.mode_names, config.corner_names)
        document["edits"] = edit_counts(work, Path(args.rebuild), trunk_before, inputs.tech, output)
        bars = rounds.missed_bars(analysis, timings)
        reporting.write(work, document, bars)
        with open(work / "report.txt", "a") as stream:
            stream.write("\n".join(edit_count_lines(document["edits"])) + "\n")
        for name in ("eco.odb", "eco.spef", "changes.tcl", "trunk.def"):
            if not (work / name).exists():
                raise CuambaError(f"{work / name}: output: the edit session did not write it")
    except BaseException as error:
        shutil.rmtree(scratch, ignore_errors=True)
        _discard(work, error)
        raise
    _publish(work, output)
    for line in bars:
        print(f"cuamba-cts eco: bar missed: {line}", file=sys.stderr)
    counts = document["edits"]["kinds"]
    print(f"cuamba-cts eco: {output}: skew "
          + ", ".join(f"{mode}/{corner} {skew:.1f} ps" for (mode, corner), skew in sorted(analysis.skews.items()))
          + f", bound {analysis.bound:.1f} ps, {sum(item['eco'] for item in counts.values())} trunk edits "
          f"against {sum(item['rebuild'] for item in counts.values())} of the full rebuild")
    return 1 if bars else 0


# ------------------------------------------------------------------
# Entry point
# ------------------------------------------------------------------

def positive_int(text):
    try:
        value = int(text)
    except ValueError:
        raise argparse.ArgumentTypeError(f"not a whole number: {text!r}") from None
    if value < 1:
        raise argparse.ArgumentTypeError(f"must be 1 or more: {value}")
    return value


def parser():
    top = argparse.ArgumentParser(prog="cuamba-cts",
                                  description="Top-level clock trunk builder")
    top.add_argument("--version", action="version", version=f"cuamba-cts {__version__}")
    commands = top.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="read and check every input")
    check.add_argument("--config", required=True)
    check.add_argument("--database", help="placed top level, in place of design.database")

    build = commands.add_parser("build", help="build the trunk")
    build.add_argument("--config", required=True)
    build.add_argument("--database", help="placed top level, in place of design.database")
    build.add_argument("--output", help="output folder, in place of design.output")
    build.add_argument("--threads", type=positive_int,
                       help="most OpenROAD threads at once (default CUAMBA_THREADS, else 3)")

    refine = commands.add_parser("refine", help="last refine round on the routed database")
    refine.add_argument("--config", required=True)
    refine.add_argument("--output", help="build output folder, in place of design.output")
    refine.add_argument("--database", required=True, help="routed and extracted database")
    refine.add_argument("--spef", help="its parasitics")
    refine.add_argument("--threads", type=positive_int,
                        help="most OpenROAD threads at once (default CUAMBA_THREADS, else 3)")

    replay = commands.add_parser("replay", help="apply one stage of a change list")
    replay.add_argument("--config", required=True)
    replay.add_argument("--changes", required=True)
    replay.add_argument("--stage", default="place")
    replay.add_argument("--database", required=True, help="fresh copy of the database")
    replay.add_argument("--output", required=True, help="database to write")
    replay.add_argument("--compare", help="reference database")

    eco = commands.add_parser("eco", help="rebalance a refined trunk for new partition views")
    eco.add_argument("--config", required=True)
    eco.add_argument("--previous", help="refined build output whose trunk the database holds")
    eco.add_argument("--database", help="that output's routed and extracted top level")
    eco.add_argument("--spef", help="its parasitics")
    eco.add_argument("--rebuild", help="refined output of a full build on the new views")
    eco.add_argument("--output", help="output folder, which must not exist yet")
    return top


def main(argv=None):
    args = parser().parse_args(argv)
    try:
        threads = session_threads(args)
    except argparse.ArgumentTypeError as error:
        print(f"cuamba-cts: CUAMBA_THREADS: {error}", file=sys.stderr)
        return 2
    handlers = {"check": command_check, "build": command_build, "refine": command_refine,
                "replay": command_replay, "eco": command_eco}
    try:
        _openroad().SESSION_THREADS = threads
        return handlers[args.command](args)
    except InputError as error:
        print(f"{error}", file=sys.stderr)
        return 2
    except InfeasibleMerge as error:
        print(f"{args.config}: trunk: {error}", file=sys.stderr)
        return 2
    except CuambaError as error:
        if _is_session_error(error):
            print(f"{args.config}: openroad session: {error}", file=sys.stderr)
            return 3
        print(f"{error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
