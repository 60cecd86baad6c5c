#!/usr/bin/env python3
"""Power by group from sign-off's instance table."""

import argparse
import collections
import json
import os
import re
import sys

TOLERANCE_MW = 0.01
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT (_L)", "R": "RVT (_R)", "SL": "SLVT (_SL)"}


class Failure(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.types = {}
        self.pins = collections.defaultdict(list)
        self.holds = {}
        self.input_ports = {}
        self.output_port_nets = set()
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        name = None
        with open(path) as source:
            for number, line in enumerate(source, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "inst" and len(fields) == 4:
                    name = fields[1]
                    if name in self.masters:
                        raise Failure(f"instance {name} twice in the netlist")
                    self.masters[name] = fields[2]
                    self.types[name] = fields[3]
                elif fields[0] == "pin" and len(fields) == 4 and name is not None:
                    pin, direction, net = fields[1:]
                    self.pins[name].append((pin, direction, net))
                    if direction == "OUTPUT":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
                elif fields[0] == "hold" and len(fields) == 2 and name is not None:
                    self.holds[name] = fields[1].split("+") if fields[1] else []
                elif fields[0] == "port" and len(fields) == 4:
                    port, direction, net = fields[1:]
                    if direction == "INPUT":
                        self.input_ports[net] = port
                    else:
                        self.output_port_nets.add(net)
                else:
                    raise Failure(f"{path} line {number} not understood: {line.strip()}")

    def pin_net(self, name, wanted):
        for pin, direction, net in self.pins[name]:
            if pin == wanted:
                return net
        return None

    def outputs(self, name):
        return [net for pin, direction, net in self.pins[name] if direction == "OUTPUT"]


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def read_table(path):
    rows = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path} line {number} not understood: {line.strip()}")
            try:
                power = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path} line {number} not understood: {line.strip()}")
            if fields[0] in rows:
                raise Failure(f"{path} line {number}: {fields[0]} listed twice")
            if abs(sum(power[:3]) - power[3]) > 1e-6 * abs(power[3]) + 1e-12:
                raise Failure(f"{path} line {number}: {fields[0]} total {power[3]:.6g} mW is not its parts' "
                              f"{sum(power[:3]):.6g} mW")
            rows[fields[0]] = (fields[1], power)
    return rows


def clock_network(netlist, macros, registers, gates):
    # Trace back from every clock pin through buffers, inverters and gates
    sinks = [(name, "CLK") for name in registers + gates] + [(name, "clk") for name in macros]
    clock_nets = set()
    cells = set()
    pending = []
    for name, pin in sinks:
        net = netlist.pin_net(name, pin)
        if net is None:
            raise Failure(f"clock pin {name}/{pin} unconnected")
        pending.append(net)
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        if net in netlist.input_ports:
            continue
        if net not in netlist.drivers:
            raise Failure(f"clock net {net} has no driver")
        driver, pin = netlist.drivers[net]
        master = netlist.masters[driver]
        if master.startswith("ICG"):
            pending.append(netlist.pin_net(driver, "CLK"))
        elif BUFFER.match(master):
            pending.append(netlist.pin_net(driver, "A"))
        else:
            raise Failure(f"clock net {net} is driven by {driver} ({master})")
        cells.add(driver)

    # Add the buffers and inverters that hang on clock nets and drive no clock pin
    for net in list(clock_nets):
        for load, pin in netlist.loads[net]:
            if load not in cells and BUFFER.match(netlist.masters[load]):
                cells.add(load)
    return cells


def clock_levels(netlist, cells, transparent):
    # Count tree buffers down from the clock ports and the gates' outputs.
    # Delay buffers and tap chains add no level.
    roots = [net for net in netlist.input_ports] + \
            [netlist.pin_net(name, "GCLK") for name in cells if netlist.masters[name].startswith("ICG")]
    levels = {}
    pending = [(net, 0) for net in roots if net]
    while pending:
        net, level = pending.pop()
        for load, pin in netlist.loads[net]:
            if load not in cells or netlist.masters[load].startswith("ICG"):
                continue
            own = level if load in transparent else level + 1
            if load in levels and levels[load] <= own:
                continue
            levels[load] = own
            pending += [(output, own) for output in netlist.outputs(load)]
    return levels


