// MAC array

module mac_array #(
  parameter int LANES = 32,

  // Lane layout
  localparam int OUTPUTS_PER_PASS = (LANES % 16 == 0) ? 16 : (LANES % 8 == 0) ? 8 : (LANES % 4 == 0) ? 4 : (LANES % 2 == 0) ? 2 : 1,
  localparam int SEGMENTS = LANES / OUTPUTS_PER_PASS
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  op_valid,
  input  logic [1:0]            op_kind,
  input  logic                  op_first,
  input  logic                  op_last,
  input  logic [2:0]            mac_tag,
  input  logic [31:0]           dot_tag,
  input  logic [8*SEGMENTS-1:0] seg_x,
  input  logic [8*LANES-1:0]    weight_row,
  input  logic [127:0]          dot_a,
  input  logic [127:0]          dot_b0,
  input  logic [127:0]          dot_b1,

  output logic                  acc_valid,
  output logic [2:0]            acc_tag,
  output logic [24*LANES-1:0]   acc,

  output logic                  dot_valid,
  output logic                  dot_kind,
  output logic [19:0]           dot_sum0,
  output logic [19:0]           dot_sum1,
  output logic [31:0]           dot_tag_out
);

  // Correlation needs 32 products, so narrow arrays keep product-only lanes up to 32
  localparam int PRODUCT_LANES = (LANES > 32) ? LANES : 32;

  // At 48 lanes the second weight bank, which holds the head word, arrives in bytes 32 to 47
  localparam int HEAD_WEIGHT_BYTE = (LANES > 32) ? 32 : 0;

  localparam logic [1:0] KIND_MAC = 2'd0;
  localparam logic [1:0] KIND_CORR = 2'd1;
  localparam logic [1:0] KIND_HEAD = 2'd2;

  logic mac_beat;
  logic corr_beat;
  logic head_beat;

  assign mac_beat = op_valid && (op_kind == KIND_MAC);
  assign corr_beat = op_valid && (op_kind == KIND_CORR);
  assign head_beat = op_valid && (op_kind == KIND_HEAD);

  // Clock gates
  logic staging_clk;
  logic dot_clk;
  logic lane_clk;
  logic accumulator_clk;
  logic tree_clk;

  logic stage_valid;
  logic stage_mac;
  logic stage_dot;
  logic operand_valid;
  logic operand_mac;
  logic operand_dot;
  logic product_mac;
  logic product_dot;
  logic partial_valid;

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (mac_beat | head_beat | reset),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  clock_gate u_dot_gate (
    .clk         (clk),
    .enable      (corr_beat | head_beat | reset),
    .test_enable (scan_en),
    .gated_clk   (dot_clk)
  );

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (stage_valid | operand_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (product_mac | reset),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (stage_dot | operand_dot | product_dot | partial_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  // Lanes above 32 only ever multiply update operands
  if (LANES > 32) begin : g_upper_gate
    logic upper_lane_clk;

    clock_gate u_upper_lane_gate (
      .clk         (clk),
      .enable      (stage_mac | operand_mac | reset),
      .test_enable (scan_en),
      .gated_clk   (upper_lane_clk)
    );
  end

  // Stage the beat
  logic [8*LANES-1:0]    weight_stage;
  logic [8*SEGMENTS-1:0] x_stage;
  logic [127:0]          dot_a_stage;
  logic [127:0]          dot_b0_stage;
  logic [127:0]          dot_b1_stage;
  logic [31:0]           dot_tag_stage;
  logic                  stage_use_dot_a;
  logic                  stage_use_dot_b;
  logic                  stage_head;
  logic                  stage_first;
  logic                  stage_last;
  logic [2:0]            stage_tag;

  always_ff @(posedge staging_clk) begin
    weight_stage <= weight_row;
    x_stage <= seg_x;
  end

  always_ff @(posedge dot_clk) begin
    dot_a_stage <= dot_a;
    dot_b0_stage <= dot_b0;
    dot_b1_stage <= dot_b1;
    dot_tag_stage <= dot_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_mac <= 1'b0;
      stage_dot <= 1'b0;
    end else begin
      stage_valid <= mac_beat | corr_beat | head_beat;
      stage_mac <= mac_beat;
      stage_dot <= corr_beat | head_beat;
    end
  end

  always_ff @(posedge clk) begin
    stage_use_dot_a <= corr_beat | head_beat;
    stage_use_dot_b <= corr_beat;
    stage_head <= head_beat;
    stage_first <= op_first;
    stage_last <= op_last;
    stage_tag <= mac_tag;
  end

  // Follow the beat through operand and product registers
  logic       operand_head;
  logic       operand_first;
  logic       operand_last;
  logic [2:0] operand_tag;
  logic       product_head;
  logic       product_first;
  logic       product_last;
  logic [2:0] product_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      operand_mac <= 1'b0;
      operand_dot <= 1'b0;
      product_mac <= 1'b0;
      product_dot <= 1'b0;
    end else begin
      operand_valid <= stage_valid;
      operand_mac <= stage_mac;
      operand_dot <= stage_dot;
      product_mac <= operand_mac;
      product_dot <= operand_dot;
    end
  end

  always_ff @(posedge clk) begin
    operand_head <= stage_head;
    operand_first <= stage_first;
    operand_last <= stage_last;
    operand_tag <= stage_tag;
    product_head <= operand_head;
    product_first <= operand_first;
    product_last <= operand_last;
    product_tag <= operand_tag;
  end

  // Lanes
  logic signed [15:0] product [PRODUCT_LANES];

  for (genvar lane = 0; lane < PRODUCT_LANES; lane++) begin : g_lane
    logic               operand_clk;
    logic [7:0]         operand_a_next;
    logic [7:0]         operand_b_next;
    logic signed [23:0] lane_acc;

    if (lane < 32) begin : g_lower_clock
      assign operand_clk = lane_clk;
    end else begin : g_upper_clock
      assign operand_clk = g_upper_gate.upper_lane_clk;
    end

    // Select the operands of this lane
    if (lane < LANES && lane < 32) begin : g_shared
      logic [7:0] weight_byte;

      if (lane < 16 && HEAD_WEIGHT_BYTE != 0) begin : g_head_weight
        assign weight_byte = stage_head ? weight_stage[8*(HEAD_WEIGHT_BYTE + lane) +: 8] : weight_stage[8*lane +: 8];
      end else begin : g_weight
        assign weight_byte = weight_stage[8*lane +: 8];
      end

      if (lane < 16) begin : g_dot_b0
        assign operand_b_next = stage_use_dot_b ? dot_b0_stage[8*lane +: 8] : weight_byte;
      end else begin : g_dot_b1
        assign operand_b_next = stage_use_dot_b ? dot_b1_stage[8*(lane - 16) +: 8] : weight_byte;
      end

      assign operand_a_next = stage_use_dot_a ? dot_a_stage[8*(lane % 16) +: 8] : x_stage[8*(lane / OUTPUTS_PER_PASS) +: 8];
    end else if (lane < LANES) begin : g_update_only
      assign operand_a_next = x_stage[8*(lane / OUTPUTS_PER_PASS) +: 8];
      assign operand_b_next = weight_stage[8*lane +: 8];
    end else begin : g_dot_only
      assign operand_a_next = dot_a_stage[8*(lane % 16) +: 8];
      assign operand_b_next = dot_b1_stage[8*(lane - 16) +: 8];
    end

    mac_lane #(
      .ACCUMULATE (lane < LANES)
    ) u_lane (
      .operand_clk     (operand_clk),
      .accumulator_clk (accumulator_clk),
      .operand_a_next  (operand_a_next),
      .operand_b_next  (operand_b_next),
      .restart         (product_first),
      .product         (product[lane]),
      .acc             (lane_acc)
    );

    if (lane < LANES) begin : g_acc
      assign acc[24*lane +: 24] = lane_acc;
    end
  end

  // Report a finished pass
  always_ff @(posedge clk) begin
    if (reset) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= product_mac & product_last;
    end
  end

  always_ff @(posedge clk) begin
    acc_tag <= product_tag;
  end

  // Add the products of lanes 0-15 and 16-31 in two stages
  logic signed [17:0] partial [2][4];
  logic signed [19:0] sum [2];
  logic               partial_head;
  logic [31:0]        operand_dot_tag;
  logic [31:0]        product_dot_tag;
  logic [31:0]        partial_dot_tag;

  always_ff @(posedge tree_clk) begin
    for (int tree = 0; tree < 2; tree++) begin
      for (int group = 0; group < 4; group++) begin
        partial[tree][group] <= (18'(product[16*tree + 4*group]) + 18'(product[16*tree + 4*group + 1])) + (18'(product[16*tree + 4*group + 2]) + 18'(product[16*tree + 4*group + 3]));
      end
    end
  end

  always_comb begin
    for (int tree = 0; tree < 2; tree++) begin
      sum[tree] = (20'(partial[tree][0]) + 20'(partial[tree][1])) + (20'(partial[tree][2]) + 20'(partial[tree][3]));
    end
  end

  always_ff @(posedge tree_clk) begin
    dot_sum0 <= sum[0];
    dot_sum1 <= sum[1];
    dot_kind <= partial_head;
    dot_tag_out <= partial_dot_tag;
  end

  // Carry the dot tag alongside
  always_ff @(posedge tree_clk) begin
    operand_dot_tag <= dot_tag_stage;
    product_dot_tag <= operand_dot_tag;
    partial_dot_tag <= product_dot_tag;
    partial_head <= product_head;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
      dot_valid <= 1'b0;
    end else begin
      partial_valid <= product_dot;
      dot_valid <= partial_valid;
    end
  end

endmodule
