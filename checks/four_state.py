#!/usr/bin/env python3
# Four-state simulation after reset

import argparse
import glob
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Icarus warns about these in the kit's cell model and in always_comb
# processes, and neither changes the simulation.
HARMLESS = ("sorry: ifnone with an edge-sensitive path", "sorry: constant selects in always_",
            "must compare against a constant value to be synthesized")


def fail(figure, reason):
    print(f"FAIL four_state: {figure}, {reason}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "four_state"))
    parser.add_argument("--cycles", type=int, default=1000, help="core_clk cycles after reset")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args()

    # Collect the sources
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        files = design["files"]
        top = design["top"]
    except (OSError, ValueError, KeyError) as error:
        fail("no sources", f"cannot read the file list in {args.design}: {error}")
    # Paths in a design file count from the project's root, as sign-off reads them
    sources = [path if os.path.isabs(path) else os.path.join(ROOT, path) for path in files]
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("no sources", "FLOW_HOME is not set")
    models = sorted(glob.glob(os.path.join(ROOT, "tb", "sram", "*.v"))) + [os.path.join(flow_home, CELL_MODEL)]
    missing = [path for path in sources + models if not os.path.isfile(path)]
    if not models[:-1]:
        missing.append(os.path.join(ROOT, "tb", "sram", "*.v"))
    if missing:
        fail("no sources", f"missing {', '.join(os.path.relpath(path, ROOT) for path in missing)}")
    if top != "abeam_due":
        fail("no sources", f"top is {top}, the testbench drives abeam_due")
    print(f"four_state: {len(sources)} RTL files from {os.path.relpath(args.design, ROOT)}, "
          f"{len(models) - 1} SRAM models and the ICG cell model", flush=True)

    # Compile
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    image = os.path.join(args.out, "four_state.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-o", image, "-s", "four_state_tb",
               os.path.join(ROOT, "checks", "four_state_tb.sv")] + sources + models
    print("four_state: iverilog -g2012 -s four_state_tb ...", flush=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail("no simulation", f"iverilog did not run: {error}")
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if line.strip() and not any(text in line for text in HARMLESS)]
    for line in messages[:40]:
        print(line, flush=True)
    if result.returncode != 0 or not os.path.isfile(image):
        first = next((line for line in messages if "error" in line or "sorry" in line), "no message")
        fail("no simulation", f"Icarus cannot elaborate the RTL ({first.strip()})")

    # Simulate
    print(f"four_state: vvp, {args.cycles} core_clk cycles after reset", flush=True)
    last = ""
    try:
        process = subprocess.Popen(["timeout", str(args.timeout), "vvp", "-n", image, f"+cycles={args.cycles}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=args.out)
    except OSError as error:
        fail("no simulation", f"vvp did not start: {error}")
    for line in process.stdout:
        if line.startswith(("PASS four_state:", "FAIL four_state:")):
            last = line.strip()
        else:
            print(line, end="", flush=True)
    status = process.wait()
    if status == 124:
        fail("no verdict", f"the simulation ran past {args.timeout} s")
    if status != 0 or not last:
        fail("no verdict", f"vvp exited with status {status} and no verdict")
    print(last, flush=True)
    if last.startswith("FAIL"):
        sys.exit(1)


if __name__ == "__main__":
    main()
