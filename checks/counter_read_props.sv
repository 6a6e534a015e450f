// ----------------------------------------------------------------------------
// counter_read_props.sv  Read-restart properties of the counter registers
// ----------------------------------------------------------------------------

// ============================================================================
// Period model of one counter
// ============================================================================

// The model follows the register map of the counter-read ECO: a read served
// in a core cycle returns the count before that cycle and restarts at the
// cycle's own event, a write clears and drops it, and every other cycle adds
// its event with saturation. The counter must hold the model's count in
// every core cycle, and every read must return the count of its serve cycle.
module counter_model #(
  parameter logic [15:0] ADDRESS = 16'h0008
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic [5:0]  weight,
  input  logic [31:0] count,
  input  logic        serve,
  input  logic        tracking,
  input  logic        settled,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic        done,
  input  logic [31:0] rdata
);

  localparam logic [32:0] FULL = 33'h0_FFFF_FFFF;

  logic [31:0] period_q;
  logic [31:0] expected_q;
  logic        mismatch_q;

  logic [31:0] period;
  logic [32:0] sum;
  logic        hit;
  logic        read_serve;
  logic        write_serve;

  initial mismatch_q = 1'b0;

  // Core side
  assign hit         = access_addr == ADDRESS;
  assign read_serve  = !tracking && serve && hit && !access_write;
  assign write_serve = !tracking && serve && hit && access_write;
  assign period      = tracking ? count : period_q;
  assign sum         = {1'b0, period} + {27'd0, weight};

  always_ff @(posedge clk_core) begin
    if (write_serve) begin
      period_q <= 32'd0;
    end else if (read_serve) begin
      period_q   <= {26'd0, weight};
      expected_q <= period;
    end else if (sum > FULL) begin
      period_q <= 32'hFFFF_FFFF;
    end else begin
      period_q <= sum[31:0];
    end
  end

  // Register side
  always_ff @(posedge clk_reg) begin
    if (settled && done && hit && !access_write && rdata != expected_q) begin
      mismatch_q <= 1'b1;
    end
  end

  // Checks
  always @* begin
    if (!tracking) begin
      assert (count == period_q);
    end
    assert (!mismatch_q);
  end

endmodule

// ============================================================================
// Property wrapper
// ============================================================================

module counter_read_props (
  input  logic        clk_reg,
  input  logic        clk_core,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        spacing_error,
  input  logic        cw_out,
  input  logic        cw_fail,
  input  logic [5:0]  cw_count,
  input  logic [11:0] busy_max
);

  localparam logic [15:0] ADDR_STATUS          = 16'h0004;
  localparam logic [15:0] ADDR_CORRECTED       = 16'h0008;
  localparam logic [15:0] ADDR_FAILURES        = 16'h000C;
  localparam logic [15:0] ADDR_DECODE_INTERVAL = 16'h0010;

  // Tied to the counter registers and the serve strobe by the check script
  // after flattening. Yosys reads no hierarchical names.
  (* keep *) wire [31:0] corrected_peek;
  (* keep *) wire [31:0] failures_peek;
  (* keep *) wire        serve_peek;

  logic        rst_reg;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        mode_enable;
  logic        busy_clear;
  logic        busy_restart;

  // ==========================================================================
  // Device
  // ==========================================================================

  rsd_registers dut (
    .clk_reg       (clk_reg),
    .rst_reg       (rst_reg),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk_core      (clk_core),
    .rst_core      (1'b0),
    .mode_enable   (mode_enable),
    .spacing_error (spacing_error),
    .cw_out        (cw_out),
    .cw_fail       (cw_fail),
    .cw_count      (cw_count),
    .busy_max      (busy_max),
`ifdef CHECK_INTERVAL
    .busy_restart  (busy_restart),
`endif
    .busy_clear    (busy_clear)
  );

`ifndef CHECK_INTERVAL
  assign busy_restart = 1'b0;
`endif

  // ==========================================================================
  // Register reset that empties the crossing
  // ==========================================================================

  // The state starts free. The register reset is held until the request has
  // been low for three core edges and the acknowledge for three more
  // register edges, so no access of the unknown past is still in flight.
  // The counters keep counting throughout, since the core is never reset.
  logic       settled_q;
  logic       settled_core_q;
  logic       reg_started_q;
  logic [2:0] core_flush_q;
  logic [1:0] reg_tail_q;

  initial settled_q      = 1'b0;
  initial settled_core_q = 1'b0;
  initial reg_started_q  = 1'b0;
  initial core_flush_q   = 3'd0;
  initial reg_tail_q     = 2'd0;

  assign rst_reg = ~settled_q;

  always_ff @(posedge clk_core) begin
    settled_core_q <= settled_q;
    if (reg_started_q && core_flush_q != 3'd7) begin
      core_flush_q <= core_flush_q + 3'd1;
    end
  end

  always_ff @(posedge clk_reg) begin
    reg_started_q <= 1'b1;
    if (!settled_q && core_flush_q >= 3'd3) begin
      reg_tail_q <= reg_tail_q + 2'd1;
      if (reg_tail_q == 2'd2) begin
        settled_q <= 1'b1;
      end
    end
  end

  always @* begin
    if ($initstate) begin
      assume (!clk_reg && !clk_core);
    end
  end

  // ==========================================================================
  // Register port protocol and access window
  // ==========================================================================

  logic        open_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [7:0]  serves_low_q;
  logic [7:0]  serves_q;
  logic        done;
  logic        crossing;
  logic        window_error_q;

  initial open_q         = 1'b0;
  initial serves_q       = 8'd0;
  initial window_error_q = 1'b0;

  // An access opens at the edge that takes it and closes at the edge after
  // its acknowledge, as the register port does.
  assign done     = open_q & reg_ack;
  assign crossing = addr_q == ADDR_CORRECTED || addr_q == ADDR_FAILURES ||
                    addr_q == ADDR_DECODE_INTERVAL || (addr_q == ADDR_STATUS && write_q);

  always_ff @(posedge clk_reg) begin
    if (open_q && reg_ack) begin
      open_q <= 1'b0;
    end else if (settled_q && !open_q && reg_req && !reg_ack) begin
      open_q       <= 1'b1;
      write_q      <= reg_write;
      addr_q       <= reg_addr;
      serves_low_q <= serves_q;
    end
  end

  always @* begin
    if (open_q && !reg_ack) begin
      assume (reg_req && reg_write == write_q && reg_addr == addr_q);
    end
  end

  // One serve cycle inside every crossing access, none elsewhere
  always_ff @(posedge clk_core) begin
    if (settled_core_q && serve_peek) begin
      serves_q <= serves_q + 8'd1;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (done && serves_q - serves_low_q != (crossing ? 8'd1 : 8'd0)) begin
      window_error_q <= 1'b1;
    end
  end

  always @* begin
    if (settled_core_q && serve_peek) begin
      assert (open_q && crossing);
    end
    assert (!window_error_q);
  end

`ifdef CHECK_COUNTERS
  // ==========================================================================
  // CORRECTED and FAILURES
  // ==========================================================================

  counter_model #(.ADDRESS(ADDR_CORRECTED)) corrected (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .weight       (cw_out ? cw_count : 6'd0),
    .count        (corrected_peek),
    .serve        (serve_peek),
    .tracking     (!settled_core_q),
    .settled      (settled_q),
    .access_write (write_q),
    .access_addr  (addr_q),
    .done         (done),
    .rdata        (reg_rdata)
  );

  counter_model #(.ADDRESS(ADDR_FAILURES)) failures (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .weight       ({5'd0, cw_out & cw_fail}),
    .count        (failures_peek),
    .serve        (serve_peek),
    .tracking     (!settled_core_q),
    .settled      (settled_q),
    .access_write (write_q),
    .access_addr  (addr_q),
    .done         (done),
    .rdata        (reg_rdata)
  );

`endif

`ifdef CHECK_INTERVAL
  // ==========================================================================
  // DECODE_INTERVAL restart strobe
  // ==========================================================================

  logic [11:0] interval_expected_q;
  logic        interval_error_q;
  logic        interval_read;

  initial interval_error_q = 1'b0;

  assign interval_read = !write_q && addr_q == ADDR_DECODE_INTERVAL;

  always_ff @(posedge clk_core) begin
    if (busy_restart) begin
      interval_expected_q <= busy_max;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (done && interval_read && reg_rdata != {20'd0, interval_expected_q}) begin
      interval_error_q <= 1'b1;
    end
  end

  always @* begin
    if (settled_core_q) begin
      assert (busy_restart == (serve_peek && interval_read));
    end
    assert (!interval_error_q);
  end
`endif

endmodule

// ============================================================================
// DECODE_INTERVAL maximum in the sequencer
// ============================================================================

// The model delays each stage's busy time by the three merge compares and
// keeps the period maximum. A restart starts the period at the time that
// reaches the maximum in that cycle, and the times still in the merge follow
// into the new period. A clear empties both.
module interval_merge_props (
  input  logic       clk,
  input  logic       cw_done,
  input  logic [2:0] cw_buf,
  input  logic       cw_half,
  input  logic       cw_mode,
  input  logic       s1_done,
  input  logic       s2_done,
  input  logic       s3_done,
  input  logic       busy_clear,
  input  logic       busy_restart
);

  // Tied to the stage window registers by the check script after flattening
  (* keep *) wire        s1_run_peek;
  (* keep *) wire        s2_run_peek;
  (* keep *) wire        s3_run_peek;
  (* keep *) wire [11:0] s1_count_peek;
  (* keep *) wire [11:0] s2_count_peek;
  (* keep *) wire [11:0] s3_count_peek;

  logic [11:0] busy_max;

  rsd_sequencer dut (
    .clk          (clk),
    .rst          (1'b0),
    .cw_done      (cw_done),
    .cw_buf       (cw_buf),
    .cw_half      (cw_half),
    .cw_mode      (cw_mode),
    .s1_done      (s1_done),
    .s2_done      (s2_done),
    .s3_done      (s3_done),
    .busy_clear   (busy_clear),
    .busy_restart (busy_restart),
    .s1_start     (),
    .s1_buf       (),
    .s1_half      (),
    .s2_start     (),
    .s2_half      (),
    .s3_start     (),
    .s3_buf       (),
    .s3_mode      (),
    .out_start    (),
    .out_buf      (),
    .s1_active    (),
    .s2_active    (),
    .s3_active    (),
    .out_active   (),
    .busy_max     (busy_max)
  );

  logic [11:0] stage1;
  logic [11:0] stage2;
  logic [11:0] stage3;
  logic [11:0] fastest;
  logic [11:0] busy;
  logic [11:0] delay1_q;
  logic [11:0] delay2_q;
  logic [11:0] delay3_q;
  logic [11:0] maximum_q;
  logic [11:0] maximum;
  logic [2:0]  age_q;

  initial age_q = 3'd0;

  // Busy time of each stage that ends in this cycle
  assign stage1  = (s1_run_peek && s1_done) ? s1_count_peek : 12'd0;
  assign stage2  = (s2_run_peek && s2_done) ? s2_count_peek : 12'd0;
  assign stage3  = (s3_run_peek && s3_done) ? s3_count_peek : 12'd0;
  assign fastest = (stage1 > stage2) ? stage1 : stage2;
  assign busy    = (fastest > stage3) ? fastest : stage3;

  // The merge starts full of unknown times, so the maximum is taken from
  // the device until they have all reached it.
  assign maximum = (age_q < 3'd4) ? busy_max : maximum_q;

  always_ff @(posedge clk) begin
    if (age_q != 3'd4) begin
      age_q <= age_q + 3'd1;
    end
    if (busy_clear) begin
      delay1_q   <= 12'd0;
      delay2_q   <= 12'd0;
      delay3_q   <= 12'd0;
      maximum_q  <= 12'd0;
    end else begin
      delay1_q   <= busy;
      delay2_q   <= delay1_q;
      delay3_q   <= delay2_q;
      if (busy_restart) begin
        maximum_q <= delay3_q;
      end else begin
        maximum_q <= (delay3_q > maximum) ? delay3_q : maximum;
      end
    end
  end

  always @* begin
    if (age_q == 3'd4) begin
      assert (busy_max == maximum_q);
    end
  end

endmodule
