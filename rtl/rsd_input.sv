// ----------------------------------------------------------------------------
// rsd_input.sv  Arrival: framing, sorter, syndromes, buffer write
// ----------------------------------------------------------------------------

module rsd_input (
  input  logic              clk,
  input  logic              rst,

  input  logic              in_valid,
  input  logic [51:0]       in_data,
  input  logic              mode_enable,
  input  logic              test_enable,

  output logic              bw_en,
  output logic              bw_we,
  output logic [2:0]        bw_buf,
  output logic [7:0]        bw_addr,
  output logic [63:0]       bw_wdata,

  output logic              cw_done,
  output logic [2:0]        cw_buf,
  output logic              cw_half,
  output logic              cw_mode,
  output logic              spacing_error,

  output logic [48*9-1:0]   bank_pos,
  output logic [48*10-1:0]  bank_X,
  output logic [48*10-1:0]  bank_x,
  output logic [49*10-1:0]  bank_synd
);

  localparam int          ENTRIES     = 48;
  localparam int          SYNDROMES   = 49;
  localparam int          LAST_BEAT   = 228;
  localparam int          LAST_BUFFER = 4;
  localparam int          GAP_CYCLES  = 32;
  localparam int          MIN_SPACING = 16;
  localparam logic [8:0]  FIRST_POS   = 9'd457;
  localparam logic [9:0]  FIRST_X     = 10'h3a5;   // alpha^457
  localparam logic [9:0]  FIRST_x     = 10'h321;   // alpha^-457

  // ==========================================================================
  // Field helpers
  // ==========================================================================

  function automatic logic [9:0] times_alpha(input logic [9:0] value);
    return {value[8:0], 1'b0} ^ {6'b0, value[9], 2'b0, value[9]};
  endfunction

  function automatic logic [9:0] times_alpha_inverse(input logic [9:0] value);
    return {value[0], value[9:4], value[3] ^ value[0], value[2:1]};
  endfunction

  function automatic logic [9:0] times_alpha_power(input logic [9:0] value, input int power);
    logic [9:0] result;
    result = value;
    for (int n = 0; n < power; n++) begin
      result = times_alpha(result);
    end
    return result;
  endfunction

  // ==========================================================================
  // Beat register at the pins
  // ==========================================================================

  logic        valid_q;
  logic [51:0] beat_q;

  // Reset holds the valid bit high so that the idle count of the framing
  // starts with the first cycle after reset. Nothing is accepted from it.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b1;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= in_data;
  end

  // ==========================================================================
  // Spacing check and framing
  // ==========================================================================

  logic [5:0] idle_q;
  logic [4:0] since_q;
  logic       wait_gap_q;
  logic [7:0] beat_count_q;
  logic [2:0] buffer_q;
  logic       half_q;
  logic       mode_q;

  logic       gap_seen;
  logic       too_close;
  logic       spacing_hit;
  logic       accept;
  logic [7:0] beat_index;
  logic       first_beat;
  logic       last_beat;

  // An idle count of 32 means a gap long enough to restart framing, and a
  // spacing count of 16 means no accepted beat within the last 15 cycles.
  assign gap_seen    = (idle_q == 6'(GAP_CYCLES));
  assign too_close   = (since_q < 5'(MIN_SPACING));
  assign spacing_hit = valid_q & too_close;
  assign accept      = valid_q & ~too_close & (~wait_gap_q | gap_seen);
  assign beat_index  = gap_seen ? 8'd0 : beat_count_q;
  assign first_beat  = (beat_index == 8'd0);
  assign last_beat   = (beat_index == 8'(LAST_BEAT));

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= 6'd0;
    end else if (valid_q) begin
      idle_q <= 6'd0;
    end else if (!gap_seen) begin
      idle_q <= idle_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      since_q <= 5'(MIN_SPACING);
    end else if (accept) begin
      since_q <= 5'd1;
    end else if (too_close) begin
      since_q <= since_q + 5'd1;
    end
  end

  // Framing restarts only after a long gap, both after reset and after a
  // spacing error, because the stream carries no start marker.
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_gap_q <= 1'b1;
    end else if (spacing_hit) begin
      wait_gap_q <= 1'b1;
    end else if (accept) begin
      wait_gap_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count_q <= 8'd0;
    end else if (spacing_hit) begin
      beat_count_q <= 8'd0;
    end else if (accept) begin
      beat_count_q <= last_beat ? 8'd0 : beat_index + 8'd1;
    end
  end

  // Codeword sequence number
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_q <= 3'd0;
      half_q   <= 1'b0;
    end else if (accept && last_beat) begin
      buffer_q <= (buffer_q == 3'(LAST_BUFFER)) ? 3'd0 : buffer_q + 3'd1;
      half_q   <= ~half_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q <= 1'b0;
    end else if (accept && first_beat) begin
      mode_q <= mode_enable;
    end
  end

  // ==========================================================================
  // Codeword buffer write
  // ==========================================================================

  logic        bw_en_q;
  logic [2:0]  bw_buf_q;
  logic [7:0]  bw_addr_q;
  logic [51:0] work_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bw_en_q   <= 1'b0;
      bw_buf_q  <= 3'd0;
      bw_addr_q <= 8'd0;
    end else begin
      bw_en_q <= accept;
      if (accept) begin
        bw_buf_q  <= buffer_q;
        bw_addr_q <= beat_index;
      end
    end
  end

  // The write data register also holds the beat for the two symbol steps.
  always_ff @(posedge clk) begin
    if (accept) begin
      work_q <= beat_q;
    end
  end

  assign bw_en    = bw_en_q;
  assign bw_we    = bw_en_q;
  assign bw_buf   = bw_buf_q;
  assign bw_addr  = bw_addr_q;
  assign bw_wdata = {12'd0, work_q};

  // ==========================================================================
  // Codeword events
  // ==========================================================================

  logic       cw_done_q;
  logic [2:0] cw_buf_q;
  logic       cw_half_q;
  logic       cw_mode_q;
  logic       spacing_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cw_done_q       <= 1'b0;
      cw_buf_q        <= 3'd0;
      cw_half_q       <= 1'b0;
      cw_mode_q       <= 1'b0;
      spacing_error_q <= 1'b0;
    end else begin
      cw_done_q       <= accept & last_beat;
      spacing_error_q <= spacing_hit;
      if (accept && last_beat) begin
        cw_buf_q  <= buffer_q;
        cw_half_q <= half_q;
        cw_mode_q <= mode_q;
      end
    end
  end

  assign cw_done       = cw_done_q;
  assign cw_buf        = cw_buf_q;
  assign cw_half       = cw_half_q;
  assign cw_mode       = cw_mode_q;
  assign spacing_error = spacing_error_q;

  // ==========================================================================
  // Symbol steps
  // ==========================================================================

  // Symbol 0 of an accepted beat is taken in the next cycle and symbol 1 in
  // the cycle after. The closed bank is loaded once the last symbol settled.
  logic step0_q;
  logic step1_q;
  logic first_q;
  logic close0_q;
  logic close1_q;
  logic close2_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      step0_q  <= 1'b0;
      step1_q  <= 1'b0;
      first_q  <= 1'b0;
      close0_q <= 1'b0;
      close1_q <= 1'b0;
      close2_q <= 1'b0;
    end else begin
      step0_q  <= accept;
      step1_q  <= step0_q;
      first_q  <= accept & first_beat;
      close0_q <= accept & last_beat;
      close1_q <= close0_q;
      close2_q <= close1_q;
    end
  end

  logic        step;
  logic [9:0]  hard;
  logic [5:0]  reliability;
  logic [8:0]  symbol_pos;
  logic [9:0]  symbol_X;
  logic [9:0]  symbol_x;
  logic [8:0]  pos_run_q;
  logic [9:0]  X_run_q;
  logic [9:0]  x_run_q;

  assign step        = step0_q | step1_q;
  assign hard        = step1_q ? work_q[35:26] : work_q[9:0];
  assign reliability = step1_q ? work_q[51:46] : work_q[25:20];
  assign symbol_pos  = first_q ? FIRST_POS : pos_run_q;
  assign symbol_X    = first_q ? FIRST_X : X_run_q;
  assign symbol_x    = first_q ? FIRST_x : x_run_q;

  // Symbol and bank clock gates
  logic symbol_clk;
  logic bank_clk;

  rsd_clock_gate symbol_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (test_enable),
    .gated_clk   (symbol_clk)
  );

  rsd_clock_gate bank_gate (
    .clk         (clk),
    .enable      (close2_q),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  // Position, locator and evaluation point of the next symbol
  always_ff @(posedge symbol_clk) begin
    pos_run_q <= symbol_pos - 9'd1;
    X_run_q   <= times_alpha_inverse(symbol_X);
    x_run_q   <= times_alpha(symbol_x);
  end

  // ==========================================================================
  // Reliability sorter
  // ==========================================================================

  logic [5:0] entry_rel   [ENTRIES];
  logic [8:0] entry_pos   [ENTRIES];
  logic [9:0] entry_X     [ENTRIES];
  logic [9:0] entry_x     [ENTRIES];
  logic       entry_valid [ENTRIES];
  logic       live        [ENTRIES];
  logic       ahead       [ENTRIES];
  logic       shift       [ENTRIES];
  logic [5:0] above_rel   [ENTRIES];
  logic [8:0] above_pos   [ENTRIES];
  logic [9:0] above_X     [ENTRIES];
  logic [9:0] above_x     [ENTRIES];
  logic       above_live  [ENTRIES];

  // A new symbol goes ahead of every entry that is empty or strictly less
  // reliable, so equal reliabilities keep arrival order.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      live[k]   = entry_valid[k] & ~first_q;
      ahead[k]  = ~live[k] | (entry_rel[k] > reliability);
    end
  end

  // Neighbour one place up the list
  always_comb begin
    shift[0]      = 1'b0;
    above_rel[0]  = 6'd0;
    above_pos[0]  = 9'd0;
    above_X[0]    = 10'd0;
    above_x[0]    = 10'd0;
    above_live[0] = 1'b0;
    for (int k = 1; k < ENTRIES; k++) begin
      shift[k]      = ahead[k - 1];
      above_rel[k]  = entry_rel[k - 1];
      above_pos[k]  = entry_pos[k - 1];
      above_X[k]    = entry_X[k - 1];
      above_x[k]    = entry_x[k - 1];
      above_live[k] = live[k - 1];
    end
  end

  always_ff @(posedge symbol_clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (shift[k]) begin
        entry_rel[k]   <= above_rel[k];
        entry_pos[k]   <= above_pos[k];
        entry_X[k]     <= above_X[k];
        entry_x[k]     <= above_x[k];
        entry_valid[k] <= above_live[k];
      end else if (ahead[k]) begin
        entry_rel[k]   <= reliability;
        entry_pos[k]   <= symbol_pos;
        entry_X[k]     <= symbol_X;
        entry_x[k]     <= symbol_x;
        entry_valid[k] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Syndromes S_1 to S_49
  // ==========================================================================

  logic [9:0] synd_q [SYNDROMES];

  always_ff @(posedge symbol_clk) begin
    for (int j = 0; j < SYNDROMES; j++) begin
      synd_q[j] <= times_alpha_power(first_q ? 10'd0 : synd_q[j], j + 1) ^ hard;
    end
  end

  // ==========================================================================
  // Closed bank
  // ==========================================================================

  always_ff @(posedge bank_clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      bank_pos[k*9 +: 9] <= entry_pos[k];
      bank_X[k*10 +: 10] <= entry_X[k];
      bank_x[k*10 +: 10] <= entry_x[k];
    end
    for (int j = 0; j < SYNDROMES; j++) begin
      bank_synd[j*10 +: 10] <= synd_q[j];
    end
  end

endmodule
