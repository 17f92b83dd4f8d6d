# ------------------------------------------------------------------
# eco.py  Required change per leaf and the eco edit plan
# ------------------------------------------------------------------

import copy
import shutil
import sys
from collections import Counter
from dataclasses import dataclass, field

from . import refine as refining
from . import rounds
from .errors import CuambaError, InputError
from .model import instance_of, manhattan, wire_slew

# ------------------------------------------------------------------
# Selection rules
# ------------------------------------------------------------------

# A timed shift below the coupling noise of a round cannot be told from an
# edit's own, so a leaf within it needs no edit.
ECO_TOLERANCE_PS = 2.0

# Rule 5b: a resize or a swap is taken over a bare removal that matches the
# same leaves
KIND_RANK = {
    "delay_cell_resized": 1,
    "buffer_resized": 1,
    "swapped": 2,
    "detour_shortened": 3,
    "detour_lengthened": 3,
    "delay_cell_added": 4,
    "delay_cell_removed": 5,
    "buffer_removed": 6,
    "buffer_added": 6,
}
GROUP_ONE = ("delay_cell_resized", "buffer_resized", "swapped", "detour_shortened",
             "detour_lengthened", "delay_cell_added", "delay_cell_removed")
GROUP_TWO = ("buffer_removed", "buffer_added")

# Levels of rule 3, each a list of the groups of its one or two candidates.
# Every single comes before any pair.
LEVELS = (("single", GROUP_ONE, None),
          ("single", GROUP_TWO, None),
          ("pair", GROUP_ONE, GROUP_ONE),
          ("pair", GROUP_TWO, GROUP_ONE))

# Steps of a shortened detour towards the straight line
SHORTEN_STEPS_UM = (5.0, 10.0, 20.0, 40.0, 80.0)

# A grown cell must find its extra width beside it, or this near
GROW_REACH_UM = 5.0

# Edit kinds of the report's counts (specification section 6.3)
EDIT_KINDS = ("delay_cell_added", "delay_cell_removed", "delay_cell_resized", "swapped",
              "detour_lengthened", "detour_shortened", "buffer_added", "buffer_removed",
              "buffer_resized")

COUNTED = refining.COUNTED
PLAN_FORMAT = "cuamba-plan/1"


# ------------------------------------------------------------------
# Required change
# ------------------------------------------------------------------

def aims(previous):
    """Leaf arrival of every leaf, mode and corner in a cuamba-report/1 document."""
    found = {}
    for mode in previous.get("modes", []):
        for corner in mode.get("corners", []):
            for leaf in corner.get("leaves", []):
                pin = f"{leaf['instance']}/{leaf['pin']}"
                found[(pin, mode["name"], corner["name"])] = float(leaf["leaf_arrival_ps"])
    return found


def required(analysis, previous, shift=None):
    """Aim less new arrival of every counted leaf, {(pin, mode, corner): ps}.

    The aims are the previous arrivals moved by shift, {corner: ps}."""
    shift = shift or {}
    wanted = aims(previous)
    result = {}
    for (mode, corner), rows in analysis.rows.items():
        for row in rows:
            if row.leaf["kind"] not in COUNTED:
                continue
            key = (row.leaf["pin"], mode, corner)
            if key not in wanted:
                raise InputError("previous report", f"{key[0]} {mode}/{corner}",
                                 "the previous report has no final row for this leaf")
            result[key] = wanted[key] + shift.get(corner, 0.0) - row.arrival
    return result


def shift(required_change, tolerance=ECO_TOLERANCE_PS):
    """The second shift of the aims, {corner: ps}, from the required changes of the zero shift.

    Each counted leaf and mode proposes the shift that would bring it onto
    its aim, and the one that leaves the most leaves within the tolerance
    everywhere is taken."""
    corners = []
    for _, _, corner in required_change:
        if corner not in corners:
            corners.append(corner)
    proposals = set()
    by_leaf = {}
    for (pin, mode, corner), value in required_change.items():
        by_leaf.setdefault(pin, {})[(mode, corner)] = value
    for pin, values in by_leaf.items():
        for mode in {mode for mode, _ in values}:
            if all((mode, corner) in values for corner in corners):
                proposals.add(tuple(round(-values[(mode, corner)], 6) for corner in corners))
    if not proposals:
        return {corner: 0.0 for corner in corners}

    def within(proposal):
        moved = dict(zip(corners, proposal))
        return sum(1 for values in by_leaf.values()
                   if all(abs(value + moved[corner]) <= tolerance + 1e-9
                          for (_, corner), value in values.items()))

    best = min(proposals, key=lambda proposal: (-within(proposal),
                                                sum(abs(value) for value in proposal), proposal))
    return dict(zip(corners, best))


def shifted(required_change, moved):
    """The required changes with the aims moved by moved, {corner: ps}."""
    return {key: value + moved.get(key[2], 0.0) for key, value in required_change.items()}


def changed_leaves(required_change, tolerance=ECO_TOLERANCE_PS):
    """Counted leaves whose required change exceeds the tolerance in any mode and corner."""
    return sorted({pin for (pin, _, _), value in required_change.items() if abs(value) > tolerance})


# ------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------

@dataclass
class Candidate:
    kind: str
    pin: str
    instance: str
    master: str = None
    location: tuple = None
    detour_um: float = 0.0
    delta: dict = field(default_factory=dict)
    slews: dict = field(default_factory=dict)
    area: float = 0.0
    cap_change: float = 0.0
    sites_ok: bool = True
    electrical_ok: bool = True
    failed: set = field(default_factory=set)

    def key(self):
        """Identity of the edit, the same whichever plan proposes it."""
        if self.kind in ("detour_shortened", "detour_lengthened"):
            return ("move", self.instance, tuple(round(value, 3) for value in self.location))
        if self.kind in ("delay_cell_added", "buffer_added"):
            return ("insert", self.pin, self.master)
        if self.kind in ("delay_cell_removed", "buffer_removed"):
            return ("remove", self.instance)
        return ("resize", self.instance, self.master)

    def describe(self):
        what = self.master or ""
        if self.kind.startswith("detour"):
            what = f"{self.detour_um:+.1f} um"
        return f"{self.kind} {self.instance} {what}".rstrip()


class Choice:
    """One candidate, or a pair at two edit pins, the higher one first."""

    def __init__(self, parts, pins):
        self.parts = parts
        self.delta = {}
        for part in parts:
            for key, value in part.delta.items():
                self.delta[key] = self.delta.get(key, 0.0) + value
        self.slews = {}
        for part in parts:
            for key, value in part.slews.items():
                self.slews[key] = max(value, self.slews.get(key, value))
        self.area = sum(part.area for part in parts)
        self.cap_change = sum(part.cap_change for part in parts)
        self.failed = set()
        # a pair stands at the higher of its two pins
        self.pin = min((part.pin for part in parts), key=pins.index)

    @property
    def kind(self):
        kinds = tuple(part.kind for part in self.parts)
        return kinds[0] if len(kinds) == 1 else kinds

    def rank(self):
        ranks = sorted((KIND_RANK[part.kind] for part in self.parts), reverse=True)
        return tuple(ranks)

    def names(self):
        return tuple(item for part in self.parts for item in (part.instance, part.master or ""))

    def describe(self):
        return " + ".join(part.describe() for part in self.parts)


