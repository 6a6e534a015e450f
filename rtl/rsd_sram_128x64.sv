// ----------------------------------------------------------------------------
// rsd_sram_128x64.sv  Re-encoded value SRAM with slot-shared port
// ----------------------------------------------------------------------------

module rsd_sram_128x64 (
  input  logic        clk,
  input  logic        rst,

  input  logic        rw_req,
  input  logic [6:0]  rw_addr,
  input  logic [63:0] rw_wdata,
  output logic        rw_grant,

  input  logic        sr_req,
  input  logic [6:0]  sr_addr,
  output logic        sr_grant,
  output logic [63:0] sr_rdata
);

  logic       slot_q;
  logic       read_access;
  logic       write_access;
  logic       access;
  logic [6:0] macro_addr;
  logic       macro_clk;

  // ==========================================================================
  // Slot arbitration
  // ==========================================================================

  // Even slots read for S2, odd slots write for S1
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= 1'b0;
    end else begin
      slot_q <= ~slot_q;
    end
  end

  assign sr_grant = ~slot_q & ~rst;
  assign rw_grant = slot_q & ~rst;

  assign read_access  = sr_req & sr_grant;
  assign write_access = rw_req & rw_grant;
  assign access       = read_access | write_access;
  assign macro_addr   = write_access ? rw_addr : sr_addr;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_access && write_access));
    end
  end

  // ==========================================================================
  // Macro and clock gate
  // ==========================================================================

  // The test enable is tied low because the macro holds no scan flops, so its
  // clock is left to the access enable during shift as well.
  rsd_clock_gate clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 macro (
    .rd_out  (sr_rdata),
    .addr_in (macro_addr),
    .we_in   (write_access),
    .wd_in   (rw_wdata),
    .clk     (macro_clk),
    .ce_in   (access)
  );

endmodule
