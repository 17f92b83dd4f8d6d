# ------------------------------------------------------------------
# lef.py  Macro size and pin centres from an abstract
# ------------------------------------------------------------------

import re
from pathlib import Path

from .errors import InputError


def read_macro(path, master):
    """Size and pin centres (um, relative to the macro origin) of one LEF macro."""
    body = _macro_body(path, master)
    size = re.search(r"\bSIZE\s+([-\d.eE+]+)\s+BY\s+([-\d.eE+]+)", body)
    origin = re.search(r"\bORIGIN\s+([-\d.eE+]+)\s+([-\d.eE+]+)", body)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"\bRECT\s+(?:MASK\s+\d+\s+)?([-\d.eE+]+)\s+([-\d.eE+]+)"
                                        r"\s+([-\d.eE+]+)\s+([-\d.eE+]+)", pin.group(2))]
        if not rects:
            continue
        x0 = min(rect[0] for rect in rects)
        y0 = min(rect[1] for rect in rects)
        x1 = max(rect[2] for rect in rects)
        y1 = max(rect[3] for rect in rects)
        pins[pin.group(1)] = ((x0 + x1) / 2.0, (y0 + y1) / 2.0)
    shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    pins = {name: (x + shift[0], y + shift[1]) for name, (x, y) in pins.items()}
    return {
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
    }


# ------------------------------------------------------------------
# Abstract against the database's master
# ------------------------------------------------------------------

def _macro_body(path, master):
    path = Path(path)
    try:
        text = path.read_text(errors="replace")
    except OSError as error:
        raise InputError(path, master, f"abstract cannot be read ({error.strerror})") from None
    text = re.sub(r"#[^\n]*", "", text)
    match = re.search(rf"^\s*MACRO\s+{re.escape(master)}\s*$(.*?)^\s*END\s+{re.escape(master)}\s*$",
                      text, re.M | re.S)
    if match is None:
        raise InputError(path, master, "abstract has no macro of this master")
    return match.group(1)


def read_shapes(path, master):
    """Outline and pin shapes of one LEF macro, as the dump gives a master.

    The result is {"size": [w, h], "pins": {PIN: [[layer, x0, y0, x1, y1]]},
    "polygons": [PIN]} in um, in the master's frame with its ORIGIN applied.
    """
    body = _macro_body(path, master)
    size = re.search(r"\bSIZE\s+([-\d.eE+]+)\s+BY\s+([-\d.eE+]+)", body)
    origin = re.search(r"\bORIGIN\s+([-\d.eE+]+)\s+([-\d.eE+]+)", body)
    shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    pins = {}
    polygons = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for statement in pin.group(2).split(";"):
            words = statement.split()
            # a statement may follow PORT or END on the same line
            while words and words[0] in ("PORT", "END"):
                words = words[1:] if words[0] == "PORT" else words[2:]
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:] if words[1] == "MASK" else words[1:]
                x0, y0, x1, y1 = (float(value) for value in values[:4])
                shapes.append([layer, min(x0, x1) + shift[0], min(y0, y1) + shift[1],
                               max(x0, x1) + shift[0], max(y0, y1) + shift[1]])
            elif words[0] == "POLYGON":
                polygons.append(pin.group(1))
        pins[pin.group(1)] = shapes
    return {"size": [float(size.group(1)), float(size.group(2))] if size else None,
            "pins": pins, "polygons": polygons}


def _snap(value, dbu_per_um):
    return round(float(value) * dbu_per_um)


def _shape_set(shapes, dbu_per_um):
    return sorted((shape[0],) + tuple(_snap(value, dbu_per_um) for value in shape[1:5])
                  for shape in shapes)


def _shape_text(shapes, dbu_per_um):
    return ", ".join(f"{layer} ({x0 / dbu_per_um:g} {y0 / dbu_per_um:g} {x1 / dbu_per_um:g} "
                     f"{y1 / dbu_per_um:g})" for layer, x0, y0, x1, y1 in shapes) or "none"


def abstract_differences(path, master, stored, dbu_per_um=1000):
    """One sentence per difference in outline or pins between an abstract and
    the database's master, compared to the database unit. Empty when they agree."""
    abstract = read_shapes(path, master)
    found = []
    size = abstract["size"]
    kept = stored.get("size")
    if size is None:
        found.append("the abstract has no SIZE")
    elif kept is None or [_snap(value, dbu_per_um) for value in size] != \
            [_snap(value, dbu_per_um) for value in kept]:
        shown = "none" if kept is None else f"{kept[0]:g} x {kept[1]:g} um"
        found.append(f"outline {size[0]:g} x {size[1]:g} um differs from the database's {shown}")
    for name in abstract["polygons"]:
        found.append(f"pin {name} has a POLYGON, which is not compared")
    database_pins = stored.get("pins", {})
    for name in sorted(set(abstract["pins"]) | set(database_pins)):
        if name not in database_pins:
            found.append(f"pin {name} is not in the database's master")
            continue
        if name not in abstract["pins"]:
            found.append(f"pin {name} of the database's master is not in the abstract")
            continue
        ours = _shape_set(abstract["pins"][name], dbu_per_um)
        theirs = _shape_set(database_pins[name], dbu_per_um)
        if ours != theirs:
            found.append(f"pin {name} has shapes {_shape_text(ours, dbu_per_um)}, the database's "
                         f"master {_shape_text(theirs, dbu_per_um)}")
    return found


# ------------------------------------------------------------------
# Routing layer widths
# ------------------------------------------------------------------

def width_tables(paths):
    """Legal wire widths (um) per routing layer from LEF58_WIDTHTABLE properties."""
    tables = {}
    for path in paths:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise InputError(path, "lef", f"cannot be read ({error.strerror})") from None
        layer = None
        for line in text.splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif words[:2] == ["END", layer]:
                layer = None
            match = re.search(r"WIDTHTABLE\s+([0-9.\s]+?)\s*(ORTHOGONAL|WRONGDIRECTION)?\s*;", line)
            if layer and match and not match.group(2):
                tables[layer] = sorted(float(value) for value in match.group(1).split())
    return tables


def rule_width(default_um, multiplier, table=None):
    """Width of the trunk rule on one layer.

    On a layer with a width table the widest legal width not above the
    request is taken, because a width off the table breaks the layer's
    rectangle rule at every junction.
    """
    requested = default_um * multiplier
    if not table:
        return requested
    legal = [width for width in table if width <= requested + 1e-6]
    return max(legal + [default_um])
