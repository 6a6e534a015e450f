// ----------------------------------------------------------------------------
// xprop_tb.sv  Four-state reset check of the control outputs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic        clk_core;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        in_valid;
  logic [51:0] in_data;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;

  wire         out_valid;
  wire  [19:0] out_data;
  wire         out_fail;
  wire  [5:0]  out_count;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

  sabang_rsd dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_fail   (out_fail),
    .out_count  (out_count),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  initial clk_core = 1'b0;
  always #0.46875 clk_core = ~clk_core;

  initial clk_reg = 1'b0;
  always #2.5 clk_reg = ~clk_reg;

  // ==========================================================================
  // Reset at its minimum width, then idle
  // ==========================================================================

  integer core_edges;
  integer reg_edges;
  integer unknown;
  integer reset_cycles;

  logic [27:0] core_outputs;
  logic [40:0] register_outputs;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 16;
    end
    in_valid   = 1'b0;
    in_data    = 52'd0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = 16'd0;
    reg_wdata  = 32'd0;
    rst_core_n = 1'bx;
    rst_reg_n  = 1'bx;
    #3.1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (reset_cycles) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
  end

  // Count only after both synchronized resets have surely released
  // Outputs are copied into variables before the test, because Icarus 13
  // reports a known concatenation as unknown in a repeated $isunknown.
  initial begin
    unknown = 0;
    wait (rst_core_n === 1'b1);
    repeat (4) @(posedge clk_reg);
    for (core_edges = 0; core_edges < 200; core_edges = core_edges + 1) begin
      @(negedge clk_core);
      core_outputs     = {out_valid, out_fail, out_count, out_data};
      register_outputs = {reg_ack, reg_rdata, scan_out};
      if ($isunknown(core_outputs)) begin
        unknown = unknown + 1;
        if (unknown <= 5) begin
          $display("unknown core output at %0t: valid %b fail %b count %b data %b", $realtime, out_valid, out_fail, out_count, out_data);
        end
      end
      if ($isunknown(register_outputs)) begin
        unknown = unknown + 1;
        if (unknown <= 5) begin
          $display("unknown register output at %0t: ack %b rdata %b scan %b", $realtime, reg_ack, reg_rdata, scan_out);
        end
      end
    end
    if (unknown == 0) begin
      $display("XPROP PASS: no control output unknown in 200 cycles after reset");
    end else begin
      $display("XPROP FAIL: %0d unknown samples", unknown);
    end
    $finish;
  end

endmodule
