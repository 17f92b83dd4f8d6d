# ------------------------------------------------------------------
# model.py  Two-corner values, subtrees and trunk technology
# ------------------------------------------------------------------

import math
import re
from dataclasses import dataclass, field

from .errors import InputError
from .lef import rule_width, width_tables

LN9 = math.log(9.0)
CORNERS = ("slow", "fast")
OPTION_BUCKET_PS = 0.25


# ------------------------------------------------------------------
# Two-corner value
# ------------------------------------------------------------------

@dataclass(frozen=True)
class Pair:
    slow: float
    fast: float

    @classmethod
    def of(cls, value):
        if isinstance(value, Pair):
            return value
        if isinstance(value, dict):
            return cls(float(value["slow"]), float(value["fast"]))
        if isinstance(value, (tuple, list)):
            return cls(float(value[0]), float(value[1]))
        return cls(float(value), float(value))

    def _other(self, other):
        return other if isinstance(other, Pair) else Pair(other, other)

    def __add__(self, other):
        other = self._other(other)
        return Pair(self.slow + other.slow, self.fast + other.fast)

    __radd__ = __add__

    def __sub__(self, other):
        other = self._other(other)
        return Pair(self.slow - other.slow, self.fast - other.fast)

    def __rsub__(self, other):
        return self._other(other) - self

    def __mul__(self, factor):
        factor = self._other(factor)
        return Pair(self.slow * factor.slow, self.fast * factor.fast)

    __rmul__ = __mul__

    def __truediv__(self, divisor):
        divisor = self._other(divisor)
        return Pair(self.slow / divisor.slow, self.fast / divisor.fast)

    def __neg__(self):
        return Pair(-self.slow, -self.fast)

    def __abs__(self):
        return Pair(abs(self.slow), abs(self.fast))

    def __iter__(self):
        yield self.slow
        yield self.fast

    def __getitem__(self, key):
        if key in (0, "slow"):
            return self.slow
        if key in (1, "fast"):
            return self.fast
        raise KeyError(key)

    def max(self):
        return max(self.slow, self.fast)

    def min(self):
        return min(self.slow, self.fast)

    def diff(self):
        return self.slow - self.fast

    def mean(self):
        return 0.5 * (self.slow + self.fast)

    def isclose(self, other, tol=1e-6):
        other = self._other(other)
        return abs(self.slow - other.slow) <= tol and abs(self.fast - other.fast) <= tol

    def as_dict(self, digits=None):
        if digits is None:
            return {"slow": self.slow, "fast": self.fast}
        return {"slow": round(self.slow, digits), "fast": round(self.fast, digits)}


def pair_map(function):
    return Pair(function("slow"), function("fast"))


# ------------------------------------------------------------------
# Subtree seen from its input
# ------------------------------------------------------------------

@dataclass(frozen=True)
class Subtree:
    """A subtree seen from its input pin.

    delay holds at the technology's nominal input slew, and slope is the
    change of delay per ps of input slew, so that a branch can correct it
    for the slew that it really delivers.
    """
    location: tuple
    delay: Pair
    cap: Pair
    name: str = ""
    slope: Pair = Pair(0.0, 0.0)

    def __post_init__(self):
        object.__setattr__(self, "location", (float(self.location[0]), float(self.location[1])))
        object.__setattr__(self, "delay", Pair.of(self.delay))
        object.__setattr__(self, "cap", Pair.of(self.cap))
        object.__setattr__(self, "slope", Pair.of(self.slope))


def manhattan(p, q):
    return abs(p[0] - q[0]) + abs(p[1] - q[1])


def instance_of(pin):
    """Instance part of an INST/PIN name. Instance names may hold '/'
    (u_div/register/CLK), so the name is cut at its last divider."""
    return pin.rsplit("/", 1)[0]


def elmore_ps(r_ohm_per_um, c_ff_per_um, length_um, load_ff):
    # ohm times fF is 1e-3 ps
    return 1e-3 * r_ohm_per_um * length_um * (0.5 * c_ff_per_um * length_um + load_ff)