def reaches_macro(netlist, net, macros):
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads[net]:
            if load in macros:
                return True
            if BUFFER.match(netlist.masters[load]):
                pending += netlist.outputs(load)
    return False


def weight_bus(netlist, staging, clock_cells):
    cells = set()
    pending = [net for name in staging for net in netlist.outputs(name)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads[net]:
            if load in clock_cells or not BUFFER.match(netlist.masters[load]):
                continue
            cells.add(load)
            pending += netlist.outputs(load)
    return cells


def forward_reach(netlist, combinational, endpoints):
    # Endpoint bits reached by each combinational cell, and whether it reaches a port
    reach = {}
    ports = {}
    state = {}
    for start in combinational:
        if start in reach:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if state.get(name) is None:
                state[name] = "open"
                for net in netlist.outputs(name):
                    for load, pin in netlist.loads[net]:
                        if load in combinational and state.get(load) is None:
                            stack.append(load)
                        elif load in combinational and state.get(load) == "open" and load != name:
                            raise Failure(f"combinational loop through {name} and {load}")
                continue
            stack.pop()
            if state[name] == "done":
                continue
            bits = 0
            port = False
            for net in netlist.outputs(name):
                if net in netlist.output_port_nets:
                    port = True
                for load, pin in netlist.loads[net]:
                    if load in endpoints:
                        bits |= 1 << endpoints[load]
                    elif load in combinational:
                        bits |= reach[load]
                        port = port or ports[load]
            reach[name] = bits
            ports[name] = port
            state[name] = "done"
    return reach, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    print(f"power_groups: reading {arguments.table}")
    rows = read_table(arguments.table)
    netlist = Netlist(arguments.netlist)
    print(f"power_groups: {len(rows)} table rows, {len(netlist.masters)} instances in the database")

    # Match the table to the database
    problems = []
    unknown = [name for name in rows if name not in netlist.masters]
    missing = [name for name in netlist.masters if name not in rows]
    for name in unknown[:10]:
        problems.append(f"{name} ({rows[name][0]}) is in the table but not in the database")
    for name in missing[:10]:
        problems.append(f"{name} is in the database but not in the table")
    for name, (cell, power) in rows.items():
        if name in netlist.masters and netlist.masters[name] != cell:
            problems.append(f"{name} is {cell} in the table but {netlist.masters[name]} in the database")

    # Sort the instances by kind
    names = list(netlist.masters)
    masters = netlist.masters
    macros = [name for name in names if netlist.types[name] == "BLOCK"]
    macro_set = set(macros)
    filler = [name for name in names if netlist.types[name] in ("CORE_SPACER", "CORE_WELLTAP")
              or netlist.types[name].startswith("ENDCAP")]
    sequential = [name for name in names if name not in macro_set
                  and any(pin == "CLK" and direction == "INPUT" for pin, direction, net in netlist.pins[name])]
    gates = [name for name in sequential if masters[name].startswith("ICG")]
    registers = [name for name in sequential if not masters[name].startswith("ICG")]
    print(f"power_groups: {len(macros)} SRAMs, {len(registers)} registers, {len(gates)} clock gates")

    clock_cells = clock_network(netlist, macros, registers, gates)
    register_clock_nets = {netlist.pin_net(name, "CLK") for name in registers}
    tap_pattern = re.compile(r"^(.*)_clock_tap_\d+$")
    taps = {name for name in clock_cells if tap_pattern.match(name) and tap_pattern.match(name).group(1) in macro_set}
    delays = {name for name in clock_cells if name.startswith("delaybuf")}
    levels = clock_levels(netlist, clock_cells, taps | delays)

    groups = collections.OrderedDict()

    def book(group, name):
        groups.setdefault(group, []).append(name)

    booked = set()
    for name in macros:
        book(("SRAMs", "SRAMs (Liberty power)"), name)
    for name in filler:
        book(("Taps and fill", "taps and fill"), name)
    booked.update(macros, filler)

    # Clock tree
    for name in sorted(clock_cells, key=lambda name: (levels.get(name, 0), masters[name], name)):
        master = masters[name]
        cell = master.split("_ASAP7")[0]
        if master.startswith("ICG"):
            gclk = netlist.pin_net(name, "GCLK")
            kind = "SRAM" if gclk and reaches_macro(netlist, gclk, macro_set) else "register"
            book(("Clock gates", f"clock gates, {kind} groups"), name)
        elif name.startswith("clkload"):
            book(("Clock tree", "dummy-load inverters (clkload*)"), name)
        elif name.startswith("delaybuf"):
            book(("Clock tree", "delay buffers (delaybuf*)"), name)
        elif name in taps:
            book(("Clock tree", "SRAM tap chains"), name)
        elif any(net in register_clock_nets for net in netlist.outputs(name)):
            book(("Clock tree", f"leaf buffers {cell}"), name)
        elif name in levels:
            book(("Clock tree", f"level {levels[name]} {cell}"), name)
        else:
            problems.append(f"clock cell {name} has no level")
    booked.update(clock_cells)

    # Hold buffers
    for name in names:
        if name.startswith("hold") and name not in booked:
            if name not in netlist.holds:
                problems.append(f"hold buffer {name} has no endpoint class")
                continue
            kind = "scan inputs only" if netlist.holds[name] == ["scan"] else "functional paths"
            book(("Hold buffers", kind), name)
            booked.add(name)

    # Weight bus
    staging = [name for name in registers if name.startswith("u_mac_array.weight_stage")]
    if not staging:
        problems.append("no weight staging register (u_mac_array.weight_stage*)")
    for name in staging:
        book(("Weight bus", "staging registers"), name)
    booked.update(staging)
    bus = weight_bus(netlist, staging, clock_cells)
    bus_holds = [name for name in bus if name.startswith("hold")]
    for name in sorted(bus - booked):
        book(("Weight bus", "buffers and inverters"), name)
        booked.add(name)

    # Registers
    for name in sorted(registers, key=unit_of):
        if name not in booked:
            book(("Registers", unit_of(name)), name)
            booked.add(name)

    # Logic by unit, through combinational cells to the registers, clock
    # gates and SRAMs whose inputs it reaches first
    endpoints = {name: index for index, name in enumerate(registers + gates + macros)}
    masks = collections.defaultdict(int)
    for name, index in endpoints.items():
        masks[unit_of(name)] |= 1 << index
    filler_set = set(filler)
    combinational = {name for name in names if name not in endpoints and name not in clock_cells
                     and name not in macro_set and name not in filler_set}
    reach, ports = forward_reach(netlist, combinational, endpoints)
    logic = collections.defaultdict(list)
    for name in names:
        if name in booked:
            continue
        if name not in combinational:
            continue
        counts = [((reach[name] & mask).bit_count(), unit) for unit, mask in masks.items()]
        counts = [(count, unit) for count, unit in counts if count]
        if counts:
            unit = sorted(counts, key=lambda entry: (-entry[0], entry[1]))[0][1]
        elif ports[name]:
            unit = "ports"
        else:
            unit = "no endpoint"
        logic[unit].append(name)
        booked.add(name)
    ends = ("u_mac_array", "ports", "no endpoint")
    for unit in ["u_mac_array"] + sorted(unit for unit in logic if unit not in ends) + ["ports", "no endpoint"]:
        if unit in logic:
            groups[("Logic", unit)] = logic[unit]

    # Every instance once
    counted = collections.Counter(name for members in groups.values() for name in members)
    for name, count in counted.items():
        if count > 1:
            problems.append(f"{name} is booked {count} times")
    for name in names:
        if name not in counted:
            problems.append(f"{name} ({masters[name]}) falls in no group")

    # Sum each group
    def stats(members):
        total = [0.0] * 4
        for name in members:
            if name in rows:
                for index, value in enumerate(rows[name][1]):
                    total[index] += value
        return [len(members)] + total

    table_total = [0.0] * 4
    for cell, power in rows.values():
        for index, value in enumerate(power):
            table_total[index] += value
    group_total = [0.0] * 4
    for members in groups.values():
        for index, value in enumerate(stats(members)[1:]):
            group_total[index] += value

    lines = []
    header = f"{'Group':<44} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}"

    def line(label, figures, indent=2):
        count, internal, switching, leakage, total = figures
        share = 100.0 * total / table_total[3] if table_total[3] else 0.0
        lines.append(f"{' ' * indent + label:<44} {count:>7} {internal:>9.3f} {switching:>9.3f} {leakage:>9.3f} "
                     f"{total:>9.3f} {share:>5.1f}%")

    def subtotal(label, keys, indent=2):
        members = [name for key in keys for name in groups[key]]
        line(label, stats(members), indent)

    def section(title):
        keys = [key for key in groups if key[0] == title]
        return keys

    lines.append(f"Power by group of {arguments.table} on {arguments.database}")
    lines.append("TT corner, sustained workload; power in mW, share of the table's total")
    lines.append("")
    lines.append(header)

    lines.append("SRAMs")
    for key in section("SRAMs"):
        line(key[1], stats(groups[key]))

    lines.append("Clock tree")
    tree = section("Clock tree")
    order = {"level": 0, "leaf": 1, "delay": 2, "dummy-load": 3, "SRAM": 4}
    tree.sort(key=lambda key: (order[key[1].split()[0]],
                               int(key[1].split()[1]) if key[1].startswith("level") else 0, key[1]))
    for key in tree:
        line(key[1], stats(groups[key]))
    subtotal("clock tree without gates", tree, 4)
    gate_keys = section("Clock gates")
    for key in sorted(gate_keys, key=lambda key: key[1] != "clock gates, SRAM groups"):
        line(key[1], stats(groups[key]))
    subtotal("clock tree with gates", tree + gate_keys, 4)

    lines.append("Registers")
    register_keys = section("Registers")
    for key in register_keys:
        line(key[1], stats(groups[key]))
    subtotal("registers", register_keys, 4)

    lines.append("Hold buffers")
    hold_keys = sorted(section("Hold buffers"), key=lambda key: key[1] != "scan inputs only")
    for key in hold_keys:
        line(key[1], stats(groups[key]))
    subtotal("hold buffers", hold_keys, 4)

    lines.append("Weight bus")
    weight_keys = section("Weight bus")
    for key in weight_keys:
        line(key[1], stats(groups[key]))
    subtotal("weight bus", weight_keys, 4)

    lines.append("Logic by unit")
    logic_keys = section("Logic")
    for key in logic_keys:
        if key[1] == "u_mac_array":
            line("u_mac_array (MAC array)", stats(groups[key]))
    other_keys = [key for key in logic_keys if key[1] not in ends]
    for key in other_keys:
        line(key[1], stats(groups[key]), 4)
    subtotal("other units", other_keys, 2)
    for key in logic_keys:
        if key[1] == "ports":
            line("output ports only", stats(groups[key]))
        elif key[1] == "no endpoint":
            line("no endpoint (unloaded output)", stats(groups[key]))
    subtotal("logic", logic_keys, 4)

    lines.append("Taps and fill")
    for key in section("Taps and fill"):
        line(key[1], stats(groups[key]))

    lines.append("")
    line("sum of groups", [sum(len(members) for members in groups.values())] + group_total, 0)
    line("table", [len(rows)] + table_total, 0)
    difference = group_total[3] - table_total[3]
    lines.append(f"check: sum of groups {group_total[3]:.3f} mW against the table's {table_total[3]:.3f} mW, "
                 f"difference {difference:+.4f} mW (at most {TOLERANCE_MW} mW)")
    if abs(difference) > TOLERANCE_MW:
        problems.append(f"sum of groups {group_total[3]:.3f} mW differs from the table's {table_total[3]:.3f} mW "
                        f"by {difference:+.4f} mW")

    # Leakage by threshold
    lines.append("")
    lines.append(f"{'Leakage by threshold':<44} {'cells':>7} {'leakage':>9} {'share':>6}")
    leakage = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, power) in rows.items():
        if name in macro_set:
            kind = "SRAMs"
        else:
            match = VT.search(cell)
            if not match:
                problems.append(f"{name} ({cell}) has no threshold suffix")
                continue
            kind = VT_NAMES[match.group(1)]
        leakage[kind][0] += 1
        leakage[kind][1] += power[2]
    leakage_sum = 0.0
    for kind in list(VT_NAMES.values()) + ["SRAMs"]:
        count, value = leakage[kind]
        leakage_sum += value
        share = 100.0 * value / table_total[2] if table_total[2] else 0.0
        lines.append(f"{'  ' + kind:<44} {count:>7} {value:>9.3f} {share:>5.1f}%")
    lines.append(f"{'total':<44} {sum(entry[0] for entry in leakage.values()):>7} {leakage_sum:>9.3f}")
    if abs(leakage_sum - table_total[2]) > TOLERANCE_MW:
        problems.append(f"leakage by threshold {leakage_sum:.3f} mW differs from the table's {table_total[2]:.3f} mW")

    # Compare with sign-off's own figures, which add a fixed figure to each SRAM
    signoff_report = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(arguments.table))), "report.json")
    lines.append("")
    sram_liberty = stats(groups[("SRAMs", "SRAMs (Liberty power)")])[4]
    if os.path.exists(signoff_report):
        with open(signoff_report) as source:
            figures = json.load(source).get("figures", {})
        lines.append(f"Sign-off's figures from {signoff_report}")
        if "power_mw" in figures and "macro_power_mw" in figures:
            lines.append(f"  power_mw {figures['power_mw']:.2f}, table {table_total[3]:.2f}, "
                         f"difference {figures['power_mw'] - table_total[3]:.2f} mW")
            lines.append(f"  macro_power_mw {figures['macro_power_mw']:.2f}, SRAMs' Liberty power {sram_liberty:.2f}, "
                         f"difference {figures['macro_power_mw'] - sram_liberty:.2f} mW")
        for figure, label, keys in (("clock_power_mw", "clock tree with gates", tree + gate_keys),
                                    ("sequential_power_mw", "registers and staging registers",
                                     register_keys + [("Weight bus", "staging registers")]),
                                    ("combinational_power_mw", "logic, hold buffers and weight bus buffers",
                                     logic_keys + hold_keys + [("Weight bus", "buffers and inverters")])):
            if figure in figures:
                ours = stats([name for key in keys if key in groups for name in groups[key]])[4]
                lines.append(f"  {figure} {figures[figure]:.2f}, {label} {ours:.2f} mW")
    else:
        lines.append(f"Sign-off's report.json is not beside the table, so its figures are not compared")
    lines.append("Sign-off adds the [power] macro_mw figure of each SRAM to power_mw and macro_power_mw "
                 "for the drop analysis.")
    lines.append("The table and this report hold only the SRAMs' Liberty power.")

    # State the booking rules
    unloaded = groups.get(("Logic", "no endpoint"), [])
    lines.append("")
    lines.append("Rules")
    lines.append("  Tree levels count clock buffers from a clock port or a gate's output; delay buffers and tap "
                 "chains add no level.")
    lines.append("  A hold buffer is on scan inputs only when its fanout, through further hold buffers, reaches "
                 "SI pins alone.")
    lines.append(f"  The weight bus passes through {len(bus_holds)} hold buffers ({stats(bus_holds)[4]:.3f} mW), "
                 "which are booked as hold buffers.")
    lines.append("  Logic is booked to the unit with most of the registers, clock gates and SRAMs whose inputs "
                 "(any pin, SE and reset included) its fanout reaches first, ties to the first unit by name.")
    if unloaded:
        lines.append(f"  No endpoint: {', '.join(unloaded[:10])}{' and more' if len(unloaded) > 10 else ''}")

    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as output:
        output.write(text)
    sys.stdout.write(text)
    print(f"power_groups: report written to {arguments.report}")

    if problems:
        for problem in problems[:20]:
            print(f"power_groups: {problem}")
        if len(problems) > 20:
            print(f"power_groups: {len(problems) - 20} more problems")
        raise Failure(problems[0])
    print("PASS power_groups: every instance in one group, groups equal the table")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL power_groups: {failure}")
        sys.exit(1)
