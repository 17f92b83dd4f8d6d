# ------------------------------------------------------------------
# refine.py  Leaf offsets and correction moves from timing
# ------------------------------------------------------------------

import json
import re
from dataclasses import dataclass, field
from pathlib import Path

from .errors import CuambaError
from .model import instance_of, manhattan, wire_slew

TIMING_FORMAT = "cuamba-timing/1"
EDITS_FORMAT = "cuamba-edits/1"
REASONS = ("corner_ratio", "no_free_site", "shared_path", "mode_conflict", "hold_limit",
           "root_late", "slew_limit", "route_limit", "timed_worse", "step_size", "round_limit",
           "not_counted", "min_delay")
COUNTED = ("partition",)
# Slacks are written to 1 fs, and an untouched path times the same again
HOLD_NOISE_PS = 0.05
# A round's rerouted wires change the coupling of untouched neighbours. On
# the small case a buffer on the divider leg moved the bypass mux output,
# a net of both modes, by 1.2 ps that way.
ARRIVAL_NOISE_PS = 2.0
REPORTED = ("partition", "register")
# Above the target slew, a detour may still slow a stage's input edge by this much
DETOUR_SLEW_MARGIN_PS = 1.0
# A setup recovery move may raise a mode's skew to the bound less this
# much. The round is timed and undone when it ends above that ceiling, so
# the margin need not cover the error of the predicted delay.
RECOVERY_SKEW_MARGIN_PS = 2.0


class TimingError(CuambaError):
    pass


# ------------------------------------------------------------------
# Timing files
# ------------------------------------------------------------------

def read_timing(path, data=None):
    path = Path(path)
    if data is None:
        try:
            data = json.loads(path.read_text())
        except (OSError, json.JSONDecodeError) as error:
            raise TimingError(f"{path}: timing: cannot be read ({error})") from None
    if not isinstance(data, dict) or data.get("format") != TIMING_FORMAT:
        raise TimingError(f"{path}: format: must be {TIMING_FORMAT}")
    for key in ("mode", "corner", "pins", "paths", "electrical"):
        if key not in data:
            raise TimingError(f"{path}: {key}: missing field")
    pins = {}
    for entry in data["pins"]:
        try:
            pins[entry["pin"]] = (float(entry["arrival_ps"]), float(entry["slew_ps"]), entry.get("clock"))
        except (KeyError, TypeError, ValueError):
            raise TimingError(f"{path}: pins: unparsed entry {entry!r}") from None
    paths = []
    for entry in data["paths"]:
        try:
            paths.append({"from": entry["from"], "to": entry["to"],
                          "setup_ps": _number(entry.get("setup_ps")),
                          "hold_ps": _number(entry.get("hold_ps"))})
        except (KeyError, TypeError, ValueError):
            raise TimingError(f"{path}: paths: unparsed entry {entry!r}") from None
    return {"mode": data["mode"], "corner": data["corner"], "pins": pins, "paths": paths,
            "electrical": list(data["electrical"]), "file": str(path)}


def _number(value):
    return None if value is None else float(value)


def collect_timing(result, folder, modes, corners):
    """Timing per (mode, corner) from whatever time_all returned, or from its folder."""
    files = []
    if isinstance(result, dict):
        files = [value for value in result.values()]
    elif isinstance(result, (list, tuple)):
        files = list(result)
    if not files:
        files = sorted(Path(folder).glob("*.json"))
    timings = {}
    for item in files:
        if isinstance(item, dict):
            if item.get("format") == TIMING_FORMAT:
                name = f"{folder}/{item.get('mode')}_{item.get('corner')}"
                timing = read_timing(name, item)
                timings[(timing["mode"], timing["corner"])] = timing
            continue
        try:
            head = json.loads(Path(item).read_text())
        except (OSError, json.JSONDecodeError):
            continue
        if isinstance(head, dict) and head.get("format") == TIMING_FORMAT:
            timing = read_timing(item)
            timings[(timing["mode"], timing["corner"])] = timing
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in timings:
                raise TimingError(f"{folder}: {mode}/{corner}: no cuamba-timing/1 file was written")
    return timings


# ------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------

@dataclass
class Row:
    leaf: dict
    mode: str
    corner: str
    pin_arrival: float
    slew: float
    latency: float
    extrapolated: bool
    clock: str
    arrival: float = 0.0
    offset: float = 0.0
    reason: str = None


@dataclass
class Analysis:
    bound: float
    rows: dict = field(default_factory=dict)
    targets: dict = field(default_factory=dict)
    skews: dict = field(default_factory=dict)

    def worst_excess(self):
        return max([skew - self.bound for skew in self.skews.values()] + [0.0])

    def within(self):
        return all(skew <= self.bound + 1e-9 for skew in self.skews.values())


