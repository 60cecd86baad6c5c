// Feature input stage

module input_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         feat_valid,
  output logic         feat_ready,
  input  logic [127:0] feat_data,

  input  logic         enable,
  input  logic         flush,
  input  logic [7:0]   tile_width,
  input  logic [3:0]   tile_iterations,

  output logic         lr_full,
  output logic [7:0]   lr_width,
  output logic [3:0]   lr_iterations,
  output logic         ctx_full,
  input  logic         lr_release,
  input  logic         ctx_release,
  output logic         loading,
  output logic         partial,

  output logic         left_ce,
  output logic         left_we,
  output logic [7:0]   left_addr,
  output logic [127:0] left_wdata,
  output logic         right_a_ce,
  output logic         right_a_we,
  output logic [7:0]   right_a_addr,
  output logic [127:0] right_a_wdata,
  output logic         right_b_ce,
  output logic         right_b_we,
  output logic [7:0]   right_b_addr,
  output logic [127:0] right_b_wdata,
  output logic         context_ce,
  output logic         context_we,
  output logic [7:0]   context_addr,
  output logic [127:0] context_wdata,

  input  logic         seq_left_read,
  input  logic [7:0]   seq_left_addr,
  input  logic         seq_right_read,
  input  logic [7:0]   seq_right_a_addr,
  input  logic [7:0]   seq_right_b_addr,
  input  logic         seq_context_read,
  input  logic [7:0]   seq_context_addr
);

  localparam logic [1:0] GROUP_LEFT = 2'd0;
  localparam logic [1:0] GROUP_RIGHT = 2'd1;
  localparam logic [1:0] GROUP_CONTEXT = 2'd2;

  localparam int BANK_LEFT = 0;
  localparam int BANK_RIGHT_A = 1;
  localparam int BANK_RIGHT_B = 2;
  localparam int BANK_CONTEXT = 3;

  // Position of the next word at the port
  logic [1:0] group;
  logic       row;
  logic [7:0] column;

  logic       ready;
  logic       flush_late;
  logic       accept;
  logic       step;

  logic [7:0] width;
  logic [3:0] iterations;

  logic [7:0] last_column;
  logic       row_end;
  logic       group_end;
  logic [1:0] next_group;
  logic       at_context;
  logic       at_tile_first;
  logic       at_last_right;
  logic       at_last_context;
  logic       after_context;

  logic [7:0] pixel_address;
  logic [7:0] right_address;
  logic [7:0] address;
  logic [3:0] bank;

  // Word in the input register
  logic         input_clk;
  logic         in_valid;
  logic [127:0] in_data;
  logic [7:0]   in_address;
  logic [3:0]   in_bank;
  logic         in_tile_first;
  logic         in_last_right;
  logic         in_last_context;

  logic       write;
  logic       lr_set;
  logic       ctx_set;
  logic       lr_full_next;
  logic       ctx_full_next;
  logic       hold_first;
  logic       ready_stay;
  logic       ready_step;

  // Accept at the port
  assign feat_ready = ready & ~reset;
  assign accept = feat_valid & ready & ~reset;

  // Discard words taken under a ready that was granted for a flush
  assign step = accept & ~flush_late;

  // Frame the tile by count
  assign last_column = (group == GROUP_RIGHT) ? width + 8'd63 : width - 8'd1;
  assign row_end = (column == last_column);
  assign group_end = row & row_end;
  assign next_group = (group == GROUP_CONTEXT) ? GROUP_LEFT : group + 2'd1;

  assign at_context = (group == GROUP_CONTEXT);
  assign at_tile_first = (group == GROUP_LEFT) & ~row & (column == 8'd0);
  assign at_last_right = (group == GROUP_RIGHT) & group_end;
  assign at_last_context = at_context & group_end;
  assign after_context = (at_context & ~at_last_context) | at_last_right;

  always_ff @(posedge clk) begin
    if (reset | flush) begin
      group <= GROUP_LEFT;
      row <= 1'b0;
      column <= 8'd0;
    end else if (step) begin
      if (group_end) begin
        group <= next_group;
      end
      if (row_end) begin
        row <= ~row;
        column <= 8'd0;
      end else begin
        column <= column + 8'd1;
      end
    end
  end

  // Map the position to a bank and address
  assign pixel_address = {row, column[6:0]};
  assign right_address = row ? 8'd96 + {1'b0, column[7:1]} : {1'b0, column[7:1]};
  assign address = (group == GROUP_RIGHT) ? right_address : pixel_address;

  assign bank[BANK_LEFT] = (group == GROUP_LEFT);
  assign bank[BANK_RIGHT_A] = (group == GROUP_RIGHT) & ~column[0];
  assign bank[BANK_RIGHT_B] = (group == GROUP_RIGHT) & column[0];
  assign bank[BANK_CONTEXT] = at_context;

  // Register the word beside the port
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ready | reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data <= feat_data;
    in_address <= address;
    in_bank <= bank;
    in_tile_first <= at_tile_first;
    in_last_right <= at_last_right;
    in_last_context <= at_last_context;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      flush_late <= 1'b0;
    end else begin
      in_valid <= step & ~flush;
      flush_late <= flush;
    end
  end

  // Write the feature memories
  assign write = in_valid & ~flush & ~reset;
  assign lr_set = write & in_last_right;
  assign ctx_set = write & in_last_context;

  assign left_ce = (write & in_bank[BANK_LEFT]) | seq_left_read;
  assign left_we = write & in_bank[BANK_LEFT];
  assign left_addr = left_we ? in_address : seq_left_addr;
  assign left_wdata = in_data;

  assign right_a_ce = (write & in_bank[BANK_RIGHT_A]) | seq_right_read;
  assign right_a_we = write & in_bank[BANK_RIGHT_A];
  assign right_a_addr = right_a_we ? in_address : seq_right_a_addr;
  assign right_a_wdata = in_data;

  assign right_b_ce = (write & in_bank[BANK_RIGHT_B]) | seq_right_read;
  assign right_b_we = write & in_bank[BANK_RIGHT_B];
  assign right_b_addr = right_b_we ? in_address : seq_right_b_addr;
  assign right_b_wdata = in_data;

  assign context_ce = (write & in_bank[BANK_CONTEXT]) | seq_context_read;
  assign context_we = write & in_bank[BANK_CONTEXT];
  assign context_addr = context_we ? in_address : seq_context_addr;
  assign context_wdata = in_data;

  // Track stored tiles
  assign lr_full_next = lr_set | (lr_full & ~lr_release & ~flush);
  assign ctx_full_next = ctx_set | (ctx_full & ~ctx_release);

  always_ff @(posedge clk) begin
    if (reset) begin
      lr_full <= 1'b0;
      ctx_full <= 1'b0;
    end else begin
      lr_full <= lr_full_next;
      ctx_full <= ctx_full_next;
    end
  end

  // Sample the tile settings with the first left word. The framing
  // counter reads the width from the second word on, and that word
  // cannot end a row at any legal width.
  always_ff @(posedge clk) begin
    if (reset) begin
      width <= 8'd128;
      iterations <= 4'd8;
    end else if (write & in_tile_first) begin
      width <= tile_width;
      iterations <= tile_iterations;
    end
  end

  assign lr_width = width;
  assign lr_iterations = iterations;

  // Flag a tile whose load has begun
  always_ff @(posedge clk) begin
    if (reset | flush) begin
      loading <= 1'b0;
    end else if (write & in_tile_first) begin
      loading <= 1'b1;
    end else if (ctx_set) begin
      loading <= 1'b0;
    end
  end

  assign partial = loading;

  // Predict ready for the next word. Both outcomes of this cycle's
  // transfer are prepared, so feat_valid only selects between them.
  assign hold_first = ~enable | lr_full_next;
  assign ready_stay = ~(at_tile_first & hold_first) & ~(at_context & ctx_full_next);
  assign ready_step = ~(at_last_context & hold_first) & ~(after_context & ctx_full_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else if (flush) begin
      ready <= 1'b1;
    end else if (step) begin
      ready <= ready_step;
    end else begin
      ready <= ready_stay;
    end
  end

endmodule
