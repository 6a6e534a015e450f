// ----------------------------------------------------------------------------
// rsd_output.sv  Corrected symbol port and output beat timing
// ----------------------------------------------------------------------------

module rsd_output (
  input  logic        clk,
  input  logic        rst,

  input  logic        out_start,
  input  logic [2:0]  out_buf,
  input  logic        res_fail,
  input  logic [5:0]  res_count,

  output logic        ob_en,
  output logic [2:0]  ob_buf,
  output logic [7:0]  ob_addr,
  input  logic [63:0] ob_rdata,

  output logic        out_valid,
  output logic [19:0] out_data,
  output logic        out_fail,
  output logic [5:0]  out_count,

  output logic        cw_out,
  output logic        cw_fail,
  output logic [5:0]  cw_count
);

  localparam logic [7:0] LAST_BEAT = 8'd228;

  // ==========================================================================
  // Beat schedule
  // ==========================================================================

  // The read of beat b is issued 16 + 16b cycles after out_start, and the beat
  // leaves the port three cycles later (read, capture, port register).
  logic       run_q;
  logic [3:0] phase_q;
  logic [7:0] beat_q;
  logic [2:0] buf_q;
  logic       fail_q;
  logic [5:0] count_q;
  logic       issue;
  logic       last_issue;

  assign issue      = run_q & (phase_q == 4'd15);
  assign last_issue = issue & (beat_q == LAST_BEAT);

  always_ff @(posedge clk) begin
    if (rst) begin
      run_q   <= 1'b0;
      phase_q <= 4'd0;
      beat_q  <= 8'd0;
      buf_q   <= 3'd0;
      fail_q  <= 1'b0;
      count_q <= 6'd0;
    end else if (out_start) begin
      run_q   <= 1'b1;
      phase_q <= 4'd1;
      beat_q  <= 8'd0;
      buf_q   <= out_buf;
      fail_q  <= res_fail;
      count_q <= res_count;
    end else begin
      phase_q <= phase_q + 4'd1;
      if (last_issue) begin
        run_q <= 1'b0;
      end
      if (issue) begin
        beat_q <= beat_q + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Buffer read
  // ==========================================================================

  logic       ob_en_q;
  logic [2:0] ob_buf_q;
  logic [7:0] ob_addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ob_en_q   <= 1'b0;
      ob_buf_q  <= 3'd0;
      ob_addr_q <= 8'd0;
    end else begin
      ob_en_q <= issue;
      if (issue) begin
        ob_buf_q  <= buf_q;
        ob_addr_q <= beat_q;
      end
    end
  end

  assign ob_en   = ob_en_q;
  assign ob_buf  = ob_buf_q;
  assign ob_addr = ob_addr_q;

  // ==========================================================================
  // Beat pipeline
  // ==========================================================================

  // Flag and count travel with each beat because the next codeword's
  // out_start can arrive while the last beats of this one are in flight.
  logic        read_valid_q;
  logic        read_first_q;
  logic        read_fail_q;
  logic [5:0]  read_count_q;
  logic        hold_valid_q;
  logic        hold_first_q;
  logic        hold_fail_q;
  logic [5:0]  hold_count_q;
  logic        tag_first_q;
  logic        tag_fail_q;
  logic [5:0]  tag_count_q;
  logic [19:0] hold_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_first_q  <= 1'b0;
      tag_fail_q   <= 1'b0;
      tag_count_q  <= 6'd0;
      read_valid_q <= 1'b0;
      read_first_q <= 1'b0;
      read_fail_q  <= 1'b0;
      read_count_q <= 6'd0;
      hold_valid_q <= 1'b0;
      hold_first_q <= 1'b0;
      hold_fail_q  <= 1'b0;
      hold_count_q <= 6'd0;
    end else begin
      if (issue) begin
        tag_first_q <= (beat_q == 8'd0);
        tag_fail_q  <= fail_q;
        tag_count_q <= count_q;
      end
      read_valid_q <= ob_en_q;
      read_first_q <= tag_first_q;
      read_fail_q  <= tag_fail_q;
      read_count_q <= tag_count_q;
      hold_valid_q <= read_valid_q;
      hold_first_q <= read_first_q;
      hold_fail_q  <= read_fail_q;
      hold_count_q <= read_count_q;
    end
  end

  // Hard decision fields of symbols 0 and 1
  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      hold_data_q <= {ob_rdata[35:26], ob_rdata[9:0]};
    end
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        out_valid_q;
  logic [19:0] out_data_q;
  logic        out_fail_q;
  logic [5:0]  out_count_q;
  logic        cw_out_q;
  logic        cw_fail_q;
  logic [5:0]  cw_count_q;

  always_ff @(posedge clk) begin
    if (rst || !hold_valid_q) begin
      out_valid_q <= 1'b0;
      out_data_q  <= 20'd0;
      out_fail_q  <= 1'b0;
      out_count_q <= 6'd0;
    end else begin
      out_valid_q <= 1'b1;
      out_data_q  <= hold_data_q;
      out_fail_q  <= hold_fail_q;
      out_count_q <= hold_count_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !(hold_valid_q && hold_first_q)) begin
      cw_out_q   <= 1'b0;
      cw_fail_q  <= 1'b0;
      cw_count_q <= 6'd0;
    end else begin
      cw_out_q   <= 1'b1;
      cw_fail_q  <= hold_fail_q;
      cw_count_q <= hold_count_q;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;
  assign out_fail  = out_fail_q;
  assign out_count = out_count_q;
  assign cw_out    = cw_out_q;
  assign cw_fail   = cw_fail_q;
  assign cw_count  = cw_count_q;

endmodule