def leaf_paths(trunk, modes):
    """Per mode, the pins on each leaf's path from the root, itself last."""
    leaves = {leaf["pin"]: leaf for leaf in trunk["leaves"]}
    elements = trunk["elements"]
    result = {}
    for leaf in trunk["leaves"]:
        if leaf["kind"] not in REPORTED:
            continue
        for mode in modes:
            pins = _pins_to(leaf, mode, leaves, elements, trunk)
            if pins is not None:
                result[(leaf["pin"], mode)] = pins
    return result


def _pins_to(leaf, mode, leaves, elements, trunk):
    own = [elements[name]["input"] for name in leaf["path"]] + [leaf["pin"]]
    source = leaf.get("source")
    if not source:
        return own
    for mux in trunk.get("muxes", []):
        if mux["net"] != source:
            continue
        entry = mux["inputs"].get(mode)
        if entry is None:
            return None
        upstream = leaves.get(entry["pin"])
        if upstream is None:
            return None
        head = [elements[name]["input"] for name in upstream["path"]] + [upstream["pin"]]
        return head + entry.get("through", []) + own
    return own


def analyze(trunk, timings, tables, modes, corners, bound):
    analysis = Analysis(bound=bound)
    leaves = [leaf for leaf in trunk["leaves"] if leaf["kind"] in REPORTED]
    for mode in modes:
        for corner in corners:
            timing = timings[(mode, corner)]
            rows = []
            for leaf in leaves:
                entry = timing["pins"].get(leaf["pin"])
                if entry is None:
                    raise TimingError(f"{timing['file']}: {leaf['pin']}: leaf pin has no arrival")
                arrival, slew, clock = entry
                latency, extrapolated = 0.0, False
                if leaf["kind"] == "partition":
                    latency, extrapolated = tables[leaf["master"]].lookup(corner, slew)
                row = Row(leaf, mode, corner, arrival, slew, latency, extrapolated,
                          clock or leaf.get("clocks", {}).get(mode, ""))
                row.arrival = arrival + latency
                rows.append(row)
            counted = [row.arrival for row in rows if row.leaf["kind"] in COUNTED] \
                or [row.arrival for row in rows]
            target = max(counted)
            for row in rows:
                row.offset = row.arrival - target
            analysis.rows[(mode, corner)] = rows
            analysis.targets[(mode, corner)] = target
            analysis.skews[(mode, corner)] = max(counted) - min(counted)
    return analysis


# ------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------

