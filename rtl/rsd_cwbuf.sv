// ----------------------------------------------------------------------------
// rsd_cwbuf.sv  Five codeword buffers and their client switch
// ----------------------------------------------------------------------------

module rsd_cwbuf (
  input  logic        clk,
  input  logic        rst,

  // Input stage, write only
  input  logic        bw_en,
  input  logic        bw_we,
  input  logic [2:0]  bw_buf,
  input  logic [7:0]  bw_addr,
  input  logic [63:0] bw_wdata,

  // Re-encoder
  input  logic        rb_en,
  input  logic        rb_we,
  input  logic [2:0]  rb_buf,
  input  logic [7:0]  rb_addr,
  input  logic [63:0] rb_wdata,
  output logic [63:0] rb_rdata,

  // Recovery
  input  logic        cb_en,
  input  logic        cb_we,
  input  logic [2:0]  cb_buf,
  input  logic [7:0]  cb_addr,
  input  logic [63:0] cb_wdata,
  output logic [63:0] cb_rdata,

  // Output stage, read only
  input  logic        ob_en,
  input  logic [2:0]  ob_buf,
  input  logic [7:0]  ob_addr,
  output logic [63:0] ob_rdata
);

  localparam int BUFFERS = 5;

  logic [63:0] mem_rdata [BUFFERS];

  // ==========================================================================
  // Buffers
  // ==========================================================================

  for (genvar n = 0; n < BUFFERS; n++) begin : g_buffer
    logic        from_input;
    logic        from_reencoder;
    logic        from_recovery;
    logic        from_output;
    logic        mem_en;
    logic        mem_we;
    logic [7:0]  mem_addr;
    logic [63:0] mem_wdata;

    assign from_input     = bw_en & (bw_buf == 3'(n));
    assign from_reencoder = rb_en & (rb_buf == 3'(n));
    assign from_recovery  = cb_en & (cb_buf == 3'(n));
    assign from_output    = ob_en & (ob_buf == 3'(n));

    // Client switch
    always_comb begin
      mem_en    = from_input | from_reencoder | from_recovery | from_output;
      mem_we    = (from_input & bw_we) | (from_reencoder & rb_we) | (from_recovery & cb_we);
      mem_addr  = ({8{from_input}} & bw_addr)
                | ({8{from_reencoder}} & rb_addr)
                | ({8{from_recovery}} & cb_addr)
                | ({8{from_output}} & ob_addr);
      mem_wdata = ({64{from_input}} & bw_wdata)
                | ({64{from_reencoder}} & rb_wdata)
                | ({64{from_recovery}} & cb_wdata);
    end

    // The schedule gives each buffer to one client at a time
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (32'(from_input) + 32'(from_reencoder) + 32'(from_recovery) + 32'(from_output) <= 1);
      end
    end

    // Codeword ownership, for the checks only
    // Beat 0 of a new codeword starts its ownership of the buffer. S3 may read
    // the re-encoder's words only after S1 wrote them for this codeword, and the
    // output stage may read beats only once the codeword has all 229.
    logic beats_complete_q;
    logic results_written_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        beats_complete_q  <= 1'b0;
        results_written_q <= 1'b0;
      end else if (from_input && bw_we && (bw_addr == 8'd0)) begin
        beats_complete_q  <= 1'b0;
        results_written_q <= 1'b0;
      end else begin
        if (from_input && bw_we && (bw_addr == 8'd228)) begin
          beats_complete_q <= 1'b1;
        end
        if (from_reencoder && rb_we && (rb_addr == 8'd240)) begin
          results_written_q <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(from_recovery && !cb_we && (cb_addr >= 8'd229)) || results_written_q);
        assert (!from_output || beats_complete_q);
      end
    end

    rsd_sram_256x64 sram (
      .clk   (clk),
      .rst   (rst),
      .en    (mem_en),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (mem_wdata),
      .rdata (mem_rdata[n])
    );
  end

  // ==========================================================================
  // Read data return
  // ==========================================================================

  // Each reader keeps the number of the buffer it read last, so its data
  // stays selected until its next read.
  logic [2:0] rb_last_q;
  logic [2:0] cb_last_q;
  logic [2:0] ob_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_last_q <= 3'd0;
      cb_last_q <= 3'd0;
      ob_last_q <= 3'd0;
    end else begin
      if (rb_en && !rb_we) begin
        rb_last_q <= rb_buf;
      end
      if (cb_en && !cb_we) begin
        cb_last_q <= cb_buf;
      end
      if (ob_en) begin
        ob_last_q <= ob_buf;
      end
    end
  end

  always_comb begin
    rb_rdata = 64'd0;
    cb_rdata = 64'd0;
    ob_rdata = 64'd0;
    for (int n = 0; n < BUFFERS; n++) begin
      if (rb_last_q == 3'(n)) begin
        rb_rdata = mem_rdata[n];
      end
      if (cb_last_q == 3'(n)) begin
        cb_rdata = mem_rdata[n];
      end
      if (ob_last_q == 3'(n)) begin
        ob_rdata = mem_rdata[n];
      end
    end
  end

endmodule
