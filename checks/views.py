#!/usr/bin/env python3
# Hand-off views as an integrator reads them

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

ABOVE_M7 = ["M8", "M9", "V7", "V8", "V9", "Pad"]


def fail(figure, reason):
    print(f"FAIL views: {figure}, {reason}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail("no view", f"cannot read {path}: {error}")


def bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def add_bit(ports, name, direction, source):
    base, index = bit(name)
    entry = ports.setdefault(base, {"direction": direction, "bits": set()})
    if entry["direction"] != direction:
        fail("unparsed view", f"{source}: {name} is {direction}, other bits of {base} are {entry['direction']}")
    entry["bits"].add(index)


def read_lef(path):
    text = read(path)
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.DOTALL | re.MULTILINE)
    if not macro:
        fail("unparsed LEF", f"{path} has no MACRO")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
    if not size:
        fail("unparsed LEF", f"{path}: macro {name} has no SIZE")
    signals, supplies, layers = {}, {}, {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.DOTALL | re.MULTILINE):
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin_body)
        if not direction:
            fail("unparsed LEF", f"{path}: pin {pin} has no DIRECTION")
        use = re.search(r"USE\s+(\w+)\s*;", pin_body)
        target = supplies if use and use.group(1) in ("POWER", "GROUND") else signals
        add_bit(target, pin, direction.group(1).lower(), path)
        for layer in re.findall(r"LAYER\s+(\S+)\s*;", pin_body):
            layers.setdefault(layer, set()).add(f"pin {pin}")
    if not signals:
        fail("unparsed LEF", f"{path}: macro {name} has no signal pin")
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.DOTALL | re.MULTILINE)
    for layer in re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1) if obstruction else ""):
        layers.setdefault(layer, set()).add("obstruction")
    return name, (float(size.group(1)), float(size.group(2))), signals, supplies, layers


def liberty_groups(text, path):
    # List (depth, kind, name, start, end) of every group, by brace depth
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    opening = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    stack = []
    groups = []
    position = 0
    while True:
        brace = re.compile(r"[{}]").search(text, position)
        if not brace:
            break
        if brace.group() == "{":
            head = text[text.rfind("\n", 0, brace.start()) + 1:brace.end()]
            match = opening.search(head)
            if match is None or match.end() != len(head):
                fail("unparsed Liberty", f"{path}: a group at offset {brace.start()} has no name")
            stack.append((match.group(1), match.group(2), brace.end()))
        else:
            if not stack:
                fail("unparsed Liberty", f"{path}: unbalanced braces at offset {brace.start()}")
            kind, name, start = stack.pop()
            groups.append((len(stack), kind, name, start, brace.start()))
        position = brace.end()
    if stack:
        fail("unparsed Liberty", f"{path}: {len(stack)} groups are not closed")
    return text, groups


def read_liberty(path, cell_name):
    text, groups = liberty_groups(read(path), path)
    types = {}
    for depth, kind, name, start, end in groups:
        if kind == "type" and depth == 1:
            fields = dict(re.findall(r"(\w+)\s*:\s*(\w+)\s*;", text[start:end]))
            if not {"bit_from", "bit_to"} <= fields.keys():
                fail("unparsed Liberty", f"{path}: type {name} has no bit_from or bit_to")
            low, high = sorted((int(fields["bit_from"]), int(fields["bit_to"])))
            types[name] = set(range(low, high + 1))
    cells = [(start, end) for depth, kind, name, start, end in groups if kind == "cell" and name == cell_name]
    if len(cells) != 1:
        fail("unparsed Liberty", f"{path} has {len(cells)} cells named {cell_name}")
    cell_start, cell_end = cells[0]
    ports = {}
    buses = {}
    for depth, kind, name, start, end in groups:
        if not cell_start <= start < cell_end or kind not in ("pin", "bus") or depth not in (2, 3):
            continue
        body = text[start:end]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", body, re.MULTILINE)
        if not direction:
            fail("unparsed Liberty", f"{path}: {kind} {name} has no direction")
        if kind == "bus":
            bus_type = re.search(r"^\s*bus_type\s*:\s*\"?(\w+)\"?\s*;", body, re.MULTILINE)
            if not bus_type or bus_type.group(1) not in types:
                fail("unparsed Liberty", f"{path}: bus {name} has no known bus_type")
            buses[name] = (direction.group(1), types[bus_type.group(1)])
        else:
            add_bit(ports, name, direction.group(1), path)
    for name, (direction, bits) in buses.items():
        members = ports.get(name)
        if not members or members["bits"] != bits or members["direction"] != direction:
            fail("unparsed Liberty", f"{path}: bus {name} does not match its member pins")
    if not ports:
        fail("unparsed Liberty", f"{path}: cell {cell_name} has no pin")
    return ports