class Planner:
    """One refine round: corrections on each leaf's unshared path.

    A leaf whose path is the same in every mode is corrected on the trunk
    pins that no other partition uses, and the move is judged in every
    mode. A leaf with a leg of its own in one mode (the divided leaf behind
    a merge mux) is corrected in that mode only on pins that no other leaf
    and no other mode uses, so that the test leg carries the test-mode
    corrections and the divider's leg the functional ones.
    """

    DETOUR_STEPS_UM = (5.0, 10.0, 20.0, 40.0, 80.0)
    DELAY_CELL_REACH_UM = 20.0

    def __init__(self, trunk, analysis, timings, tables, tech, site_map, modes, corners, stage,
                 banned=None, setup_guard=0.0):
        self.trunk = trunk
        self.analysis = analysis
        self.timings = timings
        self.tables = tables
        self.tech = tech
        self.site_map = site_map
        self.modes = modes
        self.corners = corners
        self.stage = stage
        self.reasons = {}
        self.edits = []
        self.arrival = {}
        for (mode, corner), rows in analysis.rows.items():
            for row in rows:
                self.arrival[(row.leaf["pin"], mode, corner)] = row.arrival
        self.instances = {leaf["pin"]: leaf["instance"] for leaf in trunk["leaves"]}
        self.kinds = {leaf["pin"]: leaf["kind"] for leaf in trunk["leaves"]}
        self.masters = {leaf["pin"]: leaf["master"] for leaf in trunk["leaves"]}
        self.touched = set()
        self.applied = {}
        self.counters = _counters(trunk)
        # Move keys of undone rounds, each with the reason of its undo
        self.banned = dict(banned or {})
        self.chosen = []
        self.round_leg = None
        self.setup_guard = setup_guard
        self.recovery = False
        # Modes whose own leg ends at a merge mux input, as the test leg
        # does, and not at a divider
        self.merge_modes = {mode for mux in trunk.get("muxes", [])
                            for mode, entry in mux["inputs"].items()
                            if self.kinds.get(entry["pin"]) == "merge"}
        self.refresh()

    def refresh(self):
        self.paths = leaf_paths(self.trunk, self.modes)
        self.users = {}
        for key, pins in self.paths.items():
            for pin in pins:
                self.users.setdefault(pin, set()).add(key)

    # ------------------------------------------------------------------
    # Objective
    # ------------------------------------------------------------------

    def skews(self, delta=None):
        delta = delta or {}
        result = {}
        for mode in self.modes:
            for corner in self.corners:
                values = []
                for leaf in self.trunk["leaves"]:
                    if leaf["kind"] not in COUNTED:
                        continue
                    key = (leaf["pin"], mode, corner)
                    if key in self.arrival:
                        values.append(self.arrival[key] + delta.get(key, 0.0))
                result[(mode, corner)] = (max(values) - min(values)) if values else 0.0
        return result

    def score(self, delta=None):
        skews = self.skews(delta)
        bound = self.analysis.bound
        excess = sum(max(0.0, skew - bound) for skew in skews.values())
        return (round(excess, 6), round(sum(skews.values()), 6))

    def no_mode_worse(self, delta):
        """No mode and corner is pushed over the bound or further over it."""
        before = self.skews()
        after = self.skews(delta)
        bound = self.analysis.bound
        return all(after[key] <= max(before[key], bound) + 1e-6 for key in before)

    def _shifts(self, delta, mode, corner):
        shift = {}
        for (pin, mode_key, corner_key), value in list(self.applied.items()) + list(delta.items()):
            if mode_key == mode and corner_key == corner:
                instance = self.instances.get(pin, pin)
                shift[instance] = shift.get(instance, 0.0) + value
        return shift

    def hold_ok(self, delta):
        """No inter-partition hold slack becomes negative, or more negative, in any mode or corner."""
        for (mode, corner), timing in self.timings.items():
            before = self._shifts({}, mode, corner)
            after = self._shifts(delta, mode, corner)
            for path in timing["paths"]:
                if path["hold_ps"] is None:
                    continue
                old = path["hold_ps"] + before.get(path["from"], 0.0) - before.get(path["to"], 0.0)
                new = path["hold_ps"] + after.get(path["from"], 0.0) - after.get(path["to"], 0.0)
                if new < 0.0 and new < old - 1e-6:
                    return False
        return True

    def setup_slacks(self, delta):
        """Inter-partition setup slack of every pair, mode and corner after the move."""
        slacks = []
        for (mode, corner), timing in self.timings.items():
            shift = self._shifts(delta, mode, corner)
            for path in timing["paths"]:
                if path["setup_ps"] is None:
                    continue
                slacks.append(path["setup_ps"] - shift.get(path["from"], 0.0)
                              + shift.get(path["to"], 0.0))
        return slacks

    def setup_figures(self, delta, guard=0.0):
        """Worst inter-partition setup slack, and the sum of each slack's shortfall below guard."""
        slacks = self.setup_slacks(delta)
        return min(slacks, default=0.0), sum(min(0.0, slack - guard) for slack in slacks)

    def setup_worst(self, delta):
        """Worst inter-partition setup slack over every mode and corner after the move."""
        return self.setup_figures(delta)[0]

    # ------------------------------------------------------------------
    # Unshared path
    # ------------------------------------------------------------------

    def has_own_leg(self, pin):
        paths = [tuple(self.paths[(pin, mode)]) for mode in self.modes if (pin, mode) in self.paths]
        return len(set(paths)) > 1

    def net_at(self, point):
        """The trunk net that a path pin loads, or None for a pin inside a merge."""
        element = self.trunk["elements"].get(instance_of(point))
        if element is not None and element["input"] == point:
            return element["net_in"]
        for leaf in self.trunk["leaves"]:
            if leaf["pin"] == point:
                return leaf.get("trunk_net")
        return None

    def nets_of_other_modes(self, mode):
        nets = {self.net_at(point) for (_, other), points in self.paths.items()
                if other != mode for point in points}
        nets.discard(None)
        return nets

    def allowed_pins(self, pin, mode):
        """Pins of the leaf's unshared path in this mode, and the reason when there are none."""
        path = self.paths.get((pin, mode), [])
        own_leg = self.has_own_leg(pin)
        # A pin on a net that another mode uses is left alone on the leg to a
        # merge input, because a new load there moves that mode's arrivals.
        # The divider's leg may load such a net, which moves every leaf of
        # the other mode by about the same.
        foreign = set()
        if own_leg and mode in self.merge_modes:
            foreign = self.nets_of_other_modes(mode)
        allowed = []
        other_leaf = other_mode = False
        for point in path:
            users = [user for user in self.users.get(point, ()) if self.kinds.get(user[0]) in COUNTED]
            if any(user[0] != pin for user in users):
                other_leaf = True
                continue
            if own_leg and (any(user[1] != mode for user in users) or self.net_at(point) in foreign):
                other_mode = True
                continue
            allowed.append(point)
        reason = None
        if not allowed:
            reason = "mode_conflict" if other_mode else "shared_path"
        return allowed, reason

    def slew_at(self, point, mode, corner):
        entry = self.timings[(mode, corner)]["pins"].get(point)
        return entry[1] if entry else self.tech.nominal_slew[corner]

    def load_at(self, point, corner):
        if point in self.kinds and self.kinds[point] == "partition":
            return self.tables[self.masters[point]].pin_cap(corner)
        name = instance_of(point)
        element = self.trunk["elements"].get(name)
        if element is not None:
            return self.tech.cell(corner, element["master"]).input_cap()
        return 1.0

    # ------------------------------------------------------------------
    # Move deltas
    # ------------------------------------------------------------------

    def _latency_change(self, pin, corner, old_slew, new_slew):
        if self.kinds.get(pin) != "partition":
            return 0.0
        table = self.tables[self.masters[pin]]
        return table.latency(corner, new_slew) - table.latency(corner, old_slew)

    def insert_delta(self, master, point):
        delta = {}
        for pin, mode in self.users.get(point, ()):
            for corner in self.corners:
                cell = self.tech.cell(corner, master)
                slew = self.slew_at(point, mode, corner)
                load = self.load_at(point, corner)
                value = cell.delay(slew, load)
                if point == pin:
                    value += self._latency_change(pin, corner, slew, cell.slew(slew, load))
                delta[(pin, mode, corner)] = value
        return delta

    def resize_delta(self, name, master):
        element = self.trunk["elements"][name]
        point = element["input"]
        delta = {}
        for pin, mode in self.users.get(point, ()):
            for corner in self.corners:
                old = self.tech.cell(corner, element["master"])
                new = self.tech.cell(corner, master)
                slew = self.slew_at(point, mode, corner)
                load = self.output_load(element, corner)
                delta[(pin, mode, corner)] = new.delay(slew, load) - old.delay(slew, load)
        return delta

    def output_load(self, element, corner):
        """Wire and pin load that an element drives, its wire taken as a star to its loads."""
        load = 0.0
        for other in self.trunk["elements"].values():
            if other["net_in"] == element["net_out"]:
                load += self.tech.c_ff_per_um * manhattan(element["location"], other["location"])
                load += self.tech.cell(corner, other["master"]).input_cap()
        for leaf in self.trunk["leaves"]:
            if leaf.get("trunk_net") == element["net_out"]:
                load += self.tech.c_ff_per_um * manhattan(element["location"], leaf["location"])
                load += self.load_at(leaf["pin"], corner)
        return load

    def driver_of(self, element):
        for name, other in self.trunk["elements"].items():
            if other["net_out"] == element["net_in"]:
                return name, other
        return None, None

    def loads_of(self, element):
        """Locations of the pins that an element's output net drives."""
        points = []
        for other in self.trunk["elements"].values():
            if other["net_in"] == element["net_out"]:
                points.append(other["location"])
        for leaf in self.trunk["leaves"]:
            if leaf.get("trunk_net") == element["net_out"]:
                points.append(leaf["location"])
        return points

    def detour_moves(self, allowed):
        """Moves of a stage off the direct path, so that its pins force extra wire."""
        moves = []
        limited = False
        tech = self.tech
        for point in allowed:
            name = instance_of(point)
            element = self.trunk["elements"].get(name)
            if element is None or element["input"] != point or name in self.touched:
                continue
            # a delay cell is too weak for a long wire, so it moves a short way only
            reach = tech.max_unbuffered_um if tech.is_buffer(element["master"]) else self.DELAY_CELL_REACH_UM
            driver_name, driver = self.driver_of(element)
            loads = self.loads_of(element)
            if driver is None or len(loads) != 1:
                continue
            start, here, end = driver["location"], element["location"], loads[0]
            before_in, before_out = manhattan(start, here), manhattan(here, end)
            horizontal = abs(end[0] - start[0]) >= abs(end[1] - start[1])
            width = tech.area(element["master"]) / self.site_map.row_height if self.site_map else 0.0
            for step in self.DETOUR_STEPS_UM:
                for sign in (1.0, -1.0):
                    wanted = (here[0], here[1] + sign * step) if horizontal else (here[0] + sign * step, here[1])
                    if self.site_map is None:
                        continue
                    spot = self.site_map.nearest_free(wanted[0] - width / 2.0,
                                                      wanted[1] - self.site_map.row_height / 2.0, width)
                    if spot is None:
                        continue
                    centre = (spot[0] + width / 2.0, spot[1] + self.site_map.row_height / 2.0)
                    length_in, length_out = manhattan(start, centre), manhattan(centre, end)
                    added = length_in + length_out - before_in - before_out
                    if added < 2.0:
                        continue
                    if length_in > tech.max_unbuffered_um or length_out > reach:
                        limited = True
                        continue
                    delta = self.detour_delta(driver, element, (before_in, before_out),
                                              (length_in, length_out))
                    if delta is None:
                        limited = True
                        continue
                    moves.append(("move", name, (spot, centre, added), delta))
                    break
        return moves, limited

    def detour_delta(self, driver, element, before, after):
        """Arrival change of every leaf behind the moved stage, or None where the
        stage's input slew would end over the target slew at the slow corner
        and more than the margin above its timed slew."""
        point = element["input"]
        tech = self.tech
        delta = {}
        for pin, mode in self.users.get(point, ()):
            for corner in self.corners:
                slew = self.slew_at(driver["input"], mode, corner)
                own_slew = self.slew_at(point, mode, corner)
                first = tech.cell(corner, driver["master"])
                second = tech.cell(corner, element["master"])
                pin_in = second.input_cap()

                # A longer input wire also slows the moved stage's input edge,
                # which a weak driver, such as a delay cell, makes worse.
                edges = []
                for length in (before[0], after[0]):
                    load = tech.c_ff_per_um * length + pin_in
                    edges.append(wire_slew(first.slew(slew, load), tech.wire_delay(length, pin_in)))
                new_slew = max(own_slew + edges[1] - edges[0], 1.0)
                if corner == "slow" and new_slew > tech.target_slew_ps \
                        and new_slew > own_slew + DETOUR_SLEW_MARGIN_PS:
                    return None

                value = (first.delay(slew, tech.c_ff_per_um * after[0] + pin_in)
                         - first.delay(slew, tech.c_ff_per_um * before[0] + pin_in)
                         + tech.wire_delay(after[0], pin_in) - tech.wire_delay(before[0], pin_in))
                value += (second.delay(new_slew, tech.c_ff_per_um * after[1] + 2.0)
                          - second.delay(own_slew, tech.c_ff_per_um * before[1] + 2.0)
                          + tech.wire_delay(after[1], 2.0) - tech.wire_delay(before[1], 2.0))
                delta[(pin, mode, corner)] = value
        return delta

    def resize_family(self, element):
        """Masters a cell may be resized to: its own kind, read from its master,
        since a detour move relabels a delay cell as well as a buffer."""
        return self.tech.buffer_names if self.tech.is_buffer(element["master"]) else self.tech.delay_names

    def insert_moves(self, point):
        """A delay cell or buffer inserted at the pin, and whether the slew left any out."""
        moves = []
        limited = False
        for master in self.tech.delay_names + self.tech.buffer_names:
            # the new cell drives the pin alone, and must hold the target slew
            out = self.tech.cell("slow", master).slew(self.tech.target_slew_ps,
                                                      self.load_at(point, "slow"))
            if out > self.tech.target_slew_ps:
                limited = True
                continue
            moves.append(("insert", point, master, self.insert_delta(master, point)))
        return moves, limited

    def resize_moves(self, name):
        """Every other master of the cell's own kind."""
        element = self.trunk["elements"][name]
        return [("resize", name, master, self.resize_delta(name, master))
                for master in self.resize_family(element) if master != element["master"]]

    def candidates(self, pin, mode):
        allowed, reason = self.allowed_pins(pin, mode)
        moves = []
        limited = False
        for point in allowed:
            inserts, short = self.insert_moves(point)
            moves += inserts
            limited = limited or short
            name = instance_of(point)
            element = self.trunk["elements"].get(name)
            if element is not None and name not in self.touched and element["input"] == point:
                moves += self.resize_moves(name)
        detours, far = self.detour_moves(allowed)
        return moves + detours, reason, limited or far

    # ------------------------------------------------------------------
    # Round
    # ------------------------------------------------------------------

    def run(self):
        # Early leaves are delayed and late ones sped up, so every leaf of a
        # mode and corner over the bound is tried, farthest from the middle
        # of its spread first.
        bound = self.analysis.bound
        worst = []
        for (mode, corner), rows in self.analysis.rows.items():
            counted = [row for row in rows if row.leaf["kind"] in COUNTED]
            if not counted or self.analysis.skews[(mode, corner)] <= bound:
                continue
            middle = 0.5 * (max(row.arrival for row in counted) + min(row.arrival for row in counted))
            for row in counted:
                worst.append((-abs(row.arrival - middle), row.leaf["pin"], mode))
        worst.sort()
        seen = set()
        for _, pin, mode in worst:
            if (pin, mode) in seen:
                continue
            seen.add((pin, mode))
            self.correct(pin, mode)
        self.recover_setup()
        return self.edits

    def correct(self, pin, mode):
        moves, reason, limited = self.candidates(pin, mode)
        if not moves:
            self.reasons[(pin, mode)] = reason or ("slew_limit" if limited else "no_free_site")
            return
        base = self.score()
        best = None
        rejected_hold = 0
        rejected_route = 0
        rejected_timed = 0
        rejected_mode = 0
        improving = 0
        for move in moves:
            delta = move[3]
            score = self.score(delta)
            if score >= base:
                continue
            improving += 1
            ban = self.banned.get(move_key(move))
            if ban == "route_limit":
                rejected_route += 1
                continue
            if ban == "mode_conflict":
                rejected_mode += 1
                continue
            if ban == "timed_worse":
                rejected_timed += 1
                continue
            if ban is not None or not self.hold_ok(delta):
                rejected_hold += 1
                continue
            if not self.no_mode_worse(delta):
                rejected_mode += 1
                continue
            if move[0] == "insert" and instance_of(move[1]) in self.touched:
                continue
            area = self.tech.area(move[2]) if move[0] != "move" else 0.0
            key = (score, -self.setup_worst(delta), area)
            if best is None or key < best[0]:
                best = (key, move)
        if best is None:
            undone = rejected_route + rejected_timed
            if improving and rejected_route == improving:
                self.reasons[(pin, mode)] = "route_limit"
            elif improving and undone == improving:
                self.reasons[(pin, mode)] = "timed_worse"
            elif improving and rejected_hold + undone == improving:
                self.reasons[(pin, mode)] = "hold_limit"
            elif improving and rejected_mode + rejected_hold + undone == improving:
                self.reasons[(pin, mode)] = "mode_conflict"
            elif reason == "mode_conflict":
                self.reasons[(pin, mode)] = reason
            elif limited:
                self.reasons[(pin, mode)] = "slew_limit"
            else:
                self.reasons[(pin, mode)] = self.shortfall(pin, mode, moves)
            return
        # A correction on one mode's own leg goes in a round of its own, so
        # that the timing after it shows that no other mode moved.
        leg = self.leg_of(best[1][3])
        if self.chosen and leg != self.round_leg:
            return
        if not self.apply(best[1]):
            self.reasons[(pin, mode)] = "no_free_site"
            return
        self.round_leg = leg
        self.chosen.append((move_key(best[1]), pin, mode, best[1][3]))

    def leg_of(self, delta):
        """The one mode whose arrivals a move changes, or None when it changes several."""
        modes = {mode for _, mode, _ in delta}
        return next(iter(modes)) if len(modes) == 1 and len(self.modes) > 1 else None

    def shortfall(self, pin, mode, moves):
        slow = self.arrival.get((pin, mode, "slow"))
        fast = self.arrival.get((pin, mode, "fast"))
        target_slow = self.analysis.targets.get((mode, "slow"))
        target_fast = self.analysis.targets.get((mode, "fast"))
        if None in (slow, fast, target_slow, target_fast):
            return "step_size"
        need = {"slow": target_slow - slow, "fast": target_fast - fast}
        if need["slow"] * need["fast"] < 0:
            return "corner_ratio"
        steps = [move[3].get((pin, mode, corner)) for move in moves for corner in ("slow", "fast")]
        steps = [abs(step) for step in steps if step]
        if steps and max(abs(value) for value in need.values()) < min(steps) / 2.0:
            return "step_size"
        return "corner_ratio"

    def apply(self, move):
        kind, target, master, delta = move
        if kind == "insert":
            point = target
            location = self.insert_location(point)
            width = self.tech.area(master) / self.site_map.row_height if self.site_map else 0.0
            spot = self.site_map.nearest_free(location[0] - width / 2, location[1], width) \
                if self.site_map else tuple(location)
            if spot is None:
                return False
            if self.site_map:
                self.site_map.occupy(spot[0], spot[1], width)
            prefix = "buf" if self.tech.is_buffer(master) else "dly"
            name = self.next_name(prefix)
            output_net = self.next_name("net")
            net = self.net_of(point)
            cell = self.tech.cell("slow", master)
            self.edits.append({"op": "insert", "name": name, "master": master, "net": net,
                               "loads": [point], "output_net": output_net,
                               "location": [round(spot[0], 4), round(spot[1], 4)]})
            element = {"master": master,
                       "kind": "buffer" if self.tech.is_buffer(master) else "delay_cell",
                       "net_in": net, "net_out": output_net,
                       "input": f"{name}/{cell.input_pin}", "output": f"{name}/{cell.output_pin}",
                       "location": [round(spot[0], 4), round(spot[1], 4)], "detour_um": 0.0,
                       "branch": self.stage}
            self.trunk["elements"][name] = element
            self.insert_into_paths(point, name, output_net)
            self.touched.add(name)
        elif kind == "move":
            spot, centre, added = master
            element = self.trunk["elements"][target]
            width = self.tech.area(element["master"]) / self.site_map.row_height
            self.site_map.occupy(spot[0], spot[1], width)
            self.edits.append({"op": "move", "instance": target,
                               "location": [round(spot[0], 4), round(spot[1], 4)],
                               "detour_um": round(added, 3)})
            element["location"] = [round(centre[0], 4), round(centre[1], 4)]
            element["kind"] = "detour"
            element["detour_um"] = round(element.get("detour_um", 0.0) + added, 3)
            self.touched.add(target)
        else:
            self.edits.append({"op": "resize", "instance": target, "master": master})
            self.trunk["elements"][target]["master"] = master
            self.touched.add(target)
        for key, value in delta.items():
            if key in self.arrival:
                self.arrival[key] += value
            self.applied[key] = self.applied.get(key, 0.0) + value
        self.refresh()
        return True

    # A cell inserted at a pin stands this far up the net towards its
    # driver. Abutting the pin, it left a net of a few tens of nm, which
    # the flow's router, held to the clock layers, left unrouted.
    INSERT_OFFSET_UM = 3.0

    def insert_location(self, point):
        here = self.point_location(point)
        _, driver = self.driver_of({"net_in": self.net_of(point)})
        if driver is None:
            return here
        there = driver["location"]
        length = manhattan(here, there)
        if length <= 0.0:
            return here
        step = min(self.INSERT_OFFSET_UM, 0.5 * length) / length
        return [here[0] + step * (there[0] - here[0]), here[1] + step * (there[1] - here[1])]

    def point_location(self, point):
        name = instance_of(point)
        element = self.trunk["elements"].get(name)
        if element is not None:
            return element["location"]
        for leaf in self.trunk["leaves"]:
            if leaf["pin"] == point:
                return leaf["location"]
        return [0.0, 0.0]

    def net_of(self, point):
        name = instance_of(point)
        element = self.trunk["elements"].get(name)
        if element is not None and element["input"] == point:
            return element["net_in"]
        for leaf in self.trunk["leaves"]:
            if leaf["pin"] == point:
                return leaf["trunk_net"]
        raise KeyError(point)

    def insert_into_paths(self, point, name, output_net):
        element = self.trunk["elements"].get(instance_of(point))
        if element is not None and element["input"] == point:
            element["net_in"] = output_net
            for leaf in self.trunk["leaves"]:
                if instance_of(point) in leaf["path"]:
                    index = leaf["path"].index(instance_of(point))
                    leaf["path"].insert(index, name)
            return
        for leaf in self.trunk["leaves"]:
            if leaf["pin"] == point:
                leaf["path"].append(name)
                leaf["trunk_net"] = output_net

    def next_name(self, prefix):
        self.counters[prefix] += 1
        return {"buf": "cuamba_buf_", "dly": "cuamba_dly_", "net": "cuamba_net_"}[prefix] \
            + str(self.counters[prefix])

    def recover_setup(self):
        """Within the bound, shift a partition's arrival where that raises setup slack.

        A pair counts as failing below the setup guard, which covers the
        known optimism of timing on the partitions' models.
        """
        if not self.analysis.within() or self.edits:
            return
        guard = self.setup_guard
        base_worst, base_total = self.setup_figures({}, guard)
        if base_worst >= guard:
            return
        limit = self.analysis.bound - RECOVERY_SKEW_MARGIN_PS
        before = self.skews()
        best = None
        for move in self.setup_moves():
            delta = move[3]
            skews = self.skews(delta)
            if any(skews[key] > max(limit, before[key]) for key in skews):
                continue
            if move_key(move) in self.banned or not self.hold_ok(delta):
                continue
            if move[0] == "insert" and instance_of(move[1]) in self.touched:
                continue
            # every failing pair counts, and the worst may not fall
            worst, total = self.setup_figures(delta, guard)
            if worst < base_worst - 1e-6 or total <= base_total + 1.0:
                continue
            area = self.tech.area(move[2]) if move[0] != "move" else 0.0
            key = (-round(total, 3), -round(worst, 3), area)
            if best is None or key < best[0]:
                best = (key, move)
        if best is not None and self.apply(best[1]):
            # a move on one mode's own leg is timed alone, as a correction is
            self.round_leg = self.leg_of(best[1][3])
            self.recovery = True
            self.chosen.append((move_key(best[1]), best[1][1], None, best[1][3]))

    def setup_moves(self):
        """Moves that shift one partition, and moves on a stage that several share.

        Partitions that a stage drives together, such as two parsers behind
        one buffer, have no unshared path of their own, so only a change at
        that stage can move them. A change on one mode's leg is left out
        where its net carries another mode, as for a correction.
        """
        moves = []
        seen = set()

        def add(move):
            key = move_key(move) + ((tuple(move[2][0]),) if move[0] == "move" else ())
            if key not in seen:
                seen.add(key)
                moves.append(move)

        for leaf in self.trunk["leaves"]:
            if leaf["kind"] not in COUNTED:
                continue
            for mode in self.modes:
                for move in self.candidates(leaf["pin"], mode)[0]:
                    add(move)
        for name, element in self.trunk["elements"].items():
            point = element["input"]
            if name in self.touched or not any(self.kinds.get(user[0]) in COUNTED
                                               for user in self.users.get(point, ())):
                continue
            shared = self.resize_moves(name) + self.insert_moves(point)[0]
            for move in shared:
                leg = self.leg_of(move[3])
                if leg in self.merge_modes and self.net_at(point) in self.nets_of_other_modes(leg):
                    continue
                add(move)
        return moves

    def round_moves(self):
        """Keys of every move of this round, which an undone round bans."""
        return {item[0] for item in self.chosen}

    def moves_touching(self, instances):
        """Keys of this round's moves whose predicted change reaches any of the instances."""
        keys = set()
        for key, _, _, delta in self.chosen:
            if any(self.instances.get(pin, pin) in instances for pin, _, _ in delta):
                keys.add(key)
        return keys


