#!/usr/bin/env python3
# Die outline and starting utilization

import argparse
import os
import subprocess
import sys

ASPECT = 1.2
ASPECT_TOLERANCE = 0.01
UTILIZATION_PERCENT = 52.0
UTILIZATION_TOLERANCE = 1.0
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"}


def fail(figure, reason):
    print(f"FAIL outline: {figure}, {reason}", flush=True)
    sys.exit(1)


def run_openroad(path):
    if not os.path.isfile(path):
        fail("no database", f"{path} does not exist")
    command = ["timeout", "900", os.environ.get("OPENROAD", "openroad"), "-python", "-no_init", "-no_splash", "-exit",
               "-threads", "1", os.path.abspath(__file__), "--measure", path]
    print(f"outline: {' '.join(command)}", flush=True)
    last = ""
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail("no database", f"cannot start openroad: {error}")
    for line in process.stdout:
        print(line, end="", flush=True)
        if line.strip():
            last = line.strip()
    status = process.wait()

    # A crash of the reader leaves no verdict of its own
    if status == 0 and last.startswith("PASS outline:"):
        return
    if status != 0 and last.startswith("FAIL outline:"):
        sys.exit(1)
    fail("no verdict", f"openroad exited with status {status} after: {last[:80]}")


def measure(path):
    import odb

    # Open the floorplan
    database = odb.dbDatabase.create()
    try:
        database = odb.read_db(database, path)
    except Exception as error:
        fail("no database", f"cannot read {path}: {error}")
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        fail("no database", f"{path} holds no block")
    block = database.getChip().getBlock()
    scale = float(block.getDbUnitsPerMicron())
    print(f"outline: read {path}, block {block.getName()}", flush=True)

    # Measure die and core
    die = block.getDieArea()
    core = block.getCoreArea()
    die_width = die.dx() / scale
    die_height = die.dy() / scale
    core_area = (core.dx() / scale) * (core.dy() / scale)
    if die_width <= 0 or die_height <= 0 or core_area <= 0:
        fail("no floorplan", f"die {die_width:.3f} x {die_height:.3f} um, core {core_area:.1f} um2")
    print(f"outline: die {die_width:.3f} x {die_height:.3f} um, "
          f"core {core.dx() / scale:.3f} x {core.dy() / scale:.3f} um", flush=True)

    # Sum cell and macro areas, taps and fillers left out
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    physical = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        area = (master.getWidth() / scale) * (master.getHeight() / scale)
        if master.isBlock():
            macro_area += area
            macros += 1
        elif master.getType() in PHYSICAL_TYPES or master.getType().startswith("ENDCAP"):
            physical += 1
        else:
            cell_area += area
            cells += 1
    print(f"outline: {cells} cells {cell_area:.1f} um2, {macros} macros {macro_area:.1f} um2, "
          f"{physical} physical-only cells left out", flush=True)
    if cells == 0:
        fail("no cells", f"{path} has no standard cell")

    # Compare with the specification
    aspect = die_width / die_height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    figure = f"aspect {aspect:.4f}:1, utilization {utilization:.2f}%"
    print(f"outline: {figure}, specification {ASPECT}:1 within {100 * ASPECT_TOLERANCE:.0f}% "
          f"and {UTILIZATION_PERCENT:.0f}% within {UTILIZATION_TOLERANCE:.0f} point", flush=True)
    reasons = []
    if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
        reasons.append(f"aspect is {100 * (aspect / ASPECT - 1.0):+.2f}% off {ASPECT}:1")
    if abs(utilization - UTILIZATION_PERCENT) > UTILIZATION_TOLERANCE:
        reasons.append(f"utilization is {utilization - UTILIZATION_PERCENT:+.2f} points off {UTILIZATION_PERCENT:.0f}%")
    if reasons:
        fail(figure, " and ".join(reasons))
    print(f"PASS outline: {figure}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--measure", action="store_true", help="inside openroad -python")
    args = parser.parse_args()
    if not args.measure:
        run_openroad(args.odb)
        return
    try:
        measure(args.odb)
    except Exception as error:
        fail("crash", f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
