# ------------------------------------------------------------------
# merge.py  Two-corner merge of trunk subtrees
# ------------------------------------------------------------------

import math
from bisect import bisect_left, bisect_right
from dataclasses import dataclass, replace

from .errors import InfeasibleMerge
from .model import LN9, Pair, Subtree, manhattan

_SLEW_MARGIN = 1.0 + 1e-6
_WINDOWS_PS = (1.0, 6.0, 20.0)
_MAX_TRIALS = 400
_TUNE_LIMIT_PS = 12.0
_MAX_TUNED = 60
_EDGE = 0.999


@dataclass(frozen=True)
class Branch:
    length_um: float
    detour_um: float
    cells: tuple
    share_um: float = 0.0
    repeaters: int = 0
    repeater: str = ""
    chain: tuple = ()
    delay: Pair = Pair(0.0, 0.0)
    load: Pair = Pair(0.0, 0.0)

    @property
    def segments(self):
        return self.repeaters + 1

    @property
    def segment_um(self):
        return self.length_um / self.segments


@dataclass(frozen=True)
class Merge:
    location: tuple
    delay: Pair
    cap: Pair
    branches: tuple
    area_um2: float
    residual: Pair
    driver: str = ""
    wire_um: float = 0.0
    slope: Pair = Pair(0.0, 0.0)

    @property
    def cost_area(self):
        return self.area_um2


# ------------------------------------------------------------------
# Branch model
# ------------------------------------------------------------------

def _segments(length_um, detour_um, limit_um):
    # the detour's off-path stage is one of the branch's cells, or one added
    # when the branch is embedded
    return max(1, math.ceil(length_um / limit_um - 1e-9))


class _Side:
    """One branch with a fixed cell chain, evaluated for any wire length.

    Slews are carried from stage to stage, because the delay cells and the
    repeaters are far slower at the target slew than at the 15 to 40 ps
    that the trunk really delivers, and a chain of delay cells then comes
    out 10 to 14 ps a cell short at the slow corner.
    """

    def __init__(self, tech, child, chain, repeater=None):
        self.tech = tech
        self.child = child
        self.chain = chain
        self.feasible = True
        self.first_load = {}
        self.rest = {}
        self.end_slew_limit = tech.target_slew_ps * _SLEW_MARGIN
        loads = []
        for corner in ("slow", "fast"):
            cells = [tech.cell(corner, name) for name in chain]
            chain_loads = [cell.input_cap() for cell in cells[1:]] + [child.cap[corner]]
            loads.append(cells[0].input_cap() if cells else child.cap[corner])
            self.first_load[corner] = chain_loads[0] if cells else None
            self.rest[corner] = (cells, chain_loads)
        self.end_load = Pair(loads[0], loads[1])
        self.chain_delay = self._chain(Pair(*(tech.nominal_slew[corner] for corner in ("slow", "fast"))))[0]
        self.repeater = repeater or tech.repeater
        self._variants = {}
        self.rep = {corner: tech.buffers[corner][self.repeater] for corner in ("slow", "fast")}
        self.rep_cap = Pair(self.rep["slow"].input_cap(), self.rep["fast"].input_cap())

    def _chain(self, in_slew):
        """Delay from the chain input to the child's leaves, and the slew at the child."""
        delays, slews = [], []
        for corner in ("slow", "fast"):
            cells, loads = self.rest[corner]
            slew = in_slew[corner]
            delay = 0.0
            for cell, load in zip(cells, loads):
                delay += cell.delay(slew, load)
                slew = cell.slew(slew, load)
            delay += self.child.delay[corner] + self.child.slope[corner] * (
                slew - self.tech.nominal_slew[corner])
            delays.append(delay)
            slews.append(slew)
        return Pair(delays[0], delays[1]), Pair(slews[0], slews[1])

    def with_repeater(self, repeater):
        if repeater == self.repeater:
            return self
        if repeater not in self._variants:
            variant = _Side.__new__(_Side)
            variant.__dict__.update(self.__dict__)
            variant.repeater = repeater
            variant._variants = {}
            variant.rep = {corner: self.tech.buffers[corner][repeater] for corner in ("slow", "fast")}
            variant.rep_cap = Pair(variant.rep["slow"].input_cap(), variant.rep["fast"].input_cap())
            self._variants[repeater] = variant
        return self._variants[repeater]

    def evaluate(self, length_um, detour_um, limit_um, segments=None, first_slew=None):
        tech = self.tech
        least = _segments(length_um, detour_um, limit_um)
        segments = least if segments is None else max(segments, least)
        if segments - 1 + len(self.chain) > tech.max_stages:
            return None
        piece = length_um / segments
        c_wire = tech.c_ff_per_um * piece
        delays = []
        ends = []
        for corner in ("slow", "fast"):
            rep = self.rep[corner]
            rep_cap = self.rep_cap[corner]
            end_load = self.end_load[corner]

            # the branch driver is not known here, so the repeater stands in
            # for it when the slew at the first wire's end is estimated
            slew = tech.nominal_slew[corner]
            delay = 0.0
            for index in range(segments):
                load = end_load if index == segments - 1 else rep_cap
                wire = tech.wire_delay(piece, load)
                if index == 0 and first_slew is not None:
                    out = first_slew[corner]
                else:
                    out = rep.slew(slew, c_wire + load)
                slew = math.sqrt(out * out + (LN9 * wire) ** 2)
                delay += wire
                if index < segments - 1:
                    next_load = end_load if index == segments - 2 else rep_cap
                    delay += rep.delay(slew, c_wire + next_load)
            delays.append(delay)
            ends.append(slew)
        chain, child_slew = self._chain(Pair(ends[0], ends[1]))
        if child_slew.slow > self.end_slew_limit:
            return None
        first = self.end_load if segments == 1 else self.rep_cap
        if segments > 1:
            if tech.stage_slew(self.repeater, piece, self.end_load.slow) > tech.target_slew_ps * _SLEW_MARGIN:
                return None
            if segments > 2 and tech.stage_slew(self.repeater, piece, self.rep_cap.slow) > tech.target_slew_ps * _SLEW_MARGIN:
                return None
        return {"delay": Pair(delays[0], delays[1]) + chain, "load": first + c_wire,
                "segments": segments, "piece": piece, "end_load": first.slow, "length": length_um,
                "detour": detour_um, "chain": self.chain, "repeater": self.repeater}


