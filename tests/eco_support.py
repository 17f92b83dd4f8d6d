# ------------------------------------------------------------------
# eco_support.py  Hand-built trunks and their timing for eco tests
# ------------------------------------------------------------------
import copy
import json
from pathlib import Path

from support import CASES

CORNERS = ["slow", "fast"]
LIBERTY = {corner: CASES / "eco" / f"eco_{corner}.lib" for corner in CORNERS}
ROOT_SLEW_PS = {"slow": 20.0, "fast": 10.0}
BOUND_PS = 15.0
TOLERANCE_PS = 2.0
AIM_PS = {"slow": 400.0, "fast": 200.0}

# Wire of the cases where only cells matter: 10 um of it adds about 0.01 ps
TINY_R_OHM_PER_UM = 0.01
TINY_C_FF_PER_UM = 0.001

EDIT_KINDS = ("delay_cell_added", "delay_cell_removed", "delay_cell_resized", "swapped",
              "detour_lengthened", "detour_shortened", "buffer_added", "buffer_removed",
              "buffer_resized")


# ------------------------------------------------------------------
# Cells, technology and latency tables
# ------------------------------------------------------------------

def technology(buffers, delay_cells, r_ohm_per_um=TINY_R_OHM_PER_UM,
               c_ff_per_um=TINY_C_FF_PER_UM, target_slew_ps=50.0, max_unbuffered_um=None):
    """Technology over the stand-in cells of tests/cases/eco."""
    from cuamba_cts import liberty, model
    buffer_cells = {}
    delay_cells_by_corner = {}
    for corner in CORNERS:
        library = liberty.read([LIBERTY[corner]])
        buffer_cells[corner] = {name: library.cell(name) for name in buffers}
        delay_cells_by_corner[corner] = {name: library.cell(name) for name in delay_cells}
    return model.Technology(buffers=buffer_cells, delay_cells=delay_cells_by_corner,
                            r_ohm_per_um=r_ohm_per_um, c_ff_per_um=c_ff_per_um,
                            target_slew_ps=target_slew_ps, max_unbuffered_um=max_unbuffered_um)


def latency_table(folder, master, latency, pin_cap_ff=1.0):
    """Table of a partition whose latency is latency[corner] at every slew."""
    from cuamba_cts.latency import LatencyTable
    corners = {}
    for corner in CORNERS:
        mean = latency[corner]
        points = [{"slew_ps": slew, "mean_ps": mean, "min_ps": mean - 10.0, "max_ps": mean + 10.0}
                  for slew in (5.0, 60.0, 300.0)]
        corners[corner] = {"pin_cap_ff": pin_cap_ff, "points": points}
    path = Path(folder) / f"{master}.latency.json"
    path.write_text(json.dumps({"format": "cuamba-latency/1", "generated_by": "eco tests",
                                "master": master, "clock_pin": "clk", "sinks": 100,
                                "corners": corners}, indent=1))
    return LatencyTable.load(path)


def flat_tables(folder, pin_caps):
    """Zero-latency tables with the given pin loads {master: fF}, for the stage delays alone."""
    return {master: latency_table(folder, master, {"slow": 0.0, "fast": 0.0}, cap)
            for master, cap in pin_caps.items()}


def balanced_tables(folder, trunk_data, tech, pin_caps, shifts, aims=None):
    """Tables that put every partition leaf's previous arrival on its aim.

    Each partition leaf has a master of its own. Its latency is the aim
    (AIM_PS unless aims names the leaf) less its pin arrival less its
    required change in shifts {pin: (slow, fast)}, so the new arrival lies
    that far from the aim and the previous trunk was balanced.
    """
    aims = aims or {}
    provisional = flat_tables(folder, pin_caps)
    timed = {corner: time_corner(trunk_data, tech, provisional, corner) for corner in CORNERS}
    tables = {}
    for record in trunk_data["leaves"]:
        if record["kind"] != "partition":
            continue
        master = record["master"]
        assert master not in tables, f"{master} has more than one leaf"
        shift = shifts.get(record["pin"], (0.0, 0.0))
        aim = aims.get(record["pin"], (AIM_PS["slow"], AIM_PS["fast"]))
        latency = {corner: aim[index] - timed[corner][record["pin"]][0] - shift[index]
                   for index, corner in enumerate(CORNERS)}
        tables[master] = latency_table(folder, master, latency, pin_caps[master])
    return tables