def move_key(move):
    """Identity of a move, the same whichever round proposes it."""
    kind, target, master = move[0], move[1], move[2]
    if kind == "move":
        return ("move", target)
    return (kind, target, master)


def hold_broken(before, after):
    """Inter-partition hold paths that a round made negative, or more negative, as timed.

    Each is (mode, corner, from, to, slack before, slack after). A path
    that the later timing no longer reports counts as broken, because its
    slack is unknown.
    """
    broken = []
    for key in sorted(before):
        old = {(path["from"], path["to"]): path["hold_ps"] for path in before[key]["paths"]
               if path["hold_ps"] is not None}
        new = {(path["from"], path["to"]): path["hold_ps"] for path in after[key]["paths"]
               if path["hold_ps"] is not None}
        for pair in sorted(old):
            slack = new.get(pair)
            if slack is None or (slack < 0.0 and (old[pair] >= 0.0
                                                  or slack < old[pair] - HOLD_NOISE_PS)):
                broken.append((key[0], key[1], pair[0], pair[1], old[pair], slack))
    return broken


def arrivals_moved(before, after, leg):
    """Leaves of the modes other than leg whose arrival a round moved, as timed.

    Each is (mode, corner, pin, arrival before, arrival after). A leaf that
    the later timing no longer reports counts as moved, because its arrival
    is unknown.
    """
    moved = []
    for key in sorted(before.rows):
        if key[0] == leg:
            continue
        new = {row.leaf["pin"]: row.arrival for row in after.rows.get(key, [])}
        for row in before.rows[key]:
            arrival = new.get(row.leaf["pin"])
            if arrival is None or abs(arrival - row.arrival) > ARRIVAL_NOISE_PS:
                moved.append((key[0], key[1], row.leaf["pin"], row.arrival, arrival))
    return moved