def branch_delay(tech, child, length_um, chain, detour_um=0.0, limit_um=None):
    """Delay pair from the driver output to the child's leaves, and the driver's load."""
    side = _Side(tech, child, tuple(chain)).evaluate(length_um, detour_um,
                                                      limit_um or tech.max_unbuffered_um)
    if side is None:
        return None
    return side["delay"], side["load"], side["segments"]


def _driver(tech, sides):
    """Cheapest buffer that drives both first segments within the target slew."""
    load = Pair(0.0, 0.0)
    for side in sides:
        load = load + side["load"]
    for name in tech.buffer_names:
        out = tech.buffers["slow"][name].slew(tech.target_slew_ps, load.slow)
        worst = out
        for side in sides:
            wire = tech.wire_delay(side["piece"], side["end_load"])
            worst = max(worst, math.sqrt(out * out + (LN9 * wire) ** 2))
        if worst <= tech.target_slew_ps * _SLEW_MARGIN:
            return name, load
    return None, load


# ------------------------------------------------------------------
# Solving one combination
# ------------------------------------------------------------------

def _root(function, low, high, f_low, f_high):
    """Illinois regula falsi on a bracket with f_low and f_high of opposite sign."""
    side = 0
    for _ in range(40):
        if f_high == f_low:
            break
        x = high - f_high * (high - low) / (f_high - f_low)
        value = function(x)
        if value is None:
            return None
        if abs(value) < 1e-5 or abs(high - low) < 1e-4:
            return x
        if (value > 0.0) == (f_high > 0.0):
            high, f_high = x, value
            if side == 1:
                f_low *= 0.5
            side = 1
        else:
            low, f_low = x, value
            if side == -1:
                f_high *= 0.5
            side = -1
    return 0.5 * (low + high)