# ------------------------------------------------------------------
# Planner
# ------------------------------------------------------------------

class Planner(refining.Planner):
    """One eco plan on the kept trunk, by the selection rules of the specification.

    The arguments are those of refine.Planner followed by required, the
    change of every counted leaf from eco.required. required may also be
    given by name.
    """

    def __init__(self, trunk, analysis, timings, tables, tech, site_map, modes, corners,
                 stage="eco", *rest, banned=None, setup_guard=0.0, required=None):
        rest = list(rest)
        if required is None and rest:
            required = rest.pop()
        if rest:
            banned = rest.pop(0)
        if rest:
            setup_guard = rest.pop(0)
        if required is None:
            raise TypeError("eco.Planner needs required, the change of every counted leaf")
        super().__init__(trunk, analysis, timings, tables, tech, site_map, modes, corners, stage,
                         banned, setup_guard)
        self.required = dict(required)
        self.remaining = dict(required)
        self.residual = self.remaining
        self.tolerance = ECO_TOLERANCE_PS
        self.changed = set(changed_leaves(self.required, self.tolerance))
        self.matched = set()
        self.edited_pins = set()
        self.slew_override = {}
        self.log = []
        self.chosen = []
        self.last_tried = {}
        self.legs = []
        self.keys = []
        self.deltas = []
        # Set by the command from the database and the configuration; a
        # hand-built planner models an ideal root driver and no fanout limit.
        self.root_cells = None
        self.root_location = None
        self.max_fanout = None
        self.derate = {corner: 1.0 for corner in corners}
        self.pin_caps = {}

    # ------------------------------------------------------------------
    # Timed state
    # ------------------------------------------------------------------

    def slew_at(self, point, mode, corner):
        if (point, mode, corner) in self.slew_override:
            return self.slew_override[(point, mode, corner)]
        return super().slew_at(point, mode, corner)

    def load_at(self, point, corner):
        if point in self.pin_caps:
            return self.pin_caps[point][corner]
        return super().load_at(point, corner)

    def element_at(self, point):
        name = instance_of(point)
        element = self.trunk["elements"].get(name)
        if element is not None and element["input"] == point:
            return name, element
        return None, None

    def loads(self, net):
        """Pins that a trunk net drives: (pin, location, element name or None)."""
        found = []
        for name, element in sorted(self.trunk["elements"].items()):
            if element["net_in"] == net:
                found.append((element["input"], tuple(element["location"]), name))
        for leaf in self.trunk["leaves"]:
            if leaf.get("trunk_net") == net:
                found.append((leaf["pin"], tuple(leaf["location"]), None))
        return found

    def driver(self, net):
        """(name, cells by corner or None, location, input pin) of the net's driver."""
        for name, element in self.trunk["elements"].items():
            if element["net_out"] == net:
                cells = {corner: self.tech.cell(corner, element["master"]) for corner in self.corners}
                return name, cells, tuple(element["location"]), element["input"]
        if net == self.trunk.get("root_net"):
            location = self.root_location
            if location is None:
                found = self.loads(net)
                location = found[0][1] if found else (0.0, 0.0)
            return None, self.root_cells, tuple(location), None
        found = self.loads(net)
        return None, None, found[0][1] if found else (0.0, 0.0), None

    def in_slew(self, driver_pin, mode, corner):
        if driver_pin is None:
            return self.tech.nominal_slew[corner]
        return self.slew_at(driver_pin, mode, corner)

    def cap_of(self, point, corner, master=None):
        if master is not None:
            return self.tech.cell(corner, master).input_cap()
        return self.load_at(point, corner)

    # ------------------------------------------------------------------
    # Stage model
    # ------------------------------------------------------------------

    def net_figures(self, cells, location, slew_in, loads, corner):
        """Driver delay, output slew and total load, and wire delay and slew per load.

        loads are (key, location, cap). The wire to each load is taken as a
        straight Manhattan run from the driver."""
        tech = self.tech
        total = sum(tech.c_ff_per_um * manhattan(location, point) + cap for _, point, cap in loads)
        if cells is None:
            delay, out = 0.0, tech.nominal_slew[corner]
        else:
            delay = cells[corner].delay(slew_in, total)
            out = cells[corner].slew(slew_in, total)
        wires = {}
        for key, point, cap in loads:
            wire = tech.wire_delay(manhattan(location, point), cap)
            wires[key] = (wire, wire_slew(out, wire))
        return delay, out, total, wires

    def stage_change(self, point, corner, old_slew, new_slew):
        """Change of the delay of the stage at a pin, or of a partition's latency, with its input slew."""
        name, element = self.element_at(point)
        if element is not None:
            cell = self.tech.cell(corner, element["master"])
            load = self.output_load(element, corner)
            return cell.delay(new_slew, load) - cell.delay(old_slew, load)
        if self.kinds.get(point) == "partition":
            table = self.tables[self.masters[point]]
            return table.latency(corner, new_slew) - table.latency(corner, old_slew)
        return 0.0

    def characterize(self, candidate, net, before, after, edited):
        """Fills the candidate's change of arrival and the slews that it changes.

        before and after are the loads of the net that drives p, as (key,
        location, {corner: cap}). edited(mode, corner, figures) gives the
        edited stage's part: {"delta": {(user pin, point): ps}, "slews":
        {point: ps}, "replaced": pins it accounts for}, where figures hold
        the driver's figures before and after. The driver's change reaches
        every leaf below it, and each other load sees the driver's new
        edge through its own stage."""
        _, cells, location, driver_pin = self.driver(net)
        load_pins = [point for point, _, _ in self.loads(net)]
        for mode in self.modes:
            for corner in self.corners:
                slew_in = self.in_slew(driver_pin, mode, corner)
                old = self.net_figures(cells, location, slew_in,
                                       [(key, point, caps[corner]) for key, point, caps in before],
                                       corner)
                new = self.net_figures(cells, location, slew_in,
                                       [(key, point, caps[corner]) for key, point, caps in after],
                                       corner)
                derate = self.derate.get(corner, 1.0)
                shift = (new[0] - old[0]) * derate
                if cells is not None and self._over_limit(cells[corner], new[2]):
                    candidate.electrical_ok = False
                own = edited(mode, corner, {"old": old, "new": new})
                for point in load_pins:
                    if point in own["replaced"]:
                        continue
                    timed = self.slew_at(point, mode, corner)
                    slew = timed + new[3][point][1] - old[3][point][1]
                    value = (new[3][point][0] - old[3][point][0]) * derate \
                        + self._latency_or_stage(point, corner, timed, slew)
                    for user, user_mode in self.users.get(point, ()):
                        if user_mode == mode:
                            candidate.delta[(user, mode, corner)] = shift + value
                    candidate.slews[(point, mode, corner)] = slew
                for (user, _), value in own["delta"].items():
                    candidate.delta[(user, mode, corner)] = shift + value
                for point, slew in own["slews"].items():
                    candidate.slews[(point, mode, corner)] = slew
                if not own.get("electrical_ok", True):
                    candidate.electrical_ok = False

    def _latency_or_stage(self, point, corner, old_slew, new_slew):
        """A stage's change is derated as cell delay; a latency comes derated from its table."""
        change = self.stage_change(point, corner, old_slew, new_slew)
        if self.kinds.get(point) == "partition":
            return change
        return change * self.derate.get(corner, 1.0)

    def _caps(self, point, master=None):
        return {corner: self.cap_of(point, corner, master) for corner in self.corners}

    def _net_loads(self, net):
        return [(point, where, self._caps(point)) for point, where, _ in self.loads(net)]

    def _over_limit(self, cell, load):
        limit = getattr(cell, "max_capacitance", lambda: None)()
        return limit is not None and load > limit

    def _below(self, element, corner, out_slew, location):
        """Arrival change from the new edge at the loads of an element's output net:
        {point: (wire delay, slew, stage change)}."""
        result = {}
        for point, where, _ in self.loads(element["net_out"]):
            cap = self.load_at(point, corner)
            wire = self.tech.wire_delay(manhattan(location, where), cap)
            result[point] = (wire, wire_slew(out_slew, wire))
        return result

    # ------------------------------------------------------------------
    # Candidate kinds
    # ------------------------------------------------------------------

    def resize_candidates(self, point):
        name, element = self.element_at(point)
        if element is None or name in self.touched:
            return []
        is_buffer = self.tech.is_buffer(element["master"])
        found = []
        if not is_buffer:
            for master in self.tech.delay_names:
                if master != element["master"]:
                    found.append(self.resize(point, name, element, master, "delay_cell_resized"))
            for master in self.tech.buffer_names:
                found.append(self.resize(point, name, element, master, "swapped"))
        else:
            for master in self.tech.buffer_names:
                if master != element["master"]:
                    found.append(self.resize(point, name, element, master, "buffer_resized"))
            for master in self.tech.delay_names:
                found.append(self.resize(point, name, element, master, "swapped"))
        return found

    def resize(self, point, name, element, master, kind):
        candidate = Candidate(kind, point, name, master)
        net = element["net_in"]
        before = self._net_loads(net)
        after = [(key, where, self._caps(key, master) if key == point else caps)
                 for key, where, caps in before]
        location = tuple(element["location"])

        def edited(mode, corner, figures):
            old_cell = self.tech.cell(corner, element["master"])
            new_cell = self.tech.cell(corner, master)
            derate = self.derate.get(corner, 1.0)
            timed = self.slew_at(point, mode, corner)
            slew = timed + figures["new"][3][point][1] - figures["old"][3][point][1]
            load = self.output_load(element, corner)
            wire = figures["new"][3][point][0] - figures["old"][3][point][0]
            cell = new_cell.delay(slew, load) - old_cell.delay(timed, load)
            old_out = old_cell.slew(timed, load)
            new_out = new_cell.slew(slew, load)
            delta, slews = {}, {point: slew}
            below_old = self._below(element, corner, old_out, location)
            below_new = self._below(element, corner, new_out, location)
            for next_point in below_old:
                timed_next = self.slew_at(next_point, mode, corner)
                next_slew = timed_next + below_new[next_point][1] - below_old[next_point][1]
                slews[next_point] = next_slew
                stage = self._latency_or_stage(next_point, corner, timed_next, next_slew)
                for user in self.users.get(next_point, ()):
                    if user[1] == mode:
                        delta[(user[0], next_point)] = (wire + cell) * derate + stage
            return {"delta": delta, "slews": slews, "replaced": {point},
                    "electrical_ok": not self._over_limit(new_cell, load)}

        self.characterize(candidate, net, before, after, edited)
        candidate.area = self.tech.area(master) - self.tech.area(element["master"])
        candidate.cap_change = self.cap_of(point, "slow", master) - self.cap_of(point, "slow",
                                                                                  element["master"])
        if candidate.area > 0:
            candidate.sites_ok = self.grows_in_place(element, master)
        return candidate

    def grows_in_place(self, element, master):
        if self.site_map is None:
            return True
        height = self.site_map.row_height
        old = self.tech.area(element["master"]) / height
        new = self.tech.area(master) / height
        x0 = element["location"][0] - old / 2.0
        y0 = element["location"][1] - height / 2.0
        extra = new - old
        if hasattr(self.site_map, "is_free"):
            if self.site_map.is_free(x0 + old, y0, extra) or self.site_map.is_free(x0 - extra, y0, extra):
                return True
        spot = self.site_map.nearest_free(x0, y0, new)
        return spot is not None and manhattan(spot, (x0, y0)) <= GROW_REACH_UM

    def place(self, wanted, master):
        """Free spot (lower left) and centre for a cell wanted with its centre at a point."""
        if self.site_map is None:
            return tuple(wanted), tuple(wanted)
        height = self.site_map.row_height
        width = self.tech.area(master) / height
        spot = self.site_map.nearest_free(wanted[0] - width / 2.0, wanted[1] - height / 2.0, width)
        if spot is None:
            return None, None
        return tuple(spot), (spot[0] + width / 2.0, spot[1] + height / 2.0)

    def insert_candidates(self, point, group):
        if point in self.edited_pins:
            return []
        found = []
        if group == 1:
            for master in self.tech.delay_names:
                found.append(self.insert(point, master, "delay_cell_added"))
        else:
            for master in self.tech.buffer_names:
                found.append(self.insert(point, master, "buffer_added"))
        return found

    def insert(self, point, master, kind):
        candidate = Candidate(kind, point, point, master)
        net = self.net_of(point)
        _, _, driver_location, _ = self.driver(net)
        here = self.point_location(point)
        if kind == "buffer_added":
            wanted = ((driver_location[0] + here[0]) / 2.0, (driver_location[1] + here[1]) / 2.0)
        else:
            wanted = self.insert_location(point)
        spot, centre = self.place(wanted, master)
        if spot is None:
            candidate.sites_ok = False
            spot, centre = tuple(wanted), tuple(wanted)
        candidate.location = spot
        new_pin = ("new", point)
        before = self._net_loads(net)
        after = [item for item in before if item[0] != point]
        after.append((new_pin, centre, self._caps(None, master)))

        def edited(mode, corner, figures):
            cell = self.tech.cell(corner, master)
            derate = self.derate.get(corner, 1.0)
            timed = self.slew_at(point, mode, corner)
            new_in = timed + figures["new"][3][new_pin][1] - figures["old"][3][point][1]
            cap = self.load_at(point, corner)
            length = manhattan(centre, here)
            load = self.tech.c_ff_per_um * length + cap
            wire_out = self.tech.wire_delay(length, cap)
            out = cell.slew(new_in, load)
            slew = wire_slew(out, wire_out)
            value = (figures["new"][3][new_pin][0] - figures["old"][3][point][0]
                     + cell.delay(new_in, load) + wire_out) * derate
            value += self._latency_or_stage(point, corner, timed, slew)
            delta = {}
            for user in self.users.get(point, ()):
                if user[1] == mode:
                    delta[(user[0], point)] = value
            return {"delta": delta, "slews": {point: slew, f"{point}@new": new_in},
                    "replaced": {point}, "electrical_ok": not self._over_limit(cell, load)}

        self.characterize(candidate, net, before, after, edited)
        candidate.area = self.tech.area(master)
        driver_name, _, location, _ = self.driver(net)
        candidate.cap_change = (self.tech.c_ff_per_um * (manhattan(location, centre)
                                                         - manhattan(location, here))
                                + self.cap_of(None, "slow", master) - self.load_at(point, "slow"))
        return candidate

    def remove_candidates(self, point, group):
        name, element = self.element_at(point)
        if element is None or name in self.touched:
            return []
        is_buffer = self.tech.is_buffer(element["master"])
        if is_buffer != (group == 2):
            return []
        below = self.loads(element["net_out"])
        if not below:
            return []
        return [self.remove(point, name, element, below)]

    def remove(self, point, name, element, below):
        kind = "buffer_removed" if self.tech.is_buffer(element["master"]) else "delay_cell_removed"
        candidate = Candidate(kind, point, name)
        net = element["net_in"]
        location = tuple(element["location"])
        before = self._net_loads(net)
        after = [item for item in before if item[0] != point]
        after += [(next_point, where, self._caps(next_point)) for next_point, where, _ in below]

        def edited(mode, corner, figures):
            cell = self.tech.cell(corner, element["master"])
            derate = self.derate.get(corner, 1.0)
            timed = self.slew_at(point, mode, corner)
            load = self.output_load(element, corner)
            out = cell.slew(timed, load)
            removed = figures["old"][3][point][0] + cell.delay(timed, load)
            delta, slews = {}, {}
            for next_point, where, _ in below:
                cap = self.load_at(next_point, corner)
                old_wire = self.tech.wire_delay(manhattan(location, where), cap)
                old_slew = wire_slew(out, old_wire)
                new_wire, new_slew = figures["new"][3][next_point]
                timed_next = self.slew_at(next_point, mode, corner)
                slew = timed_next + new_slew - old_slew
                slews[next_point] = slew
                value = (new_wire - removed - old_wire) * derate
                value += self._latency_or_stage(next_point, corner, timed_next, slew)
                for user in self.users.get(next_point, ()):
                    if user[1] == mode:
                        delta[(user[0], next_point)] = value
            return {"delta": delta, "slews": slews, "replaced": {point}}

        self.characterize(candidate, net, before, after, edited)
        candidate.area = -self.tech.area(element["master"])
        _, _, driver_location, _ = self.driver(net)
        candidate.cap_change = sum(self.tech.c_ff_per_um * manhattan(driver_location, where)
                                   + self.load_at(next_point, "slow") for next_point, where, _ in below) \
            - self.tech.c_ff_per_um * manhattan(driver_location, location) - self.cap_of(point, "slow")
        if self.max_fanout is not None and len(after) > self.max_fanout:
            candidate.electrical_ok = False
        return candidate

    def detour_candidates(self, point):
        name, element = self.element_at(point)
        if element is None or name in self.touched:
            return []
        below = self.loads(element["net_out"])
        driver_name, cells, start, _ = self.driver(element["net_in"])
        if len(below) != 1 or (driver_name is None and cells is None):
            return []
        end = below[0][1]
        here = tuple(element["location"])
        found = []
        if element.get("detour_um", 0.0) > 0.0:
            # back towards the straight line, never past it
            low_x, high_x = sorted((start[0], end[0]))
            low_y, high_y = sorted((start[1], end[1]))
            inside = (min(max(here[0], low_x), high_x), min(max(here[1], low_y), high_y))
            seen = set()
            for step in SHORTEN_STEPS_UM:
                wanted = tuple(value + max(-step, min(step, target - value))
                               for value, target in zip(here, inside))
                if manhattan(wanted, here) < 1e-6 or wanted in seen:
                    continue
                seen.add(wanted)
                found.append(self.move(point, name, element, wanted, "detour_shortened"))
        reach = self.tech.max_unbuffered_um if self.tech.is_buffer(element["master"]) \
            else self.DELAY_CELL_REACH_UM
        horizontal = abs(end[0] - start[0]) >= abs(end[1] - start[1])
        for step in self.DETOUR_STEPS_UM:
            for sign in (1.0, -1.0):
                wanted = (here[0], here[1] + sign * step) if horizontal else (here[0] + sign * step, here[1])
                candidate = self.move(point, name, element, wanted, "detour_lengthened")
                if candidate is None or candidate.detour_um < 2.0:
                    continue
                centre = candidate.centre
                if manhattan(start, centre) > self.tech.max_unbuffered_um or manhattan(centre, end) > reach:
                    continue
                found.append(candidate)
                break
        return [candidate for candidate in found if candidate is not None]

    def move(self, point, name, element, wanted, kind):
        spot, centre = self.place(wanted, element["master"])
        if spot is None:
            if kind == "detour_lengthened":
                return None
            candidate = Candidate(kind, point, name, sites_ok=False)
            spot, centre = tuple(wanted), tuple(wanted)
        else:
            candidate = Candidate(kind, point, name)
        candidate.location = spot
        candidate.centre = centre
        net = element["net_in"]
        here = tuple(element["location"])
        below = self.loads(element["net_out"])
        _, _, start, _ = self.driver(net)
        end = below[0][1]
        candidate.detour_um = (manhattan(start, centre) + manhattan(centre, end)
                               - manhattan(start, here) - manhattan(here, end))
        if kind == "detour_shortened" and candidate.detour_um > -1e-6:
            return None
        before = self._net_loads(net)
        after = [(key, centre if key == point else where, caps) for key, where, caps in before]

        def edited(mode, corner, figures):
            cell = self.tech.cell(corner, element["master"])
            derate = self.derate.get(corner, 1.0)
            timed = self.slew_at(point, mode, corner)
            slew = timed + figures["new"][3][point][1] - figures["old"][3][point][1]
            next_point = below[0][0]
            cap = self.load_at(next_point, corner)
            old_load = self.tech.c_ff_per_um * manhattan(here, end) + cap
            new_load = self.tech.c_ff_per_um * manhattan(centre, end) + cap
            old_wire = self.tech.wire_delay(manhattan(here, end), cap)
            new_wire = self.tech.wire_delay(manhattan(centre, end), cap)
            value = (figures["new"][3][point][0] - figures["old"][3][point][0]
                     + cell.delay(slew, new_load) - cell.delay(timed, old_load)
                     + new_wire - old_wire) * derate
            timed_next = self.slew_at(next_point, mode, corner)
            next_slew = timed_next + wire_slew(cell.slew(slew, new_load), new_wire) \
                - wire_slew(cell.slew(timed, old_load), old_wire)
            value += self._latency_or_stage(next_point, corner, timed_next, next_slew)
            delta = {}
            for user in self.users.get(next_point, ()):
                if user[1] == mode:
                    delta[(user[0], next_point)] = value
            return {"delta": delta, "slews": {point: slew, next_point: next_slew},
                    "replaced": {point}, "electrical_ok": not self._over_limit(cell, new_load)}

        self.characterize(candidate, net, before, after, edited)
        candidate.cap_change = self.tech.c_ff_per_um * (manhattan(start, centre) - manhattan(start, here))
        return candidate

    def candidates_at(self, point, group):
        """Candidates of one group at an edit pin, in a fixed order."""
        found = []
        if group == 1:
            found += self.resize_candidates(point)
            found += self.detour_candidates(point)
            found += self.insert_candidates(point, 1)
            found += self.remove_candidates(point, 1)
        else:
            found += self.remove_candidates(point, 2)
            found += self.insert_candidates(point, 2)
        return [candidate for candidate in found
                if candidate is not None and candidate.key() not in self.banned]

    # ------------------------------------------------------------------
    # Edit pins
    # ------------------------------------------------------------------

    def largest(self, pin):
        """Largest abs(r) of a leaf and the mode where it lies, modes and corners in order."""
        best = (0.0, None)
        for mode in self.modes:
            for corner in self.corners:
                value = abs(self.remaining.get((pin, mode, corner), 0.0))
                if value > best[0] + 1e-12:
                    best = (value, mode)
        return best

    def own_pins(self, leaf):
        record = next(item for item in self.trunk["leaves"] if item["pin"] == leaf)
        return [self.trunk["elements"][name]["input"] for name in record["path"]
                if name in self.trunk["elements"]] + [leaf]

    def leg_allows(self, leaf, mode, point):
        """The leg rules: on a merge input's own leg, only the leg's own nets take edits."""
        if not self.has_own_leg(leaf):
            return True
        if mode not in self.merge_modes:
            return True
        if point in self.own_pins(leaf):
            return False
        modes = {user[1] for user in self.users.get(point, ())}
        return modes == {mode} and self.net_at(point) not in self.nets_of_other_modes(mode)

    def edit_pins(self, leaf, mode):
        """Edit pins of a leaf from the root end, and the reason when there are none."""
        pins = []
        leg_removed = False
        for point in self.paths.get((leaf, mode), []):
            users = [user for user in self.users.get(point, ()) if self.kinds.get(user[0]) in COUNTED]
            if not users or any(user[0] not in self.changed or user[0] in self.matched
                                for user in users):
                continue
            if point in self.edited_pins:
                continue
            name, element = self.element_at(point)
            if element is not None and name in self.touched:
                continue
            if not self.leg_allows(leaf, mode, point):
                leg_removed = True
                continue
            pins.append(point)
        reason = None
        if not pins:
            reason = "mode_conflict" if leg_removed else "shared_path"
        return pins, reason

    # ------------------------------------------------------------------
    # Acceptance
    # ------------------------------------------------------------------

    def branch(self, choice):
        """Leaves that use a pin of the choice."""
        return frozenset(user[0] for part in choice.parts for user in self.users.get(part.pin, ()))

    def branch_keys(self, choice):
        """(leaf, mode, corner) of every counted leaf in each mode in which it uses a pin of the choice."""
        keys = set()
        for part in choice.parts:
            for leaf, mode in self.users.get(part.pin, ()):
                if self.kinds.get(leaf) in COUNTED:
                    keys |= {(leaf, mode, corner) for corner in self.corners}
        return keys

    def ends_matched(self, leaf, delta):
        """Whether a leaf ends within the tolerance at every corner of every mode."""
        return all(abs(self.remaining.get((leaf, mode, corner), 0.0)
                       - delta.get((leaf, mode, corner), 0.0)) <= self.tolerance + 1e-9
                   for mode in self.modes for corner in self.corners)

    def judge(self, choice):
        """The tests of rule 4 that a choice fails, as letters."""
        failed = set()
        delta = choice.delta
        keys = self.branch_keys(choice)
        ends = {}
        for key in keys:
            before = abs(self.remaining.get(key, 0.0))
            after = abs(self.remaining.get(key, 0.0) - delta.get(key, 0.0))
            if after > before + 1e-9:
                failed.add("a")
            ends.setdefault(key[0], []).append(after)
        if not any(all(value <= self.tolerance + 1e-9 for value in values)
                   for values in ends.values()):
            failed.add("a")
        for key, value in self.remaining.items():
            if key in keys:
                continue
            if abs(value - delta.get(key, 0.0)) > max(self.tolerance, abs(value)) + 1e-9:
                failed.add("b")
        target = self.tech.target_slew_ps
        for (pin, mode, corner), slew in choice.slews.items():
            if corner != "slow":
                continue
            base = pin.split("@", 1)[0] if isinstance(pin, str) else pin
            timed = self.slew_at(base, mode, corner)
            if slew > target + 1e-9 and not (timed > target and
                                             slew <= timed + refining.DETOUR_SLEW_MARGIN_PS + 1e-9):
                failed.add("c")
        if not all(part.electrical_ok for part in choice.parts):
            failed.add("c")
        if not self.hold_ok(delta):
            failed.add("d")
        if not all(part.sites_ok for part in choice.parts):
            failed.add("e")
        if not self.no_mode_worse(delta):
            failed.add("f")
        return failed

    def sort_key(self, choice):
        keys = self.branch_keys(choice)
        unmatched = sum(1 for leaf in {key[0] for key in keys}
                        if not self.ends_matched(leaf, choice.delta))
        spread = sum(abs(self.remaining.get(key, 0.0) - choice.delta.get(key, 0.0)) for key in keys)
        return (unmatched, choice.rank(), round(spread, 6), round(abs(choice.cap_change), 6),
                round(choice.area, 6), choice.names())

    # ------------------------------------------------------------------
    # Plan
    # ------------------------------------------------------------------

    @property
    def edit_count(self):
        """Edits of the plan, a pair counting as two."""
        return sum(len(edits) for _, edits, _ in self.chosen)

    def unmatched(self):
        """Changed leaves that the plan left unmatched."""
        return sorted(self.changed - self.matched)

    def round_moves(self):
        """Keys of every edit of the plan, which an undone round bans."""
        return set().union(*map(set, self.keys))

    def moves_touching(self, instances):
        """Keys of the edits whose predicted change reaches any of the instances."""
        return keys_reaching(self.instances, instances, zip(self.keys, self.deltas))

    def run(self):
        waiting = sorted(self.changed, key=lambda pin: (-self.largest(pin)[0], pin))
        while waiting:
            leaf = waiting.pop(0)
            if leaf in self.matched:
                continue
            if self.ends_matched(leaf, {}):
                self.matched.add(leaf)
                self.log.append(f"leaf {leaf}: within {self.tolerance:g} ps after earlier edits")
                continue
            moved = self.plan_leaf(leaf)
            # a leaf that the edit moved without matching it is taken again at once
            again = sorted((pin for pin in moved if pin in self.changed and pin not in self.matched),
                           key=lambda pin: (pin != leaf, -self.largest(pin)[0], pin))
            waiting = again + [pin for pin in waiting if pin not in again]
        return self.edits

    def plan_leaf(self, leaf):
        """Plans one edit for a leaf and gives the leaves that it moved, none when it failed."""
        value, mode = self.largest(leaf)
        figures = ", ".join(f"{m}/{c} {self.remaining.get((leaf, m, c), 0.0):+.1f}"
                            for m in self.modes for c in self.corners)
        self.log.append(f"leaf {leaf}: required {figures} ps, edit pins taken in mode {mode}")
        pins, reason = self.edit_pins(leaf, mode)
        if not pins:
            if leaf in self.last_tried:
                reason = self.failure_reason(leaf, self.last_tried[leaf])
            self.set_reason(leaf, reason)
            self.log.append(f"  no edit pin, {reason}")
            return set()
        tried = []
        cache = {}

        def at(point, group):
            if (point, group) not in cache:
                cache[(point, group)] = self.candidates_at(point, group)
            return cache[(point, group)]

        for number, (shape, first, second) in enumerate(LEVELS, 1):
            group = 1 if first is GROUP_ONE else 2
            for index, point in enumerate(pins):
                choices = []
                if shape == "single":
                    choices = [Choice([candidate], pins) for candidate in at(point, group)]
                else:
                    for lower in pins[index + 1:]:
                        for candidate in at(point, group):
                            for other in at(lower, 1):
                                choices.append(Choice([candidate, other], pins))
                        if group == 2:
                            # the group 2 single may stand at the lower pin of the pair
                            for candidate in at(point, 1):
                                for other in at(lower, 2):
                                    choices.append(Choice([other, candidate], pins))
                passing = []
                for choice in choices:
                    choice.failed = self.judge(choice)
                    tried.append(choice)
                    self.log.append(f"  level {number} at {point}: {choice.describe()}: "
                                    + self._delta_text(choice, leaf, mode) + ", "
                                    + ("passes" if not choice.failed else
                                       "fails " + "".join(sorted(choice.failed))))
                    if not choice.failed:
                        passing.append(choice)
                if passing:
                    self.last_tried[leaf] = tried
                    best = min(passing, key=self.sort_key)
                    return self.take(best, leaf)
        self.last_tried[leaf] = tried
        self.set_reason(leaf, self.failure_reason(leaf, tried))
        self.log.append(f"  unmatched, {self.reasons[(leaf, mode)]}")
        return set()

    def _delta_text(self, choice, leaf, mode):
        return "D " + "/".join(f"{choice.delta.get((leaf, mode, corner), 0.0):+.1f}"
                               for corner in self.corners) + " ps"

    def set_reason(self, leaf, reason):
        """The reason of an unmatched leaf, in each mode in which it is off its aim."""
        modes = [mode for mode in self.modes
                 if any(abs(self.remaining.get((leaf, mode, corner), 0.0)) > self.tolerance + 1e-9
                        for corner in self.corners)]
        for mode in modes or self.modes:
            self.reasons[(leaf, mode)] = reason

    def failure_reason(self, leaf, tried):
        if not tried:
            return "corner_ratio"
        fails = [choice.failed for choice in tried]
        if all("c" in failed for failed in fails):
            return "slew_limit"
        if all(failed & {"c", "d"} for failed in fails):
            return "hold_limit"
        if all(failed & {"c", "d", "e"} for failed in fails):
            return "no_free_site"
        for mode in self.modes:
            for corner in self.corners:
                need = self.remaining.get((leaf, mode, corner), 0.0)
                if need >= -self.tolerance:
                    continue
                earliest = max((-choice.delta.get((leaf, mode, corner), 0.0) for choice in tried),
                               default=0.0)
                if earliest < abs(need) - self.tolerance - 1e-9:
                    return "min_delay"
        value, _ = self.largest(leaf)
        least = min((abs(choice.delta.get((leaf, mode, corner), 0.0))
                     for choice in tried for mode in self.modes for corner in self.corners
                     if (leaf, mode, corner) in choice.delta), default=0.0)
        if least > 2.0 * value:
            return "step_size"
        return "corner_ratio"

    def take(self, choice, leaf):
        branch = self.branch(choice)
        edits = []
        for part in choice.parts:
            edit = self.realize(part)
            if edit is not None:
                edits.append(edit)
        matched = {pin for pin in branch if pin in self.changed and self.ends_matched(pin, choice.delta)}
        moved = {key[0] for key, value in choice.delta.items()
                 if key[0] in self.changed and abs(value) > 1e-9}
        for key, value in choice.delta.items():
            if key in self.arrival:
                self.arrival[key] += value
            self.applied[key] = self.applied.get(key, 0.0) + value
            if key in self.remaining:
                self.remaining[key] -= value
        for (point, mode, corner), slew in choice.slews.items():
            if isinstance(point, str) and "@" not in point:
                self.slew_override[(point, mode, corner)] = slew
        self.refresh()
        self.matched |= matched
        for pin in matched:
            for mode in self.modes:
                self.reasons.pop((pin, mode), None)
        self.chosen.append((choice.kind, edits, branch))
        self.keys.append([part.key() for part in choice.parts])
        self.deltas.append(dict(choice.delta))
        leg = self.leg_of(choice.delta)
        self.legs.append(leg if leg in self.merge_modes else None)
        self.log.append(f"  chosen for branch {', '.join(sorted(branch))}: {choice.describe()}"
                        + ("" if matched >= (branch & self.changed) else
                           f", unmatched {', '.join(sorted((branch & self.changed) - matched))}"))
        return moved - matched

    def realize(self, part):
        """Makes one candidate an edit of cuamba-edits/1 and applies it to the trunk description."""
        if part.kind in ("delay_cell_added", "buffer_added"):
            spot, centre = self.place(self.candidate_wanted(part), part.master)
            if spot is None:
                spot = part.location
            prefix = "buf" if self.tech.is_buffer(part.master) else "dly"
            edit = {"op": "insert", "name": self.next_name(prefix), "master": part.master,
                    "net": self.net_of(part.pin), "loads": [part.pin],
                    "output_net": self.next_name("net"),
                    "location": [round(spot[0], 4), round(spot[1], 4)]}
            self.edited_pins.add(part.pin)
            self.touched.add(edit["name"])
        elif part.kind in ("delay_cell_removed", "buffer_removed"):
            edit = {"op": "remove", "instance": part.instance}
            self.touched.add(part.instance)
        elif part.kind.startswith("detour"):
            edit = {"op": "move", "instance": part.instance,
                    "location": [round(part.location[0], 4), round(part.location[1], 4)],
                    "detour_um": round(part.detour_um, 3)}
            self.touched.add(part.instance)
        else:
            edit = {"op": "resize", "instance": part.instance, "master": part.master}
            self.touched.add(part.instance)
        self.edited_pins.add(part.pin)
        occupy(self.site_map, self.tech, edit, self.trunk)
        update_trunk(self.trunk, edit, self.tech, self.stage)
        self.edits.append(edit)
        return edit

    def candidate_wanted(self, part):
        height = self.site_map.row_height if self.site_map is not None else 0.0
        width = self.tech.area(part.master) / height if height else 0.0
        return (part.location[0] + width / 2.0, part.location[1] + height / 2.0)

