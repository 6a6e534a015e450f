// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift through every chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Chains
  // ==========================================================================

  // The generated file gives CHAINS, LONGEST and chain_length() from the chain
  // list, and the task check_cells, which reads every listed flop at its QN pin.
  `include "scan_shift_cells.svh"

  // Two flops listed in each other's place hold equal bits in half the cycles,
  // so the cells are read in sixteen successive cycles.
  localparam int PERIOD      = 10;
  localparam int CYCLES      = 2 * LONGEST + 8;
  localparam int CELL_CHECKS = 16;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk_core;
  logic        clk_reg;
  logic [7:0]  scan_in;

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
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (1'b0),
    .in_data    (52'd0),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_fail   (out_fail),
    .out_count  (out_count),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // Both clocks shift in phase at 100 MHz
  initial begin
    clk_core = 1'b0;
    clk_reg  = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk_core = ~clk_core;
      clk_reg  = ~clk_reg;
    end
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // One xorshift sequence a chain, so the run is the same in every simulator
  logic pattern [CHAINS][CYCLES];

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h85eb_ca6b);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors;
  int compared [CHAINS];
  int missed [CHAINS];

  function automatic void report_error(string text);
    errors++;
    if (errors <= 20) begin
      $display("scan_shift: %s", text);
    end
  endfunction

  // After the edges of cycles 0 to last_edge, flop k of a chain holds the bit
  // that entered k cycles before last_edge, seen at QN inverted once for every
  // stage up to and including its own.
  int last_edge;

  function automatic logic expected_qn(int chain, int order);
    return pattern[chain][last_edge - order] ^ (1'((order + 1) % 2));
  endfunction

  function automatic void check_cell(int chain, int order, logic qn, string name);
    if (qn !== expected_qn(chain, order)) begin
      report_error($sformatf("chain %0d flop %0d (%s) holds %b at QN after edge %0d, %b expected",
                             chain, order, name, qn, last_edge, expected_qn(chain, order)));
    end
  endfunction

  // Inputs change and outputs are read on the falling edge. Before the rising
  // edge of cycle t, scan_out of a chain of n flops shows the bit that entered
  // in cycle t - n, inverted when n is odd.
  initial begin
    logic expected;
    errors  = 0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      missed[chain]   = 0;
    end

    for (int cycle = 0; cycle <= CYCLES - 1; cycle++) begin
      @(negedge clk_core);
      if (cycle >= LONGEST && cycle < LONGEST + CELL_CHECKS) begin
        last_edge = cycle - 1;
        check_cells();
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length(chain)) begin
          expected = pattern[chain][cycle - chain_length(chain)] ^ 1'(chain_length(chain) % 2);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            missed[chain]++;
            report_error($sformatf("chain %0d cycle %0d: scan_out %b, %b expected",
                                   chain, cycle, scan_out[chain], expected));
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0s, %0d of %0d bits wrong at scan_out", chain,
               chain_length(chain), chain_length(chain) % 2 ? "inverting" : "not inverting",
               missed[chain], compared[chain]);
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