# ------------------------------------------------------------------
# Trunk description
# ------------------------------------------------------------------

def element(name, master, net_in, net_out, location, detour_um=0.0):
    kind = "delay_cell" if "_dly_" in name else "buffer"
    if detour_um:
        kind = "detour"
    return name, {"master": master, "kind": kind, "net_in": net_in, "net_out": net_out,
                  "input": f"{name}/A", "output": f"{name}/Y", "location": list(location),
                  "detour_um": detour_um, "branch": ""}


def leaf(pin, master, path, trunk_net, location, kind="partition"):
    return {"pin": pin, "instance": pin.rsplit("/", 1)[0], "master": master, "kind": kind,
            "mode": "", "net": "clk_root", "path": list(path), "trunk_net": trunk_net,
            "location": list(location), "clocks": {"func": "clk", "test": "test_clk"}}


def trunk(elements, leaves):
    return {"format": "cuamba-trunk/1", "elements": dict(elements), "leaves": list(leaves),
            "muxes": [], "root_net": "clk_root", "nets": [], "warnings": []}


def manhattan(p, q):
    return abs(p[0] - q[0]) + abs(p[1] - q[1])


def location_of(trunk_data, point):
    owner = point.rsplit("/", 1)[0]
    if owner in trunk_data["elements"]:
        return trunk_data["elements"][owner]["location"]
    return next(record["location"] for record in trunk_data["leaves"] if record["pin"] == point)


def driver_location(trunk_data, point):
    net = pin_net(trunk_data, point)
    return next(item["location"] for item in trunk_data["elements"].values()
                if item["net_out"] == net)


def sibling_case(folder, pin_cap, buffers=("BUF_S",), delay_cells=("DLY_L", "DLY_M")):
    """A delay cell in front of the new partition u_a0, beside u_a1 on one buffer.

    Returns the trunk, the technology and the pin loads {master: fF}, with
    u_a0's pin at pin_cap.
    """
    tech = technology(list(buffers), list(delay_cells))
    caps = {"part_new": pin_cap, "part_a1": 2.0, "part_c0": 2.0}
    elements = [
        element("cuamba_buf_1", "BUF_S", "clk_root", "cuamba_net_1", (10.0, 50.0)),
        element("cuamba_buf_2", "BUF_S", "cuamba_net_1", "cuamba_net_2", (20.0, 50.0)),
        element("cuamba_dly_1", "DLY_L", "cuamba_net_2", "cuamba_net_3", (30.0, 50.0)),
        element("cuamba_buf_3", "BUF_S", "cuamba_net_1", "cuamba_net_4", (20.0, 40.0)),
    ]
    leaves = [
        leaf("u_a0/clk", "part_new", ["cuamba_buf_1", "cuamba_buf_2", "cuamba_dly_1"],
             "cuamba_net_3", (40.0, 50.0)),
        leaf("u_a1/clk", "part_a1", ["cuamba_buf_1", "cuamba_buf_2"], "cuamba_net_2", (30.0, 60.0)),
        leaf("u_c0/clk", "part_c0", ["cuamba_buf_1", "cuamba_buf_3"], "cuamba_net_4", (30.0, 40.0)),
    ]
    return trunk(elements, leaves), tech, caps


# ------------------------------------------------------------------
# Reference timing
# ------------------------------------------------------------------
# The stage model of the specification: NLDM rise delay and slew at the
# net's total load, the Elmore delay of a straight wire from the driver to
# each load, and the wire slew sqrt(s**2 + (ln 9 * t)**2). The root net is
# ideal, so every load on it sees zero arrival and the root slew.

def net_loads(trunk_data, net, tech, tables, corner):
    loads = []
    for name, item in sorted(trunk_data["elements"].items()):
        if item["net_in"] == net:
            loads.append((item["input"], item["location"],
                          tech.cell(corner, item["master"]).input_cap(), name))
    for record in trunk_data["leaves"]:
        if record["trunk_net"] == net:
            cap = tables[record["master"]].pin_cap(corner) if record["kind"] == "partition" else 1.0
            loads.append((record["pin"], record["location"], cap, None))
    return loads


