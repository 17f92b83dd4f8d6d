# ------------------------------------------------------------------
# liberty.py  Small NLDM reader for trunk cells
# ------------------------------------------------------------------

import gzip
import re
from bisect import bisect_right
from pathlib import Path

from .errors import InputError, MissingCell

_CELL = re.compile(r'^[ \t]*cell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{', re.M)
_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+')
_COMMENT = re.compile(r"/\*.*?\*/", re.S)
_TEMPLATE = re.compile(r"lu_table_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}", re.S)
_TIME_UNIT = re.compile(r'time_unit\s*:\s*"?\s*([0-9.]+)\s*([a-zA-Z]+)\s*"?\s*;')
_CAP_UNIT = re.compile(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*\"?([a-zA-Z]+)\"?\s*\)")

_TIME_SCALE = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
_CAP_SCALE = {"ff": 1.0, "pf": 1e3, "nf": 1e6}


# ------------------------------------------------------------------
# Group parser
# ------------------------------------------------------------------

class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def _parse_body(tokens, index, group):
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            return index + 1
        if token == ";":
            index += 1
            continue
        name = token
        index += 1
        if index >= count:
            break
        token = tokens[index]
        if token == ":":
            value = tokens[index + 1]
            index += 2
            if index < count and tokens[index] == ";":
                index += 1
            group.attrs[name] = _unquote(value)
        elif token == "(":
            index += 1
            args = []
            while tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(_unquote(tokens[index]))
                index += 1
            index += 1
            if index < count and tokens[index] == "{":
                child = Group(name, args)
                index = _parse_body(tokens, index + 1, child)
                group.groups.append(child)
            else:
                if index < count and tokens[index] == ";":
                    index += 1
                group.attrs[name] = args
        else:
            raise ValueError(f"unexpected token {token!r} after {name!r}")
    return index


def _unquote(token):
    if len(token) >= 2 and token[0] == '"' and token[-1] == '"':
        return token[1:-1]
    return token


def _numbers(text):
    if isinstance(text, list):
        values = []
        for item in text:
            values.extend(_numbers(item))
        return values
    return [float(part) for part in text.replace("\\", " ").replace(",", " ").split()]


# ------------------------------------------------------------------
# Tables and cells
# ------------------------------------------------------------------

