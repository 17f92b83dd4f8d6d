# ------------------------------------------------------------------
# draw.py  Placement and trunk JSON drawn to a PNG
# ------------------------------------------------------------------
import json
import sys

import klayout.db as db
import klayout.lay as lay

# Layer, fill, frame, dither (0 solid, 1 hollow), frame width in pixels and
# legend entry. Layers are painted in this order, so the trunk lies on top.
STYLES = [
    (1, "#ffffff", "#202020", 1, 2, None),
    (2, "#e4ebf5", "#2f4f7f", 0, 2, "partition"),
    (3, "#8c8c8c", "#8c8c8c", 0, 1, "top-level cell"),
    (5, "#d62728", "#d62728", 0, 1, "trunk wire"),
    (6, "#9467bd", "#9467bd", 0, 1, "unrouted trunk net"),
    (4, "#ff9f1c", "#202020", 0, 1, "trunk cell"),
    (7, "#2f4f7f", "#2f4f7f", 0, 1, None),
    (8, "#202020", "#202020", 0, 1, None),
]


def fail(message):
    print(f"draw.py: {message}", file=sys.stderr)
    sys.exit(1)


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    if x1 < x0 or y1 < y0:
        raise ValueError(f"box {values} is inverted")
    return db.DBox(x0, y0, x1, y1)


def widened(values, least):
    """Box of a wire or cell, widened to least um so that it shows at this scale."""
    shape = box(values)
    dx = max(0.0, least - shape.width()) / 2
    dy = max(0.0, least - shape.height()) / 2
    return db.DBox(shape.left - dx, shape.bottom - dy, shape.right + dx, shape.top + dy)


def label(cell, layer, text, x, y, height, layout, room=None, centred=True):
    """Text as polygons, shrunk to fit room um, since the view draws no scaled fonts."""
    glyphs = db.TextGenerator.default_generator().text(text, layout.dbu, height)
    width = glyphs.bbox().width() * layout.dbu
    scale = min(1.0, room / width) if room else 1.0
    left = x - width * scale / 2 if centred else x
    move = db.DCplxTrans(scale, 0, False, left, y - height * scale / 2)
    cell.shapes(layer).insert(glyphs.transformed(move.to_itrans(layout.dbu)))
    return width * scale


def main(argv):
    if len(argv) != 5:
        fail("usage: draw.py DUMP.json OUT.png WIDTH TITLE")
    source, target, width, title = argv[1], argv[2], argv[3], argv[4]
    try:
        width = int(width)
        with open(source) as handle:
            data = json.load(handle)
        die = box(data["die"])
        blocks = [(item["name"], box(item["box"])) for item in data["blocks"]]
        cells = [(item["box"], bool(item["trunk"])) for item in data["cells"]]
        wires = [item["box"] for item in data["wires"]]
        flights = [(item["from"], item["to"]) for item in data["flights"]]
    except KeyError as error:
        fail(f"{source}: missing key {error}")
    except (OSError, ValueError, TypeError) as error:
        fail(f"{source}: {error}")
    if width < 100 or die.width() <= 0 or die.height() <= 0:
        fail(f"{source}: width {width} or die {data['die']} unusable")
    if not wires and not flights:
        fail(f"{source}: no trunk wire or flight line")

    # Layout in um
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("PICTURE")
    layers = {number: layout.layer(number, 0) for number, *_ in STYLES}
    pixel = die.width() / (width - 20)

    top.shapes(layers[1]).insert(die)
    for name, outline in blocks:
        top.shapes(layers[2]).insert(outline)
        label(top, layers[7], name, outline.center().x, outline.center().y,
              min(outline.height() / 6, 14 * pixel), layout, room=0.9 * outline.width())
    for values, on_trunk in cells:
        if on_trunk:
            top.shapes(layers[4]).insert(widened(values, 6 * pixel))
        else:
            top.shapes(layers[3]).insert(widened(values, 2 * pixel))
    for values in wires:
        top.shapes(layers[5]).insert(widened(values, 2.5 * pixel))
    for start, end in flights:
        line = db.DPath([db.DPoint(*start), db.DPoint(*end)], 1.5 * pixel)
        top.shapes(layers[6]).insert(line)

    # Title and legend
    label(top, layers[8], title, die.center().x, die.top + 18 * pixel, 16 * pixel, layout,
          room=die.width())
    x = die.left
    y = die.bottom - 18 * pixel
    for number, *_, entry in STYLES:
        if entry is None or top.shapes(layers[number]).is_empty():
            continue
        top.shapes(layers[number]).insert(db.DBox(x, y - 5 * pixel, x + 10 * pixel, y + 5 * pixel))
        x += 16 * pixel + label(top, layers[8], entry, x + 16 * pixel, y, 11 * pixel, layout,
                                centred=False) + 24 * pixel
    frame = db.DBox(die.left - 10 * pixel, die.bottom - 32 * pixel,
                    die.right + 10 * pixel, die.top + 32 * pixel)

    # Rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "PICTURE"
    for number, fill, edge, dither, line, _ in STYLES:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(edge[1:], 16)
        node.dither_pattern = dither
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    height = round(width * frame.height() / frame.width())
    try:
        view.save_image_with_options(target, width, height, 0, 1, 0, frame, False)
    except RuntimeError as error:
        fail(f"{target}: {error}")


if __name__ == "__main__":
    main(sys.argv)
