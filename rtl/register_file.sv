// Register file

module register_file #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [11:0]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_strb,
  output logic         rsp_valid,
  output logic         rsp_error,
  output logic [31:0]  rsp_rdata,

  output logic         ctrl_enable,
  output logic         ctrl_flush,
  output logic [7:0]   tile_width,
  output logic [3:0]   tile_iterations,
  output logic         weight_write,
  output logic [6:0]   weight_address,
  output logic [255:0] weight_data,

  input  logic         status_busy,
  input  logic         status_active,
  input  logic         status_loading
);

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_TILE = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h00c;
  localparam logic [11:0] ADDRESS_WADDR = 12'h010;
  localparam logic [11:0] ADDRESS_WDATA = 12'h014;

  localparam logic [7:0] WEIGHT_WORDS = 8'd63;

  logic        select_ctrl;
  logic        select_tile;
  logic        select_status;
  logic        select_config;
  logic        select_waddr;
  logic        select_wdata;
  logic        known;

  logic        width_valid;
  logic        iterations_valid;
  logic        weight_locked;
  logic        write_refused;
  logic        error;
  logic        write_done;
  logic        store_word;

  logic [2:0]  part;
  logic [6:0]  word;
  logic        weight_clk;
  logic [31:0] read_data;

  // Decode the address
  assign select_ctrl = (req_addr == ADDRESS_CTRL);
  assign select_tile = (req_addr == ADDRESS_TILE);
  assign select_status = (req_addr == ADDRESS_STATUS);
  assign select_config = (req_addr == ADDRESS_CONFIG);
  assign select_waddr = (req_addr == ADDRESS_WADDR);
  assign select_wdata = (req_addr == ADDRESS_WDATA);
  assign known = select_ctrl | select_tile | select_status | select_config | select_waddr | select_wdata;

  // Check the access
  assign width_valid = (req_wdata[7:0] == 8'd32) | (req_wdata[7:0] == 8'd64) | (req_wdata[7:0] == 8'd96) | (req_wdata[7:0] == 8'd128);
  assign iterations_valid = (req_wdata[11:8] != 4'd0) & (req_wdata[11:8] <= 4'd8);
  assign weight_locked = ctrl_enable | status_busy;

  assign write_refused = (req_strb != 4'b1111)
                       | select_status
                       | select_config
                       | (select_tile & ~(width_valid & iterations_valid))
                       | ((select_waddr | select_wdata) & weight_locked);

  assign error = ~known | (req_write & write_refused);
  assign write_done = req_valid & req_write & ~error;

  // Control and tile registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_enable <= 1'b0;
      ctrl_flush <= 1'b0;
    end else if (write_done & select_ctrl) begin
      ctrl_enable <= req_wdata[0];
      ctrl_flush <= req_wdata[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_width <= 8'd128;
      tile_iterations <= 4'd8;
    end else if (write_done & select_tile) begin
      tile_width <= req_wdata[7:0];
      tile_iterations <= req_wdata[11:8];
    end
  end

  // Count weight parts and words
  assign store_word = write_done & select_wdata & (part == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      part <= 3'd0;
      word <= 7'd0;
      weight_write <= 1'b0;
    end else begin
      weight_write <= store_word;
      if (write_done & select_waddr) begin
        part <= 3'd0;
        word <= req_wdata[6:0];
      end else begin
        if (write_done & select_wdata) begin
          part <= part + 3'd1;
        end
        if (weight_write) begin
          word <= word + 7'd1;
        end
      end
    end
  end

  assign weight_address = word;

  // Shift each part in from the top. After eight writes part k sits in
  // bits 32k+31 to 32k, which is the only state the memory ever sees.
  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      ((write_done & select_wdata) | reset),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_data <= {req_wdata, weight_data[255:32]};
  end

  // Select the read data
  always_comb begin
    case (req_addr)
      ADDRESS_CTRL: read_data = {30'd0, ctrl_flush, ctrl_enable};
      ADDRESS_TILE: read_data = {20'd0, tile_iterations, tile_width};
      ADDRESS_STATUS: read_data = {29'd0, status_loading, status_active, status_busy};
      ADDRESS_CONFIG: read_data = {16'd0, WEIGHT_WORDS, 8'(LANES)};
      ADDRESS_WADDR: read_data = {21'd0, part, 1'b0, word};
      default: read_data = 32'd0;
    endcase
  end

  // Respond in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= req_valid;
      rsp_error <= req_valid & error;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid & ~req_write & ~error) begin
      rsp_rdata <= read_data;
    end else begin
      rsp_rdata <= 32'd0;
    end
  end

endmodule
