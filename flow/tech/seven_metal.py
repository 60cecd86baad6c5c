#!/usr/bin/env python3
"""Seven-metal technology LEF."""

import argparse
import re
import sys

# V9 and Pad go with M9: with M9 gone they connect to nothing, and a cut
# layer without a via stops the router's rule check (DRT-0233)
DROPPED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}


def blocks(lines):
    """Yield (kind, name, first, last) for every LAYER, VIA and VIARULE block."""
    start = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")
    index = 0
    while index < len(lines):
        match = start.match(lines[index])
        if not match:
            index += 1
            continue
        kind, name = match.groups()
        end = re.compile(r"^END\s+" + re.escape(name) + r"\s*$")
        last = index + 1
        while last < len(lines) and not end.match(lines[last]):
            last += 1
        if last == len(lines):
            sys.exit(f"error: {kind} {name} has no END")
        yield kind, name, index, last
        index = last + 1


def layers_used(lines):
    return {match.group(1) for line in lines
            for match in [re.match(r"^\s*LAYER\s+(\S+)\s*;", line)] if match}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().splitlines(keepends=True)

    # Mark the dropped layers and every via that touches them
    dropped = set()
    removed = []
    for kind, name, first, last in blocks(lines):
        body = lines[first:last + 1]
        if kind == "LAYER" and name in DROPPED_LAYERS:
            hit = True
        elif kind in ("VIA", "VIARULE"):
            hit = bool(layers_used(body) & DROPPED_LAYERS)
        else:
            hit = False
        if hit:
            dropped.update(range(first, last + 1))
            removed.append(f"{kind} {name}")

    missing = DROPPED_LAYERS - {item.split()[1] for item in removed if item.startswith("LAYER")}
    if missing:
        sys.exit(f"error: layers not found in {args.source}: {sorted(missing)}")

    kept = [line for number, line in enumerate(lines) if number not in dropped]

    # Check that no reference to a dropped layer is left
    text = "".join(kept)
    for layer in sorted(DROPPED_LAYERS):
        if re.search(r"\bLAYER\s+" + layer + r"\b", text):
            sys.exit(f"error: {layer} is still referenced")

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"seven_metal: removed {', '.join(removed)}")
    print(f"seven_metal: wrote {args.target} ({len(kept)} of {len(lines)} lines)")


if __name__ == "__main__":
    main()
