# ------------------------------------------------------------------
# test_routes.py  Trunk connectivity rules on hand-built routes
# ------------------------------------------------------------------
import pytest

from cuamba_cts import routes

# Coordinates are database units at 1000 per um. Every segment is 80 wide,
# so it reaches 40 past its centre line on every side.
WIDTH = 80
HALF = WIDTH // 2


# ------------------------------------------------------------------
# Document builders
# ------------------------------------------------------------------

def document(**nets):
    return {"format": "cuamba-routes/1", "dbu_per_um": 1000, "nets": nets}


def net(pins, segments=(), vias=(), patches=(), routed=True):
    return {"routed": routed, "pins": list(pins), "segments": list(segments),
            "vias": list(vias), "patches": list(patches)}


def pin(name, shapes, origin=(0, 0), orient="R0"):
    return {"pin": name, "origin": list(origin), "orient": orient,
            "shapes": [list(shape) for shape in shapes]}


def square_pin(name, x, y, layer="M5"):
    """Pin of a 100 x 100 box whose lower-left corner is placed at (x, y)."""
    return pin(name, [[layer, 0, 0, 100, 100]], origin=(x, y))


def centre(item):
    layer, x0, y0, x1, y1 = item["shapes"][0]
    x, y = item["origin"]
    return (x + (x0 + x1) // 2, y + (y0 + y1) // 2)


def segment(layer, x0, y0, x1, y1):
    return [layer, x0, y0, x1, y1, WIDTH]


def via(bottom, top, x, y):
    return [bottom, top, x, y]


def link(start, end, height):
    """M5 from start to height, M6 across, M5 down to end, with two vias."""
    (x0, y0), (x1, y1) = start, end
    segments = [segment("M5", x0, y0, x0, height), segment("M6", x0, height, x1, height),
                segment("M5", x1, height, x1, y1)]
    vias = [via("M5", "M6", x0, height), via("M5", "M6", x1, height)]
    return segments, vias


def linked_net(pins, links):
    """Net over pins whose wire is the union of links, each (a, b, height)."""
    segments, vias = [], []
    for a, b, height in links:
        more_segments, more_vias = link(centre(a), centre(b), height)
        segments += more_segments
        vias += more_vias
    return net(pins, segments, vias)


def check(**nets):
    result = routes.check(document(**nets))
    assert isinstance(result, dict), f"routes.check gave {type(result).__name__}"
    for name, sentences in result.items():
        assert isinstance(sentences, list) and sentences, f"{name}: {sentences!r}"
        assert all(isinstance(item, str) and item.strip() for item in sentences), sentences
    return result


DRIVER = square_pin("cuamba_buf_1/Y", 1000, 1000)
LOAD = square_pin("u_a0/clk", 5000, 1000)


# ------------------------------------------------------------------
# Joined and routed
# ------------------------------------------------------------------

def test_two_pins_joined_through_segments_and_vias_pass():
    assert check(cuamba_net_1=linked_net([DRIVER, LOAD], [(DRIVER, LOAD, 3000)])) == {}


def test_net_without_wire_fails():
    unrouted = net([DRIVER, LOAD], routed=False)
    assert set(check(cuamba_net_1=unrouted)) == {"cuamba_net_1"}


def test_only_failing_nets_are_listed():
    good = linked_net([DRIVER, LOAD], [(DRIVER, LOAD, 3000)])
    bad = net([DRIVER, LOAD], routed=False)
    assert set(check(cuamba_net_1=good, cuamba_net_2=bad)) == {"cuamba_net_2"}


def test_floating_piece_is_not_a_failure():
    joined = linked_net([DRIVER, LOAD], [(DRIVER, LOAD, 3000)])
    joined["segments"].append(segment("M6", 8000, 8000, 9000, 8000))
    joined["vias"].append(via("M5", "M6", 9000, 8000))
    joined["patches"].append(["M6", 7000, 7000, 7200, 7200])
    assert check(cuamba_net_1=joined) == {}


# ------------------------------------------------------------------
# Pins reached
# ------------------------------------------------------------------

def test_pin_that_no_wire_touches_fails():
    third = square_pin("u_a1/clk", 9000, 1000)
    wired = linked_net([DRIVER, LOAD, third], [(DRIVER, LOAD, 3000)])
    assert set(check(cuamba_net_1=wired)) == {"cuamba_net_1"}


def test_pin_crossed_only_on_another_layer_fails():
    third = square_pin("u_a1/clk", 9000, 1000)
    wired = linked_net([DRIVER, LOAD, third], [(DRIVER, LOAD, 3000)])
    wired["segments"].append(segment("M6", 5050, 3000, 9050, 3000))
    wired["segments"].append(segment("M6", 9050, 3000, 9050, 1050))
    assert set(check(cuamba_net_1=wired)) == {"cuamba_net_1"}


def test_pin_reached_on_its_second_rectangle():
    two_boxes = pin("u_a0/clk", [["M5", 0, 0, 100, 100], ["M5", 2000, 0, 2100, 100]],
                    origin=(5000, 1000))
    segments, vias = link(centre(DRIVER), (7050, 1050), 3000)
    assert check(cuamba_net_1=net([DRIVER, two_boxes], segments, vias)) == {}


def test_port_pin_placed_in_die_frame():
    port = pin("PIN/clk", [["M5", 1000, 1000, 1100, 1100]])
    wired = linked_net([port, LOAD], [(DRIVER, LOAD, 3000)])
    assert check(clk_root=wired) == {}

    wired["pins"][0] = pin("PIN/clk", [["M5", 3000, 1000, 3100, 1100]])
    assert set(check(clk_root=wired)) == {"clk_root"}


# ------------------------------------------------------------------
# Segment width
# ------------------------------------------------------------------

@pytest.mark.parametrize("gap, reached", [
    (HALF - 10, True),
    (HALF, True),
    (HALF + 10, False),
])
def test_segment_end_reaches_pin_within_half_width(gap, reached):
    # The M5 segment stops short of the load's left edge (x = 5000) by gap.
    segments = [segment("M5", 1050, 1050, 5000 - gap, 1050)]
    result = check(cuamba_net_1=net([DRIVER, LOAD], segments))
    assert ("cuamba_net_1" not in result) == reached, result


@pytest.mark.parametrize("gap, reached", [(HALF - 10, True), (HALF + 10, False)])
def test_segment_side_reaches_pin_within_half_width(gap, reached):
    # A vertical M5 segment runs beside the load's right edge (x = 5100).
    segments = [segment("M5", 1050, 1050, 1050, 500), segment("M5", 1050, 500, 5100 + gap, 500),
                segment("M5", 5100 + gap, 500, 5100 + gap, 2000)]
    result = check(cuamba_net_1=net([DRIVER, LOAD], segments))
    assert ("cuamba_net_1" not in result) == reached, result


# ------------------------------------------------------------------
# Layers, vias and patches
# ------------------------------------------------------------------

def crossing_net(via_point):
    """Driver's M5 climbs to y = 3000 and meets the load's M6 run only there."""
    segments = [segment("M5", 1050, 1050, 1050, 3000), segment("M6", 500, 3000, 5050, 3000),
                segment("M5", 5050, 3000, 5050, 1050)]
    vias = [via("M5", "M6", 5050, 3000)]
    if via_point:
        vias.append(via("M5", "M6", *via_point))
    return net([DRIVER, LOAD], segments, vias)


def test_overlap_in_plan_with_via_is_joined():
    assert check(cuamba_net_1=crossing_net((1050, 3000))) == {}


def test_overlap_in_plan_without_via_is_not_joined():
    assert set(check(cuamba_net_1=crossing_net(None))) == {"cuamba_net_1"}


def test_via_joins_only_at_its_point():
    # The via lies on the M6 run but 1 um clear of the M5 segment.
    assert set(check(cuamba_net_1=crossing_net((2050, 3000)))) == {"cuamba_net_1"}


@pytest.mark.parametrize("bottom, top, joined", [("M5", "M6", True), ("M6", "M7", False)])
def test_via_joins_its_bottom_and_top_layers_only(bottom, top, joined):
    segments, vias = link(centre(DRIVER), centre(LOAD), 3000)
    vias[1] = via(bottom, top, 5050, 3000)
    result = check(cuamba_net_1=net([DRIVER, LOAD], segments, vias))
    assert ("cuamba_net_1" not in result) == joined, result


@pytest.mark.parametrize("patched", [True, False])
def test_patch_joins_segments_it_touches(patched):
    segments, vias = link(centre(DRIVER), centre(LOAD), 3000)
    gapped = [segment("M6", 1050, 3000, 2800, 3000), segment("M6", 3200, 3000, 5050, 3000)]
    segments = [segments[0], *gapped, segments[2]]
    patches = [["M6", 2700, 2950, 3300, 3050]] if patched else []
    result = check(cuamba_net_1=net([DRIVER, LOAD], segments, vias, patches))
    assert ("cuamba_net_1" not in result) == patched, result


# ------------------------------------------------------------------
# Joined groups
# ------------------------------------------------------------------

def test_two_groups_joined_only_within_each_fail():
    first, second = square_pin("u_a1/clk", 1000, 6000), square_pin("u_a2/clk", 5000, 6000)
    pins = [DRIVER, LOAD, first, second]
    apart = linked_net(pins, [(DRIVER, LOAD, 3000), (first, second, 8000)])
    assert set(check(cuamba_net_1=apart)) == {"cuamba_net_1"}

    # One M6 riser between the two runs makes a single group.
    apart["segments"].append(segment("M6", 3000, 3000, 3000, 8000))
    assert check(cuamba_net_1=apart) == {}


# ------------------------------------------------------------------
# Pin orientation
# ------------------------------------------------------------------

# A 40 x 40 box at (20, 30) in the master's frame, placed at origin
# (5000, 5000), lands in a different quadrant for each orientation.
ORIGIN = (5000, 5000)
PLACED = {
    "R0": (5040, 5050),
    "MX": (5040, 4950),
    "MY": (4960, 5050),
    "R180": (4960, 4950),
}


@pytest.mark.parametrize("wired_to", sorted(PLACED))
@pytest.mark.parametrize("orient", sorted(PLACED))
def test_pin_is_placed_by_origin_and_orientation(orient, wired_to):
    load = pin("u_a1/clk", [["M5", 20, 30, 60, 70]], origin=ORIGIN, orient=orient)
    x, y = PLACED[wired_to]

    # Come in from outside the quadrant, so that only that one box is touched.
    height = y + 200 if y > ORIGIN[1] else y - 200
    segments, vias = link(centre(DRIVER), (x, y), height)

    result = check(cuamba_net_1=net([DRIVER, load], segments, vias))
    assert ("cuamba_net_1" not in result) == (orient == wired_to), result


# ------------------------------------------------------------------
# Format
# ------------------------------------------------------------------

@pytest.mark.parametrize("format_name", ["cuamba-routes/2", "cuamba-design/1", None])
def test_other_format_raises_route_data(format_name):
    data = document(cuamba_net_1=linked_net([DRIVER, LOAD], [(DRIVER, LOAD, 3000)]))
    if format_name is None:
        del data["format"]
    else:
        data["format"] = format_name
    with pytest.raises(routes.RouteData):
        routes.check(data)
