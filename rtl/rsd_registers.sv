// ----------------------------------------------------------------------------
// rsd_registers.sv  Register port, counters and domain crossings
// ----------------------------------------------------------------------------

module rsd_registers (
  // Register domain
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core domain
  input  logic        clk_core,
  input  logic        rst_core,
  output logic        mode_enable,
  input  logic        spacing_error,
  input  logic        cw_out,
  input  logic        cw_fail,
  input  logic [5:0]  cw_count,
  input  logic [11:0] busy_max,
  output logic        busy_clear,
  output logic        busy_restart
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDR_MODE            = 16'h0000;
  localparam logic [15:0] ADDR_STATUS          = 16'h0004;
  localparam logic [15:0] ADDR_CORRECTED       = 16'h0008;
  localparam logic [15:0] ADDR_FAILURES        = 16'h000C;
  localparam logic [15:0] ADDR_DECODE_INTERVAL = 16'h0010;

  localparam logic [1:0]  SELECT_STATUS          = 2'd0;
  localparam logic [1:0]  SELECT_CORRECTED       = 2'd1;
  localparam logic [1:0]  SELECT_FAILURES        = 2'd2;
  localparam logic [1:0]  SELECT_DECODE_INTERVAL = 2'd3;

  // ==========================================================================
  // Register domain
  // ==========================================================================

  logic        mode_q;
  logic        pending_q;
  logic        request_q;
  logic        op_write_q;
  logic [1:0]  op_select_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;

  logic        core_in_reset;
  logic        spacing_mirror;
  logic        acknowledge_seen;
  logic [31:0] core_rdata_q;

  logic        access;
  logic        hit_mode;
  logic        hit_status;
  logic        hit_corrected;
  logic        hit_failures;
  logic        hit_interval;
  logic        crossing;
  logic [1:0]  access_select;
  logic [31:0] local_rdata;

  // Address decode
  assign access        = reg_req & ~reg_ack_q & ~pending_q;
  assign hit_mode      = reg_addr == ADDR_MODE;
  assign hit_status    = reg_addr == ADDR_STATUS;
  assign hit_corrected = reg_addr == ADDR_CORRECTED;
  assign hit_failures  = reg_addr == ADDR_FAILURES;
  assign hit_interval  = reg_addr == ADDR_DECODE_INTERVAL;

  assign crossing = hit_corrected | hit_failures | hit_interval | (hit_status & reg_write);

  always_comb begin
    access_select = SELECT_STATUS;
    if (hit_corrected) begin
      access_select = SELECT_CORRECTED;
    end else if (hit_failures) begin
      access_select = SELECT_FAILURES;
    end else if (hit_interval) begin
      access_select = SELECT_DECODE_INTERVAL;
    end
  end

  always_comb begin
    local_rdata = 32'd0;
    if (!reg_write && hit_mode) begin
      local_rdata[0] = mode_q;
    end else if (!reg_write && hit_status) begin
      local_rdata[0] = core_in_reset;
      local_rdata[1] = spacing_mirror;
    end
  end

  // Port and crossing request
  // A crossing request is dropped while the core is in reset and raised again
  // only once the acknowledge is low, so no access completes on the
  // acknowledge of an earlier request.
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      mode_q      <= 1'b1;
      pending_q   <= 1'b0;
      request_q   <= 1'b0;
      reg_ack_q   <= 1'b0;
      reg_rdata_q <= 32'd0;
    end else begin
      reg_ack_q   <= 1'b0;
      reg_rdata_q <= 32'd0;

      if (access && !crossing) begin
        reg_ack_q   <= 1'b1;
        reg_rdata_q <= local_rdata;
        if (reg_write && hit_mode) begin
          mode_q <= reg_wdata[0];
        end
      end

      if (access && crossing) begin
        pending_q <= 1'b1;
      end

      if (pending_q) begin
        if (core_in_reset) begin
          request_q <= 1'b0;
        end else if (!request_q && !acknowledge_seen) begin
          request_q <= 1'b1;
        end else if (request_q && acknowledge_seen) begin
          request_q   <= 1'b0;
          pending_q   <= 1'b0;
          reg_ack_q   <= 1'b1;
          reg_rdata_q <= op_write_q ? 32'd0 : core_rdata_q;
        end
      end
    end
  end

  // Held crossing data, loaded when an access is taken and kept until it ends
  always_ff @(posedge clk_reg) begin
    if (access) begin
      op_write_q  <= reg_write;
      op_select_q <= access_select;
    end
  end

  assign reg_ack   = reg_ack_q;
  assign reg_rdata = reg_rdata_q;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic acknowledge_q;
  logic request_seen;
  logic spacing_sticky_q;

  rsd_sync core_reset_sync (
    .clk      (clk_reg),
    .async_in (rst_core),
    .sync_out (core_in_reset)
  );

  rsd_sync spacing_sync (
    .clk      (clk_reg),
    .async_in (spacing_sticky_q),
    .sync_out (spacing_mirror)
  );

  rsd_sync acknowledge_sync (
    .clk      (clk_reg),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_seen)
  );

  rsd_sync request_sync (
    .clk      (clk_core),
    .async_in (request_q),
    .sync_out (request_seen)
  );

  rsd_sync mode_sync (
    .clk      (clk_core),
    .async_in (mode_q),
    .sync_out (mode_enable)
  );

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic        armed_q;
  logic        serve;
  logic        clear_status;
  logic        clear_corrected;
  logic        clear_failures;
  logic        clear_interval;
  logic        read_corrected;
  logic        read_failures;
  logic        read_interval;
  logic [31:0] corrected_q;
  logic [31:0] failures_q;
  logic [32:0] corrected_sum;
  logic [32:0] failures_sum;
  logic        busy_clear_q;

  // Crossing service
  // After a core reset the request must be seen low once before it is served,
  // because the register side may still hold a request from before the reset.
  assign serve = armed_q & request_seen & ~acknowledge_q;

  assign clear_status    = serve & op_write_q & (op_select_q == SELECT_STATUS);
  assign clear_corrected = serve & op_write_q & (op_select_q == SELECT_CORRECTED);
  assign clear_failures  = serve & op_write_q & (op_select_q == SELECT_FAILURES);
  assign clear_interval  = serve & op_write_q & (op_select_q == SELECT_DECODE_INTERVAL);

  // A read restarts its counter in the serve cycle, the cycle that takes the
  // snapshot below, so that each event falls in exactly one read period.
  assign read_corrected = serve & ~op_write_q & (op_select_q == SELECT_CORRECTED);
  assign read_failures  = serve & ~op_write_q & (op_select_q == SELECT_FAILURES);
  assign read_interval  = serve & ~op_write_q & (op_select_q == SELECT_DECODE_INTERVAL);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      armed_q       <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed_q <= 1'b1;
      end

      if (serve) begin
        acknowledge_q <= 1'b1;
      end else if (!request_seen) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // Read snapshot, held while the acknowledge is high
  always_ff @(posedge clk_core) begin
    if (serve) begin
      case (op_select_q)
        SELECT_CORRECTED: core_rdata_q <= corrected_q;
        SELECT_FAILURES:  core_rdata_q <= failures_q;
        default:          core_rdata_q <= {20'd0, busy_max};
      endcase
    end
  end

  // Saturating counters. A clear wins over an increment. A read restarts the
  // count with the increment of its serve cycle, which the snapshot leaves out.
  assign corrected_sum = {1'b0, corrected_q} + {27'd0, cw_count};
  assign failures_sum  = {1'b0, failures_q} + 33'd1;

  always_ff @(posedge clk_core) begin
    if (rst_core || clear_corrected) begin
      corrected_q <= 32'd0;
    end else if (read_corrected) begin
      corrected_q <= cw_out ? {26'd0, cw_count} : 32'd0;
    end else if (cw_out) begin
      corrected_q <= corrected_sum[32] ? 32'hFFFF_FFFF : corrected_sum[31:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core || clear_failures) begin
      failures_q <= 32'd0;
    end else if (read_failures) begin
      failures_q <= {31'd0, cw_out & cw_fail};
    end else if (cw_out && cw_fail) begin
      failures_q <= failures_sum[32] ? 32'hFFFF_FFFF : failures_sum[31:0];
    end
  end

  // Spacing error sticky bit
  // An error in the cycle of a clear keeps the bit set, so that no error is lost.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      spacing_sticky_q <= 1'b0;
    end else if (spacing_error) begin
      spacing_sticky_q <= 1'b1;
    end else if (clear_status) begin
      spacing_sticky_q <= 1'b0;
    end
  end

  // Decode interval clear
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      busy_clear_q <= 1'b0;
    end else begin
      busy_clear_q <= clear_interval;
    end
  end

  assign busy_clear = busy_clear_q;

  // DECODE_INTERVAL restart, in the serve cycle of its read
  assign busy_restart = read_interval;

endmodule
