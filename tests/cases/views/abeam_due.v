// Hand-off netlist with disp_ready turned into an output
module abeam_due (core_clk,
    disp_ready,
    feat_data);
 input core_clk;
 output disp_ready;
 input [3:0] feat_data;

 TIELOx1_ASAP7_75t_L tie (.L(disp_ready));
endmodule
