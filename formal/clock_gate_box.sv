// Clock gate as a box

// The proofs read the gate as a box, and formal/ungate.py turns every
// register behind it into a register with an enable of enable | test_enable.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
