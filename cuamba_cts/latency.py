# ------------------------------------------------------------------
# latency.py  Partition latency tables against clock-pin slew
# ------------------------------------------------------------------

import json
from bisect import bisect_right
from dataclasses import dataclass
from pathlib import Path

from .errors import InputError

FORMAT = "cuamba-latency/1"


@dataclass(frozen=True)
class CornerTable:
    pin_cap_ff: float
    slews: tuple
    means: tuple
    mins: tuple
    maxs: tuple

    def _interpolate(self, values, slew_ps):
        slews = self.slews
        index = bisect_right(slews, slew_ps) - 1
        index = min(max(index, 0), len(slews) - 2)
        x0, x1 = slews[index], slews[index + 1]
        y0, y1 = values[index], values[index + 1]
        return y0 + (y1 - y0) * (slew_ps - x0) / (x1 - x0)

    def inside(self, slew_ps):
        return self.slews[0] <= slew_ps <= self.slews[-1]


class LatencyTable:
    def __init__(self, master, clock_pin, sinks, corners, path=None):
        self.master = master
        self.clock_pin = clock_pin
        self.sinks = sinks
        self.corners = dict(corners)
        self.path = Path(path) if path is not None else Path("<latency>")

    # ------------------------------------------------------------------
    # Reading
    # ------------------------------------------------------------------

    @classmethod
    def load(cls, path, corners=None, target_slew_ps=None):
        path = Path(path)
        try:
            with open(path) as handle:
                data = json.load(handle)
        except OSError as error:
            raise InputError(path, "latency table", f"cannot be read ({error.strerror})") from None
        except json.JSONDecodeError as error:
            raise InputError(path, "latency table", f"JSON syntax error ({error})") from None
        table = cls.from_dict(data, path)
        if corners is not None or target_slew_ps is not None:
            table.check(corners or [], target_slew_ps)
        return table

    @classmethod
    def from_dict(cls, data, path="<latency>"):
        def fail(obj, rule):
            raise InputError(path, obj, rule)

        if not isinstance(data, dict):
            fail("latency table", "must be a JSON object")
        if data.get("format") != FORMAT:
            fail("format", f"must be {FORMAT}")
        for key in ("master", "clock_pin", "sinks", "corners"):
            if key not in data:
                fail(key, "missing field")
        if not isinstance(data["master"], str) or not isinstance(data["clock_pin"], str):
            fail("master", "master and clock_pin must be strings")
        sinks = data["sinks"]
        if isinstance(sinks, bool) or not isinstance(sinks, int) or sinks < 1:
            fail("sinks", "must be a positive integer")
        if not isinstance(data["corners"], dict) or not data["corners"]:
            fail("corners", "must be a non-empty object")

        corners = {}
        for name, corner in data["corners"].items():
            obj = f"corners.{name}"
            if not isinstance(corner, dict):
                fail(obj, "must be an object")
            cap = corner.get("pin_cap_ff")
            if cap is None:
                fail(f"{obj}.pin_cap_ff", "missing field")
            if not _is_number(cap) or cap < 0:
                fail(f"{obj}.pin_cap_ff", "must be a non-negative number")
            points = corner.get("points")
            if not isinstance(points, list):
                fail(f"{obj}.points", "must be a list")
            if len(points) < 3:
                fail(f"{obj}.points", f"has {len(points)} slew points, at least 3 are needed")
            rows = []
            for index, point in enumerate(points):
                if not isinstance(point, dict):
                    fail(f"{obj}.points[{index}]", "must be an object")
                row = []
                for key in ("slew_ps", "mean_ps", "min_ps", "max_ps"):
                    if key not in point:
                        fail(f"{obj}.points[{index}].{key}", "missing field")
                    if not _is_number(point.get(key)):
                        fail(f"{obj}.points[{index}].{key}", "must be a number")
                    row.append(float(point[key]))
                if not row[2] <= row[1] <= row[3]:
                    fail(f"{obj}.points[{index}]",
                         f"min_ps {row[2]:g}, mean_ps {row[1]:g} and max_ps {row[3]:g} are not in order")
                rows.append(row)
            for index in range(1, len(rows)):
                if rows[index][0] <= rows[index - 1][0]:
                    fail(f"{obj}.points[{index}].slew_ps", "slews must increase")
            corners[name] = CornerTable(
                pin_cap_ff=float(cap),
                slews=tuple(row[0] for row in rows),
                means=tuple(row[1] for row in rows),
                mins=tuple(row[2] for row in rows),
                maxs=tuple(row[3] for row in rows),
            )
        return cls(data["master"], data["clock_pin"], sinks, corners, path)

    def check(self, corners, target_slew_ps=None):
        for name in corners:
            if name not in self.corners:
                raise InputError(self.path, f"corners.{name}", "configured corner is missing")
            table = self.corners[name]
            if target_slew_ps is not None and not table.inside(target_slew_ps):
                raise InputError(
                    self.path, f"corners.{name}.points",
                    f"slew range {table.slews[0]:g} to {table.slews[-1]:g} ps does not "
                    f"contain the target slew {target_slew_ps:g} ps")

    # ------------------------------------------------------------------
    # Lookup
    # ------------------------------------------------------------------

    def _corner(self, corner):
        try:
            return self.corners[corner]
        except KeyError:
            raise InputError(self.path, f"corners.{corner}", "corner is missing") from None

    def latency(self, corner, slew_ps):
        table = self._corner(corner)
        return table._interpolate(table.means, float(slew_ps))

    def lookup(self, corner, slew_ps):
        table = self._corner(corner)
        return table._interpolate(table.means, float(slew_ps)), not table.inside(slew_ps)

    def extrapolated(self, corner, slew_ps):
        return not self._corner(corner).inside(slew_ps)

    def spread(self, corner, slew_ps):
        table = self._corner(corner)
        return (table._interpolate(table.mins, float(slew_ps)),
                table._interpolate(table.maxs, float(slew_ps)))

    def pin_cap(self, corner):
        return self._corner(corner).pin_cap_ff

    def slew_range(self, corner):
        table = self._corner(corner)
        return table.slews[0], table.slews[-1]


def _is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)
