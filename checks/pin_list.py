#!/usr/bin/env python3
# Pin list of a block abstract

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class PinListError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise PinListError(f"cannot read {path}: {error}")


def statements(text):
    # Split into (line number, words) with the semicolons and comments removed
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if words:
            yield number, words


def database_units(value, dbu, where):
    try:
        scaled = Decimal(value) * dbu
    except InvalidOperation:
        raise PinListError(f"{where}: {value} is not a number")
    if scaled != scaled.to_integral_value():
        raise PinListError(f"{where}: {value} is off the {dbu} units per um grid")
    return int(scaled)


def read_abstract(path):
    """Macro name, size and pins of a LEF abstract, lengths in database units."""
    text = read_text(path)
    dbu = None
    macros = []
    lines = list(statements(text))
    position = 0

    def where(number):
        return f"{path}, line {number}"

    def expect_end(words, number, *names):
        if words[:1 + len(names)] != ["END", *names] or len(words) != 1 + len(names):
            raise PinListError(f"{where(number)}: expected END {' '.join(names)}, found {' '.join(words)}")

    while position < len(lines):
        number, words = lines[position]
        position += 1

        # Units of the file
        if words[:2] == ["DATABASE", "MICRONS"]:
            if len(words) != 4 or not words[2].isdigit() or words[3] != ";":
                raise PinListError(f"{where(number)}: unparsed DATABASE MICRONS")
            dbu = Decimal(words[2])
            continue
        if words[0] != "MACRO":
            continue
        if dbu is None:
            raise PinListError(f"{where(number)}: MACRO before UNITS DATABASE MICRONS")
        if len(words) != 2:
            raise PinListError(f"{where(number)}: unparsed MACRO line")
        macro = {"name": words[1], "size": None, "pins": {}}
        macros.append(macro)

        # Statements of the macro
        while True:
            if position >= len(lines):
                raise PinListError(f"{path}: macro {macro['name']} has no END")
            number, words = lines[position]
            position += 1
            keyword = words[0]
            if keyword == "END":
                expect_end(words, number, macro["name"])
                break
            if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                continue
            if keyword == "ORIGIN":
                if words[1:3] != ["0", "0"]:
                    raise PinListError(f"{where(number)}: ORIGIN {' '.join(words[1:3])} is not handled")
                continue
            if keyword == "SIZE":
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise PinListError(f"{where(number)}: unparsed SIZE")
                macro["size"] = tuple(database_units(value, dbu, where(number)) for value in (words[1], words[3]))
                continue

            # Obstructions are not pins
            if keyword == "OBS":
                while position < len(lines) and lines[position][1] != ["END"]:
                    position += 1
                position += 1
                continue

            if keyword != "PIN" or len(words) != 2:
                raise PinListError(f"{where(number)}: unparsed statement {keyword} in macro {macro['name']}")
            pin = words[1]
            if pin in macro["pins"]:
                raise PinListError(f"{where(number)}: pin {pin} is given twice")
            entry = {"direction": None, "shapes": []}
            macro["pins"][pin] = entry

            # Statements of the pin and its ports
            while True:
                if position >= len(lines):
                    raise PinListError(f"{path}: pin {pin} has no END")
                number, words = lines[position]
                position += 1
                keyword = words[0]
                if keyword == "END":
                    expect_end(words, number, pin)
                    break
                if keyword == "DIRECTION":
                    entry["direction"] = words[1].lower()
                    continue
                if keyword in ("USE", "SHAPE"):
                    continue
                if words != ["PORT"]:
                    raise PinListError(f"{where(number)}: unparsed statement {keyword} in pin {pin}")
                layer = None
                while True:
                    if position >= len(lines):
                        raise PinListError(f"{path}: a port of pin {pin} has no END")
                    number, words = lines[position]
                    position += 1
                    if words == ["END"]:
                        break
                    if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                        layer = words[1]
                    elif words[0] == "RECT" and len(words) == 6 and words[5] == ";":
                        if layer is None:
                            raise PinListError(f"{where(number)}: pin {pin} has a RECT before any LAYER")
                        values = [database_units(value, dbu, where(number)) for value in words[1:5]]
                        rectangle = (min(values[0], values[2]), min(values[1], values[3]),
                                     max(values[0], values[2]), max(values[1], values[3]))
                        entry["shapes"].append((layer, rectangle))
                    else:
                        raise PinListError(f"{where(number)}: unparsed port statement {' '.join(words)} in pin {pin}")
            if entry["direction"] is None:
                raise PinListError(f"{path}: pin {pin} has no DIRECTION")
            if not entry["shapes"]:
                raise PinListError(f"{path}: pin {pin} has no shape")
            entry["shapes"].sort()

    if len(macros) != 1:
        raise PinListError(f"{path} has {len(macros)} macros, not one")
    macro = macros[0]
    if macro["size"] is None:
        raise PinListError(f"{path}: macro {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise PinListError(f"{path}: macro {macro['name']} has no pin")
    header = text.split("\n", 1)[0]
    return {"name": macro["name"], "dbu": dbu, "size": macro["size"], "pins": macro["pins"], "header": header}


def pin_order(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def decimals(dbu):
    for places in range(7):
        if Decimal(10) ** places % dbu == 0:
            return places
    raise PinListError(f"{dbu} database units per um give no short decimal")


def micrometres(value, dbu):
    return f"{Decimal(value) / dbu:.{decimals(dbu)}f}"


def pin_lines(abstract):
    dbu = abstract["dbu"]
    width, height = (micrometres(value, dbu) for value in abstract["size"])
    lines = [f"macro {abstract['name']} size {width} by {height}"]
    for pin in sorted(abstract["pins"], key=pin_order):
        entry = abstract["pins"][pin]
        for layer, rectangle in entry["shapes"]:
            corners = " ".join(micrometres(value, dbu) for value in rectangle)
            lines.append(f"pin {pin} {entry['direction']} {layer} {corners}")
    return lines


def read_pin_list(path):
    """Title, macro name, size and pins of a pin list, lengths in um as decimals."""
    text = read_text(path)
    lines = text.splitlines()
    if not lines or not lines[0].startswith("# Generated by checks/pin_list.py"):
        raise PinListError(f"{path} does not begin with the pin list's title line")
    release = re.search(r"\((release [^,)]+)", lines[0])
    listing = {"title": lines[0], "label": release.group(1) if release else f"the list {os.path.basename(path)}",
               "name": None, "size": None, "pins": {}}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            if len(words) == 6 and words[0] == "macro" and words[2] == "size" and words[4] == "by":
                if listing["name"] is not None:
                    raise PinListError(f"{path}, line {number}: a second macro line")
                listing["name"] = words[1]
                listing["size"] = (Decimal(words[3]), Decimal(words[5]))
            elif len(words) == 8 and words[0] == "pin":
                rectangle = tuple(Decimal(value) for value in words[4:8])
                entry = listing["pins"].setdefault(words[1], {"direction": words[2], "shapes": []})
                if entry["direction"] != words[2]:
                    raise PinListError(f"{path}, line {number}: pin {words[1]} changes direction")
                entry["shapes"].append((words[3], rectangle))
            else:
                raise PinListError(f"{path}, line {number}: unparsed line '{line}'")
        except InvalidOperation:
            raise PinListError(f"{path}, line {number}: a size or corner is not a number")
    if listing["name"] is None or not listing["pins"]:
        raise PinListError(f"{path} has no macro line or no pin line")
    for entry in listing["pins"].values():
        entry["shapes"].sort()
    return listing


def abstract_in_micrometres(abstract):
    # Give the abstract the pin list's form, so that both compare as decimals
    dbu = abstract["dbu"]
    pins = {}
    for pin, entry in abstract["pins"].items():
        shapes = sorted((layer, tuple(Decimal(value) / dbu for value in rectangle))
                        for layer, rectangle in entry["shapes"])
        pins[pin] = {"direction": entry["direction"], "shapes": shapes}
    return {"name": abstract["name"], "size": tuple(Decimal(value) / dbu for value in abstract["size"]), "pins": pins}


def in_repository(path):
    full = os.path.abspath(path)
    return os.path.relpath(full, ROOT) if full.startswith(ROOT + os.sep) else os.path.basename(full)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("out", help="pin list to write")
    parser.add_argument("--release", help="release that the abstract was handed off as, such as 1.1")
    args = parser.parse_args()

    # Read the abstract and its origin
    try:
        abstract = read_abstract(args.lef)
    except PinListError as error:
        sys.exit(f"pin_list: {error}")
    origin = re.search(r"commit (\w+), run (\S+)", abstract["header"])
    parts = []
    if args.release:
        if not origin:
            sys.exit(f"pin_list: {args.lef} names no commit and run in its first line, "
                     f"so it cannot stand for release {args.release}")
        parts.append(f"release {args.release}")
    if origin:
        parts += [f"run {origin.group(2)}", f"commit {origin.group(1)}"]

    # Write the list under its title
    command = " ".join(["checks/pin_list.py"] + (["--release", args.release] if args.release else [])
                       + [os.path.basename(args.lef), in_repository(args.out)])
    source = "the abstract " + os.path.basename(args.lef) + (f" ({', '.join(parts)})" if parts else "")
    lines = [f"# Generated by {command} from {source}. Do not edit."] + pin_lines(abstract)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    width, height = (micrometres(value, abstract["dbu"]) for value in abstract["size"])
    print(f"pin_list: {args.lef}: macro {abstract['name']}, {width} by {height} um, "
          f"{len(abstract['pins'])} pins, {len(lines) - 2} shapes")
    print(f"pin_list: wrote {args.out}")


if __name__ == "__main__":
    main()