def time_corner(trunk_data, tech, tables, corner):
    """{pin: (arrival, slew)} at every trunk cell input and leaf pin."""
    from cuamba_cts.model import wire_slew
    pins = {}

    def drive(name, arrival, slew):
        item = trunk_data["elements"][name]
        cell = tech.cell(corner, item["master"])
        loads = net_loads(trunk_data, item["net_out"], tech, tables, corner)
        total = sum(tech.c_ff_per_um * manhattan(item["location"], where) + cap
                    for _, where, cap, _ in loads)
        delay = cell.delay(slew, total)
        out_slew = cell.slew(slew, total)
        for pin, where, cap, child in loads:
            wire = tech.wire_delay(manhattan(item["location"], where), cap)
            pins[pin] = (arrival + delay + wire, wire_slew(out_slew, wire))
            if child is not None:
                drive(child, *pins[pin])

    for pin, _, _, child in net_loads(trunk_data, trunk_data["root_net"], tech, tables, corner):
        pins[pin] = (0.0, ROOT_SLEW_PS[corner])
        if child is not None:
            drive(child, *pins[pin])
    return pins


def leaf_arrivals(trunk_data, tech, tables):
    """{(pin, corner): pin arrival plus latency} of every partition leaf."""
    result = {}
    for corner in CORNERS:
        pins = time_corner(trunk_data, tech, tables, corner)
        for record in trunk_data["leaves"]:
            if record["kind"] == "partition":
                arrival, slew = pins[record["pin"]]
                result[(record["pin"], corner)] = arrival + tables[record["master"]].latency(corner, slew)
    return result


def timings(trunk_data, tech, tables, modes=("func",), hold=None):
    """Timing of every mode and corner as refine reads it, with hold slacks {(from, to): ps}."""
    hold = hold or {}
    result = {}
    for corner in CORNERS:
        pins = time_corner(trunk_data, tech, tables, corner)
        for mode in modes:
            result[(mode, corner)] = {
                "mode": mode, "corner": corner,
                "pins": {pin: (arrival, slew, None) for pin, (arrival, slew) in pins.items()},
                "paths": [{"from": pair[0], "to": pair[1], "setup_ps": 100.0, "hold_ps": slack}
                          for pair, slack in sorted(hold.items())],
                "electrical": [], "file": f"timing/eco_0/{mode}_{corner}.json"}
    return result


def change(before, after, tech, tables):
    """{(pin, corner): ps} by which an edited trunk moves every partition leaf."""
    old = leaf_arrivals(before, tech, tables)
    new = leaf_arrivals(after, tech, tables)
    return {key: new[key] - old[key] for key in old}


def required(changes, modes=("func",)):
    """Required change {(pin, mode, corner): ps} from {pin: (slow, fast)}."""
    return {(pin, mode, corner): values[index] for pin, values in changes.items()
            for mode in modes for index, corner in enumerate(CORNERS)}


# ------------------------------------------------------------------
# Edited copies
# ------------------------------------------------------------------

def pin_net(trunk_data, point):
    owner = point.rsplit("/", 1)[0]
    item = trunk_data["elements"].get(owner)
    if item is not None and item["input"] == point:
        return item["net_in"]
    return next(record["trunk_net"] for record in trunk_data["leaves"] if record["pin"] == point)


def with_insert(trunk_data, point, name, master, location, output_net="cuamba_net_new"):
    edited = copy.deepcopy(trunk_data)
    net = pin_net(edited, point)
    edited["elements"][name] = element(name, master, net, output_net, location)[1]
    owner = point.rsplit("/", 1)[0]
    if owner in edited["elements"] and edited["elements"][owner]["input"] == point:
        edited["elements"][owner]["net_in"] = output_net
        for record in edited["leaves"]:
            if owner in record["path"]:
                record["path"].insert(record["path"].index(owner), name)
    else:
        for record in edited["leaves"]:
            if record["pin"] == point:
                record["path"].append(name)
                record["trunk_net"] = output_net
    return edited


def with_removal(trunk_data, name):
    """The cell removed and its loads joined to its input net, as straight wires from the driver."""
    edited = copy.deepcopy(trunk_data)
    gone = edited["elements"].pop(name)
    for item in edited["elements"].values():
        if item["net_in"] == gone["net_out"]:
            item["net_in"] = gone["net_in"]
    for record in edited["leaves"]:
        if record["trunk_net"] == gone["net_out"]:
            record["trunk_net"] = gone["net_in"]
        if name in record["path"]:
            record["path"].remove(name)
    return edited


def with_master(trunk_data, name, master):
    edited = copy.deepcopy(trunk_data)
    edited["elements"][name]["master"] = master
    return edited


