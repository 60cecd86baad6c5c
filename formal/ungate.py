#!/usr/bin/env python3
# Clock gates to enables, and register correspondence of a miter

import argparse
import re
import sys

GATE_TYPE = "\\clock_gate"
CLOCK = "\\clk"
ENABLE = "\\enable"
TEST_ENABLE = "\\test_enable"


def read_cells(lines):
    cells = []
    current = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("cell ") and line.startswith("  cell "):
            _, kind, name = stripped.split(None, 2)
            current = {"kind": kind, "name": name, "start": index, "ports": {}, "params": {}}
        elif current is not None and line.startswith("  end"):
            current["end"] = index
            cells.append(current)
            current = None
        elif current is not None and stripped.startswith("connect "):
            _, port, signal = stripped.split(None, 2)
            current["ports"][port] = (signal, index)
        elif current is not None and stripped.startswith("parameter "):
            _, parameter, value = stripped.split(None, 2)
            current["params"][parameter] = value
    return cells


def share_key(cell, mutant, original):
    inputs = tuple(cell["ports"][port][0].replace(mutant, original) for port in ("\\A", "\\B"))
    return (cell["kind"], tuple(sorted(cell["params"].items())), inputs)


def main():
    parser = argparse.ArgumentParser(description="Replace clock gates by enables in an RTLIL miter")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--pair", nargs=2, metavar=("ORIGINAL", "MUTANT"),
                        help="instance prefixes whose registers correspond")
    parser.add_argument("--vary", action="append", default=[],
                        help="regular expression of register names that may differ")
    parser.add_argument("--share", action="append", default=[],
                        help="cell type whose mutant copy takes its twin's output when their inputs are equal")
    args = parser.parse_args()

    lines = open(args.input).read().split("\n")
    cells = read_cells(lines)

    # Map each gated clock to its clock and enables
    gates = {}
    for cell in cells:
        if cell["kind"] == GATE_TYPE:
            ports = {port: signal for port, (signal, _) in cell["ports"].items()}
            gates[ports["\\gated_clk"]] = (cell, ports)
    print(f"ungate: {len(gates)} clock gates")

    edits = {}
    removed = set()
    added = []
    registers = {}
    enables = {}
    ungated = 0
    for number, (gated, (cell, ports)) in enumerate(sorted(gates.items())):
        enable = f"\\ungate.enable_{number}"
        added.append(f"  wire width 1 {enable}")
        added += [
            f"  cell $or \\ungate.or_{number}",
            "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
            "    parameter \\B_SIGNED 0", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
            f"    connect \\A {ports[ENABLE]}",
            f"    connect \\B {ports[TEST_ENABLE]}",
            f"    connect \\Y {enable}",
            "  end",
        ]
        gates[gated] = (cell, ports, enable)
        removed.update(range(cell["start"], cell["end"] + 1))

    # Move gated registers to the clock with an enable
    for cell in cells:
        if not cell["kind"].startswith("$") or "\\CLK" not in cell["ports"]:
            continue
        clock, clock_line = cell["ports"]["\\CLK"]
        if cell["kind"] == "$dff":
            registers[cell["ports"]["\\Q"][0]] = cell
        if clock not in gates:
            continue
        if cell["kind"] != "$dff":
            sys.exit(f"ungate: {cell['kind']} {cell['name']} on gated clock {clock} is not handled")
        _, ports, enable = gates[clock]
        enables[cell["name"]] = enable
        edits[cell["start"]] = f"  cell $dffe {cell['name']}"
        edits[clock_line] = (f"    connect \\CLK {ports[CLOCK]}\n"
                             f"    connect \\EN {enable}\n"
                             "    parameter \\EN_POLARITY 1")
        ungated += 1
    print(f"ungate: {ungated} registers moved from gated clocks to enables")

    # Every register must now be on the one clock
    clocks = set()
    for cell in cells:
        if "\\CLK" in cell["ports"] and cell["kind"] != GATE_TYPE:
            clock = cell["ports"]["\\CLK"][0]
            clocks.add(gates[clock][1][CLOCK] if clock in gates else clock)
    if len(clocks) > 1:
        sys.exit(f"ungate: more than one clock left: {sorted(clocks)}")

    # Merge the registers of the two copies. A register that must stay equal
    # keeps only its original, which both copies read, and its two next
    # values are asserted equal, so that induction over the merged state
    # proves the correspondence. Registers that may differ keep both copies,
    # equal at the start.
    connects = []
    if args.pair:
        original, mutant = (f"\\{prefix}." for prefix in args.pair)
        vary = [re.compile(pattern) for pattern in args.vary]
        used = set()
        merged = 0
        kept = 0
        unpaired = []
        shared_total = 0
        added += ["  wire width 1 \\correspond.initstate",
                  "  cell $initstate \\correspond.initstate_cell",
                  "    connect \\Y \\correspond.initstate", "  end"]

        def next_value(cell, q, number, side):
            data = cell["ports"]["\\D"][0]
            if cell["name"] not in enables:
                return data
            width = cell["params"]["\\WIDTH"]
            value = f"\\correspond.next_{side}_{number}"
            added.extend([
                f"  wire width {width} {value}",
                f"  cell $mux \\correspond.hold_{side}_{number}",
                f"    parameter \\WIDTH {width}",
                f"    connect \\A {q}", f"    connect \\B {data}",
                f"    connect \\S {enables[cell['name']]}", f"    connect \\Y {value}",
                "  end",
            ])
            return value

        def equal(left, right, width, label):
            same = f"\\correspond.{label}"
            added.extend([
                f"  wire width 1 {same}",
                f"  cell $eq \\correspond.eq_{label}",
                "    parameter \\A_SIGNED 0", f"    parameter \\A_WIDTH {width}",
                "    parameter \\B_SIGNED 0", f"    parameter \\B_WIDTH {width}",
                "    parameter \\Y_WIDTH 1",
                f"    connect \\A {left}", f"    connect \\B {right}", f"    connect \\Y {same}",
                "  end",
            ])
            return same

        for number, (q, cell) in enumerate(sorted(registers.items())):
            if original not in q:
                continue
            twin_q = q.replace(original, mutant)
            twin = registers.get(twin_q)
            name = q.split(original, 1)[1].split()[0]
            if twin is None or twin["params"].get("\\WIDTH") != cell["params"].get("\\WIDTH"):
                unpaired.append(q)
                continue
            width = cell["params"]["\\WIDTH"]
            if any(pattern.search(name) for pattern in vary):
                used.update(pattern.pattern for pattern in vary if pattern.search(name))
                same = equal(q, twin_q, width, f"start_{number}")
                added += [f"  cell $assume \\correspond.start.{name}",
                          f"    connect \\A {same}", "    connect \\EN \\correspond.initstate", "  end"]
                kept += 1
                continue
            same = equal(next_value(cell, q, number, "original"), next_value(twin, q, number, "mutant"),
                         width, f"same_{number}")
            added += [f"  cell $assert \\correspond.{name}",
                      f"    connect \\A {same}", "    connect \\EN 1'1", "  end"]
            removed.update(range(twin["start"], twin["end"] + 1))
            connects.append(f"  connect {twin_q} {q}")
            merged += 1
        for q, cell in sorted(registers.items()):
            if mutant in q and q.replace(mutant, original) not in registers:
                unpaired.append(q)
        print(f"ungate: {merged} register pairs merged, {kept} pairs kept apart and equal at the start")
        for q in unpaired:
            print(f"ungate: register without a twin: {q}")
        unused = [pattern for pattern in args.vary if pattern not in used]
        if unused:
            sys.exit(f"ungate: --vary matches no register: {unused}")

        # Share the output of a cell with its twin while both read equal
        # inputs. This leaves the value unchanged, since both cells compute
        # the same function, but it spares the solver from proving two copies
        # of a multiplier equal bit by bit.
        for kind in args.share:
            twins = {}
            for cell in cells:
                if cell["kind"] == kind and original in " ".join(signal for signal, _ in cell["ports"].values()):
                    twins[share_key(cell, mutant, original)] = cell
            shared = 0
            for cell in cells:
                if cell["kind"] != kind or mutant not in cell["ports"]["\\A"][0] + cell["ports"]["\\B"][0]:
                    continue
                twin = twins.get(share_key(cell, mutant, original))
                if twin is None:
                    print(f"ungate: {kind} {cell['name']} has no twin with the same inputs, left as it is")
                    continue
                number = shared_total
                shared_total += 1
                width = cell["params"]["\\Y_WIDTH"]
                output, output_line = cell["ports"]["\\Y"]
                twin_output = twin["ports"]["\\Y"][0]
                own = f"\\share.own_{number}"
                edits[output_line] = f"    connect \\Y {own}"
                added.append(f"  wire width {width} {own}")
                same_a = equal(cell["ports"]["\\A"][0], twin["ports"]["\\A"][0], cell["params"]["\\A_WIDTH"], f"share_a_{number}")
                same_b = equal(cell["ports"]["\\B"][0], twin["ports"]["\\B"][0], cell["params"]["\\B_WIDTH"], f"share_b_{number}")
                same = f"\\share.same_{number}"
                added.extend([
                    f"  wire width 1 {same}",
                    f"  cell $and \\share.and_{number}",
                    "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
                    "    parameter \\B_SIGNED 0", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                    f"    connect \\A {same_a}", f"    connect \\B {same_b}", f"    connect \\Y {same}",
                    "  end",
                    f"  cell $mux \\share.select_{number}",
                    f"    parameter \\WIDTH {width}",
                    f"    connect \\A {own}", f"    connect \\B {twin_output}",
                    f"    connect \\S {same}", f"    connect \\Y {output}",
                    "  end",
                ])
                shared += 1
            print(f"ungate: {shared} {kind} cells of {args.pair[1]} share their twin's output on equal inputs")

    # Write the miter with the new cells at the end of the top module
    first = min(cell["start"] for cell in cells if cell["kind"] == GATE_TYPE)
    top_end = next(index for index in range(first, len(lines)) if lines[index] == "end")
    top_start = max(index for index in range(first) if lines[index].startswith("module "))
    first_wire = next(index for index in range(top_start, first) if lines[index].startswith("  wire "))
    wires = [line for line in added if line.startswith("  wire ")]
    others = [line for line in added if not line.startswith("  wire ")]
    output = []
    for index, line in enumerate(lines):
        if index in removed:
            continue
        if index == first_wire:
            output += wires
        if index == top_end:
            output += others + connects
        output.append(edits.get(index, line))
    open(args.output, "w").write("\n".join(output))
    print(f"ungate: written {args.output}")


if __name__ == "__main__":
    main()