def read_verilog(path, module_name):
    text = read(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(r"\bmodule\s+" + re.escape(module_name) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.DOTALL)
    if not module:
        fail("unparsed netlist", f"{path} has no module {module_name}")
    listed = [name.strip() for name in module.group(1).split(",") if name.strip()]
    ports = {}
    for statement in module.group(2).split(";"):
        declaration = re.match(r"\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", statement, re.DOTALL)
        if not declaration:
            continue
        direction, width, high, low, names = declaration.groups()
        bits = set(range(min(int(high), int(low)), max(int(high), int(low)) + 1)) if width else {None}
        for name in (name.strip() for name in names.split(",")):
            if name in ports:
                fail("unparsed netlist", f"{path}: port {name} is declared twice")
            ports[name] = {"direction": direction, "bits": bits}
    missing = [name for name in listed if name not in ports]
    if missing or not listed:
        fail("unparsed netlist", f"{path}: ports without a declaration: {', '.join(missing[:5]) or 'no port list'}")
    return {name: ports[name] for name in listed}


def describe(entry):
    bits = entry["bits"]
    if bits == {None}:
        return entry["direction"]
    if None in bits:
        return f"{entry['direction']}, scalar and bus"
    indices = sorted(bits)
    width = f"[{indices[-1]}:{indices[0]}]"
    if len(indices) != indices[-1] - indices[0] + 1:
        width += f" with {len(indices)} bits"
    return f"{entry['direction']} {width}"


def compare_ports(reference_name, reference, other_name, other):
    findings = []
    for base in sorted(reference.keys() | other.keys()):
        if base not in other:
            findings.append(f"{base} is in the {reference_name}, not in the {other_name}")
        elif base not in reference:
            findings.append(f"{base} is in the {other_name}, not in the {reference_name}")
        elif describe(reference[base]) != describe(other[base]):
            findings.append(f"{base} is {describe(reference[base])} in the {reference_name}, "
                            f"{describe(other[base])} in the {other_name}")
    return findings


def length(value):
    return f"{value.normalize():f}"


def shape_text(shape):
    layer, rectangle = shape
    return f"{layer} {' '.join(map(length, rectangle))}"


def compare_pin_list(lef, pin_list):
    from pin_list import PinListError, abstract_in_micrometres, pin_order, read_abstract, read_pin_list

    try:
        listing = read_pin_list(pin_list)
    except PinListError as error:
        fail("unparsed pin list", str(error))
    try:
        abstract = abstract_in_micrometres(read_abstract(lef))
    except PinListError as error:
        fail("unparsed LEF", str(error))
    release = listing["label"]
    print(f"views: {pin_list}: {listing['title'][2:]}")
    outline = []
    findings = []

    # Macro name and outline
    if abstract["name"] != listing["name"]:
        outline.append(f"the macro is {abstract['name']} in the LEF, {listing['name']} in {release}")
    if abstract["size"] != listing["size"]:
        outline.append(f"the outline is {' by '.join(map(length, abstract['size']))} um in the LEF, "
                        f"{' by '.join(map(length, listing['size']))} um in {release}")

    # Pins by name, direction, layer and rectangle
    pins, listed = abstract["pins"], listing["pins"]
    for pin in sorted(pins.keys() | listed.keys(), key=pin_order):
        if pin not in pins:
            findings.append(f"pin {pin} is in {release}, not in the LEF")
        elif pin not in listed:
            findings.append(f"pin {pin} is in the LEF, not in {release}")
        elif pins[pin]["direction"] != listed[pin]["direction"]:
            findings.append(f"pin {pin} is {pins[pin]['direction']} in the LEF, {listed[pin]['direction']} in {release}")
        elif pins[pin]["shapes"] != listed[pin]["shapes"]:
            here = [shape for shape in pins[pin]["shapes"] if shape not in listed[pin]["shapes"]]
            there = [shape for shape in listed[pin]["shapes"] if shape not in pins[pin]["shapes"]]
            counts = (len(pins[pin]["shapes"]), len(listed[pin]["shapes"]))
            findings.append(f"pin {pin} has {', '.join(map(shape_text, here[:2])) or 'no other shape'} in the LEF, "
                            f"{', '.join(map(shape_text, there[:2])) or 'no other shape'} in {release}"
                            + (f", {counts[0]} shapes against {counts[1]}" if counts[0] != counts[1] else ""))
    if not outline and not findings:
        shapes = sum(len(entry["shapes"]) for entry in pins.values())
        print(f"views: macro {abstract['name']}, {' by '.join(map(length, abstract['size']))} um, "
              f"{len(pins)} pins and {shapes} shapes as in {release}")
    return release, outline, findings


def read_gds(path, tech_file, cell_gds):
    try:
        import klayout.db as kdb
    except ImportError as error:
        fail("no reader", f"the klayout module is missing: {error}")
    from gds_layers import read_layer_map

    layer_map = read_layer_map(tech_file)
    missing = [name for name in ABOVE_M7 if name != "Pad" and name not in layer_map]
    if missing:
        fail("no layer map", f"{tech_file} does not map {', '.join(missing)}")
    above = {layer_map[name]: name for name in ABOVE_M7 if name in layer_map}

    # Layers that the map gives to M7 and below, and the cells' own layers
    allowed = {number for name, number in layer_map.items() if number not in above}
    for library in cell_gds:
        layout = kdb.Layout()
        try:
            layout.read(library)
        except RuntimeError as error:
            fail("no cell layout", f"cannot read {library}: {error}")
        allowed |= {layout.get_info(index).layer for index in layout.layer_indexes()}

    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("no GDS", f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if not tops:
        fail("no GDS", f"{path} holds no cell")
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if count:
            shapes[(info.layer, info.datatype)] = count
    return layout, tops, shapes, above, allowed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--liberty", nargs="+", required=True, help="timing models")
    parser.add_argument("--netlist", required=True, help="netlist without supply pins")
    parser.add_argument("--pg-netlist", required=True, help="netlist with supply pins")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", help="KLayout technology file, default the ASAP7 platform's")
    parser.add_argument("--pin-list", help="pin list of a released abstract, whose outline and pins the LEF must keep")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow_home, "platforms", "asap7")
    tech_file = args.tech or os.path.join(platform, "KLayout", "asap7.lyt")
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
    failures = []

    # Abstract
    name, size, signals, supplies, lef_layers = read_lef(args.lef)
    bits = sum(len(entry["bits"]) for entry in signals.values())
    print(f"views: {args.lef}: macro {name}, {size[0]} by {size[1]} um, {len(signals)} signal ports "
          f"({bits} bits), supplies {' '.join(sorted(supplies))}, layers {' '.join(sorted(lef_layers))}")

    # Ports of the timing models and netlists against the abstract
    findings = []
    for path in args.liberty:
        ports = read_liberty(path, name)
        supply_pins = sorted(set(ports) & set(supplies))
        for supply in supply_pins:
            del ports[supply]
        print(f"views: {path}: {len(ports)} signal ports, supplies {' '.join(supply_pins) or 'none'}")
        findings += compare_ports("LEF", signals, os.path.basename(path), ports)
    ports = read_verilog(args.netlist, name)
    print(f"views: {args.netlist}: {len(ports)} ports")
    findings += compare_ports("LEF", signals, os.path.basename(args.netlist), ports)
    ports = read_verilog(args.pg_netlist, name)
    print(f"views: {args.pg_netlist}: {len(ports)} ports")
    findings += compare_ports("LEF", {**signals, **supplies}, os.path.basename(args.pg_netlist), ports)
    for finding in findings:
        print(f"views:   {finding}")
    if findings:
        failures.append(f"ports differ ({len(findings)})")
    else:
        print("views: the LEF, the timing models and both netlists have the same ports, directions and widths")

    # Outline and pins equal to the released abstract's, shape for shape
    release = None
    if args.pin_list:
        release, outline_findings, pin_findings = compare_pin_list(args.lef, args.pin_list)
        for finding in outline_findings + pin_findings[:12]:
            print(f"views:   {finding}")
        if len(pin_findings) > 12:
            print(f"views:   and {len(pin_findings) - 12} more pins")
        if outline_findings:
            failures.append(f"the outline differs from {release}")
        if pin_findings:
            failures.append(f"pins differ from {release} ({len(pin_findings)})")

    # Nothing above M7 in the abstract
    above = [f"{layer} ({', '.join(sorted(where)[:3])})" for layer, where in sorted(lef_layers.items())
             if layer in ABOVE_M7]
    for entry in above:
        print(f"views:   the LEF uses {entry}")
    if above:
        failures.append(f"the LEF uses layers above M7 ({', '.join(entry.split()[0] for entry in above)})")

    # Nothing above M7 in the layout, and the layout's outline and name
    layout, tops, shapes, dropped, allowed = read_gds(args.gds, tech_file, cell_gds)
    present = " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(shapes))
    print(f"views: {args.gds}: {layout.cells()} cells, top {' '.join(cell.name for cell in tops[:3])}, "
          f"layers {present}")
    print(f"views: layers above M7 in the layer map: "
          + ", ".join(f"{name} {number}" for number, name in sorted(dropped.items()))
          + "; Pad has no GDS layer in the map, so any shape of it would stand on an unknown layer")
    high = sorted({dropped[layer] for layer, _ in shapes if layer in dropped})
    unknown = sorted({f"{layer}/{datatype}" for layer, datatype in shapes if layer not in allowed and layer not in dropped})
    if high:
        count = sum(count for (layer, _), count in shapes.items() if layer in dropped)
        print(f"views:   {count} shapes on {', '.join(high)}")
        failures.append(f"the GDS has shapes above M7 ({', '.join(high)})")
    if unknown:
        print(f"views:   layers that neither the map below M8 nor the cells' layouts use: {' '.join(unknown)}")
        failures.append(f"the GDS has unknown layers ({' '.join(unknown)})")
    if len(tops) != 1 or tops[0].name != name:
        failures.append(f"the GDS top cell is {' '.join(cell.name for cell in tops[:3])}, not {name}")
    else:
        box = tops[0].dbbox()
        outline = (round(box.width(), 3), round(box.height(), 3))
        print(f"views: GDS outline {outline[0]} by {outline[1]} um from ({box.left}, {box.bottom})")
        if outline != size or (box.left, box.bottom) != (0.0, 0.0):
            failures.append(f"the GDS outline is {outline[0]} by {outline[1]} um, the LEF's {size[0]} by {size[1]} um")

    if failures:
        fail(f"{len(failures)} findings", "; ".join(failures))
    release_note = f", outline and pins as in {release}" if release else ""
    print(f"PASS views: same ports in {2 + len(args.liberty)} views and the LEF, nothing above M7 in the LEF or the GDS"
          f"{release_note}")


if __name__ == "__main__":
    main()
