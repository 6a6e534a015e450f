// ----------------------------------------------------------------------------
// rsd_sync.sv  Two-flop level synchronizer
// ----------------------------------------------------------------------------

module rsd_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= async_in;
    sync_q <= meta_q;
  end

  assign sync_out = sync_q;

endmodule