def with_location(trunk_data, name, location):
    edited = copy.deepcopy(trunk_data)
    edited["elements"][name]["location"] = list(location)
    return edited


def toward(here, there, distance):
    """The point distance um from here along the straight line to there, at most half way."""
    length = manhattan(here, there)
    step = min(distance, 0.5 * length) / length
    return [here[0] + step * (there[0] - here[0]), here[1] + step * (there[1] - here[1])]


def middle(here, there):
    return [0.5 * (here[0] + there[0]), 0.5 * (here[1] + there[1])]


def inserted_at(trunk_data, point, master, name="cuamba_dly_new"):
    """A delay cell inserted at a pin as refine inserts one, 3 um up the net towards its driver."""
    here = location_of(trunk_data, point)
    return with_insert(trunk_data, point, name, master,
                       toward(here, driver_location(trunk_data, point), 3.0))


# ------------------------------------------------------------------
# Site maps and the planner
# ------------------------------------------------------------------

def site_map(blocked=False):
    """Rows 1 um high over [0, 1000] x [0, 200], every site free unless blocked."""
    from cuamba_cts import sitemap
    design = {"format": "cuamba-design/1", "dbu_per_um": 1000,
              "die": [0.0, 0.0, 1000.0, 200.0], "core": [0.0, 0.0, 1000.0, 200.0],
              "site": {"name": "eco_site", "width_um": 0.1, "height_um": 1.0},
              "rows": [{"x0": 0.0, "y0": float(y), "x1": 1000.0, "orient": "MX" if y % 2 else "R0"}
                       for y in range(200)],
              "blocks": [], "obstructions": [], "dont_touch": []}
    if blocked:
        design["obstructions"].append({"bbox": [0.0, 0.0, 1000.0, 200.0], "kind": "cell",
                                       "name": "u_filled"})
    return sitemap.SiteMap.from_design(design, halo_um=0.0, max_unbuffered_um=500.0)


def analysis(trunk_data, timing, tables, modes=("func",)):
    from cuamba_cts import refine
    return refine.analyze(trunk_data, timing, tables, list(modes), CORNERS, BOUND_PS)


def planner(trunk_data, tech, tables, required_change, modes=("func",), hold=None, sites=None):
    """eco.Planner of one round on a trunk timed by the reference model."""
    from cuamba_cts import eco
    timing = timings(trunk_data, tech, tables, modes, hold)
    return eco.Planner(trunk=trunk_data, analysis=analysis(trunk_data, timing, tables, modes),
                       timings=timing, tables=tables, tech=tech,
                       site_map=site_map() if sites is None else sites,
                       modes=list(modes), corners=CORNERS, stage="eco",
                       required=required_change)


def plan_for(folder, trunk_data, tech, pin_caps, shifts, hold=None, sites=None, aims=None):
    """Planner on tables that balance the previous trunk, with shifts {pin: (slow, fast)} to make.

    Every partition leaf that shifts leaves out needs no change.
    """
    tables = balanced_tables(folder, trunk_data, tech, pin_caps, shifts, aims)
    every = {record["pin"]: shifts.get(record["pin"], (0.0, 0.0))
             for record in trunk_data["leaves"] if record["kind"] == "partition"}
    return planner(trunk_data, tech, tables, required(every), hold=hold, sites=sites)


def shift_of(folder, before, after, tech, pin_caps, pin):
    """(slow, fast) change of one leaf's arrival from one trunk to the other."""
    delta = change(before, after, tech, flat_tables(folder, pin_caps))
    return tuple(delta[(pin, corner)] for corner in CORNERS)


# ------------------------------------------------------------------
# Reading a plan
# ------------------------------------------------------------------

def branch_pins(branch):
    """Leaf pins of a chosen edit's branch, whether listed as pins or as (pin, mode) keys."""
    return {item[0] if isinstance(item, (tuple, list)) else item for item in branch}


def edit_summary(edit):
    """The fields of an edit that a test compares, without its placement."""
    if edit["op"] == "insert":
        return ("insert", edit["master"], tuple(edit["loads"]))
    if edit["op"] == "resize":
        return ("resize", edit["instance"], edit["master"])
    return (edit["op"], edit["instance"])


def residual_of(plan, pin, mode="func"):
    return tuple(plan.residual[(pin, mode, corner)] for corner in CORNERS)
