#!/usr/bin/env python3
# Small stitched netlist for the scan shift simulation

import argparse
import os

VTS = ["R", "L", "SL"]
DELAY_STAGES = 8


def clock_tree(body, wires, root, name):
    # Build a root buffer, an early leaf and a late leaf behind a delay chain
    body.append(f"  BUFx12_ASAP7_75t_L u_{name}_root (.Y({name}_root), .A({root}));")
    body.append(f"  BUFx12_ASAP7_75t_L u_{name}_leaf_early (.Y({name}_early), .A({name}_root));")
    wires += [f"{name}_root", f"{name}_early", f"{name}_late"]
    previous = f"{name}_root"
    for stage in range(DELAY_STAGES):
        net = f"{name}_delay_{stage}"
        body.append(f"  BUFx12_ASAP7_75t_L u_{name}_delay_{stage} (.Y({net}), .A({previous}));")
        wires.append(net)
        previous = net
    body.append(f"  BUFx12_ASAP7_75t_L u_{name}_leaf_late (.Y({name}_late), .A({previous}));")
    body.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder for sample.v and chains.txt")
    parser.add_argument("--skip", action="store_true", help="let chain 5 bypass one flop")
    parser.add_argument("--stale-tie", action="store_true",
                        help="leave a tie-low buffer on the net of scan_out[0]")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Chain n holds n + 3 flops, chain 7 runs on apb_clk
    lengths = [chain + 3 for chain in range(8)]
    clocks = ["core_clk"] * 7 + ["apb_clk"]
    body = []
    wires = []
    assigns = []
    clock_tree(body, wires, "core_clk", "core_tree")
    clock_tree(body, wires, "apb_clk", "apb_tree")

    # Buffer scan_en in two levels
    body.append("  BUFx16f_ASAP7_75t_R u_scan_enable_0 (.Y(scan_enable_0), .A(scan_en));")
    body.append("  BUFx16f_ASAP7_75t_R u_scan_enable_1 (.Y(scan_enable_1), .A(scan_enable_0));")
    body.append("")
    wires += ["scan_enable_0", "scan_enable_1"]

    for chain, length in enumerate(lengths):
        tree = "core_tree" if clocks[chain] == "core_clk" else "apb_tree"
        leaves = [f"{tree}_early", f"{tree}_late"]

        # Gate the late leaf of chain 2, whose functional enable stays low
        if chain == 2:
            body.append(f"  ICGx1_ASAP7_75t_R u_gate_2 (.GCLK(gated_clk), .ENA(1'b0), .SE(scan_enable_1), "
                        f".CLK({tree}_root));")
            body.append("  BUFx12_ASAP7_75t_L u_gate_2_leaf (.Y(gated_leaf), .A(gated_clk));")
            wires += ["gated_clk", "gated_leaf"]
            leaves[1] = "gated_leaf"

        previous = f"scan_head_{chain}"
        wires.append(previous)
        body.append(f"  BUFx2_ASAP7_75t_R u_head_{chain} (.Y({previous}), .A(scan_in[{chain}]));")
        outputs = []
        for index in range(length):
            output = f"q_{chain}_{index}"
            data = f"d_{chain}_{index}"
            wires += [output, data]
            vt = VTS[(chain + index) % 3]
            clock = leaves[index % 2]
            source = previous
            if args.skip and chain == 5 and index == 2:
                source = outputs[0]

            # Pad the scan input of every late flop as hold repair would
            if index % 2:
                for stage in range(2):
                    held = f"hold_{chain}_{index}_{stage}"
                    body.append(f"  BUFx2_ASAP7_75t_R u_hold_{chain}_{index}_{stage} (.Y({held}), .A({source}));")
                    wires.append(held)
                    source = held

            body.append(f"  AND2x2_ASAP7_75t_{vt} u_logic_{chain}_{index} (.Y({data}), .A(data_in), .B({previous}));")
            body.append(f"  SDFHx1_ASAP7_75t_{vt} u_flop_{chain}_{index} (.QN({output}), .D({data}), "
                        f".SE(scan_enable_1), .SI({source}), .CLK({clock}));")
            outputs.append(output)
            previous = output

        # Drive even scan outputs through a renamed net, as the flow writes them
        if chain % 2:
            body.append(f"  BUFx2_ASAP7_75t_R u_tail_{chain} (.Y(scan_out[{chain}]), .A({previous}));")
        else:
            tail = f"\\scan_out[{chain}]_tail "
            body.append(f"  BUFx16f_ASAP7_75t_R u_tail_{chain} (.Y({tail}), .A({previous}));")
            wires.append(tail)
            assigns.append(f"  assign scan_out[{chain}] = {tail};")
        body.append("")

    # Leave the tie-off of an unstitched scan output in place
    if args.stale_tie:
        body.append("  TIELOx1_ASAP7_75t_L u_stale_tie (.L(stale_low));")
        body.append("  BUFx2_ASAP7_75t_L u_stale_buffer (.Y(scan_out[0]), .A(stale_low));")
        body.append("")
        wires.append("stale_low")

    netlist = "\n".join([
        "module scan_sample (core_clk, apb_clk, core_rst_n, apb_rst_n, data_in, data_out, scan_en, scan_in, scan_out);",
        "  input core_clk;",
        "  input apb_clk;",
        "  input core_rst_n;",
        "  input apb_rst_n;",
        "  input data_in;",
        "  output data_out;",
        "  input scan_en;",
        "  input [7:0] scan_in;",
        "  output [7:0] scan_out;",
        "",
        *[f"  wire {wire};" for wire in wires],
        "",
        *body,
        "  AND2x2_ASAP7_75t_R u_observe (.Y(data_out), .A(q_0_0), .B(q_7_0));",
        *assigns,
        "endmodule",
        "",
    ])
    with open(os.path.join(args.out, "sample.v"), "w") as handle:
        handle.write(netlist)
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for chain, length in enumerate(lengths):
            handle.write(f"chain {chain} clock {clocks[chain]} length {length}\n")
    notes = []
    if args.skip:
        notes.append("chain 5 bypasses one flop")
    if args.stale_tie:
        notes.append("scan_out[0] keeps a tie-low buffer")
    print(f"scan_sample: wrote {args.out}/sample.v and chains.txt, {sum(lengths)} flops"
          + "".join(f", {note}" for note in notes))


if __name__ == "__main__":
    main()