def _solve(tech, side_a, side_b, distance, limit, minimum=(None, None), first_slew=None,
           least=False):
    """Wire lengths that balance the mean of both corners for fixed cells.

    With least set, a detour is first cut to the least length at which
    both corners are within the tolerance, and the mean balance is solved
    only where that fails.
    """
    def pair(length_a, length_b, detour_a, detour_b):
        found_a = side_a.evaluate(length_a, detour_a, limit, minimum[0], first_slew)
        found_b = side_b.evaluate(length_b, detour_b, limit, minimum[1], first_slew)
        if found_a is None or found_b is None:
            return None
        return found_a["delay"] - found_b["delay"]

    def mean(value):
        return None if value is None else value.mean()

    def no_detour(x):
        return mean(pair(x, distance - x, 0.0, 0.0))

    def on_b(extra):
        return pair(0.0, distance + extra, 0.0, extra)

    def on_a(extra):
        return pair(distance + extra, 0.0, extra, 0.0)

    low = no_detour(0.0)
    high = no_detour(distance)
    if low is None or high is None:
        return None
    if low <= 0.0 <= high:
        if distance == 0.0 or low == 0.0:
            return (0.0, distance, 0.0, 0.0)
        if high == 0.0:
            return (distance, 0.0, 0.0, 0.0)
        x = _root(no_detour, 0.0, distance, low, high)
        return None if x is None else (x, distance - x, 0.0, 0.0)
    if low > 0.0:
        if least:
            found = _least_detour(tech, on_b, 1.0)
            if found is not None:
                return (0.0, distance + found, 0.0, found)
        extra = _mean_detour(tech, lambda extra: mean(on_b(extra)), low, 1.0)
        return None if extra is None else (0.0, distance + extra, 0.0, extra)
    if least:
        found = _least_detour(tech, on_a, -1.0)
        if found is not None:
            return (distance + found, 0.0, found, 0.0)
    extra = _mean_detour(tech, lambda extra: mean(on_a(extra)), high, -1.0)
    return None if extra is None else (distance + extra, 0.0, extra, 0.0)


_TINY_UM = 1e-3


def _mean_detour(tech, function, at_zero, sign):
    """Detour that zeroes the mean gap, which falls with the detour for sign 1."""
    limit_detour = tech.max_detour_um
    start = function(_TINY_UM)
    end = function(limit_detour)
    if start is None or end is None or sign * end > 0.0:
        return None
    if sign * start <= 0.0:
        return 0.0 if abs(at_zero) <= abs(start) else _TINY_UM
    return _root(function, _TINY_UM, limit_detour, start, end)


def _least_detour(tech, pair_at, sign):
    """Least detour whose gap is within the tolerance at both corners.

    For sign 1 the gap falls with the detour and the later corner binds,
    for sign -1 it rises and the earlier corner binds. The root is aimed a
    little inside the tolerance so that rounding never pushes it out.
    """
    target = tech.tolerance_ps * _EDGE
    seen = {}

    def value_at(extra):
        if extra not in seen:
            seen[extra] = pair_at(extra)
        return seen[extra]

    def edge(extra):
        value = value_at(extra)
        if value is None:
            return None
        return (value.max() - target) if sign > 0 else (-value.min() - target)

    def within(extra):
        value = value_at(extra)
        return value is not None and max(abs(value.slow), abs(value.fast)) <= tech.tolerance_ps

    limit_detour = tech.max_detour_um
    at_zero = edge(0.0)
    if at_zero is not None and at_zero <= 0.0:
        return 0.0 if within(0.0) else None
    end = edge(limit_detour)
    if end is None or end > tech.tolerance_ps - target:
        return None
    if end > 0.0:
        extra = limit_detour
    else:
        start = edge(_TINY_UM)
        if start is None:
            return None
        extra = _TINY_UM if start <= 0.0 else _root(edge, _TINY_UM, limit_detour, start, end)
    return extra if extra is not None and within(extra) else None


