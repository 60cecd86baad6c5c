// Correlation pooler

module pooler (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        corr_valid,
  input  logic [19:0] corr_sum0,
  input  logic [19:0] corr_sum1,
  input  logic [7:0]  corr_pixel,
  input  logic [4:0]  corr_pair,

  output logic [14:0] pyr_we,
  output logic [7:0]  pyr_waddr,
  output logic [63:0] pyr_wdata_l0,
  output logic [63:0] pyr_wdata_l1,
  output logic [63:0] pyr_wdata_l2,
  output logic [63:0] pyr_wdata_l3,
  output logic        pixel_done
);

  // Requantize a correlation sum
  function automatic logic [7:0] requantize(input logic [19:0] sum);
    if (sum[19:15] == 5'b00000 || sum[19:15] == 5'b11111) begin
      return sum[15:8];
    end else if (sum[19]) begin
      return 8'h80;
    end else begin
      return 8'h7f;
    end
  endfunction

  // Halve the sum of two neighbours
  function automatic logic [7:0] average(input logic [7:0] upper, input logic [7:0] lower);
    logic [8:0] total;
    total = {upper[7], upper} + {lower[7], lower};
    return total[8:1];
  endfunction

  // Track the beat through the levels
  logic       level0_valid;
  logic [4:0] level0_pair;
  logic [7:0] level0_pixel;
  logic       level1_valid;
  logic [4:0] level1_pair;
  logic [7:0] level1_pixel;
  logic       level2_valid;
  logic [4:0] level2_pair;
  logic [7:0] level2_pixel;

  always_ff @(posedge clk) begin
    if (reset) begin
      level0_valid <= 1'b0;
      level1_valid <= 1'b0;
      level2_valid <= 1'b0;
    end else begin
      level0_valid <= corr_valid;
      level1_valid <= level0_valid;
      level2_valid <= level1_valid;
    end
  end

  always_ff @(posedge clk) begin
    level0_pair <= corr_pair;
    level0_pixel <= corr_pixel;
    level1_pair <= level0_pair;
    level1_pixel <= level0_pixel;
    level2_pair <= level1_pair;
    level2_pixel <= level1_pixel;
  end

  // Each level is a shift register that takes its newest values at the top,
  // so a full octet has value 8k in byte 0. The level above reads the two
  // newest bytes in the cycle after they arrive.
  logic shift_level1;
  logic shift_level2;
  logic shift_level3;
  logic level0_clk;
  logic level1_clk;
  logic level2_clk;
  logic level3_clk;

  assign shift_level1 = level0_valid;
  assign shift_level2 = level1_valid && level1_pair[0];
  assign shift_level3 = level2_valid && (level2_pair[1:0] == 2'd3);

  clock_gate u_level0_gate (
    .clk         (clk),
    .enable      (corr_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (level0_clk)
  );

  clock_gate u_level1_gate (
    .clk         (clk),
    .enable      (shift_level1 | reset),
    .test_enable (scan_en),
    .gated_clk   (level1_clk)
  );

  clock_gate u_level2_gate (
    .clk         (clk),
    .enable      (shift_level2 | reset),
    .test_enable (scan_en),
    .gated_clk   (level2_clk)
  );

  clock_gate u_level3_gate (
    .clk         (clk),
    .enable      (shift_level3 | reset),
    .test_enable (scan_en),
    .gated_clk   (level3_clk)
  );

  always_ff @(posedge level0_clk) begin
    pyr_wdata_l0 <= {requantize(corr_sum1), requantize(corr_sum0), pyr_wdata_l0[63:16]};
  end

  always_ff @(posedge level1_clk) begin
    pyr_wdata_l1 <= {average(pyr_wdata_l0[63:56], pyr_wdata_l0[55:48]), pyr_wdata_l1[63:8]};
  end

  always_ff @(posedge level2_clk) begin
    pyr_wdata_l2 <= {average(pyr_wdata_l1[63:56], pyr_wdata_l1[55:48]), pyr_wdata_l2[63:8]};
  end

  always_ff @(posedge level3_clk) begin
    pyr_wdata_l3 <= {average(pyr_wdata_l2[63:56], pyr_wdata_l2[55:48]), pyr_wdata_l3[63:8]};
  end

  // Write each octet in the cycle after its last value arrives
  logic [14:0] write_next;
  logic [7:0]  waddr_next;

  always_comb begin
    write_next = '0;
    for (int bank = 0; bank < 8; bank++) begin
      write_next[bank] = corr_valid && (corr_pair == 5'(4*bank + 3));
    end
    for (int bank = 0; bank < 4; bank++) begin
      write_next[8 + bank] = level0_valid && (level0_pair == 5'(8*bank + 7));
    end
    for (int bank = 0; bank < 2; bank++) begin
      write_next[12 + bank] = level1_valid && (level1_pair == 5'(16*bank + 15));
    end
    write_next[14] = level2_valid && (level2_pair == 5'd31);
  end

  // Take the address from the level that writes. Pairs arrive in order, so no
  // two levels complete an octet in the same cycle.
  always_comb begin
    if (write_next[14]) begin
      waddr_next = level2_pixel;
    end else if (|write_next[13:12]) begin
      waddr_next = level1_pixel;
    end else if (|write_next[11:8]) begin
      waddr_next = level0_pixel;
    end else begin
      waddr_next = corr_pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pyr_we <= '0;
      pixel_done <= 1'b0;
    end else begin
      pyr_we <= write_next;
      pixel_done <= pyr_we[14];
    end
  end

  always_ff @(posedge clk) begin
    pyr_waddr <= waddr_next;
  end

endmodule
