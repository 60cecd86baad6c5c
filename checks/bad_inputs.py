#!/usr/bin/env python3
# Deliberately bad inputs for the checks

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "checks"))


def platform():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("bad_inputs: FLOW_HOME is not set")
    return os.path.join(flow_home, "platforms", "asap7")


def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"bad_inputs: wrote {path}")


def stale_ready(args):
    # Rename the top and wrap it, so that feat_ready passes through a flop
    # that no reset ever reaches
    with open(args.design) as handle:
        design = json.load(handle)
    base = os.path.dirname(os.path.abspath(args.design))
    files = [path if os.path.isabs(path) else os.path.join(base, path) for path in design["files"]]
    top = design["top"]
    pattern = re.compile(r"\bmodule\s+" + re.escape(top) + r"\b")
    top_files = []
    for path in files:
        with open(path) as handle:
            if pattern.search(handle.read()):
                top_files.append(path)
    if len(top_files) != 1:
        sys.exit(f"bad_inputs: module {top} is in {len(top_files)} files")
    with open(top_files[0]) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\b.*?\);", text, re.DOTALL)
    if not header or "feat_ready" not in header.group(0):
        sys.exit(f"bad_inputs: no port list with feat_ready in {top_files[0]}")

    out = os.path.abspath(args.out)
    core_file = os.path.join(out, os.path.basename(top_files[0]))
    write(core_file, pattern.sub(f"module {top}_core", text, count=1))
    wrapper_file = os.path.join(out, f"{top}_stale_ready.sv")
    write(wrapper_file, f"""// Top with an unreset ready flop

{header.group(0)}

  logic core_feat_ready;
  logic stale;

  {top}_core u_core (.*, .feat_ready(core_feat_ready));

  always_ff @(posedge core_clk) begin
    stale <= stale;
  end

  assign feat_ready = core_feat_ready & stale;

endmodule
""")
    design["files"] = [core_file if path == top_files[0] else path for path in files] + [wrapper_file]
    write(os.path.join(out, "design.json"), json.dumps(design, indent=2) + "\n")


def gds_on_m8(args):
    import klayout.db as kdb
    from gds_layers import read_layer_map

    # Metal on M1 to M7 and one box on M8
    layer_map = read_layer_map(os.path.join(platform(), "KLayout", "asap7.lyt"))
    layout = kdb.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("bad_layers")
    for level in range(1, 9):
        index = layout.layer(layer_map[f"M{level}"], 0)
        cell.shapes(index).insert(kdb.DBox(0.0, 0.5 * level, 4.0, 0.5 * level + 0.1))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    print(f"bad_inputs: wrote {args.out} with a box on M8 ({layer_map['M8']}/0)")


def slvt_heavy(args):
    # Two SLVT cells of five, and a tap that does not count
    write(args.out, """module slvt_heavy (a, y);
  input a;
  output y;
  wire n1, n2, n3, n4;
  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_3 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_4 (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
""")


def square_die(args):
    # A square die at low utilization
    work = os.path.dirname(os.path.abspath(args.out))
    netlist = os.path.join(work, "square_die.v")
    script = os.path.join(work, "square_die.tcl")
    lef = os.path.join(platform(), "lef")
    write(netlist, """module square_die (a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R u_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u_1 (.A(n1), .Y(y));
endmodule
""")
    write(script, f"""read_lef {lef}/asap7_tech_1x_201209.lef
read_lef {lef}/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog {netlist}
link_design square_die
initialize_floorplan -die_area {{0 0 20 20}} -core_area {{1.08 1.08 18.92 18.92}} -site asap7sc7p5t
write_db {os.path.abspath(args.out)}
""")
    subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-exit",
                    "-threads", "1", script], check=True)
    if not os.path.isfile(args.out):
        sys.exit(f"bad_inputs: openroad wrote no {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("stale-ready", help="RTL whose feat_ready is unknown after reset")
    command.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    command.add_argument("out")
    command.set_defaults(run=stale_ready)
    command = commands.add_parser("gds-on-m8", help="GDS with a box on M8")
    command.add_argument("out")
    command.set_defaults(run=gds_on_m8)
    command = commands.add_parser("slvt-heavy", help="netlist with 40% SLVT cells")
    command.add_argument("out")
    command.set_defaults(run=slvt_heavy)
    command = commands.add_parser("square-die", help="database of a square die")
    command.add_argument("out")
    command.set_defaults(run=square_die)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
