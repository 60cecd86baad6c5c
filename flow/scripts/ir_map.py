#!/usr/bin/env python3
"""Static drop map of one rail."""

import argparse
import re
import sys

import numpy

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Upper class bounds as fractions of the drop limit, and their colours
CLASSES = [(0.25, 0x2b83ba), (0.5, 0x80bfab), (0.75, 0xc7e8ad), (1.0, 0xffffbf),
           (1.5, 0xfdae61), (2.0, 0xf46d43), (3.0, 0xd7191c), (1e9, 0x7f0000)]


def fail(message):
    print(f"FAIL ir_map: {message}")
    sys.exit(1)


def read_voltages(path):
    names, xs, ys, volts, terminals = [], [], [], [], set()
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().strip().split(",")
        if header != HEADER:
            fail(f"{path} does not start with the header {','.join(HEADER)}")
        for number, line in enumerate(handle, start=2):
            fields = line.strip().split(",")
            if len(fields) != len(HEADER):
                fail(f"{path} line {number}: {len(fields)} fields, expected {len(HEADER)}")
            try:
                x, y, volt = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"{path} line {number}: not a number in {line.strip()!r}")
            names.append(fields[0])
            terminals.add(fields[1])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        fail(f"{path} holds no voltages")
    if len(terminals) != 1:
        fail(f"{path} mixes terminals {sorted(terminals)}")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts), terminals.pop()


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, sizes):
    """Die box and the placed macros (name, x0, y0, x1, y1) in um."""
    units, die, macros = None, None, []
    component = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
            match = component.match(line)
            if match and match.group(2) in sizes:
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0, y0 = int(x) / units, int(y) / units
                macros.append((name, x0, y0, x0 + width, y0 + height))
            if line.startswith("END COMPONENTS"):
                break
    if die is None:
        fail(f"no DIEAREA in {path}")
    return die, macros


def read_sources(path):
    """Feed points (x, y) of each net from a [power] sources table."""
    import tomllib
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    sources = table.get("power", {}).get("sources", {})
    return {net: [(x, y) for _, x, y in points] for net, points in sources.items()}


def drop_grid(xs, ys, drops, die, step):
    columns = int(numpy.ceil((die[2] - die[0]) / step))
    rows = int(numpy.ceil((die[3] - die[1]) / step))
    column = numpy.clip(((xs - die[0]) / step).astype(int), 0, columns - 1)
    row = numpy.clip(((ys - die[1]) / step).astype(int), 0, rows - 1)
    grid = numpy.full(rows * columns, numpy.nan)
    order = numpy.argsort(drops)
    grid[(row * columns + column)[order]] = drops[order]
    return grid.reshape(rows, columns)