def wire_slew(slew_in, wire_delay):
    return math.sqrt(slew_in * slew_in + (LN9 * wire_delay) ** 2)


# ------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------

def _by_name(cells):
    if isinstance(cells, dict):
        return {name: cells[name] for name in cells}
    return {cell.name: cell for cell in cells}


@dataclass
class Technology:
    buffers: dict
    delay_cells: dict
    r_ohm_per_um: float
    c_ff_per_um: float
    target_slew_ps: float
    tolerance_ps: float = 1.0
    max_stages: int = 16
    max_detour_um: float = None
    max_unbuffered_um: float = None
    area_weight_um: float = 200.0
    # Setup slack lost to derate on clock path that two partitions do not
    # share: the slow corner's derate, and the merge cost in um of wire per
    # ps of that loss, averaged over the pairs of partition leaves.
    setup_derate: float = 0.0
    setup_weight_um: float = 100.0
    nominal_slew: Pair = field(default=None)
    rule_widths: dict = field(default_factory=dict)

    def __post_init__(self):
        self.buffers = {corner: _by_name(cells) for corner, cells in self.buffers.items()}
        self.delay_cells = {corner: _by_name(cells) for corner, cells in (self.delay_cells or {}).items()}
        for corner in CORNERS:
            if corner not in self.buffers or not self.buffers[corner]:
                raise ValueError(f"Technology needs buffers for the {corner} corner")
            self.delay_cells.setdefault(corner, {})
        if set(self.buffers["slow"]) != set(self.buffers["fast"]):
            raise ValueError("buffers differ between corners")
        if set(self.delay_cells["slow"]) != set(self.delay_cells["fast"]):
            raise ValueError("delay cells differ between corners")
        self.buffer_names = sorted(self.buffers["slow"],
                                   key=lambda name: (self.buffers["slow"][name].area, name))
        self.delay_names = sorted(self.delay_cells["slow"],
                                  key=lambda name: (self.delay_cells["slow"][name].area, name))
        if self.nominal_slew is None:
            self.nominal_slew = self._nominal_slew()
        else:
            self.nominal_slew = Pair.of(self.nominal_slew)
        if self.max_unbuffered_um is None:
            self.max_unbuffered_um = self._longest_unbuffered()
        if self.max_detour_um is None:
            self.max_detour_um = 2.0 * self.max_unbuffered_um
        self._options = None

    # ------------------------------------------------------------------
    # Cell lookup
    # ------------------------------------------------------------------

    def cell(self, corner, name):
        if name in self.buffers[corner]:
            return self.buffers[corner][name]
        if name in self.delay_cells[corner]:
            return self.delay_cells[corner][name]
        raise KeyError(name)

    def area(self, name):
        return self.cell("slow", name).area

    def is_buffer(self, name):
        return name in self.buffers["slow"]

    def input_cap(self, name):
        return pair_map(lambda corner: self.cell(corner, name).input_cap())

    def cell_delay(self, name, load):
        load = Pair.of(load)
        return pair_map(lambda corner: self.cell(corner, name).delay(
            self.nominal_slew[corner], load[corner]))

    def chain_delay(self, names, corner, load, in_slew=None):
        """Delay of a cell chain with the slew carried from cell to cell."""
        cells = [self.cell(corner, name) for name in names]
        loads = [cell.input_cap() for cell in cells[1:]] + [load]
        slew = self.nominal_slew[corner] if in_slew is None else in_slew
        delay = 0.0
        for cell, cell_load in zip(cells, loads):
            delay += cell.delay(slew, cell_load)
            slew = cell.slew(slew, cell_load)
        return delay

    def cell_slope(self, name, load):
        """Change of a cell's delay per ps of input slew around the nominal slew."""
        load = Pair.of(load)

        def slope(corner):
            cell = self.cell(corner, name)
            slew = self.nominal_slew[corner]
            return (cell.delay(slew + 5.0, load[corner]) - cell.delay(max(slew - 5.0, 1.0), load[corner])) \
                / (slew + 5.0 - max(slew - 5.0, 1.0))
        return pair_map(slope)

    def cell_slew(self, name, load, corner="slow"):
        return self.cell(corner, name).slew(self.nominal_slew[corner], Pair.of(load)[corner])

    def wire_delay(self, length_um, load_ff):
        return elmore_ps(self.r_ohm_per_um, self.c_ff_per_um, length_um, load_ff)

    @property
    def repeater(self):
        return self.strongest_buffer

    @property
    def strongest_buffer(self):
        # the buffer with the lowest output slew into a long wire load
        load = 40.0
        return min(self.buffer_names,
                   key=lambda name: (self.buffers["slow"][name].slew(self.target_slew_ps, load), name))

    # ------------------------------------------------------------------
    # Derived limits
    # ------------------------------------------------------------------

    def _nominal_slew(self):
        # fast-corner slew is taken from the ratio of the buffers' output slews
        name = self.buffer_names[0]
        slow = self.buffers["slow"][name].slew(self.target_slew_ps, 10.0)
        fast = self.buffers["fast"][name].slew(self.target_slew_ps, 10.0)
        ratio = fast / slow if slow > 0 else 1.0
        return Pair(self.target_slew_ps, self.target_slew_ps * ratio)

    def stage_slew(self, driver, length_um, load_ff):
        cell = self.buffers["slow"][driver] if driver in self.buffers["slow"] else self.cell("slow", driver)
        out = cell.slew(self.target_slew_ps, self.c_ff_per_um * length_um + load_ff)
        return wire_slew(out, self.wire_delay(length_um, load_ff))

    def _longest_unbuffered(self):
        driver = self.strongest_buffer
        load = max(self.buffers["slow"][name].input_cap() for name in self.buffer_names)
        if self.stage_slew(driver, 0.0, load) > self.target_slew_ps:
            raise ValueError("no allowed buffer meets the target slew even without wire")
        low, high = 0.0, 10.0
        while self.stage_slew(driver, high, load) <= self.target_slew_ps and high < 1e5:
            low, high = high, high * 2
        for _ in range(50):
            middle = 0.5 * (low + high)
            if self.stage_slew(driver, middle, load) <= self.target_slew_ps:
                low = middle
            else:
                high = middle
        return low

    # ------------------------------------------------------------------
    # From the configuration
    # ------------------------------------------------------------------

    @classmethod
    def build(cls, config, libraries, layers=None, tolerance_ps=1.0):
        buffers = {}
        delay_cells = {}
        for corner in CORNERS:
            library = libraries[corner]
            buffers[corner] = [_library_cell(config, library, corner, name, "trunk.buffers")
                               for name in config.trunk.buffers]
            delay_cells[corner] = [_library_cell(config, library, corner, name, "trunk.delay_cells")
                                   for name in config.trunk.delay_cells]
        if layers is None:
            layers = read_layer_rc(config.design.rc_script)
        by_name = {layer["name"]: layer for layer in layers}
        tables = width_tables(config.design.lef)
        resistance = []
        capacitance = []
        widths = {}
        for name in config.trunk.layers:
            layer = by_name.get(name)
            if layer is None or layer.get("r_ohm_per_um") is None or layer.get("c_ff_per_um") is None:
                raise InputError(config.path, "trunk.layers", f"layer {name} has no resistance and capacitance")
            default = layer.get("width_um")
            if default:
                widths[name] = rule_width(default, config.trunk.ndr.width, tables.get(name))
                scale = default / widths[name]
            else:
                scale = 1.0 / config.trunk.ndr.width
            # an extracted probe of the trunk rule, where the dump has one,
            # takes the place of the layer's default-rule figures
            if layer.get("rule_r_ohm_per_um") and layer.get("rule_c_ff_per_um"):
                resistance.append(layer["rule_r_ohm_per_um"])
                capacitance.append(layer["rule_c_ff_per_um"])
            else:
                resistance.append(layer["r_ohm_per_um"] * scale)
                capacitance.append(layer["c_ff_per_um"])
        r = sum(resistance) / len(resistance)
        c = sum(capacitance) / len(capacitance)
        try:
            slow = next((corner for corner in config.corners if corner.name == "slow"), None)
            tech = cls(buffers=buffers, delay_cells=delay_cells, r_ohm_per_um=r, c_ff_per_um=c,
                       target_slew_ps=config.balance.target_slew_ps, tolerance_ps=tolerance_ps,
                       setup_derate=slow.derate if slow is not None else 0.0)
        except ValueError as error:
            raise InputError(config.path, "trunk.buffers", str(error)) from None
        tech.rule_widths = widths
        return tech

    # ------------------------------------------------------------------
    # Balancing options of one branch
    # ------------------------------------------------------------------

    def options(self):
        """Cell chains that a branch can carry, as (cells, area, slow less fast).

        A chain holds at most max_stages cells. Chains are grown one cell
        kind at a time, and of those whose slow less fast difference falls
        in one bucket only the smallest in area for its cell count is kept,
        and only if no chain with fewer cells in that bucket is as small.
        """
        if self._options is not None:
            return self._options
        load = Pair(2.0, 2.0)
        step = {name: pair_map(lambda corner: self.chain_delay((name,), corner, load[corner])).diff()
                for name in self.delay_names + self.buffer_names}
        chains = {(): (0.0, 0.0)}
        for name in self.delay_names + self.buffer_names:
            grown = {}
            for chain, (area, diff) in chains.items():
                for count in range(0, self.max_stages - len(chain) + 1):
                    cells = chain + (name,) * count
                    value = (area + count * self.area(name), diff + count * step[name])
                    key = (round(value[1] / OPTION_BUCKET_PS), len(cells))
                    if key not in grown or value[0] < grown[key][1][0] - 1e-12:
                        grown[key] = (cells, value)
            chains = _fewest_cells(grown)
        options = []
        for cells in chains:
            area = sum(self.area(name) for name in cells)
            delay = pair_map(lambda corner: self.chain_delay(cells, corner, load[corner]))
            options.append((cells, area, delay.diff(), delay))
        options.sort(key=lambda option: (option[2], option[1], option[0]))
        self._options = options
        self._option_diffs = [option[2] for option in options]
        return options