# ------------------------------------------------------------------
# Trunk description and site map after an edit
# ------------------------------------------------------------------

def occupy(site_map, tech, edit, trunk):
    if site_map is None or edit["op"] not in ("insert", "move"):
        return
    master = edit.get("master") or trunk["elements"][edit["instance"]]["master"]
    width = tech.area(master) / site_map.row_height
    site_map.occupy(edit["location"][0], edit["location"][1], width)


def _kind_of(tech, master):
    return "buffer" if tech.is_buffer(master) else "delay_cell"


def update_trunk(trunk, edit, tech, stage):
    """Applies one cuamba-edits/1 edit to the trunk description."""
    elements = trunk["elements"]
    op = edit["op"]
    if op == "insert":
        cell = tech.cell("slow", edit["master"])
        point = edit["loads"][0]
        name = edit["name"]
        location = list(edit["location"])
        elements[name] = {"master": edit["master"], "kind": _kind_of(tech, edit["master"]),
                          "net_in": edit["net"], "net_out": edit["output_net"],
                          "input": f"{name}/{cell.input_pin}", "output": f"{name}/{cell.output_pin}",
                          "location": location, "detour_um": 0.0, "branch": stage}
        target = elements.get(instance_of(point))
        if target is not None and target["input"] == point:
            target["net_in"] = edit["output_net"]
            for leaf in trunk["leaves"]:
                if instance_of(point) in leaf["path"]:
                    leaf["path"].insert(leaf["path"].index(instance_of(point)), name)
        else:
            for leaf in trunk["leaves"]:
                if leaf["pin"] == point:
                    leaf["path"].append(name)
                    leaf["trunk_net"] = edit["output_net"]
        trunk.setdefault("nets", []).append({"name": edit["output_net"], "path": [location]})
    elif op == "resize":
        element = elements[edit["instance"]]
        element["master"] = edit["master"]
        if element["kind"] in ("buffer", "delay_cell"):
            element["kind"] = _kind_of(tech, edit["master"])
    elif op == "move":
        element = elements[edit["instance"]]
        element["location"] = list(edit["location"])
        element["detour_um"] = round(max(0.0, element.get("detour_um", 0.0)
                                         + edit.get("detour_um", 0.0)), 3)
        if element["detour_um"] > 0.0:
            element["kind"] = "detour"
        elif element["kind"] == "detour":
            element["kind"] = _kind_of(tech, element["master"])
    elif op == "remove":
        name = edit["instance"]
        element = elements.pop(name)
        for other in elements.values():
            if other["net_in"] == element["net_out"]:
                other["net_in"] = element["net_in"]
        for leaf in trunk["leaves"]:
            if leaf.get("trunk_net") == element["net_out"]:
                leaf["trunk_net"] = element["net_in"]
            if name in leaf["path"]:
                leaf["path"].remove(name)
        trunk["nets"] = [net for net in trunk.get("nets", []) if net["name"] != element["net_out"]]
    else:
        raise ValueError(f"unknown edit op {op}")


