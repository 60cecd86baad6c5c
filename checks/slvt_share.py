#!/usr/bin/env python3
# SLVT share of a netlist

import argparse
import re
import sys
from collections import Counter

LIMIT_PERCENT = 28.0
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "specparam", "integer", "real", "genvar",
}
INSTANCE = re.compile(
    r"^([A-Za-z_]\w*)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|[A-Za-z_]\w*)\s*\(", re.DOTALL)


def fail(figure, reason):
    print(f"FAIL slvt_share: {figure}, {reason}")
    sys.exit(1)


def read_modules(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail("no netlist", f"cannot read {path}: {error}")

    # Drop comments and attributes
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)

    # Collect the masters that each module instantiates
    modules = {}
    header = re.compile(r"\bmodule\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?(?:\(.*?\))?\s*;(.*?)\bendmodule", re.DOTALL)
    for match in header.finditer(text):
        name, body = match.group(1), match.group(2)
        masters = Counter()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in DECLARATIONS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                fail("unparsed netlist", f"module {name} has a statement that is not understood: {statement[:80]}")
            masters[instance.group(1)] += 1
        modules[name] = masters
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    args = parser.parse_args()

    # Read the netlist
    modules = read_modules(args.netlist)
    if not modules:
        fail("no netlist", f"{args.netlist} holds no module")
    instantiated = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in instantiated]
    top = args.top
    if top is None:
        if len(tops) != 1:
            fail("no top", f"{len(tops)} candidate top modules, give --top")
        top = tops[0]
    if top not in modules:
        fail("no top", f"module {top} is not in {args.netlist}")
    print(f"slvt_share: read {args.netlist}, {len(modules)} modules, top {top}")

    # Count leaf cells through the hierarchy
    counts = Counter()
    unknown = Counter()

    def walk(name, multiplier, path):
        if name in path:
            fail("unparsed netlist", f"module {name} instantiates itself")
        for master, number in modules[name].items():
            if master in modules:
                walk(master, multiplier * number, path | {name})
            elif CELL.match(master):
                counts[master] += multiplier * number
            elif MACRO.match(master):
                counts["macro"] += multiplier * number
            else:
                unknown[master] += multiplier * number

    walk(top, 1, frozenset())
    if unknown:
        listing = ", ".join(f"{master} {number}" for master, number in unknown.most_common(3))
        fail("unknown cells", f"masters that are neither ASAP7 cells nor macros: {listing}")

    # Share of SLVT among standard cells, physical-only cells left out
    by_vt = Counter()
    physical = 0
    for master, number in counts.items():
        if master == "macro":
            continue
        if PHYSICAL.match(master):
            physical += number
            continue
        by_vt[CELL.match(master).group(2)] += number
    total = sum(by_vt.values())
    print(f"slvt_share: {total} standard cells (L {by_vt['L']}, R {by_vt['R']}, SL {by_vt['SL']}), "
          f"{counts['macro']} macros and {physical} physical-only cells left out")
    if total == 0:
        fail("no standard cells", f"{args.netlist} has no ASAP7 standard-cell instance under {top}")
    share = 100.0 * by_vt["SL"] / total
    figure = f"{share:.2f}% SLVT ({by_vt['SL']} of {total})"
    if share > LIMIT_PERCENT:
        fail(figure, f"above the specification's {LIMIT_PERCENT:.0f}%")
    print(f"PASS slvt_share: {figure}, limit {LIMIT_PERCENT:.0f}%")


if __name__ == "__main__":
    main()
