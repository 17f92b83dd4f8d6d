# ------------------------------------------------------------------
# routes.py  Connectivity of the routed trunk nets
# ------------------------------------------------------------------

ORIENTATIONS = {
    "R0":    lambda x, y: (x, y),
    "R90":   lambda x, y: (-y, x),
    "R180":  lambda x, y: (-x, -y),
    "R270":  lambda x, y: (y, -x),
    "MY":    lambda x, y: (-x, y),
    "MX":    lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
    "MYR90": lambda x, y: (-y, -x),
}


class RouteData(ValueError):
    pass


def place_box(box, origin, orient):
    """A master-frame box in the block's frame."""
    if orient not in ORIENTATIONS:
        raise RouteData(f"unknown orientation {orient}")
    turn = ORIENTATIONS[orient]
    x0, y0 = turn(box[0], box[1])
    x1, y1 = turn(box[2], box[3])
    return (min(x0, x1) + origin[0], min(y0, y1) + origin[1],
            max(x0, x1) + origin[0], max(y0, y1) + origin[1])


def touches(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


class Pieces:
    """Union-find over the shapes of one net."""

    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def _shapes(net):
    """(layer, box) of each wire shape, and the via pairs to join."""
    shapes, pairs = [], []
    for layer, x0, y0, x1, y1, width in net["segments"]:
        half = width / 2.0
        shapes.append((layer, (min(x0, x1) - half, min(y0, y1) - half,
                               max(x0, x1) + half, max(y0, y1) + half)))
    for layer, x0, y0, x1, y1 in net["patches"]:
        shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    for bottom, top, x, y in net["vias"]:
        pairs.append((len(shapes), len(shapes) + 1))
        shapes.append((bottom, (x, y, x, y)))
        shapes.append((top, (x, y, x, y)))
    return shapes, pairs


def net_problems(net):
    """Why a routed net does not join all of its pins, or an empty list."""
    if not net["routed"]:
        return ["has no wire"]
    shapes, pairs = _shapes(net)
    if not shapes:
        return ["has an empty wire"]

    pieces = Pieces(len(shapes))
    for first, second in pairs:
        pieces.join(first, second)
    by_layer = {}
    for index, (layer, box) in enumerate(shapes):
        by_layer.setdefault(layer, []).append(index)
    for members in by_layer.values():
        for position, first in enumerate(members):
            for second in members[position + 1:]:
                if touches(shapes[first][1], shapes[second][1]):
                    pieces.join(first, second)

    problems = []
    reached = {}
    for pin in net["pins"]:
        boxes = [(layer, place_box(box, pin["origin"], pin["orient"]))
                 for layer, *box in pin["shapes"]]
        found = {pieces.find(index) for index in range(len(shapes))
                 for layer, box in boxes
                 if shapes[index][0] == layer and touches(shapes[index][1], box)}
        if not found:
            problems.append(f"pin {pin['pin']} is not reached by the wire")
        reached[pin["pin"]] = found

    groups = []
    for name, found in reached.items():
        if not found:
            continue
        joined = [group for group in groups if group[1] & found]
        merged = [{name}, set(found)]
        for group in joined:
            merged[0] |= group[0]
            merged[1] |= group[1]
            groups.remove(group)
        groups.append(merged)
    if len(groups) > 1:
        parts = "; ".join(", ".join(sorted(names)) for names, _ in
                          sorted(groups, key=lambda group: sorted(group[0])))
        problems.append(f"wire is in {len(groups)} pieces between its pins ({parts})")
    return problems


def check(data):
    """Problems of every trunk net of a cuamba-routes/1 document, by net name."""
    if not isinstance(data, dict) or data.get("format") != "cuamba-routes/1":
        raise RouteData("not a cuamba-routes/1 document")
    found = {}
    try:
        for name, net in sorted(data["nets"].items()):
            problems = net_problems(net)
            if problems:
                found[name] = problems
    except (KeyError, TypeError, ValueError) as error:
        raise RouteData(f"malformed cuamba-routes/1 document ({error!r})") from None
    return found