# ------------------------------------------------------------------
# Edit counts
# ------------------------------------------------------------------

def _is_buffer(master, name, buffers):
    if buffers is not None:
        return master in buffers
    # a swap keeps the name, so the master decides where it is known
    if master:
        return "BUF" in master.upper()
    if name and name.startswith("cuamba_buf_"):
        return True
    return False


def count_edits(documents, plan=None, buffers=None, masters=None):
    """Trunk edits by kind over cuamba-edits/1 documents, {kind: count}.

    The cells of a cuamba-plan/1 document count as added. A resize is told
    apart by the kind of the cell before it, followed through the documents
    in order from masters ({instance: master}), the plan and each insert;
    a cell met first in a resize takes its kind from its name. buffers,
    where given, names the buffer masters, and otherwise an insert's name
    (cuamba_buf_ or cuamba_dly_) tells its kind."""
    counts = Counter()
    known = dict(masters or {})
    kinds = {}
    buffers = set(buffers) if buffers is not None else None

    def buffer(master, name=None):
        if master in kinds:
            return kinds[master]
        return _is_buffer(master, name, buffers)

    wanted = [(document, refining.EDITS_FORMAT) for document in documents]
    if plan is not None:
        wanted.append((plan, PLAN_FORMAT))
    for document, form in wanted:
        found = document.get("format") if isinstance(document, dict) else None
        if found != form:
            raise InputError("edit counts", f"format {found}", f"a {form} document was expected")
    if plan is not None:
        for cell in plan.get("cells", []):
            is_buffer = _is_buffer(cell["master"], cell.get("name"), buffers)
            kinds.setdefault(cell["master"], is_buffer)
            known[cell["name"]] = cell["master"]
            counts["buffer_added" if is_buffer else "delay_cell_added"] += 1
    for document in documents:
        for edit in document.get("edits", []):
            op = edit.get("op")
            if op == "insert":
                is_buffer = _is_buffer(edit["master"], edit.get("name"), buffers)
                kinds.setdefault(edit["master"], is_buffer)
                known[edit["name"]] = edit["master"]
                counts["buffer_added" if is_buffer else "delay_cell_added"] += 1
            elif op == "remove":
                name = edit["instance"]
                was = buffer(known[name], name) if name in known else _is_buffer("", name, None)
                counts["buffer_removed" if was else "delay_cell_removed"] += 1
                known.pop(name, None)
            elif op == "resize":
                name = edit["instance"]
                was = buffer(known[name], name) if name in known else _is_buffer("", name, None)
                now = buffer(edit["master"])
                if was and now:
                    counts["buffer_resized"] += 1
                elif not was and not now:
                    counts["delay_cell_resized"] += 1
                else:
                    counts["swapped"] += 1
                known[name] = edit["master"]
            elif op == "move":
                # a refine detour only lengthens, and older change lists give no length
                if edit.get("detour_um", 1.0) < 0.0:
                    counts["detour_shortened"] += 1
                else:
                    counts["detour_lengthened"] += 1
    return counts