def _solve_both(tech, side_a, side_b, distance, limit, start, first_slew=None):
    """Both lengths free, so that both corners balance through the repeaters' load."""
    length_a, length_b = start
    base_a = side_a.evaluate(length_a, 0.0, limit, None, first_slew)
    base_b = side_b.evaluate(length_b, 0.0, limit, None, first_slew)
    if base_a is None or base_b is None:
        return None
    best = None
    plans = []
    for repeater in tech.buffer_names:
        for extra_a, extra_b in ((0, 1), (1, 0), (1, 1)):
            plans.append((repeater, extra_a, extra_b))
    for repeater, extra_a, extra_b in plans:
        segments_a = base_a["segments"] + extra_a
        segments_b = base_b["segments"] + extra_b
        side_a = side_a.with_repeater(repeater)
        side_b = side_b.with_repeater(repeater)
        lengths = _solve(tech, side_a, side_b, distance, limit, (segments_a, segments_b), first_slew)
        if lengths is None:
            continue
        length_a, length_b = lengths[0], lengths[1]

        def gap(lengths):
            la, lb = lengths
            if la < 0.0 or lb < 0.0 or la + lb < distance - 1e-6:
                return None
            share_a = min(la, distance)
            detour_a = la - share_a
            detour_b = lb - (distance - share_a)
            if detour_a > tech.max_detour_um or detour_b > tech.max_detour_um:
                return None
            found_a = side_a.evaluate(la, detour_a if detour_a > 1e-6 else 0.0, limit, segments_a,
                                      first_slew)
            found_b = side_b.evaluate(lb, detour_b if detour_b > 1e-6 else 0.0, limit, segments_b,
                                      first_slew)
            if (found_a is None or found_b is None or found_a["segments"] != segments_a
                    or found_b["segments"] != segments_b):
                return None
            return found_a["delay"] - found_b["delay"]

        point = [length_a, length_b]
        value = gap(point)
        if value is not None and abs(value.diff()) > _TUNE_LIMIT_PS:
            continue
        for _ in range(12):
            if value is None:
                break
            if abs(value.slow) <= 0.1 * tech.tolerance_ps and abs(value.fast) <= 0.1 * tech.tolerance_ps:
                break
            step = 1.0
            column_a = gap([point[0] + step, point[1]])
            column_b = gap([point[0], point[1] + step])
            if column_a is None or column_b is None:
                column_a = gap([point[0] + step, point[1] + step])
                if column_a is None:
                    value = None
                    break
                column_b = gap([point[0], point[1] + step])
                if column_b is None:
                    value = None
                    break
                column_a = column_a - column_b + value
            j11, j21 = (column_a.slow - value.slow) / step, (column_a.fast - value.fast) / step
            j12, j22 = (column_b.slow - value.slow) / step, (column_b.fast - value.fast) / step
            determinant = j11 * j22 - j12 * j21
            if abs(determinant) < 1e-9:
                value = None
                break
            delta_a = (-value.slow * j22 + value.fast * j12) / determinant
            delta_b = (-j11 * value.fast + j21 * value.slow) / determinant
            point = [max(point[0] + delta_a, 0.0), max(point[1] + delta_b, 0.0)]
            if point[0] + point[1] < distance:
                value = None
                break
            value = gap(point)
        if value is None or max(abs(value.slow), abs(value.fast)) > tech.tolerance_ps:
            continue
        share_a = min(point[0], distance)
        detour_a = point[0] - share_a
        detour_b = point[1] - (distance - share_a)
        found = (point[0], point[1], detour_a if detour_a > 1e-6 else 0.0,
                 detour_b if detour_b > 1e-6 else 0.0, segments_a, segments_b, side_a, side_b)
        area = (segments_a + segments_b - 2) * tech.area(repeater)
        if best is None or (area, point[0] + point[1]) < best[0]:
            best = ((area, point[0] + point[1]), found)
    return None if best is None else best[1]


def _candidate(tech, side_a, side_b, distance, both=True):
    found = _candidate_at(tech, side_a, side_b, distance, both, None)
    if found is None or not both:
        return found

    # The first wire of each branch is driven by the merge driver, whose
    # output slew depends on both branches' load. A second pass solves with
    # that slew, because a repeater standing in for it reads a sharp edge
    # where a driver of two long branches gives 30 to 40 ps.
    driver_slew = Pair(*(tech.cell(corner, found["driver"]).slew(tech.nominal_slew[corner],
                                                               found["load"][corner])
                         for corner in ("slow", "fast")))
    second = _candidate_at(tech, side_a, side_b, distance, both, driver_slew)
    return second if second is not None else found