def _segment(axis, value):
    if len(axis) == 1:
        return 0, 0.0
    index = bisect_right(axis, value) - 1
    index = min(max(index, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


class Table:
    """NLDM table over input slew (ps) and load (fF), values in ps."""

    def __init__(self, slews, loads, values):
        self.slews = slews
        self.loads = loads
        self.values = values

    def __call__(self, in_slew, load):
        i, u = _segment(self.slews, in_slew)
        j, v = _segment(self.loads, load)
        rows = self.values
        if len(self.slews) == 1:
            row = rows[0]
            if len(self.loads) == 1:
                return row[0]
            return row[j] + (row[j + 1] - row[j]) * v
        if len(self.loads) == 1:
            return rows[i][0] + (rows[i + 1][0] - rows[i][0]) * u
        a = rows[i][j]
        b = rows[i][j + 1]
        c = rows[i + 1][j]
        d = rows[i + 1][j + 1]
        return (a * (1 - u) * (1 - v) + b * (1 - u) * v + c * u * (1 - v) + d * u * v)


class Arc:
    def __init__(self, from_pin, to_pin, timing_type, tables):
        self.from_pin = from_pin
        self.to_pin = to_pin
        self.timing_type = timing_type
        self.tables = tables


class Cell:
    def __init__(self, name, area, pins, arcs, source=""):
        self.name = name
        self.area = area
        self.pins = pins
        self.arcs = arcs
        self.source = source
        inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
        outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
        self.input_pins = inputs
        self.output_pins = outputs
        self._default = None
        for arc in arcs:
            if "cell_rise" in arc.tables and "rise_transition" in arc.tables:
                self._default = arc
                break

    def __repr__(self):
        return f"Cell({self.name})"

    @property
    def input_pin(self):
        if self._default is not None:
            return self._default.from_pin
        return self.input_pins[0] if self.input_pins else None

    @property
    def output_pin(self):
        if self._default is not None:
            return self._default.to_pin
        return self.output_pins[0] if self.output_pins else None

    def input_cap(self, pin=None):
        pin = pin or self.input_pin
        try:
            return self.pins[pin]["capacitance"]
        except KeyError:
            raise MissingCell(self.source, f"{self.name}/{pin}", "pin not in Liberty") from None

    def max_capacitance(self, pin=None):
        """Largest load of an output pin in fF, or None where the Liberty gives none."""
        pin = pin or self.output_pin
        return self.pins.get(pin, {}).get("max_capacitance")

    def arc(self, from_pin=None, to_pin=None):
        if from_pin is None and to_pin is None:
            if self._default is None:
                raise MissingCell(self.source, self.name, "no rise arc in Liberty")
            return self._default
        for arc in self.arcs:
            if ((from_pin is None or arc.from_pin == from_pin)
                    and (to_pin is None or arc.to_pin == to_pin)
                    and "cell_rise" in arc.tables):
                return arc
        raise MissingCell(self.source, f"{self.name}/{from_pin}", "no rise arc in Liberty")

    def delay(self, in_slew, load, pin=None):
        return self.arc(pin).tables["cell_rise"](in_slew, load)

    def slew(self, in_slew, load, pin=None):
        return self.arc(pin).tables["rise_transition"](in_slew, load)


# ------------------------------------------------------------------
# Library
# ------------------------------------------------------------------

class _Source:
    def __init__(self, path, text, time_scale, cap_scale, templates):
        self.path = path
        self.text = text
        self.time_scale = time_scale
        self.cap_scale = cap_scale
        self.templates = templates


class Library:
    def __init__(self):
        self._index = {}
        self._cells = {}
        self.files = []

    def names(self):
        return sorted(self._index)

    def __contains__(self, name):
        return name in self._index

    def cell(self, name):
        if name in self._cells:
            return self._cells[name]
        if name not in self._index:
            where = ", ".join(str(path) for path in self.files) or "<no Liberty>"
            raise MissingCell(where, name, "cell not found in Liberty")
        source, start, end = self._index[name]
        try:
            cell = _build_cell(name, source, source.text[start:end])
        except (ValueError, IndexError) as error:
            raise InputError(source.path, name, f"Liberty cell cannot be parsed ({error})") from None
        self._cells[name] = cell
        return cell

    def add(self, path, cells=None):
        path = Path(path)
        try:
            if path.suffix == ".gz":
                with gzip.open(path, "rt", encoding="ascii", errors="replace") as handle:
                    text = handle.read()
            else:
                text = path.read_text(encoding="ascii", errors="replace")
        except OSError as error:
            raise InputError(path, "Liberty", f"cannot be read ({error.strerror})") from None
        except (EOFError, gzip.BadGzipFile) as error:
            raise InputError(path, "Liberty", f"cannot be decompressed ({error})") from None

        matches = list(_CELL.finditer(text))
        header = _COMMENT.sub("", text[:matches[0].start()] if matches else text)
        if not re.search(r"\blibrary\s*\(", header):
            raise InputError(path, "Liberty", "no library group")
        time_scale = _unit(path, _TIME_UNIT, header, _TIME_SCALE, "time_unit", 1e3)
        cap_scale = _unit(path, _CAP_UNIT, header, _CAP_SCALE, "capacitive_load_unit", 1e3)
        templates = {}
        for match in _TEMPLATE.finditer(header):
            body = match.group(2)
            variables = dict(re.findall(r"(variable_[12])\s*:\s*(\w+)", body))
            indices = {key: _numbers(value)
                       for key, value in re.findall(r"(index_[12])\s*\(\s*\"([^\"]*)\"", body)}
            templates[match.group(1)] = (variables, indices)

        wanted = set(cells) if cells is not None else None
        keep_whole = wanted is None
        pieces = []
        for number, match in enumerate(matches):
            name = match.group(1)
            if name in self._index or (wanted is not None and name not in wanted):
                continue
            end = matches[number + 1].start() if number + 1 < len(matches) else len(text)
            pieces.append((name, match.start(), end))
        if keep_whole:
            source = _Source(path, text, time_scale, cap_scale, templates)
            for name, start, end in pieces:
                self._index[name] = (source, start, end)
        else:
            for name, start, end in pieces:
                source = _Source(path, text[start:end], time_scale, cap_scale, templates)
                self._index[name] = (source, 0, end - start)
        self.files.append(path)


def _unit(path, pattern, header, scales, key, default_scale):
    match = pattern.search(header)
    if match is None:
        raise InputError(path, key, "missing in the library header")
    factor = float(match.group(1))
    unit = match.group(2).lower()
    if unit not in scales:
        raise InputError(path, key, f"unit {match.group(2)} is not supported")
    return factor * scales[unit]


def _build_cell(name, source, text):
    tokens = _TOKEN.findall(_COMMENT.sub("", text))
    root = Group("root", [])
    _parse_body(tokens, 0, root)
    cells = root.children("cell")
    if not cells:
        raise ValueError("no cell group")
    group = cells[0]
    area = float(group.attrs.get("area", 0.0))
    pins = {}
    arcs = []
    for pin in group.children("pin"):
        pin_name = pin.args[0]
        direction = pin.attrs.get("direction", "")
        cap = pin.attrs.get("capacitance", pin.attrs.get("rise_capacitance", 0.0))
        pins[pin_name] = {"direction": direction, "capacitance": float(cap) * source.cap_scale}
        if "max_capacitance" in pin.attrs:
            pins[pin_name]["max_capacitance"] = float(pin.attrs["max_capacitance"]) * source.cap_scale
        if direction != "output":
            continue
        for timing in pin.children("timing"):
            related = timing.attrs.get("related_pin", "")
            tables = {}
            for kind in ("cell_rise", "rise_transition", "cell_fall", "fall_transition"):
                found = timing.children(kind)
                if found:
                    tables[kind] = _table(found[0], source)
            for related_pin in related.split():
                arcs.append(Arc(related_pin, pin_name, timing.attrs.get("timing_type", ""), tables))
    return Cell(name, area, pins, arcs, str(source.path))


def _table(group, source):
    template = group.args[0] if group.args else ""
    variables, indices = source.templates.get(template, ({}, {}))
    index_1 = _numbers(group.attrs["index_1"]) if "index_1" in group.attrs else indices.get("index_1", [])
    index_2 = _numbers(group.attrs["index_2"]) if "index_2" in group.attrs else indices.get("index_2", [])
    flat = _numbers(group.attrs.get("values", []))
    var_1 = variables.get("variable_1", "input_net_transition")
    var_2 = variables.get("variable_2", "total_output_net_capacitance")
    time_scale = source.time_scale
    cap_scale = source.cap_scale

    if not index_1:
        return Table([0.0], [0.0], [[flat[0] * time_scale]])
    columns = len(index_2) if index_2 else 1
    if len(flat) != len(index_1) * columns:
        raise ValueError(f"table size {len(flat)} does not match its indices")
    grid = [flat[row * columns:(row + 1) * columns] for row in range(len(index_1))]

    def scaled(axis, variable):
        factor = cap_scale if "capacitance" in variable else time_scale
        return [value * factor for value in axis]

    if not index_2:
        if "capacitance" in var_1:
            return Table([0.0], scaled(index_1, var_1), [[value[0] * time_scale for value in grid]])
        return Table(scaled(index_1, var_1), [0.0], [[value[0] * time_scale] for value in grid])
    values = [[value * time_scale for value in row] for row in grid]
    if "capacitance" in var_1:
        transposed = [[values[j][i] for j in range(len(index_1))] for i in range(len(index_2))]
        return Table(scaled(index_2, var_2), scaled(index_1, var_1), transposed)
    return Table(scaled(index_1, var_1), scaled(index_2, var_2), values)


def read(paths, cells=None):
    if isinstance(paths, (str, Path)):
        paths = [paths]
    library = Library()
    for path in paths:
        library.add(path, cells)
    return library
