// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset,
  output logic reset_ahead
);

  logic release_1;
  logic release_2;
  logic hold_1;
  logic hold_2;
  logic hold_3;

  // Assert asynchronously, release on clock edges
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      release_1 <= 1'b0;
      release_2 <= 1'b0;
    end else begin
      release_1 <= 1'b1;
      release_2 <= release_1;
    end
  end

  // Retime through plain flops. The assertion reaches release_2 at any
  // phase, so hold_1 can go metastable and only hold_2 is fanned out.
  always_ff @(posedge clk) begin
    hold_1 <= ~release_2;
    hold_2 <= hold_1;
    hold_3 <= hold_2;
  end

  // The domain reset, and its value one cycle ahead for the handshake
  // output registers, which clear on the edge where the domain enters reset
  assign reset = hold_3;
  assign reset_ahead = hold_2;

endmodule
