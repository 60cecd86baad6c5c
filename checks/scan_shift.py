#!/usr/bin/env python3
# Scan shift simulation of a stitched netlist

import argparse
import glob
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
PATTERN_BITS = 64
HALF_PERIOD_NS = 5.0
APB_OFFSET_NS = 2.5
CLOCK_TO_Q_NS = 0.01
CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+clock\s+(\w+)\s+length\s+(\d+)$")
PORT_LINE = re.compile(r"^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)$")
HARMLESS = ("sorry: ifnone with an edge-sensitive path",)


def fail(figure, reason):
    print(f"FAIL scan_shift: {figure}, {reason}", flush=True)
    sys.exit(1)


def read_chains(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail("no chains", f"cannot read {path}: {error}")
    # Two forms are read: 'chain <n> clock <clk> length <len>', and the
    # placement stage's 'chain <n> scan_in[n] scan_out[n] <len>' followed by
    # one indented line per flop, whose clock follows the interface (chain 7
    # on apb_clk, the others on core_clk).
    chains = {}
    members = {}
    current = None
    for number, line in enumerate(lines, 1):
        if line[:1].isspace() and line.strip() and current is not None:
            members[current] += 1
            continue
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = CHAIN_LINE.match(line)
        ports = PORT_LINE.match(line)
        if match:
            chain, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
        elif ports and ports.group(1) == ports.group(2) == ports.group(3):
            chain, length = int(ports.group(1)), int(ports.group(4))
            clock = "apb_clk" if chain == CHAINS - 1 else "core_clk"
        else:
            fail("no chains", f"{path} line {number} is not 'chain <n> clock <clk> length <len>': {line[:60]}")
        if chain in chains:
            fail("no chains", f"{path} gives chain {chain} twice")
        if length < 1:
            fail("no chains", f"{path} gives chain {chain} length {length}")
        chains[chain] = (clock, length)
        members[chain] = 0
        current = chain if ports else None
    if sorted(chains) != list(range(CHAINS)):
        fail("no chains", f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, count in members.items():
        if count and count != chains[chain][1]:
            fail("no chains", f"{path} lists {count} flops in chain {chain} of length {chains[chain][1]}")
    return chains


def read_ports(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail("no netlist", f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.DOTALL)
    if not module:
        fail("no netlist", f"{path} has no module {top}")
    ports = {}
    for direction, width, names in re.findall(
            r"\b(input|output)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([\w\s,\\]+?);", module.group(1)):
        for name in names.split(","):
            ports[name.strip()] = (direction, width.replace(" ", ""))
    scan_flops = len(re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s", module.group(1), re.MULTILINE))
    return ports, scan_flops, module.group(1)


def output_pins(text):
    pins = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.DOTALL):
        pins[name] = set()
        for names in re.findall(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*"
                               r"(?=[;)]|,\s*(?:input|output|inout)\b)", body):
            pins[name].update(part.strip() for part in names.split(",") if part.strip())
    return pins


def net_names(expression):
    names = []
    for part in expression.strip().strip("{}").split(","):
        part = part.strip()
        if part.startswith("\\") and re.fullmatch(r"[A-Za-z_][\w$]*", part[1:]):
            part = part[1:]
        if part and not re.match(r"^\d", part):
            names.append(part)
    return names


def multiple_drivers(body, ports, pins):
    # List the drivers of every net: input ports, cell outputs and assigns
    drivers = {}
    for name, (direction, width) in ports.items():
        if direction != "input":
            continue
        bits = re.match(r"\[(\d+):(\d+)\]", width)
        if bits:
            low, high = sorted((int(bits.group(1)), int(bits.group(2))))
            for bit in range(low, high + 1):
                drivers.setdefault(f"{name}[{bit}]", []).append("input port")
        else:
            drivers.setdefault(name, []).append("input port")
    for cell, instance, connections in re.findall(
            r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", body, re.MULTILINE | re.DOTALL):
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            if pin in pins.get(cell, ()):
                for net in net_names(expression):
                    drivers.setdefault(net, []).append(f"{cell} {instance}")
    for target, source in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.MULTILINE):
        for net in net_names(target):
            drivers.setdefault(net, []).append(f"assign from {source}")
    return {net: sources for net, sources in drivers.items() if len(sources) > 1}


def cell_models(out):
    # The kit ships RVT models only. The L and SL cells have the same
    # function, so their models are the RVT ones under the other names.
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("no models", "FLOW_HOME is not set")
    directory = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(directory, "empty.v"))
    if len(sources) < 6 or not all(os.path.isfile(path) for path in sources):
        fail("no models", f"ASAP7 cell models missing in {directory}")
    text = ""
    for path in sources:
        with open(path) as handle:
            text += handle.read() + "\n"

    # Delay the flop and latch outputs. The clock tree has no delay in this
    # simulation, so a flop behind fewer clock buffers would otherwise change
    # its output before a later-clocked flop has sampled it.
    text, delayed = re.subn(r"^(\s*buf)\s*(\((?:Q|QN), int_fwire_IQN?\);)",
                            rf"\1 #({CLOCK_TO_Q_NS}) \2", text, flags=re.MULTILINE)
    storage = len(re.findall(r"^module\s+(?:S?DFF|SDF|DHL|DLL)\w*\s*\(", text, re.MULTILINE))
    if not delayed or delayed != storage:
        fail("no models", f"delayed {delayed} outputs of {storage} flop and latch models in {directory}")

    models = os.path.join(out, "asap7_cells.v")
    with open(models, "w") as handle:
        handle.write(text)
        for suffix in ("L", "SL"):
            handle.write(re.sub(r"\b(\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_" + suffix, text))
    pins = output_pins(text)
    for suffix in ("L", "SL"):
        pins.update({re.sub(r"_ASAP7_75t_R$", "_ASAP7_75t_" + suffix, name): outputs
                     for name, outputs in pins.items() if name.endswith("_ASAP7_75t_R")})
    return models, delayed, pins


def testbench(top, ports, chains, patterns):
    clocks = sorted({clock for clock, _ in chains.values()}, key=lambda name: (name != "core_clk", name))
    lines = ["// Scan shift testbench", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines += [f"  logic {clock};" for clock in clocks]
    lines += [f"  logic [{CHAINS - 1}:0] scan_in = '0;", f"  wire [{CHAINS - 1}:0] scan_out;", ""]

    # Clocks at 100 MHz, each a quarter period after the previous one
    for index, clock in enumerate(clocks):
        offset = APB_OFFSET_NS * index
        lines += [f"  initial begin", f"    {clock} = 1'b1;"]
        if offset:
            lines.append(f"    #({offset});")
        lines += [f"    forever #({HALF_PERIOD_NS}) {clock} = ~{clock};", "  end", ""]

    # Shift mode: resets released, scan_en high, other inputs low
    connections = []
    for name, (direction, width) in ports.items():
        if name in clocks or name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name == "scan_en" or name.endswith("_rst_n"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}('0)")
    lines += [f"  {top} u_dut (", "    " + ",\n    ".join(connections), "  );", ""]

    # One process per chain: drive the pattern and record scan_out after each edge
    for chain, (clock, length) in sorted(chains.items()):
        total = length + PATTERN_BITS
        pattern = patterns[chain]
        lines += [
            f"  // Chain {chain} on {clock}, {length} flops",
            f"  localparam logic [{PATTERN_BITS - 1}:0] PATTERN_{chain} = {PATTERN_BITS}'b{pattern[::-1]};",
            f"  logic [{total}:1] observed_{chain};",
            f"  logic done_{chain} = 1'b0;",
            "  initial begin",
            f"    for (int edges = 0; edges <= {total}; edges++) begin",
            f"      @(negedge {clock});",
            "      if (edges > 0) begin",
            f"        observed_{chain}[edges] = scan_out[{chain}];",
            "      end",
            f"      scan_in[{chain}] = edges < {PATTERN_BITS} ? PATTERN_{chain}[edges] : 1'b0;",
            "    end",
            f"    done_{chain} = 1'b1;",
            "  end",
            "",
        ]

    # Print what each scan_out gave
    done = " && ".join(f"done_{chain}" for chain in sorted(chains))
    lines += ["  initial begin", f"    wait ({done});"]
    for chain in sorted(chains):
        lines.append(f'    $display("observed {chain} %b", observed_{chain});')
    lines += ["    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def judge(chain, clock, length, pattern, observed):
    # observed[e] is scan_out after e edges, so bit k of the pattern leaves after length + k edges
    window = observed[length:length + PATTERN_BITS]
    inverse = "".join("1" if bit == "0" else "0" for bit in pattern)
    if window == pattern:
        return True, f"chain {chain} on {clock}: {PATTERN_BITS} bits seen after {length} edges"
    if window == inverse:
        return True, f"chain {chain} on {clock}: {PATTERN_BITS} bits seen inverted after {length} edges"

    # Find where the pattern did leave, to give the real length
    for edges in range(1, len(observed) - PATTERN_BITS + 1):
        part = observed[edges:edges + PATTERN_BITS]
        if part in (pattern, inverse):
            return False, f"chain {chain} on {clock}: pattern seen after {edges} edges, expected {length}"
    unknown = sum(bit not in "01" for bit in window)
    return False, (f"chain {chain} on {clock}: pattern not seen, {unknown} of {PATTERN_BITS} bits "
                   f"unknown where it was due (first bits {window[:16]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain report, lines 'chain <n> clock <clk> length <len>'")
    parser.add_argument("--top", default="abeam_due")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Read the chains and the netlist's ports
    chains = read_chains(args.chains)
    total = sum(length for _, length in chains.values())
    print(f"scan_shift: {len(chains)} chains, {total} flops, from {args.chains}", flush=True)
    for chain, (clock, length) in sorted(chains.items()):
        print(f"scan_shift: chain {chain} clock {clock} length {length}", flush=True)
    ports, scan_flops, body = read_ports(args.netlist, args.top)
    print(f"scan_shift: {args.netlist}, top {args.top}, {len(ports)} ports, {scan_flops} scan flops", flush=True)
    needed = {"scan_en": "input", "scan_in": "input", "scan_out": "output"}
    needed.update({clock: "input" for clock, _ in chains.values()})
    for name, direction in needed.items():
        if ports.get(name, ("", ""))[0] != direction:
            fail("no netlist", f"{args.top} has no {direction} {name}")
    for name in ("scan_in", "scan_out"):
        if ports[name][1] != f"[{CHAINS - 1}:0]":
            fail("no netlist", f"{name} is {ports[name][1] or 'one bit'} wide, expected [{CHAINS - 1}:0]")
    if scan_flops != total:
        fail(f"{scan_flops} scan flops", f"the chains hold {total}")

    # Refuse nets with more than one driver, which would only show as unknowns
    models, delayed, pins = cell_models(out)
    memories = sorted(glob.glob(os.path.join(ROOT, "tb", "sram", "*.v")))
    for path in memories:
        with open(path) as handle:
            pins.update(output_pins(handle.read()))
    contended = multiple_drivers(body, ports, pins)
    for net, sources in sorted(contended.items())[:20]:
        print(f"scan_shift: net {net} is driven by {', '.join(sources)}", flush=True)
    if contended:
        nets = sorted(contended)
        fail(f"{len(nets)} net{'s' if len(nets) > 1 else ''} with more than one driver",
             f"{', '.join(nets[:8])}{' and more' if len(nets) > 8 else ''} would contend in the simulation")
    print(f"scan_shift: every net has one driver, cell models {models} "
          f"with {delayed} flop and latch outputs delayed by {CLOCK_TO_Q_NS} ns", flush=True)

    # Write the testbench
    generator = random.Random(7)
    patterns = {}
    for chain in chains:
        bits = "".join(generator.choice("01") for _ in range(PATTERN_BITS - 4))
        patterns[chain] = "0110" + bits
    bench = os.path.join(out, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(args.top, ports, chains, patterns))
    print(f"scan_shift: wrote {bench}", flush=True)

    # Compile
    image = os.path.join(out, "scan_shift.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench, args.netlist, models] + memories
    print("scan_shift: iverilog -g2012 -s scan_shift_tb ...", flush=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail("no simulation", f"iverilog did not run: {error}")
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if line.strip() and not any(text in line for text in HARMLESS)]
    for line in messages[:40]:
        print(line, flush=True)
    if result.returncode != 0 or not os.path.isfile(image):
        fail("no simulation", f"iverilog failed on {args.netlist}")

    # Simulate
    print(f"scan_shift: vvp, scan_en 1, clocks at 100 MHz, {PATTERN_BITS}-bit pattern per chain", flush=True)
    try:
        result = subprocess.run(["timeout", str(args.timeout), "vvp", "-n", image],
                                capture_output=True, text=True, cwd=out)
    except OSError as error:
        fail("no simulation", f"vvp did not start: {error}")
    if result.returncode == 124:
        fail("no verdict", f"the simulation ran past {args.timeout} s")
    observed = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^observed (\d+) ([01xzXZ]+)$", line)
        if match:
            # The vector prints with the last edge first
            observed[int(match.group(1))] = "?" + match.group(2).lower()[::-1]
        elif line.strip():
            print(line, flush=True)
    if result.returncode != 0 or sorted(observed) != sorted(chains):
        print(result.stderr[-2000:], end="", flush=True)
        fail("no verdict", f"vvp exited with status {result.returncode} and gave {len(observed)} of {len(chains)} chains")

    # Judge each chain
    failures = []
    for chain, (clock, length) in sorted(chains.items()):
        passed, message = judge(chain, clock, length, patterns[chain], observed[chain])
        print(f"scan_shift: {message}", flush=True)
        if not passed:
            failures.append(chain)
    if failures:
        fail(f"{len(chains) - len(failures)} of {len(chains)} chains",
             f"chain {', '.join(str(chain) for chain in failures)} did not shift the pattern")
    print(f"PASS scan_shift: {len(chains)} of {len(chains)} chains shift, {total} flops", flush=True)


if __name__ == "__main__":
    main()