# ------------------------------------------------------------------
# Rounds of stage eco
# ------------------------------------------------------------------

class Corrections(refining.Planner):
    """Refine corrections after the plan, towards each mode's latest partition leaf."""

    def recover_setup(self):
        return None


def make_planner(inputs, trunk, state, change, settings):
    config = inputs.config
    planner = Planner(trunk, state.analysis, state.timings, inputs.tables, inputs.tech,
                      inputs.site_map, config.mode_names, config.corner_names, "eco",
                      banned=state.banned, setup_guard=config.balance.setup_guard_ps,
                      required=change)
    for name, value in settings.items():
        if name != "counters":
            setattr(planner, name, value)
    for prefix, number in settings.get("counters", {}).items():
        planner.counters[prefix] = max(planner.counters[prefix], number)
    return planner


def plan_groups(planner):
    """The plan's edits as rounds: the shared trunk first, then each mode's own leg."""
    groups = {}
    for index, (kind, edits, branch) in enumerate(planner.chosen):
        leg = planner.legs[index]
        entry = groups.setdefault(leg, {"edits": [], "keys": set(), "items": []})
        entry["edits"] += edits
        entry["keys"] |= set(planner.keys[index])
        entry["items"].append((set(planner.keys[index]), planner.deltas[index], branch))
    order = [None] + [mode for mode in planner.modes if mode in groups]
    return [(leg, groups[leg]) for leg in order if leg in groups]


