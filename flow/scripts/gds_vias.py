#!/usr/bin/env python3
"""Vias of the routed DEF against those in its GDS, by cut layer."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def fail(reason):
    print(f"FAIL gds_vias: {reason}")
    sys.exit(1)


def lef_vias(path):
    """Cut layer of each via that the technology LEF defines."""
    vias = {}
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "VIA":
                name = fields[1]
            elif name and len(fields) >= 2 and fields[0] == "LAYER" and fields[1] in CUT_LAYERS:
                vias[name] = fields[1]
            elif name and fields[:2] == ["END", name]:
                name = None
    return vias


def def_vias(path, vias):
    """Add the DEF's own vias, then count every via placed in its wiring."""
    counts = dict.fromkeys(CUT_LAYERS, 0)
    section = None
    with open(path) as handle:
        text = handle.read()
    for block in re.finditer(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S):
        for entry in block.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            layers = [layer for layer in CUT_LAYERS if re.search(rf"\b{layer}\b", entry)]
            if match and layers:
                vias[match.group(1)] = layers[0]
    for section in ("NETS", "SPECIALNETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            fail(f"{path} has no {section} section")
        tokens = match.group(1).split()
        for index, token in enumerate(tokens):
            if token in vias and index > 0 and tokens[index - 1] == ")":
                repeat = 1
                if tokens[index + 1:index + 2] == ["DO"]:
                    repeat = int(tokens[index + 2]) * int(tokens[index + 4])
                counts[vias[token]] += repeat
    return counts


def gds_vias(path, tech):
    """Count the via cells placed in the GDS's top cell, by cut layer."""
    import klayout.db as kdb

    root = ElementTree.parse(tech).getroot()
    text = root.findtext("reader-options/lefdef/layer-map") or ""
    numbers = {name: int(number) for name, number, _ in
               re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text)}
    missing = [layer for layer in CUT_LAYERS if layer not in numbers]
    if missing:
        fail(f"{tech} does not map {', '.join(missing)}")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    cut_of = {}
    for cell in layout.each_cell():
        for layer in CUT_LAYERS:
            index = layout.find_layer(numbers[layer], 0)
            if index is not None and not cell.shapes(index).is_empty():
                cut_of[cell.cell_index()] = layer
    counts = dict.fromkeys(CUT_LAYERS, 0)
    for instance in tops[0].each_inst():
        layer = cut_of.get(instance.cell_index)
        if layer and instance.cell.name.startswith("VIA"):
            counts[layer] += instance.size()
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds")
    parser.add_argument("tech_lef")
    parser.add_argument("--lyt", default="klayout.lyt", help="KLayout technology with the layer map")
    args = parser.parse_args()

    vias = lef_vias(args.tech_lef)
    print(f"gds_vias: {len(vias)} vias in {args.tech_lef}")
    expected = def_vias(args.def_file, vias)
    found = gds_vias(args.gds, args.lyt)
    short = []
    for layer in CUT_LAYERS:
        print(f"gds_vias: {layer}: {expected[layer]} in the DEF, {found[layer]} in the GDS")
        if found[layer] < expected[layer]:
            short.append(f"{layer} {found[layer]} of {expected[layer]}")
    if sum(expected.values()) == 0:
        fail(f"{args.def_file} places no via")
    if short:
        fail("the GDS lost vias: " + ", ".join(short))
    print(f"PASS gds_vias: every via of the DEF is in the GDS ({sum(expected.values())})")


if __name__ == "__main__":
    main()