def skews_worse(before, after):
    """Modes and corners that a round left over the bound and worse than before, as timed.

    Each is (mode, corner, skew before, skew after). The coupling margin
    keeps the noise of untouched nets from undoing a round."""
    worse = []
    for key in sorted(after.skews):
        old, new = before.skews.get(key), after.skews[key]
        if old is not None and new > after.bound + 1e-9 and new > old + ARRIVAL_NOISE_PS:
            worse.append((key[0], key[1], old, new))
    return worse


def recovery_over(before, after):
    """Modes and corners that a setup recovery round left above its ceiling, as timed.

    The ceiling is the bound less RECOVERY_SKEW_MARGIN_PS, or the skew
    before the round where that was higher. Each is (mode, corner, skew
    before, skew after).
    """
    over = []
    ceiling = after.bound - RECOVERY_SKEW_MARGIN_PS
    for key in sorted(after.skews):
        old, new = before.skews.get(key, ceiling), after.skews[key]
        if new > max(ceiling, old) + 1e-9:
            over.append((key[0], key[1], old, new))
    return over


def _counters(trunk):
    counters = {"buf": 0, "dly": 0, "net": 0}
    pattern = re.compile(r"cuamba_(buf|dly|net)_(\d+)$")
    names = list(trunk["elements"])
    names += [element["net_out"] for element in trunk["elements"].values()]
    for name in names:
        match = pattern.match(name)
        if match:
            counters[match.group(1)] = max(counters[match.group(1)], int(match.group(2)))
    # an eco keeps the numbers of removed cells and nets, which are never given again
    for prefix, number in trunk.get("counters", {}).items():
        if prefix in counters:
            counters[prefix] = max(counters[prefix], int(number))
    return counters


