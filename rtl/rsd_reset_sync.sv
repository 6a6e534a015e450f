// ----------------------------------------------------------------------------
// rsd_reset_sync.sv  Reset level synchronizer
// ----------------------------------------------------------------------------

module rsd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // The scan flops of the kit have no asynchronous reset, so the reset level is
  // synchronized like any other input. The minimum reset width covers the delay.
  logic meta_q;
  logic rst_q;

  always_ff @(posedge clk) begin
    meta_q <= ~rst_n;
    rst_q  <= meta_q;
  end

  assign rst = rst_q;

endmodule
