// Hand-off netlist with supply pins
module abeam_due (VDD,
    VSS,
    core_clk,
    disp_ready,
    feat_data);
 inout VDD;
 inout VSS;
 input core_clk;
 input disp_ready;
 input [3:0] feat_data;

endmodule