def _candidate_at(tech, side_a, side_b, distance, both, first_slew):
    # a shorter stage lets one driver feed two first segments within the slew
    for fraction in (1.0, 0.75, 0.6, 0.5):
        limit = tech.max_unbuffered_um * fraction
        lengths = _solve(tech, side_a, side_b, distance, limit, first_slew=first_slew, least=True)
        if lengths is None:
            continue
        length_a, length_b, detour_a, detour_b = lengths
        found_a = side_a.evaluate(length_a, detour_a, limit, None, first_slew)
        found_b = side_b.evaluate(length_b, detour_b, limit, None, first_slew)
        if found_a is None or found_b is None:
            continue
        gap = found_a["delay"] - found_b["delay"]
        if (max(abs(gap.slow), abs(gap.fast)) > tech.tolerance_ps
                and abs(gap.diff()) <= _TUNE_LIMIT_PS and both):
            tuned = _solve_both(tech, side_a, side_b, distance, limit, (length_a, length_b),
                                first_slew)
            if tuned is not None:
                length_a, length_b, detour_a, detour_b, segments_a, segments_b, tuned_a, tuned_b = tuned
                found_a = tuned_a.evaluate(length_a, detour_a, limit, segments_a, first_slew)
                found_b = tuned_b.evaluate(length_b, detour_b, limit, segments_b, first_slew)
        driver, load = _driver(tech, (found_a, found_b))
        if driver is None:
            continue
        area = tech.area(driver)
        for found in (found_a, found_b):
            area += (found["segments"] - 1) * tech.area(found["repeater"])
            area += sum(tech.area(name) for name in found["chain"])
        return {
            "sides": (found_a, found_b), "delays": (found_a["delay"], found_b["delay"]),
            "gap": found_a["delay"] - found_b["delay"], "driver": driver, "load": load,
            "area": area, "wire": length_a + length_b,
        }
    return None


# ------------------------------------------------------------------
# Search over cell choices
# ------------------------------------------------------------------

def _within(tech, found):
    return abs(found["gap"].slow) <= tech.tolerance_ps and abs(found["gap"].fast) <= tech.tolerance_ps


def _better(found, best):
    if best is None:
        return True
    return (round(found["area"], 9), found["wire"]) < (round(best["area"], 9), best["wire"])


def _search(tech, a, b, distance, tune=True):
    sides = {}

    def side(child, chain):
        key = (child is b, chain)
        if key not in sides:
            sides[key] = _Side(tech, child, chain)
        return sides[key]

    def added_diff(child, chain):
        return side(child, chain).chain_delay.diff() - child.delay.diff()

    base = _candidate(tech, side(a, ()), side(b, ()), distance, tune)
    if base is not None and _within(tech, base):
        return base
    if base is not None:
        surplus = base["gap"].diff()
    else:
        surplus = a.delay.diff() - b.delay.diff()

    # pairs whose nominal slow less fast difference cancels the surplus
    options = tech.options()
    diffs = tech._option_diffs
    small = [option for option in options if len(option[0]) <= 1]
    width = 2.0 * tech.tolerance_ps + _WINDOWS_PS[-1] + 10.0
    pairs = {}
    for option in small:
        wanted = surplus + option[2]
        for index in range(bisect_left(diffs, wanted - width), bisect_right(diffs, wanted + width)):
            other = options[index]
            pairs[(option[0], other[0])] = option[1] + other[1]
        wanted = option[2] - surplus
        for index in range(bisect_left(diffs, wanted - width), bisect_right(diffs, wanted + width)):
            other = options[index]
            pairs[(other[0], option[0])] = option[1] + other[1]
    ranked = []
    for (chain_a, chain_b), area in pairs.items():
        predicted = surplus + added_diff(a, chain_a) - added_diff(b, chain_b)
        ranked.append((area, abs(predicted), chain_a, chain_b))
    ranked.sort()

    tried = set()
    # plain wire balance first, then both lengths tuned on the most likely few
    for tune in ((False, True) if tune else (False,)):
        best = None
        trials = 0
        cap = _MAX_TRIALS if not tune else _MAX_TUNED
        for window in _WINDOWS_PS:
            limit = 2.0 * tech.tolerance_ps + window
            trials = 0
            for area, predicted, chain_a, chain_b in ranked:
                if predicted > limit or (chain_a, chain_b, tune) in tried:
                    continue
                if best is not None and area > best["area"] + 1e-9:
                    break
                tried.add((chain_a, chain_b, tune))
                trials += 1
                if trials > cap:
                    break
                found = _candidate(tech, side(a, chain_a), side(b, chain_b), distance, tune)
                if found is not None and _within(tech, found) and _better(found, best):
                    best = found
            if best is not None:
                return best
    return None


