#!/usr/bin/env python3
# Dropped layers in a GDS

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

DROPPED = ["M8", "M9", "V7", "V8"]


def fail(figure, reason):
    print(f"FAIL gds_layers: {figure}, {reason}")
    sys.exit(1)


def read_layer_map(tech_file):
    try:
        root = ElementTree.parse(tech_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("no layer map", f"cannot read {tech_file}: {error}")
    text = root.findtext("reader-options/lefdef/layer-map")
    if not text:
        fail("no layer map", f"{tech_file} has no LEF/DEF layer map")
    layers = {}
    for name, number, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text):
        layers[name] = int(number)
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--tech", help="KLayout technology file, default the ASAP7 platform's")
    args = parser.parse_args()

    # Find the layer numbers that the flow streams with
    tech_file = args.tech
    if tech_file is None:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            fail("no layer map", "FLOW_HOME is not set")
        tech_file = os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt")
    print(f"gds_layers: layer map from {tech_file}")
    layer_map = read_layer_map(tech_file)
    missing = [name for name in DROPPED if name not in layer_map]
    if missing:
        fail("no layer map", f"{tech_file} does not map {', '.join(missing)}")
    dropped = {layer_map[name]: name for name in DROPPED}
    print("gds_layers: dropped layers " + ", ".join(f"{name} {layer_map[name]}" for name in DROPPED))

    # Read the stream
    try:
        import klayout.db as kdb
    except ImportError as error:
        fail("no reader", f"the klayout module is missing: {error}")
    if not os.path.isfile(args.gds):
        fail("no GDS", f"{args.gds} does not exist")
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail("no GDS", f"cannot read {args.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if not tops:
        fail("no GDS", f"{args.gds} holds no cell")
    shown = " ".join(tops[:3]) + (f" and {len(tops) - 3} more" if len(tops) > 3 else "")
    print(f"gds_layers: read {args.gds}, {layout.cells()} cells, top {shown}")

    # Count shapes on every datatype of the dropped layers, in every cell
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in dropped:
            continue
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                key = (dropped[info.layer], info.layer, info.datatype)
                found.setdefault(key, []).append((cell.name, count))
    present = sorted({f"{info.layer}/{info.datatype}" for info in
                      (layout.get_info(index) for index in layout.layer_indexes())},
                     key=lambda text: [int(part) for part in text.split("/")])
    print(f"gds_layers: layers in the file: {' '.join(present)}")

    # Report
    total = 0
    for (name, number, datatype), cells in sorted(found.items()):
        shapes = sum(count for _, count in cells)
        total += shapes
        largest = sorted(cells, key=lambda entry: -entry[1])[:3]
        listing = ", ".join(f"{cell} {count}" for cell, count in largest)
        print(f"gds_layers: {name} ({number}/{datatype}): {shapes} shapes in {len(cells)} cells ({listing})")
    if total:
        names = sorted({key[0] for key in found})
        fail(f"{total} shapes", f"the GDS has shapes on {', '.join(names)}")
    print("PASS gds_layers: 0 shapes on M8, M9, V7, V8")


if __name__ == "__main__":
    main()