def keys_reaching(owners, instances, items):
    """Keys of the items (keys, predicted delta) whose change reaches any of the
    instances, owners naming the instance of each pin."""
    keys = set()
    for edit_keys, delta in items:
        if any(owners.get(key[0], key[0]) in instances and abs(value) > 1e-9
               for key, value in delta.items()):
            keys |= set(edit_keys)
    return keys


def check_plan_round(inputs, trunk, planner, leg, group, state, after_timings):
    """The analysis of a timed plan round, and the Rejection that undoes it, if any."""
    config = inputs.config
    broken = refining.hold_broken(state.timings, after_timings)
    if broken:
        # Only the edits whose predicted change reaches a partition of a
        # broken path are banned, as refine bans its moves
        instances = {item[2] for item in broken} | {item[3] for item in broken}
        keys = keys_reaching(planner.instances, instances,
                             ((item_keys, delta) for item_keys, delta, _ in group["items"]))
        details = [f"{mode}/{corner} hold {source} -> {sink} {old:.1f} ps became "
                   + ("not timed" if new is None else f"{new:.1f} ps")
                   for mode, corner, source, sink, old, new in broken]
        return None, refining_rejection(keys or group["keys"], "hold_limit", None, details)
    after = refining.analyze(trunk, after_timings, inputs.tables, config.mode_names,
                             config.corner_names, config.balance.bound_ps)
    if leg is not None:
        moved = refining.arrivals_moved(state.analysis, after, leg)
        if moved:
            details = [f"{mode}/{corner} {pin} arrival {old:.1f} ps became "
                       + ("not timed" if new is None else f"{new:.1f} ps")
                       for mode, corner, pin, old, new in moved[:5]]
            return after, refining_rejection(group["keys"], "mode_conflict", leg, details)
    worse = refining.skews_worse(state.analysis, after)
    if worse:
        details = [f"{mode}/{corner} skew {old:.1f} ps became {new:.1f} ps"
                   for mode, corner, old, new in worse]
        return after, refining_rejection(group["keys"], "timed_worse", None, details)
    return after, None