# ------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------

def _key(subtree):
    return (tuple(subtree.location), tuple(subtree.delay), tuple(subtree.cap), tuple(subtree.slope))


def _as_subtree(item):
    if isinstance(item, Subtree):
        return item
    return Subtree(item.location, item.delay, item.cap, slope=getattr(item, "slope", Pair(0.0, 0.0)))


def merge(a, b, tech):
    a = _as_subtree(a)
    b = _as_subtree(b)
    swapped = _key(a) > _key(b)
    if swapped:
        a, b = b, a
    # The cache lives on the technology, since a new one may reuse the id
    # of a deleted one with other limits
    cache = tech.__dict__.setdefault("_merges", {})
    cache_key = (tech.tolerance_ps, _key(a), _key(b))
    result = cache.get(cache_key)
    if result is None:
        result = _merge(a, b, tech)
        cache[cache_key] = result
    if swapped:
        result = Merge(result.location, result.delay, result.cap,
                       (result.branches[1], result.branches[0]), result.area_um2,
                       result.residual, result.driver, result.wire_um, result.slope)
    return result


def _merge(a, b, tech):
    distance = manhattan(a.location, b.location)
    found = _search(tech, a, b, distance)
    if found is None:
        raise InfeasibleMerge(
            f"no cell and wire combination balances subtrees at {a.location} and {b.location} "
            f"within {tech.tolerance_ps:g} ps at both corners")
    return _build(a, b, tech, distance, found)


def _build(a, b, tech, distance, found):
    branches = []
    for side, child in zip(found["sides"], (a, b)):
        segments = side["segments"]
        share = side["length"] - side["detour"]
        repeaters = (side["repeater"],) * (segments - 1)
        branches.append(Branch(
            length_um=side["length"], detour_um=side["detour"],
            cells=repeaters + tuple(side["chain"]), share_um=share,
            repeaters=segments - 1, repeater=side["repeater"] if segments > 1 else "",
            chain=tuple(side["chain"]), delay=found["delays"][len(branches)] - child.delay,
            load=side["load"]))

    share_a = branches[0].share_um
    if distance > 0.0:
        t = min(max(share_a / distance, 0.0), 1.0)
    else:
        t = 0.0
    location = (a.location[0] + t * (b.location[0] - a.location[0]),
                a.location[1] + t * (b.location[1] - a.location[1]))

    driver_delay = tech.cell_delay(found["driver"], found["load"])
    arrival = (found["delays"][0] + found["delays"][1]) * 0.5
    return Merge(
        location=location,
        delay=driver_delay + arrival,
        cap=tech.input_cap(found["driver"]),
        branches=tuple(branches),
        area_um2=found["area"],
        residual=abs(found["gap"]),
        driver=found["driver"],
        wire_um=found["wire"],
        slope=tech.cell_slope(found["driver"], found["load"]),
    )


def attach(a, b, tech):
    """Merge that keeps b's delay and hangs a on it unbalanced.

    Used for subtrees of top-level registers only, whose arrival is
    reported and not balanced, when no balanced merge exists.
    """
    a = _as_subtree(a)
    b = _as_subtree(b)
    distance = manhattan(a.location, b.location)
    side_a = _Side(tech, a, ()).evaluate(distance, 0.0, tech.max_unbuffered_um)
    side_b = _Side(tech, b, ()).evaluate(0.0, 0.0, tech.max_unbuffered_um)
    if side_a is None or side_b is None:
        raise InfeasibleMerge(f"no repeater spacing reaches {a.location} within the target slew")
    driver, load = _driver(tech, (side_a, side_b))
    if driver is None:
        raise InfeasibleMerge(f"no buffer drives the subtrees at {a.location} and {b.location}")
    area = tech.area(driver) + (side_a["segments"] - 1) * tech.area(side_a["repeater"])
    found = {"sides": (side_a, side_b), "delays": (side_a["delay"], side_b["delay"]),
             "gap": side_a["delay"] - side_b["delay"], "driver": driver, "load": load,
             "area": area, "wire": distance}
    result = _build(a, b, tech, distance, found)
    return replace(result, delay=tech.cell_delay(driver, load) + side_b["delay"])


