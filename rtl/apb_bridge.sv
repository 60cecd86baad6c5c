// APB to core clock bridge

module apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        reset,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_REQUEST = 2'd2;
  localparam logic [1:0] STATE_DONE = 2'd3;

  // APB side
  logic [1:0]  state;
  logic        start;
  logic        request;
  logic        ready;
  logic        error;
  logic [31:0] read_data;
  logic        apb_acknowledge;
  logic        apb_core_up;

  // Core side
  logic        core_request;
  logic        core_up;
  logic        armed;
  logic        issued;
  logic        issue;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  // Bring the core state and acknowledge to the APB clock
  synchronizer u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (acknowledge),
    .data_out (apb_acknowledge)
  );

  synchronizer u_core_up_sync (
    .clk      (apb_clk),
    .data_in  (core_up),
    .data_out (apb_core_up)
  );

  // Capture the access in its first cycle. The holding registers then
  // stay unchanged until the core has acknowledged or left the access.
  assign start = (state == STATE_IDLE) & apb_psel & ~apb_reset;

  always_ff @(posedge apb_clk) begin
    if (start) begin
      req_write <= apb_pwrite;
      req_addr <= apb_paddr;
      req_wdata <= apb_pwdata;
      req_strb <= apb_pstrb;
    end
  end

  // Run the access. The core state is judged in the first cycle, so an
  // access that begins just after a core reset is refused.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      state <= STATE_IDLE;
      request <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
      read_data <= 32'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (apb_psel & ~apb_core_up) begin
            state <= STATE_DONE;
            ready <= 1'b1;
            error <= 1'b1;
          end else if (apb_psel & apb_acknowledge) begin
            state <= STATE_WAIT;
          end else if (apb_psel) begin
            state <= STATE_REQUEST;
            request <= 1'b1;
          end
        end
        STATE_WAIT: begin
          if (~apb_core_up) begin
            state <= STATE_DONE;
            ready <= 1'b1;
            error <= 1'b1;
          end else if (~apb_acknowledge) begin
            state <= STATE_REQUEST;
            request <= 1'b1;
          end
        end
        STATE_REQUEST: begin
          if (~apb_core_up) begin
            state <= STATE_DONE;
            request <= 1'b0;
            ready <= 1'b1;
            error <= 1'b1;
          end else if (apb_acknowledge) begin
            state <= STATE_DONE;
            request <= 1'b0;
            ready <= 1'b1;
            error <= response_error;
            read_data <= response_data;
          end
        end
        default: begin
          state <= STATE_IDLE;
          ready <= 1'b0;
          error <= 1'b0;
          read_data <= 32'd0;
        end
      endcase
    end
  end

  assign apb_pready = ready & ~apb_reset;
  assign apb_pslverr = error & ~apb_reset;
  assign apb_prdata = read_data & {32{~apb_reset}};

  // Bring the request to the core clock
  synchronizer u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (core_request)
  );

  // Mark the core as out of reset
  always_ff @(posedge clk) begin
    if (reset) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // Execute each request once. After a core reset a request that is
  // still high is stale, so the core waits to see it low first.
  assign issue = armed & core_request & ~issued;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      issued <= 1'b0;
      req_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (~core_request) begin
        armed <= 1'b1;
      end
      req_valid <= issue;
      if (issue) begin
        issued <= 1'b1;
      end else if (acknowledge & ~core_request) begin
        issued <= 1'b0;
      end
      if (rsp_valid) begin
        acknowledge <= 1'b1;
      end else if (~core_request) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Hold the response for the APB side. It has no reset, because the
  // APB side may still be sampling it when the core enters reset.
  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      response_error <= rsp_error;
      response_data <= rsp_rdata;
    end
  end

endmodule
