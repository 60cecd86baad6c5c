// MAC lane

module mac_lane #(
  parameter bit ACCUMULATE = 1'b1
) (
  input  logic               operand_clk,
  input  logic               accumulator_clk,

  input  logic [7:0]         operand_a_next,
  input  logic [7:0]         operand_b_next,
  input  logic               restart,

  output logic signed [15:0] product,
  output logic signed [23:0] acc
);

  logic signed [7:0] operand_a;
  logic signed [7:0] operand_b;

  // Register the operands beside the multiplier
  always_ff @(posedge operand_clk) begin
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
  end

  // Multiply
  always_ff @(posedge operand_clk) begin
    product <= operand_a * operand_b;
  end

  // Accumulate, restarting from the product on the first beat. The restart
  // clears the accumulator operand so that the product path has no mux.
  if (ACCUMULATE) begin : g_accumulator
    logic signed [23:0] addend;
    logic [23:0]        extended;
    logic [12:0]        low_sum;
    logic [11:0]        high_sum;
    logic [11:0]        high_sum_carry;

    assign addend = restart ? '0 : acc;
    assign extended = 24'(product);

    // Add as a carry select, because synthesis leaves a flat 24-bit adder as
    // a ripple chain and the restart select already takes part of the cycle
    assign low_sum = {1'b0, addend[11:0]} + {1'b0, extended[11:0]};
    assign high_sum = addend[23:12] + extended[23:12];
    assign high_sum_carry = addend[23:12] + extended[23:12] + 12'd1;

    always_ff @(posedge accumulator_clk) begin
      acc <= {low_sum[12] ? high_sum_carry : high_sum, low_sum[11:0]};
    end
  end else begin : g_no_accumulator
    assign acc = '0;
  end

endmodule