def drive(child, location, tech, first_slew=None):
    """A single branch from a driver at location to child, with no balancing cells."""
    child = _as_subtree(child)
    length = manhattan(location, child.location)
    # a weak driver's slew may need a repeater closer to it than the slew
    # limit alone would place
    side = None
    base = _Side(tech, child, ())
    least = _segments(length, 0.0, tech.max_unbuffered_um)
    for segments in range(least, tech.max_stages + 1):
        found = base.evaluate(length, 0.0, tech.max_unbuffered_um, segments, first_slew)
        if found is not None:
            side = (found["delay"], found["load"], found["segments"])
            break
        if first_slew is None or length == 0.0:
            break
    if side is None:
        raise InfeasibleMerge(f"no repeater spacing reaches {child.location} within the target slew")
    delay, load, segments = side
    return Branch(length_um=length, detour_um=0.0, cells=(tech.repeater,) * (segments - 1),
                  share_um=length, repeaters=segments - 1,
                  repeater=tech.repeater if segments > 1 else "", chain=(),
                  delay=delay - child.delay, load=load)


def branch_delays(a, b, result):
    """Delay of the branch from an estimate's merge point down to a and to b.

    estimate() orders its two subtrees by key, so its branches may come in
    the other order; an estimate without branches (no wire balances the
    two) puts the whole delay gap on the earlier subtree's side.
    """
    a = _as_subtree(a)
    b = _as_subtree(b)
    if not result.branches:
        gap = a.delay - b.delay
        if gap.mean() > 0:
            return Pair(0.0, 0.0), Pair(max(0.0, gap.slow), max(0.0, gap.fast))
        return Pair(max(0.0, -gap.slow), max(0.0, -gap.fast)), Pair(0.0, 0.0)
    first, second = result.branches[0].delay, result.branches[1].delay
    if _key(a) > _key(b):
        first, second = second, first
    return first, second


def estimate(a, b, tech):
    """Quick merge for topology costs: wire balance only, cell area from the corner gap."""
    a = _as_subtree(a)
    b = _as_subtree(b)
    if _key(a) > _key(b):
        a, b = b, a
    estimates = tech.__dict__.setdefault("_estimates", {})
    cache_key = (_key(a), _key(b))
    if cache_key in estimates:
        return estimates[cache_key]
    distance = manhattan(a.location, b.location)
    found = _candidate(tech, _Side(tech, a, ()), _Side(tech, b, ()), distance, False)
    if found is None:
        gap = a.delay - b.delay
        location = (0.5 * (a.location[0] + b.location[0]), 0.5 * (a.location[1] + b.location[1]))
        later = a if gap.mean() > 0 else b
        extra = _cell_area_for(tech, abs(gap.mean()))
        result = Merge(location, later.delay, tech.input_cap(tech.buffer_names[-1]), (),
                       extra, Pair(0.0, 0.0), tech.buffer_names[-1], distance)
    else:
        result = _build(a, b, tech, distance, found)
        extra = _cell_area_for(tech, abs(found["gap"].diff()))
        if extra:
            result = Merge(result.location, result.delay, result.cap, result.branches,
                           result.area_um2 + extra, Pair(0.0, 0.0), result.driver, result.wire_um,
                           result.slope)
    estimates[cache_key] = result
    return result


def _cell_area_for(tech, difference_ps):
    """Delay-cell area that covers a slow less fast difference, at the best ratio."""
    if difference_ps <= 2.0 * tech.tolerance_ps:
        return 0.0
    best = None
    for name in tech.delay_names + tech.buffer_names:
        step = tech.cell_delay(name, 2.0).diff()
        if step > 0:
            ratio = tech.area(name) / step
            best = ratio if best is None else min(best, ratio)
    return 0.0 if best is None else best * difference_ps