def refining_rejection(keys, reason, leg, details):
    return rounds.Rejection(keys, reason, leg, details)


def eco_rounds(inputs, trunk, session, work, database, spef, previous, settings=None,
               report=print):
    """Plan rounds of stage eco and the corrections after them.

    Gives (analysis, timings, database, shifts, plan lines), shifts holding
    the required change of each shift tried and the one kept."""
    config = inputs.config
    settings = dict(settings or {})
    modes, corners = config.mode_names, config.corner_names
    bound = config.balance.bound_ps
    timings = rounds.time_database(session, config, database, work / "timing" / "eco_0", spef)
    analysis = refining.analyze(trunk, timings, inputs.tables, modes, corners, bound)
    state = rounds.RoundState(timings, analysis, database, spef)
    zero = required(analysis, previous)
    tried = [{corner: 0.0 for corner in corners}]
    second = shift(zero)
    if any(abs(value) > 1e-9 for value in second.values()):
        tried.append(second)
    shifts = {"tried": [{"shift": moved, "required": shifted(zero, moved)} for moved in tried]}
    kept = None
    lines = []
    plan = 0
    while state.number < rounds.MAX_ROUNDS and state.rejections < rounds.MAX_REJECTIONS:
        plan += 1

        # The first plan is made for each shift, and later ones with the kept shift
        options = tried if kept is None else [kept]
        made = []
        for moved in options:
            change = required(state.analysis, previous, moved)
            planning_trunk = copy.deepcopy(trunk)
            planner = make_planner(inputs, planning_trunk, state, change, settings)
            planner.site_map = copy.deepcopy(inputs.site_map)
            planner.run()
            shown = ", ".join(f"{corner} {value:+.1f}" for corner, value in moved.items())
            lines.append(f"plan {plan}, after {state.number} kept rounds, aims moved by {shown} ps: "
                         f"{len(planner.unmatched())} changed leaves unmatched, "
                         f"{planner.edit_count} edits")
            lines += planner.log
            made.append((len(planner.unmatched()), planner.edit_count, len(made), moved, planner))
        _, _, _, kept, planner = min(made, key=lambda item: item[:3])
        shifts["kept"] = kept
        edits = planner.edits
        state.reasons.update(planner.reasons)
        if not edits:
            break
        settings["counters"] = dict(planner.counters)
        again = False
        for leg, group in plan_groups(planner):
            if state.number >= rounds.MAX_ROUNDS:
                break
            number = state.number + 1
            trunk_before = copy.deepcopy(trunk)
            sites_before = copy.deepcopy(inputs.site_map)
            for edit in group["edits"]:
                occupy(inputs.site_map, inputs.tech, edit, trunk)
                update_trunk(trunk, edit, inputs.tech, "eco")
            edits_json = work / "edits" / f"eco_{number}.json"
            edits_json.parent.mkdir(parents=True, exist_ok=True)
            rounds._write_json(edits_json, refining.edits_document("eco", group["edits"]))
            keep, saved = rounds.save_round(work, "eco")
            rejection = None
            try:
                result = session.apply_edits(config, state.database, edits_json, work)
            except session.OffRangeError as error:
                rejection = refining_rejection(group["keys"], "route_limit", None,
                                               [str(error).splitlines()[0]])
            if rejection is None:
                after = rounds.database_after(result, work, "eco.odb")
                after_spef = rounds.spef_after(result)
                if after_spef is None:
                    raise CuambaError(f"{work}: eco.spef: the edit session wrote no parasitics")
                after_timings = rounds.time_database(session, config, after,
                                                     work / "timing" / f"eco_{number}", after_spef)
                after_analysis, rejection = check_plan_round(inputs, trunk, planner, leg, group,
                                                             state, after_timings)
            if rejection is not None:
                inputs.site_map = sites_before
                state.rejections += 1
                folder = rounds.undo_round(work, "eco", keep, saved, trunk, trunk_before,
                                           number, state.rejections)
                state.banned.update(dict.fromkeys(rejection.moves, rejection.reason))
                for item_keys, _, branch in group["items"]:
                    if item_keys & set(rejection.moves):
                        for pin in branch:
                            for mode in modes:
                                state.held[(pin, mode)] = rejection.reason
                where = f" on the {rejection.leg} leg" if rejection.leg else ""
                for detail in rejection.details:
                    print(f"cuamba-cts: eco round {number}{where} undone, {detail} ({folder.name})",
                          file=sys.stderr)
                again = True
                break
            shutil.rmtree(keep, ignore_errors=True)
            state.number = number
            state.applied = True
            state.written = rounds.written_digest(result)
            state.database, state.spef, state.timings = after, after_spef, after_timings
            state.analysis = after_analysis
        if not again:
            break

    # Names that a removed cell or net used are never given again
    counters = dict(settings.get("counters", {}))
    for prefix, number in refining._counters(trunk).items():
        counters[prefix] = max(counters.get(prefix, 0), number)
    trunk["counters"] = counters

    # A wholly new target only where a mode and corner is still over the bound
    analysis, timings, database = rounds.refine_rounds(
        inputs, trunk, session, work, state.database, "eco", spef=state.spef, state=state,
        planner=Corrections, setup=False)
    return analysis, timings, database, shifts, lines
