#!/usr/bin/env python3
# Small stitched netlist for the scan shift simulation

import argparse
import os

VTS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder for sample.v and chains.txt")
    parser.add_argument("--skip", action="store_true", help="let chain 5 bypass one flop")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Chain n holds n + 3 flops, chain 7 runs on apb_clk
    lengths = [chain + 3 for chain in range(8)]
    clocks = ["core_clk"] * 7 + ["apb_clk"]
    body = []
    wires = []
    for chain, length in enumerate(lengths):
        clock = clocks[chain]

        # Gate the clock of chain 2, whose functional enable stays low
        if chain == 2:
            body.append(f"  ICGx1_ASAP7_75t_R u_gate_2 (.GCLK(gated_clk), .ENA(1'b0), .SE(scan_en), .CLK({clock}));")
            wires.append("gated_clk")
            clock = "gated_clk"

        previous = f"scan_head_{chain}"
        wires.append(previous)
        body.append(f"  BUFx2_ASAP7_75t_R u_head_{chain} (.Y({previous}), .A(scan_in[{chain}]));")
        outputs = []
        for index in range(length):
            output = f"q_{chain}_{index}"
            data = f"d_{chain}_{index}"
            wires += [output, data]
            vt = VTS[(chain + index) % 3]
            source = previous
            if args.skip and chain == 5 and index == 2:
                source = outputs[0]
            body.append(f"  AND2x2_ASAP7_75t_{vt} u_logic_{chain}_{index} (.Y({data}), .A(data_in), .B({previous}));")
            body.append(f"  SDFHx1_ASAP7_75t_{vt} u_flop_{chain}_{index} (.QN({output}), .D({data}), "
                        f".SE(scan_en), .SI({source}), .CLK({clock}));")
            outputs.append(output)
            previous = output
        body.append(f"  BUFx2_ASAP7_75t_R u_tail_{chain} (.Y(scan_out[{chain}]), .A({previous}));")
        body.append("")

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
        "  wire " + ", ".join(wires) + ";",
        "",
        *body,
        "  AND2x2_ASAP7_75t_R u_observe (.Y(data_out), .A(q_0_0), .B(q_7_0));",
        "endmodule",
        "",
    ])
    with open(os.path.join(args.out, "sample.v"), "w") as handle:
        handle.write(netlist)
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for chain, length in enumerate(lengths):
            handle.write(f"chain {chain} clock {clocks[chain]} length {length}\n")
    print(f"scan_sample: wrote {args.out}/sample.v and chains.txt, {sum(lengths)} flops"
          + (", chain 5 bypasses one flop" if args.skip else ""))


if __name__ == "__main__":
    main()
