// Pyramid lookup

module lookup (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             lookup_valid,
  input  logic [7:0]       lookup_pixel,
  input  logic [15:0]      lookup_disparity,

  input  logic [14:0]      pooler_we,
  input  logic [7:0]       pyr_waddr,
  input  logic [63:0]      pyr_wdata_l0,
  input  logic [63:0]      pyr_wdata_l1,
  input  logic [63:0]      pyr_wdata_l2,
  input  logic [63:0]      pyr_wdata_l3,

  output logic [14:0]      pyr_ce,
  output logic [14:0]      pyr_we,
  output logic [7:0]       pyr_addr,
  output logic [15*64-1:0] pyr_wdata,
  input  logic [15*64-1:0] pyr_rdata,

  output logic             window_valid,
  output logic [287:0]     window
);

  localparam int LEVELS = 4;


  logic [11:0] index;
  logic [14:0] bank_enable;
  logic [LEVELS-1:0][3:0] rotation;

  // Find the window start and its two octets at each level
  assign index = lookup_disparity[15:4];

  for (genvar level = 0; level < LEVELS; level++) begin : g_centre
    logic signed [13:0] start;
    logic signed [10:0] low_octet;
    logic signed [10:0] high_octet;

    assign start = $signed({2'b00, index >> level}) - 14'sd4;
    assign low_octet = start[13:3];
    assign high_octet = low_octet + 11'sd1;
    assign rotation[level] = start[3:0];

    for (genvar octet = 0; octet < (8 >> level); octet++) begin : g_octet
      assign bank_enable[(16 - (16 >> level)) + octet] = (low_octet == octet) || (high_octet == octet);
    end
  end

  // Register the request
  logic [14:0] read_enable;
  logic [7:0]  read_pixel;
  logic [LEVELS-1:0][3:0] read_rotation;
  logic        read_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= '0;
      read_valid <= 1'b0;
    end else begin
      read_enable <= lookup_valid ? bank_enable : '0;
      read_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_pixel <= lookup_pixel;
    read_rotation <= rotation;
  end

  // Drive the banks from the pooler or the read
  logic writing;

  assign writing = |pooler_we;
  assign pyr_we = pooler_we;
  assign pyr_ce = pooler_we | read_enable;
  assign pyr_addr = writing ? pyr_waddr : read_pixel;

  for (genvar bank = 0; bank < 8; bank++) begin : g_wdata_l0
    assign pyr_wdata[64*bank +: 64] = pyr_wdata_l0;
  end

  for (genvar bank = 8; bank < 12; bank++) begin : g_wdata_l1
    assign pyr_wdata[64*bank +: 64] = pyr_wdata_l1;
  end

  assign pyr_wdata[64*12 +: 64] = pyr_wdata_l2;
  assign pyr_wdata[64*13 +: 64] = pyr_wdata_l2;
  assign pyr_wdata[64*14 +: 64] = pyr_wdata_l3;

  // Hold the selects for the read data cycle
  logic [14:0] select;
  logic [LEVELS-1:0][3:0] select_rotation;
  logic        select_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    select <= read_enable;
    select_rotation <= read_rotation;
  end

  // The two octets of a window always differ in parity, so the even and odd
  // banks are gathered separately and the order is folded into a rotation by
  // the low four bits of the start. Octets outside the level are never
  // enabled, which gives the zeros at the ends without a separate clamp.
  logic [287:0] window_next;

  for (genvar level = 0; level < LEVELS; level++) begin : g_select
    logic [63:0]  even_octet;
    logic [63:0]  odd_octet;
    logic [255:0] doubled;
    logic [255:0] rotated;

    always_comb begin
      even_octet = '0;
      odd_octet = '0;
      for (int octet = 0; octet < (8 >> level); octet++) begin
        if (octet % 2 == 0) begin
          even_octet = even_octet | ({64{select[(16 - (16 >> level)) + octet]}} & pyr_rdata[64*((16 - (16 >> level)) + octet) +: 64]);
        end else begin
          odd_octet = odd_octet | ({64{select[(16 - (16 >> level)) + octet]}} & pyr_rdata[64*((16 - (16 >> level)) + octet) +: 64]);
        end
      end
    end

    assign doubled = {odd_octet, even_octet, odd_octet, even_octet};
    assign rotated = doubled >> {select_rotation[level], 3'b000};
    assign window_next[72*level +: 72] = rotated[71:0];
  end

  // Register the window
  logic window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (select_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= window_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= select_valid;
    end
  end

endmodule
