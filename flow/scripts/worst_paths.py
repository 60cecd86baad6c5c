#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, for the run records."""

import re
import sys


def worst_block(path):
    text = open(path).read()
    blocks = ["Startpoint:" + block for block in text.split("Startpoint:")[1:]]
    if not blocks:
        raise SystemExit(f"worst_paths: no path in {path}")
    slacks = []
    for block in blocks:
        match = re.search(r"(-?[0-9.]+)\s+slack", block)
        if not match:
            raise SystemExit(f"worst_paths: a path in {path} has no slack line")
        slacks.append(float(match.group(1)))
    return blocks[slacks.index(min(slacks))]


def main():
    timing = sys.argv[1]
    for corner, kind in [("SS", "setup"), ("SS", "hold"), ("FF", "setup"), ("FF", "hold")]:
        lines = [line for line in worst_block(f"{timing}/func/{corner}/{kind}.rpt").split("\n") if line.strip()]
        if len(lines) > 52:
            lines = lines[:30] + ["   ..."] + lines[-20:]
        print(f"--- worst {kind} path at {corner}, mode func, from timing/func/{corner}/{kind}.rpt (times in ns)")
        print("\n".join(lines))
        print()


if __name__ == "__main__":
    main()
