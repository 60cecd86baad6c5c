// Activation and blend

module activation #(
  parameter int LANES = 32
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                acc_valid,
  input  logic [2:0]          acc_tag,
  input  logic [24*LANES-1:0] acc,
  input  logic [127:0]        h_in,

  input  logic [1:0]          bias_load,
  input  logic [255:0]        bias_word,

  input  logic                head_valid,
  input  logic [19:0]         head_sum,
  input  logic [7:0]          head_pixel,
  input  logic                head_first,
  input  logic [15:0]         head_disparity,

  input  logic                init_valid,
  input  logic [127:0]        init_context,

  output logic                init_hidden_valid,
  output logic [127:0]        init_hidden,
  output logic                rh_valid,
  output logic [127:0]        rh,
  output logic                hidden_valid,
  output logic [127:0]        hidden,
  output logic                disparity_valid,
  output logic [7:0]          disparity_pixel,
  output logic [31:0]         disparity_word
);

  localparam int SEGMENTS = (LANES % 16 == 0) ? LANES / 16 : LANES / 8;
  localparam int OUTPUTS = LANES / SEGMENTS;
  localparam int PASSES = 16 / OUTPUTS;
  localparam int GROUP = OUTPUTS / 2;

  localparam logic [1:0] GATE_R = 2'd0;
  localparam logic [1:0] GATE_Z = 2'd1;
  localparam logic [1:0] GATE_Q = 2'd2;

  // Sigmoid magnitude part, 128 to 256, with the sign kept apart
  function automatic logic [8:0] sigmoid_magnitude(input logic signed [11:0] argument);
    logic [11:0] magnitude;
    magnitude = argument[11] ? 12'(-argument) : 12'(argument);
    if (magnitude >= 12'd1280) begin
      return 9'd256;
    end else if (magnitude >= 12'd608) begin
      return 9'(magnitude >> 5) + 9'd216;
    end else if (magnitude >= 12'd256) begin
      return 9'(magnitude >> 3) + 9'd160;
    end else begin
      return 9'(magnitude >> 2) + 9'd128;
    end
  endfunction

  // sat8(tanh >>> 1) from the sigmoid of the doubled argument, that is
  // sig - 128 clamped to 127
  function automatic logic signed [7:0] half_tanh(input logic [8:0] magnitude, input logic negative);
    logic [8:0] excess;
    excess = magnitude - 9'd128;
    if (negative) begin
      return 8'(-excess);
    end else if (excess[7]) begin
      return 8'sd127;
    end else begin
      return 8'(excess);
    end
  endfunction

  function automatic logic signed [11:0] saturate_12(input logic signed [16:0] value);
    if (value > 17'sd2047) begin
      return 12'sd2047;
    end else if (value < -17'sd2048) begin
      return -12'sd2048;
    end else begin
      return 12'(value);
    end
  endfunction

  function automatic logic signed [7:0] saturate_8(input logic signed [10:0] value);
    if (value > 11'sd127) begin
      return 8'sd127;
    end else if (value < -11'sd128) begin
      return -8'sd128;
    end else begin
      return 8'(value);
    end
  endfunction

  // Biases
  logic signed [7:0] bias_r [16];
  logic signed [7:0] bias_z [16];
  logic signed [7:0] bias_q [16];
  logic signed [7:0] bias_h;
  logic              bias_clock;

  clock_gate u_bias_gate (
    .clk         (clk),
    .enable      (bias_load[0] | bias_load[1] | reset),
    .test_enable (scan_en),
    .gated_clk   (bias_clock)
  );

  always_ff @(posedge bias_clock) begin
    if (reset) begin
      for (int i = 0; i < 16; i++) begin
        bias_r[i] <= '0;
        bias_z[i] <= '0;
        bias_q[i] <= '0;
      end
      bias_h <= '0;
    end else begin
      if (bias_load[0]) begin
        for (int i = 0; i < 16; i++) begin
          bias_r[i] <= bias_word[8*i +: 8];
          bias_z[i] <= bias_word[8*(16+i) +: 8];
        end
      end
      if (bias_load[1]) begin
        for (int i = 0; i < 16; i++) begin
          bias_q[i] <= bias_word[8*i +: 8];
        end
        bias_h <= bias_word[135:128];
      end
    end
  end

  // Sample h with the first R result
  logic signed [7:0] state [16];
  logic              state_clock;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      ((acc_valid && acc_tag[1:0] == GATE_R && !acc_tag[2]) | reset),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (acc_valid && acc_tag[1:0] == GATE_R && !acc_tag[2]) begin
      for (int i = 0; i < 16; i++) begin
        state[i] <= h_in[8*i +: 8];
      end
    end
  end

  // Stage 1: add the segment partial sums and pick the biases. Stages 2
  // to 6 then take the outputs of a pass in two groups on successive
  // cycles, so the sums shift down by a group for the second one.
  logic                     sum_valid;
  logic                     sum_second;
  logic [1:0]               sum_gate;
  logic                     sum_pass;
  logic signed [21:0]       sum [OUTPUTS];
  logic signed [7:0]        sum_bias [OUTPUTS];
  logic                     sum_clock;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (acc_valid | sum_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (acc_valid) begin
      for (int j = 0; j < OUTPUTS; j++) begin
        logic signed [21:0] total;
        logic [3:0]         o;
        total = '0;
        for (int s = 0; s < SEGMENTS; s++) begin
          total = total + 22'(acc[24*(s*OUTPUTS+j) +: 24]);
        end
        sum[j] <= total;
        o = 4'((PASSES > 1 && acc_tag[2]) ? OUTPUTS + j : j);
        case (acc_tag[1:0])
          GATE_R:  sum_bias[j] <= bias_r[o];
          GATE_Z:  sum_bias[j] <= bias_z[o];
          default: sum_bias[j] <= bias_q[o];
        endcase
      end
      sum_gate <= acc_tag[1:0];
      sum_pass <= (PASSES > 1) ? acc_tag[2] : 1'b0;
    end else begin
      for (int j = 0; j < GROUP; j++) begin
        sum[j] <= sum[GROUP + j];
        sum_bias[j] <= sum_bias[GROUP + j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_second <= 1'b0;
    end else begin
      sum_valid <= acc_valid;
      sum_second <= sum_valid;
    end
  end

  // Stage 2: bias, shift and saturate. The candidate gate takes 2a for tanh.
  logic                     arg_valid;
  logic [1:0]               arg_gate;
  logic [3:0]               arg_base;
  logic                     arg_last;
  logic signed [11:0]       arg [GROUP];
  logic                     arg_clock;

  clock_gate u_arg_gate (
    .clk         (clk),
    .enable      (sum_valid | sum_second | reset),
    .test_enable (scan_en),
    .gated_clk   (arg_clock)
  );

  always_ff @(posedge arg_clock) begin
    if (sum_valid || sum_second) begin
      for (int j = 0; j < GROUP; j++) begin
        logic signed [16:0] value;
        value = 17'(sum_bias[j]) + 17'(sum[j] >>> 7);
        if (sum_gate == GATE_Q) begin
          value = value <<< 1;
        end
        arg[j] <= saturate_12(value);
      end
      arg_gate <= sum_gate;
      arg_base <= 4'((sum_pass ? OUTPUTS : 0) + (sum_second ? GROUP : 0));
      arg_last <= sum_second && (PASSES == 1 || sum_pass);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arg_valid <= 1'b0;
    end else begin
      arg_valid <= sum_valid || sum_second;
    end
  end

  // Stage 3: sigmoid segment and magnitude
  logic                     curve_valid;
  logic [1:0]               curve_gate;
  logic [3:0]               curve_base;
  logic                     curve_last;
  logic [8:0]               curve [GROUP];
  logic                     curve_negative [GROUP];
  logic                     curve_clock;

  clock_gate u_curve_gate (
    .clk         (clk),
    .enable      (arg_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (curve_clock)
  );

  always_ff @(posedge curve_clock) begin
    if (arg_valid) begin
      for (int j = 0; j < GROUP; j++) begin
        curve[j] <= sigmoid_magnitude(arg[j]);
        curve_negative[j] <= arg[j][11];
      end
      curve_gate <= arg_gate;
      curve_base <= arg_base;
      curve_last <= arg_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      curve_valid <= 1'b0;
    end else begin
      curve_valid <= arg_valid;
    end
  end

  // Stage 4: apply the sign, keep z, and set up the one multiply of both gates
  logic                     factor_valid;
  logic [1:0]               factor_gate;
  logic [3:0]               factor_base;
  logic                     factor_last;
  logic [8:0]               factor_a [GROUP];
  logic signed [8:0]        factor_b [GROUP];
  logic [8:0]               update [16];
  logic                     factor_clock;

  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (curve_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (factor_clock)
  );

  always_ff @(posedge factor_clock) begin
    if (curve_valid) begin
      for (int j = 0; j < GROUP; j++) begin
        logic [8:0]        sigmoid;
        logic signed [7:0] candidate;
        logic [3:0]        o;
        o = curve_base + 4'(j);
        sigmoid = curve_negative[j] ? 9'd256 - curve[j] : curve[j];
        candidate = half_tanh(curve[j], curve_negative[j]);
        if (curve_gate == GATE_Z) begin
          update[o] <= sigmoid;
        end
        if (curve_gate == GATE_Q) begin
          factor_a[j] <= update[o];
          factor_b[j] <= 9'(candidate) - 9'(state[o]);
        end else begin
          factor_a[j] <= sigmoid;
          factor_b[j] <= 9'(state[o]);
        end
      end
      factor_gate <= curve_gate;
      factor_base <= curve_base;
      factor_last <= curve_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      factor_valid <= 1'b0;
    end else begin
      factor_valid <= curve_valid && curve_gate != GATE_Z;
    end
  end

  // Stage 5: r*h or z*(qh - h)
  logic                     product_valid;
  logic [1:0]               product_gate;
  logic [3:0]               product_base;
  logic                     product_last;
  logic signed [17:0]       product [GROUP];
  logic                     product_clock;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (factor_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    if (factor_valid) begin
      for (int j = 0; j < GROUP; j++) begin
        logic signed [9:0] rate;
        rate = {1'b0, factor_a[j]};
        product[j] <= rate * factor_b[j];
      end
      product_gate <= factor_gate;
      product_base <= factor_base;
      product_last <= factor_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= factor_valid;
    end
  end

  // Stage 6: rh and the blended hidden state
  logic [7:0]               blended [GROUP];
  logic                     rh_clock;
  logic                     hidden_clock;

  always_comb begin
    for (int j = 0; j < GROUP; j++) begin
      blended[j] = saturate_8(11'(state[product_base + 4'(j)]) + 11'(product[j] >>> 8));
    end
  end

  clock_gate u_rh_gate (
    .clk         (clk),
    .enable      ((product_valid && product_gate == GATE_R) | reset),
    .test_enable (scan_en),
    .gated_clk   (rh_clock)
  );

  clock_gate u_hidden_gate (
    .clk         (clk),
    .enable      ((product_valid && product_gate == GATE_Q) | reset),
    .test_enable (scan_en),
    .gated_clk   (hidden_clock)
  );

  // Write each byte under a constant index, because Yosys's reading of a
  // part-select at a variable base kept only the first byte
  always_ff @(posedge rh_clock) begin
    if (product_valid && product_gate == GATE_R) begin
      for (int k = 0; k < 16; k++) begin
        if (k >= int'(product_base) && k < int'(product_base) + GROUP) begin
          rh[8*k +: 8] <= 8'(product[k - int'(product_base)] >>> 8);
        end
      end
    end
  end

  // Hold the first pass of h' aside at 24 lanes, because the head of the
  // previous pixel still reads hidden after that pass ends.
  generate
    if (PASSES > 1) begin : g_two_passes
      logic [7:0] first_pass [OUTPUTS];

      always_ff @(posedge hidden_clock) begin
        if (product_valid && product_gate == GATE_Q) begin
          for (int k = 0; k < 16; k++) begin
            if (k >= int'(product_base) && k < int'(product_base) + GROUP) begin
              if (k < OUTPUTS) begin
                first_pass[k % OUTPUTS] <= blended[k - int'(product_base)];
              end else begin
                hidden[8*k +: 8] <= blended[k - int'(product_base)];
              end
            end
          end
          if (product_base == 4'(OUTPUTS)) begin
            for (int j = 0; j < OUTPUTS; j++) begin
              hidden[8*j +: 8] <= first_pass[j];
            end
          end
        end
      end
    end else begin : g_one_pass
      always_ff @(posedge hidden_clock) begin
        if (product_valid && product_gate == GATE_Q) begin
          for (int k = 0; k < 16; k++) begin
            if (k >= int'(product_base) && k < int'(product_base) + GROUP) begin
              hidden[8*k +: 8] <= blended[k - int'(product_base)];
            end
          end
        end
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (reset) begin
      rh_valid <= 1'b0;
      hidden_valid <= 1'b0;
    end else begin
      rh_valid <= product_valid && product_gate == GATE_R && product_last;
      hidden_valid <= product_valid && product_gate == GATE_Q && product_last;
    end
  end

  // Form the first hidden state from the context
  logic        seed_valid;
  logic [8:0]  seed [16];
  logic        seed_negative [16];
  logic        seed_clock;
  logic        init_hidden_clock;

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (init_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (seed_clock)
  );

  clock_gate u_init_hidden_gate (
    .clk         (clk),
    .enable      (seed_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (init_hidden_clock)
  );

  always_ff @(posedge seed_clock) begin
    if (init_valid) begin
      for (int i = 0; i < 16; i++) begin
        seed[i] <= sigmoid_magnitude(12'($signed(init_context[8*i +: 8])) <<< 2);
        seed_negative[i] <= init_context[8*i+7];
      end
    end
  end

  always_ff @(posedge init_hidden_clock) begin
    if (seed_valid) begin
      for (int i = 0; i < 16; i++) begin
        init_hidden[8*i +: 8] <= half_tanh(seed[i], seed_negative[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seed_valid <= 1'b0;
      init_hidden_valid <= 1'b0;
    end else begin
      seed_valid <= init_valid;
      init_hidden_valid <= seed_valid;
    end
  end

  // Disparity head: delta, clamp, then the update
  logic               step_valid;
  logic signed [10:0] step_delta;
  logic [9:0]         step_disparity;
  logic [7:0]         step_pixel;
  logic               clamp_valid;
  logic [9:0]         clamp_new;
  logic [9:0]         clamp_old;
  logic [7:0]         clamp_pixel;
  logic               disparity_clock;

  always_ff @(posedge clk) begin
    if (head_valid) begin
      step_delta <= 11'(bias_h) + 11'($signed(head_sum) >>> 10);
      step_disparity <= head_first ? 10'd0 : head_disparity[9:0];
      step_pixel <= head_pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      logic signed [11:0] moved;
      moved = 12'({2'b00, step_disparity}) + 12'(step_delta);
      if (moved < 0) begin
        clamp_new <= '0;
      end else if (moved > 12'sd1023) begin
        clamp_new <= 10'd1023;
      end else begin
        clamp_new <= moved[9:0];
      end
      clamp_old <= step_disparity;
      clamp_pixel <= step_pixel;
    end
  end

  clock_gate u_disparity_gate (
    .clk         (clk),
    .enable      (clamp_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (disparity_clock)
  );

  always_ff @(posedge disparity_clock) begin
    if (clamp_valid) begin
      disparity_word[31:16] <= 16'({6'b0, clamp_new}) - 16'({6'b0, clamp_old});
      disparity_word[15:0] <= {6'b0, clamp_new};
      disparity_pixel <= clamp_pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
      clamp_valid <= 1'b0;
      disparity_valid <= 1'b0;
    end else begin
      step_valid <= head_valid;
      clamp_valid <= step_valid;
      disparity_valid <= clamp_valid;
    end
  end

endmodule