def draw(target, width, die, step, grid, macros, macro_drops, feeds, limit, title):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    styles = []

    def layer(colour, hollow=False, frame=None, line=1):
        index = layout.layer(len(styles), 0)
        styles.append((colour, hollow, frame if frame is not None else colour, line))
        return index

    bins = [bound * limit for bound, _ in CLASSES[:-1]]
    fills = [layer(colour) for _, colour in CLASSES]
    macro_frame = layer(0x000000, True, 0x000000, 1)
    die_frame = layer(0x000000, True, 0x000000, 2)
    feed_layer = layer(0x000000)
    text_layer = layer(0x000000)

    def box(index, x0, y0, x1, y1):
        top.shapes(index).insert(kdb.DBox(x0, y0, x1, y1))

    # Fill cells by drop class
    for (row, column), value in numpy.ndenumerate(grid):
        if numpy.isnan(value):
            continue
        x0 = die[0] + column * step
        y0 = die[1] + row * step
        box(fills[int(numpy.digitize(value, bins))], x0, y0, min(x0 + step, die[2]), min(y0 + step, die[3]))

    # Macros at the drop of their supply pin
    for (name, x0, y0, x1, y1), value in zip(macros, macro_drops):
        if value is not None:
            box(fills[int(numpy.digitize(value, bins))], x0, y0, x1, y1)
        box(macro_frame, x0, y0, x1, y1)
    box(die_frame, *die)
    for x, y in feeds:
        box(feed_layer, x - 1.0, y - 1.0, x + 1.0, y + 1.0)

    # Legend beside the die
    size = (die[3] - die[1]) / 40.0
    x = die[2] + 4.0
    y = die[3] - 2.0 * size
    lower = 0.0
    for index, (bound, _) in enumerate(CLASSES):
        box(fills[index], x, y, x + size, y + size)
        upper = bound * limit
        label = f"{lower:.1f}-{upper:.1f} mV" if bound < 1e8 else f"> {lower:.1f} mV"
        top.shapes(text_layer).insert(kdb.DText(label, x + 1.4 * size, y + 0.2 * size))
        lower = upper
        y -= 1.6 * size
    top.shapes(text_layer).insert(kdb.DText("feed point", x + 1.4 * size, y + 0.2 * size))
    box(feed_layer, x + 0.3 * size, y + 0.3 * size, x + 0.7 * size, y + 0.7 * size)
    top.shapes(text_layer).insert(kdb.DText(title, die[0], die[3] + 0.8 * size))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", f"{size * 0.9:.3f}")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for number, (colour, hollow, frame, line) in enumerate(styles):
        props = klay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.fill_color = colour
        props.frame_color = frame
        props.dither_pattern = 1 if hollow else 0
        props.width = line
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    # Texts have no extent in the cell's box, so make room for the labels
    bbox = kdb.DBox(die[0] - 2.0, die[1] - 2.0, die[2] + 13.0 * size, die[3] + 2.5 * size)
    view.zoom_box(bbox)
    view.save_image(target, width, int(width * bbox.height() / bbox.width()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of a static analysis")
    parser.add_argument("output", help="PNG picture")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--limit-pct", type=float, default=2.5, help="drop limit in percent of the supply")
    parser.add_argument("--def", dest="def_file", help="DEF for the die outline and the macros")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs with the macros' sizes")
    parser.add_argument("--sources", help="TOML with [power] sources.NET feed points")
    parser.add_argument("--title", default="", help="run name for the caption")
    parser.add_argument("--step", type=float, default=2.0, help="map cell in um")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    args = parser.parse_args()

    # Read the analysis
    names, xs, ys, volts, terminal = read_voltages(args.voltages)
    ground = terminal.upper().startswith(("VSS", "GND"))
    drops = 1000.0 * (volts if ground else args.supply - volts)
    worst = int(numpy.argmax(drops))
    print(f"ir_map: {len(drops)} points of {terminal}, worst {drops[worst]:.1f} mV at {names[worst]}")

    # Die and macros
    die = [xs.min(), ys.min(), xs.max(), ys.max()]
    macros = []
    if args.def_file:
        die, macros = read_def(args.def_file, read_macro_sizes(args.lef))
        print(f"ir_map: die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {len(macros)} macros")
    by_name = {name: drop for name, drop in zip(names, drops)}
    macro_drops = []
    for macro in macros:
        macro_drops.append(by_name.get(macro[0]))
    feeds = []
    if args.sources:
        feeds = read_sources(args.sources).get(terminal, [])
        print(f"ir_map: {len(feeds)} feed points of {terminal}")

    # Keep only the standard cells in the map, so that a macro's single point
    # does not mark a cell of the map
    macro_names = {macro[0] for macro in macros}
    keep = numpy.array([name not in macro_names for name in names])
    grid = drop_grid(xs[keep], ys[keep], drops[keep], die, args.step)

    limit = 10.0 * args.limit_pct * args.supply
    where = names[worst].split(".")[0]
    title = (f"{args.title} {terminal}: worst {drops[worst]:.1f} mV "
             f"({drops[worst] / 10.0 / args.supply:.2f}%) at {where}").strip()
    draw(args.output, args.width, die, args.step, grid, macros, macro_drops, feeds, limit, title)
    print(f"ir_map: wrote {args.output}")


if __name__ == "__main__":
    main()
