// ----------------------------------------------------------------------------
// rsd_sram_64x28.sv  Single-port SRAM wrapper with gated macro clock
// ----------------------------------------------------------------------------

module rsd_sram_64x28 (
  input  logic        clk,
  input  logic        rst,
  input  logic        en,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  logic access;
  logic macro_clk;

  assign access = en & ~rst;

  // Macro clock gate
  // The test enable is tied low because the macro holds no scan flops, so its
  // clock is left to the access enable during shift as well.
  rsd_clock_gate clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  // Macro
  fakeram7_64x28 macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (access)
  );

endmodule
