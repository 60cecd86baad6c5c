// Four-state reset testbench
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF_NS = 0.4715;
  localparam real APB_HALF_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int CORE_RESET_APB_CYCLES = 5;
  localparam int APB_RESET_CYCLES = 8;
  localparam int APB_TIMEOUT_CYCLES = 100;
  localparam int REPORT_LIMIT = 10;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] TILE = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         feat_valid = 1'b0;
  wire          feat_ready;
  logic [127:0] feat_data = 'x;
  wire          disp_valid;
  logic         disp_ready = 1'b0;
  wire  [31:0]  disp_data;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 'x;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic [3:0]   apb_pstrb = 'x;
  logic [2:0]   apb_pprot = 'x;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  wire  [7:0]   scan_out;

  abeam_due u_dut (.*);

  // Clocks
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(APB_HALF_NS) apb_clk = ~apb_clk;

  // Watch the control outputs once each reset pin has risen
  logic core_released = 1'b0;
  logic apb_released = 1'b0;
  int   core_samples = 0;
  int   apb_samples = 0;
  int   unknowns = 0;
  int   data_unknowns = 0;
  int   apb_timeouts = 0;

  task automatic report_unknown(input string name, input logic value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("four_state: %0t: %s is %b", $realtime, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_released) begin
      core_samples++;
      if ($isunknown(feat_ready)) report_unknown("feat_ready", feat_ready);
      if ($isunknown(disp_valid)) report_unknown("disp_valid", disp_valid);
      if ($isunknown(disp_data)) data_unknowns++;
    end
    if (apb_released) begin
      if ($isunknown(apb_pready)) report_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", apb_pslverr);
    end
  end

  always @(negedge apb_clk) begin
    if (apb_released) begin
      apb_samples++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", apb_pslverr);
    end
  end

  // One APB access; address and data are unknown outside it
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 'x;
    apb_pstrb <= write ? 4'b1111 : 4'b0000;
    apb_pprot <= 3'b000;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_TIMEOUT_CYCLES);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 'x;
    apb_paddr <= 'x;
    apb_pwdata <= 'x;
    apb_pstrb <= 'x;
    apb_pprot <= 'x;
    if (waits >= APB_TIMEOUT_CYCLES) begin
      $display("four_state: APB access to 0x%03h got no apb_pready in %0d cycles", address, waits);
      apb_timeouts++;
    end else if (write) begin
      $display("four_state: %0t: APB write 0x%03h, data 0x%08h, pslverr %b, %0d cycles in the access phase",
               $realtime, address, data, error, waits);
    end else begin
      $display("four_state: %0t: APB read 0x%03h, data 0x%08h, pslverr %b, %0d cycles in the access phase",
               $realtime, address, read_data, error, waits);
    end
  endtask

  // Feature words, valid held until taken and then dropped at random
  int accepted = 0;
  int taken = 0;
  logic feature_traffic = 1'b0;

  always @(posedge core_clk) begin
    if (feature_traffic) begin
      if (feat_valid && feat_ready) begin
        accepted++;
      end
      if (disp_valid && disp_ready) begin
        taken++;
      end
      if (!feat_valid || feat_ready) begin
        if ($urandom_range(3) != 0) begin
          feat_valid <= 1'b1;
          feat_data <= {$urandom, $urandom, $urandom, $urandom};
        end else begin
          feat_valid <= 1'b0;
          feat_data <= 'x;
        end
      end
      disp_ready <= $urandom_range(1);
    end
  end

  // Reset, traffic and the STATUS read
  logic [31:0] read_data;
  logic        error;
  int          core_edges;
  int          apb_edges;
  int          run_cycles = 1000;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("cycles=%d", run_cycles));
    $display("four_state: both resets low from 0 ns, every register and memory starts unknown");

    // Hold both resets for their minimum lengths
    fork
      begin
        core_edges = 0;
        apb_edges = 0;
        fork
          repeat (CORE_RESET_CYCLES) begin @(posedge core_clk); core_edges++; end
          repeat (CORE_RESET_APB_CYCLES) begin @(posedge apb_clk); apb_edges++; end
        join
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_released = 1'b1;
        $display("four_state: %0t: core_rst_n released after %0d core_clk and %0d apb_clk edges",
                 $realtime, core_edges, apb_edges);
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
        apb_released = 1'b1;
        $display("four_state: %0t: apb_rst_n released after %0d apb_clk edges", $realtime, APB_RESET_CYCLES);
      end
    join

    // Offer feature words once both resets have risen
    feature_traffic = 1'b1;
    fork
      begin
        repeat (run_cycles) @(posedge core_clk);
      end
      begin
        repeat (6) @(posedge apb_clk);
        apb_access(1'b1, TILE, 32'h0000_0820, read_data, error);
        apb_access(1'b1, CTRL, 32'h0000_0001, read_data, error);
        repeat (10) @(posedge apb_clk);
        apb_access(1'b0, STATUS, 32'h0, read_data, error);
      end
    join

    // Verdict
    $display("four_state: %0d core_clk and %0d apb_clk samples, %0d feature words accepted, %0d disparity words taken",
             core_samples, apb_samples, accepted, taken);
    if (data_unknowns > 0) begin
      $display("four_state: note: disp_data had unknown bits in %0d samples (not judged)", data_unknowns);
    end
    if (core_samples < run_cycles || apb_samples == 0) begin
      $display("FAIL four_state: %0d core_clk samples, the run ended early", core_samples);
    end else if (unknowns > 0) begin
      $display("FAIL four_state: %0d unknown samples, a control output is X or Z after reset", unknowns);
    end else if (apb_timeouts > 0) begin
      $display("FAIL four_state: %0d APB accesses without apb_pready, the bridge hangs", apb_timeouts);
    end else begin
      $display("PASS four_state: 0 unknown samples of feat_ready, disp_valid, apb_pready, apb_pslverr over %0d core_clk cycles after reset",
               core_samples);
    end
    $finish;
  end

endmodule
