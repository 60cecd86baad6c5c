#!/usr/bin/env python3
"""Layout picture and routing congestion map."""

import argparse
import klayout.db as kdb
import numpy
import klayout.lay as klay

# Fill colour, whether the shape is drawn outlined only, and a frame colour if it differs
STYLE = {
    "core": (0x404040, True),
    "logic": (0x4f7fbf, False),
    "buffer": (0x7fbf4f, False),
    "flop": (0xd08030, False),
    "gate": (0xe02020, False),
    "tap": (0x808080, False),
    "macro": (0x9a9ab0, False, 0x303040),
    "vdd": (0xc03030, False),
    "vss": (0x3030c0, False),
    "pin": (0xffd000, False),
    "die": (0x000000, True),
}

# Congestion classes: upper bound of usage in percent and colour
CONGESTION = [(50, 0x2b83ba), (70, 0x80bfab), (85, 0xc7e8ad), (95, 0xfdae61), (100, 0xf46d43), (1e9, 0xd7191c)]


def read_dump(path):
    shapes = []
    layers = {}
    dbu = 1000
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "dbu":
                dbu = int(fields[1])
            elif fields[0] == "layer":
                layers[fields[1]] = (fields[2], int(fields[3]))
            else:
                shapes.append((fields[0], *map(int, fields[1:5])))
    return dbu, layers, shapes


def read_guides(path):
    """Yield (layer, x0, y0, x1, y1) for every guide box."""
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5:
                yield fields[4], *map(int, fields[:4])


def gcell_usage(guides, layers, shapes, adjustment, tile):
    """Usage over capacity of each gcell, summed over the routing layers, in percent."""
    boxes = [box for box in read_guides(guides) if box[0] in layers]
    if not boxes:
        raise SystemExit(f"render: no route guides in {guides}")
    size = min(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in boxes)
    die = next(shape for shape in shapes if shape[0] == "die")
    columns = -(-die[3] // size)
    rows = -(-die[4] // size)
    usage = numpy.zeros((rows + 1, columns + 1))
    for _, x0, y0, x1, y1 in boxes:
        i0, j0, i1, j1 = y0 // size, x0 // size, -(-y1 // size), -(-x1 // size)
        usage[i0, j0] += 1
        usage[i0, j1] -= 1
        usage[i1, j0] -= 1
        usage[i1, j1] += 1
    usage = usage.cumsum(axis=0).cumsum(axis=1)[:rows, :columns]

    # Tracks a gcell offers on each layer; the SRAMs block M1 to M4
    centres_x = (numpy.arange(columns) + 0.5) * size
    centres_y = (numpy.arange(rows) + 0.5) * size
    blocked = numpy.zeros((rows, columns), dtype=bool)
    for kind, x0, y0, x1, y1 in shapes:
        if kind == "macro":
            blocked |= numpy.outer((centres_y > y0) & (centres_y < y1), (centres_x > x0) & (centres_x < x1))
    capacity = numpy.zeros((rows, columns))
    for name, (_, pitch) in layers.items():
        tracks = size / pitch * (1.0 - adjustment)
        if name in ("M2", "M3", "M4"):
            capacity += numpy.where(blocked, 0.0, tracks)
        elif name != "M1":
            capacity += tracks
    # Sum over tiles of about 5 um, so that the map shows regions rather than single gcells
    step = max(1, round(tile / size))
    rows, columns = -(-rows // step), -(-columns // step)
    pad = ((0, rows * step - usage.shape[0]), (0, columns * step - usage.shape[1]))
    usage = numpy.pad(usage, pad).reshape(rows, step, columns, step).sum(axis=(1, 3))
    capacity = numpy.pad(capacity, pad).reshape(rows, step, columns, step).sum(axis=(1, 3))
    return size * step, 100.0 * usage / numpy.maximum(capacity, 1e-9)


def view_of(layout, styles, outline):
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for layer, (colour, hollow, *frame) in styles.items():
        props = klay.LayerPropertiesNode()
        props.source = f"{layer}/0@1"
        props.fill_color = colour
        props.frame_color = frame[0] if frame else colour
        props.dither_pattern = 1 if hollow else 0
        props.width = 2 if layer in outline else (1 if frame else 0)
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(layout.top_cell().bbox().to_dtype(layout.dbu).enlarged(2.0, 2.0))
    return view


def layout_picture(dump, target, width):
    dbu, _, shapes = read_dump(dump)
    layout = kdb.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("abeam_due")
    kinds = list(STYLE)
    numbers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds)}
    for kind, x0, y0, x1, y1 in shapes:
        if kind in numbers:
            top.shapes(numbers[kind]).insert(kdb.Box(x0, y0, x1, y1))
    styles = {number: STYLE[kind] for number, kind in enumerate(kinds)}
    view = view_of(layout, styles, {kinds.index("die"), kinds.index("core")})
    box = top.bbox()
    view.save_image(target, width, int(width * box.height() / box.width()))
    print(f"render: wrote {target}")


def congestion_map(dump, guides, target, width):
    dbu, layers, shapes = read_dump(dump)
    size, percent = gcell_usage(guides, layers, shapes, 0.25, 5 * dbu)
    layout = kdb.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("congestion")
    styles = {}
    for number, (_, colour) in enumerate(CONGESTION):
        layout.layer(number, 0)
        styles[number] = (colour, False)
    macro_layer = layout.layer(len(CONGESTION), 0)
    styles[len(CONGESTION)] = (0x000000, True)
    die_layer = layout.layer(len(CONGESTION) + 1, 0)
    styles[len(CONGESTION) + 1] = (0x000000, True)
    classes = numpy.digitize(percent, [limit for limit, _ in CONGESTION[:-1]], right=True)
    for (row, column), number in numpy.ndenumerate(classes):
        box = kdb.Box(column * size, row * size, (column + 1) * size, (row + 1) * size)
        top.shapes(int(number)).insert(box)
    for kind, x0, y0, x1, y1 in shapes:
        if kind == "macro":
            top.shapes(macro_layer).insert(kdb.Box(x0, y0, x1, y1))
        elif kind == "die":
            top.shapes(die_layer).insert(kdb.Box(x0, y0, x1, y1))
    view = view_of(layout, styles, {len(CONGESTION), len(CONGESTION) + 1})
    box = top.bbox()
    view.save_image(target, width, int(width * box.height() / box.width()))
    over = numpy.count_nonzero(percent > 100.0)
    print(f"render: {percent.size} tiles of {size / dbu:.2f} um, worst {percent.max():.0f}% of capacity, "
          f"{over} over 100%, {numpy.count_nonzero(percent > 85.0)} over 85%")
    print(f"render: wrote {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("layout_png")
    parser.add_argument("--guides")
    parser.add_argument("--congestion")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    layout_picture(args.dump, args.layout_png, args.width)
    if args.guides:
        congestion_map(args.dump, args.guides, args.congestion, args.width)


if __name__ == "__main__":
    main()
