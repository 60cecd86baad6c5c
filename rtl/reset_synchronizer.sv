// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic release_1;
  logic release_2;
  logic hold_1;
  logic hold_2;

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

  // Retime through two plain flops so that the assertion, which reaches
  // release_2 at any phase, settles before it fans out to the domain.
  always_ff @(posedge clk) begin
    hold_1 <= ~release_2;
    hold_2 <= hold_1;
  end

  assign reset = hold_2;

endmodule