def undone_reasons(analysis, chosen, reason):
    """Residuals that an undone round would have corrected, with the undo's reason.

    Speeding up the latest leaf of a mode moves that mode's target, so an
    undone correction of it stands for every leaf of the mode."""
    found = {}
    for _, pin, mode, delta in chosen:
        if mode is None:
            continue
        found[(pin, mode)] = reason
        for moved_pin, moved_mode, _ in delta:
            found[(moved_pin, moved_mode)] = reason
        latest = any(row.leaf["pin"] == pin and row.leaf["kind"] in COUNTED and row.offset >= -1e-9
                     for (row_mode, _), rows in analysis.rows.items() if row_mode == mode
                     for row in rows)
        if latest:
            for (row_mode, _), rows in analysis.rows.items():
                if row_mode == mode:
                    for row in rows:
                        found.setdefault((row.leaf["pin"], mode), reason)
    return found


def assign_reasons(analysis, reasons):
    """Every residual above the bound gets one reason.

    A top-level register is never corrected, and a counted leaf that no
    round settled was left when the rounds stopped."""
    for rows in analysis.rows.values():
        for row in rows:
            if abs(row.offset) > analysis.bound + 1e-9:
                if row.leaf["kind"] not in COUNTED:
                    row.reason = "not_counted"
                else:
                    row.reason = reasons.get((row.leaf["pin"], row.mode)) or "round_limit"
            else:
                row.reason = None
    return analysis


def edits_document(stage, edits):
    return {"format": EDITS_FORMAT, "stage": stage, "edits": edits}