def _fewest_cells(grown):
    """Per bucket, the chains that no chain with fewer cells matches in area."""
    buckets = {}
    for (bucket, count), (cells, value) in grown.items():
        buckets.setdefault(bucket, []).append((count, value[0], cells, value))
    kept = {}
    for entries in buckets.values():
        entries.sort(key=lambda entry: (entry[0], entry[1], entry[2]))
        least = None
        for count, area, cells, value in entries:
            if least is None or area < least - 1e-12:
                kept[cells] = value
                least = area
    return kept


def _library_cell(config, library, corner, name, key):
    try:
        return library.cell(name)
    except KeyError:
        raise InputError(config.path, key, f"cell {name} is not in the {corner} Liberty") from None


def read_layer_rc(path):
    """Layer resistance (ohm/um) and capacitance (fF/um) from set_layer_rc lines."""
    layers = []
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(path, "rc_script", f"cannot be read ({error.strerror})") from None
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        if "set_layer_rc" not in line or "-layer" not in line:
            continue
        name = re.search(r"-layer\s+(\S+)", line).group(1)
        res = re.search(r"-resistance\s+(\S+)", line)
        cap = re.search(r"-capacitance\s+(\S+)", line)
        if res is None or cap is None:
            continue
        try:
            # set_layer_rc is in the Liberty units of the kit, kohm and fF per um
            layers.append({"name": name, "r_ohm_per_um": float(res.group(1)) * 1e3,
                           "c_ff_per_um": float(cap.group(1))})
        except ValueError:
            raise InputError(path, name, "resistance or capacitance is not a number") from None
    return layers
