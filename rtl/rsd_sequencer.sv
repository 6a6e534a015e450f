// ----------------------------------------------------------------------------
// rsd_sequencer.sv  Fixed-latency stage windows and busy time
// ----------------------------------------------------------------------------

module rsd_sequencer (
  input  logic        clk,
  input  logic        rst,

  input  logic        cw_done,
  input  logic [2:0]  cw_buf,
  input  logic        cw_half,
  input  logic        cw_mode,

  input  logic        s1_done,
  input  logic        s2_done,
  input  logic        s3_done,
  input  logic        busy_clear,
  input  logic        busy_restart,

  output logic        s1_start,
  output logic [2:0]  s1_buf,
  output logic        s1_half,
  output logic        s2_start,
  output logic        s2_half,
  output logic        s3_start,
  output logic [2:0]  s3_buf,
  output logic        s3_mode,
  output logic        out_start,
  output logic [2:0]  out_buf,

  output logic        s1_active,
  output logic        s2_active,
  output logic        s3_active,
  output logic        out_active,

  output logic [11:0] busy_max
);

  // Counts are cycles after the start pulse of the window
  localparam logic [11:0] STAGE_LAST  = 12'd3649;   // S1, S2, S3 windows of 3,650 cycles
  localparam logic [11:0] OUTPUT_LEAD = 12'd3628;   // out_start 3,629 cycles after s3_start
  localparam logic [11:0] OUTPUT_LAST = 12'd3668;   // through the cycle after the last beat

  // ==========================================================================
  // S1 window
  // ==========================================================================

  // The S1 start is the input stage's own registered codeword pulse, and its
  // tags stay valid until the next codeword completes.
  logic        s1_run_q;
  logic [11:0] s1_count_q;
  logic        s1_end;

  assign s1_start = cw_done;
  assign s1_buf   = cw_buf;
  assign s1_half  = cw_half;
  assign s1_end   = s1_run_q & (s1_count_q == STAGE_LAST);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_run_q   <= 1'b0;
      s1_count_q <= 12'd0;
    end else if (s1_start) begin
      s1_run_q   <= 1'b1;
      s1_count_q <= 12'd1;
    end else if (s1_end) begin
      s1_run_q   <= 1'b0;
    end else if (s1_run_q) begin
      s1_count_q <= s1_count_q + 12'd1;
    end
  end

  // ==========================================================================
  // S2 window
  // ==========================================================================

  logic        s2_start_q;
  logic        s2_run_q;
  logic [11:0] s2_count_q;
  logic        s2_end;
  logic [2:0]  s2_buf_q;
  logic        s2_half_q;
  logic        s2_mode_q;

  assign s2_end = s2_run_q & (s2_count_q == STAGE_LAST);

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_start_q <= 1'b0;
      s2_buf_q   <= 3'd0;
      s2_half_q  <= 1'b0;
      s2_mode_q  <= 1'b0;
    end else begin
      s2_start_q <= s1_end;
      if (s1_end) begin
        s2_buf_q  <= cw_buf;
        s2_half_q <= cw_half;
        s2_mode_q <= cw_mode;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_run_q   <= 1'b0;
      s2_count_q <= 12'd0;
    end else if (s2_start_q) begin
      s2_run_q   <= 1'b1;
      s2_count_q <= 12'd1;
    end else if (s2_end) begin
      s2_run_q   <= 1'b0;
    end else if (s2_run_q) begin
      s2_count_q <= s2_count_q + 12'd1;
    end
  end

  assign s2_start = s2_start_q;
  assign s2_half  = s2_half_q;

  // ==========================================================================
  // S3 window
  // ==========================================================================

  logic        s3_start_q;
  logic        s3_run_q;
  logic [11:0] s3_count_q;
  logic        s3_end;
  logic        s3_lead;
  logic [2:0]  s3_buf_q;
  logic        s3_mode_q;

  assign s3_end  = s3_run_q & (s3_count_q == STAGE_LAST);
  assign s3_lead = s3_run_q & (s3_count_q == OUTPUT_LEAD);

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_start_q <= 1'b0;
      s3_buf_q   <= 3'd0;
      s3_mode_q  <= 1'b0;
    end else begin
      s3_start_q <= s2_end;
      if (s2_end) begin
        s3_buf_q  <= s2_buf_q;
        s3_mode_q <= s2_mode_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_run_q   <= 1'b0;
      s3_count_q <= 12'd0;
    end else if (s3_start_q) begin
      s3_run_q   <= 1'b1;
      s3_count_q <= 12'd1;
    end else if (s3_end) begin
      s3_run_q   <= 1'b0;
    end else if (s3_run_q) begin
      s3_count_q <= s3_count_q + 12'd1;
    end
  end

  assign s3_start = s3_start_q;
  assign s3_buf   = s3_buf_q;
  assign s3_mode  = s3_mode_q;

  // ==========================================================================
  // Output window
  // ==========================================================================

  // The output window of one codeword overlaps the next out_start by a few
  // cycles at the closest spacing, so a new start simply restarts the count.
  logic        out_start_q;
  logic        out_run_q;
  logic [11:0] out_count_q;
  logic        out_end;
  logic [2:0]  out_buf_q;

  assign out_end = out_run_q & (out_count_q == OUTPUT_LAST);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_start_q <= 1'b0;
      out_buf_q   <= 3'd0;
    end else begin
      out_start_q <= s3_lead;
      if (s3_lead) begin
        out_buf_q <= s3_buf_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_run_q   <= 1'b0;
      out_count_q <= 12'd0;
    end else if (out_start_q) begin
      out_run_q   <= 1'b1;
      out_count_q <= 12'd1;
    end else if (out_end) begin
      out_run_q   <= 1'b0;
    end else if (out_run_q) begin
      out_count_q <= out_count_q + 12'd1;
    end
  end

  assign out_start = out_start_q;
  assign out_buf   = out_buf_q;

  // ==========================================================================
  // Clock gate enables
  // ==========================================================================

  // Gates stay open during reset so that every gated register sees it
  assign s1_active  = rst | s1_start | s1_run_q;
  assign s2_active  = rst | s2_start_q | s2_run_q;
  assign s3_active  = rst | s3_start_q | s3_run_q;
  assign out_active = rst | out_start_q | out_run_q;

  // ==========================================================================
  // Busy time
  // ==========================================================================

  // The busy times are merged into the maximum over three more cycles, one
  // compare per cycle. A clear empties the whole merge pipeline, so a done in
  // the cycle of a clear is dropped. A read restarts only the maximum: the
  // busy time merged in the read's serve cycle starts the new period, and the
  // times still in the merge pipeline follow into it.
  logic [11:0] s1_busy_q;
  logic [11:0] s2_busy_q;
  logic [11:0] s3_busy_q;
  logic [11:0] pair_q;
  logic [11:0] third_q;
  logic [11:0] merged_q;
  logic [11:0] busy_max_q;

  always_ff @(posedge clk) begin
    if (rst || busy_clear) begin
      s1_busy_q  <= 12'd0;
      s2_busy_q  <= 12'd0;
      s3_busy_q  <= 12'd0;
      pair_q     <= 12'd0;
      third_q    <= 12'd0;
      merged_q   <= 12'd0;
      busy_max_q <= 12'd0;
    end else begin
      s1_busy_q  <= (s1_run_q & s1_done) ? s1_count_q : 12'd0;
      s2_busy_q  <= (s2_run_q & s2_done) ? s2_count_q : 12'd0;
      s3_busy_q  <= (s3_run_q & s3_done) ? s3_count_q : 12'd0;
      pair_q     <= (s1_busy_q > s2_busy_q) ? s1_busy_q : s2_busy_q;
      third_q    <= s3_busy_q;
      merged_q   <= (pair_q > third_q) ? pair_q : third_q;
      if (busy_restart) begin
        busy_max_q <= merged_q;
      end else begin
        busy_max_q <= (merged_q > busy_max_q) ? merged_q : busy_max_q;
      end
    end
  end

  assign busy_max = busy_max_q;

endmodule
