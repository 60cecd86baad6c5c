// MAC array and its consumers

module array_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // From the sequencer
  input  logic         op_valid,
  input  logic [1:0]   op_kind,
  input  logic         op_first,
  input  logic         op_last,
  input  logic [2:0]   mac_tag,
  input  logic [31:0]  dot_tag,
  input  logic [15:0]  seg_x,
  input  logic [255:0] weight_row,
  input  logic [127:0] dot_a,
  input  logic [127:0] dot_b0,
  input  logic [127:0] dot_b1,
  input  logic [127:0] h_in,
  input  logic [1:0]   bias_load,
  input  logic [255:0] bias_word,
  input  logic         init_valid,
  input  logic [127:0] init_context,

  // To the sequencer
  output logic         acc_valid,
  output logic [2:0]   acc_tag,
  output logic         pixel_done,
  output logic         init_hidden_valid,
  output logic [127:0] init_hidden,
  output logic         rh_valid,
  output logic [127:0] rh,
  output logic         hidden_valid,
  output logic [127:0] hidden,
  output logic         disparity_valid,
  output logic [7:0]   disparity_pixel,
  output logic [31:0]  disparity_word,

  // To the pyramid banks through the lookup
  output logic [14:0]  pooler_we,
  output logic [7:0]   pyr_waddr,
  output logic [63:0]  pyr_wdata_l0,
  output logic [63:0]  pyr_wdata_l1,
  output logic [63:0]  pyr_wdata_l2,
  output logic [63:0]  pyr_wdata_l3
);

  logic [767:0] acc;
  logic         dot_valid;
  logic         dot_kind;
  logic [19:0]  dot_sum0;
  logic [19:0]  dot_sum1;
  logic [31:0]  dot_tag_out;

  mac_array #(
    .LANES (32)
  ) u_mac_array (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .op_valid    (op_valid),
    .op_kind     (op_kind),
    .op_first    (op_first),
    .op_last     (op_last),
    .mac_tag     (mac_tag),
    .dot_tag     (dot_tag),
    .seg_x       (seg_x),
    .weight_row  (weight_row),
    .dot_a       (dot_a),
    .dot_b0      (dot_b0),
    .dot_b1      (dot_b1),
    .acc_valid   (acc_valid),
    .acc_tag     (acc_tag),
    .acc         (acc),
    .dot_valid   (dot_valid),
    .dot_kind    (dot_kind),
    .dot_sum0    (dot_sum0),
    .dot_sum1    (dot_sum1),
    .dot_tag_out (dot_tag_out)
  );

  pooler u_pooler (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .corr_valid   (dot_valid && !dot_kind),
    .corr_sum0    (dot_sum0),
    .corr_sum1    (dot_sum1),
    .corr_pixel   (dot_tag_out[7:0]),
    .corr_pair    (dot_tag_out[12:8]),
    .pyr_we       (pooler_we),
    .pyr_waddr    (pyr_waddr),
    .pyr_wdata_l0 (pyr_wdata_l0),
    .pyr_wdata_l1 (pyr_wdata_l1),
    .pyr_wdata_l2 (pyr_wdata_l2),
    .pyr_wdata_l3 (pyr_wdata_l3),
    .pixel_done   (pixel_done)
  );

  activation #(
    .LANES (32)
  ) u_activation (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .acc_valid         (acc_valid),
    .acc_tag           (acc_tag),
    .acc               (acc),
    .h_in              (h_in),
    .bias_load         (bias_load),
    .bias_word         (bias_word),
    .head_valid        (dot_valid && dot_kind),
    .head_sum          (dot_sum0),
    .head_pixel        (dot_tag_out[7:0]),
    .head_first        (dot_tag_out[24]),
    .head_disparity    (dot_tag_out[23:8]),
    .init_valid        (init_valid),
    .init_context      (init_context),
    .init_hidden_valid (init_hidden_valid),
    .init_hidden       (init_hidden),
    .rh_valid          (rh_valid),
    .rh                (rh),
    .hidden_valid      (hidden_valid),
    .hidden            (hidden),
    .disparity_valid   (disparity_valid),
    .disparity_pixel   (disparity_pixel),
    .disparity_word    (disparity_word)
  );

endmodule
