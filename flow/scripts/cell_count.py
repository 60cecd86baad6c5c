#!/usr/bin/env python3
"""Cell count of the synthesized netlist."""

import re
import sys


def macro_size(lef_dir, name):
    with open(f"{lef_dir}/{name}.lef") as handle:
        match = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", handle.read())
    return float(match.group(1)) * float(match.group(2))


def main():
    report, lef_dir, lanes = sys.argv[1:4]
    cells = area = macros = None
    macro_area = 0.0
    with open(report) as handle:
        for line in handle:
            match = re.match(r"^\s+(\d+)\s+(\S+)\s+cells\s*$", line)
            if match and cells is None:
                cells = int(match.group(1))
            match = re.match(r"^\s+(\d+)\s+(\S+)\s+(fakeram\S+)\s*$", line)
            if match:
                macros = (macros or 0) + int(match.group(1))
                macro_area += int(match.group(1)) * macro_size(lef_dir, match.group(3))
            match = re.match(r"^\s+Chip area for module '\\\\?abeam_due':\s+(\S+)", line)
            if match:
                area = float(match.group(1))
    if cells is None or area is None or macros is None:
        sys.exit(f"error: no cell count or area in {report}")
    print(f"lanes {lanes}")
    print(f"cells {cells}")
    print(f"macros {macros}")
    print(f"standard_cells {cells - macros}")
    print(f"cell_area_um2 {area - macro_area:.1f}")
    print(f"macro_area_um2 {macro_area:.1f}")


if __name__ == "__main__":
    main()
