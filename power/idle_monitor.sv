// ----------------------------------------------------------------------------
// idle_monitor.sv  Data toggles against clock gate windows
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ============================================================================
// Gate window
// ============================================================================

module rsd_idle_gate #(
  parameter string UNIT = ""
) (
  input logic clk,
  input logic window,
  input logic commit,
  input logic enable,
  input logic gated_clk
);

  longint cycles      = 0;
  longint open_cycles = 0;
  longint kept_cycles = 0;
  longint kept_open   = 0;
  longint mismatches  = 0;
  logic   pulsed      = 1'b0;
  logic   open_before = 1'b0;
  logic   was_window  = 1'b0;

  always @(posedge gated_clk) begin
    pulsed = 1'b1;
  end

  // The enable seen in a cycle decides the gated edge that ends it, so each
  // gated edge is checked against the enable of the cycle before.
  always @(negedge clk) begin
    if (window) begin
      cycles++;
      if (enable) begin
        open_cycles++;
      end
      if (was_window && (pulsed != open_before)) begin
        mismatches++;
      end
    end
    if (window && commit) begin
      kept_cycles = cycles;
      kept_open   = open_cycles;
    end
    was_window  = window;
    open_before = enable;
    pulsed      = 1'b0;
  end

  final begin
    $display("IDLE_GATE\t%s\t%0d\t%0d\t%0d", UNIT, kept_open, kept_cycles, mismatches);
  end

endmodule

// ============================================================================
// Toggle count
// ============================================================================

module rsd_idle_toggle #(
  parameter string UNIT  = "",
  parameter string GROUP = "",
  parameter string TAG   = "IDLE_TOGGLE",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             window,
  input logic             commit,
  input logic             open,
  input logic [WIDTH-1:0] value,
  input longint           cycle
);

  logic [WIDTH-1:0] last                = '0;
  logic             primed              = 1'b0;
  logic             open_before         = 1'b0;
  longint           changed             = 0;
  longint           open_toggles        = 0;
  longint           closed_toggles      = 0;
  longint           through_toggles     = 0;
  longint           closed_cycles       = 0;
  longint           through_cycles      = 0;
  longint           first_through       = -1;
  longint           last_through        = -1;
  longint           kept_open           = 0;
  longint           kept_closed         = 0;
  longint           kept_through        = 0;
  longint           kept_cycles         = 0;
  longint           kept_through_cycles = 0;
  longint           kept_last           = -1;

  // A toggle belongs to the cycle that starts with the edge it follows, and
  // is closed when that cycle's enable is low. It is closed through the edge
  // when the cycle before was closed as well, so neither the edge that
  // launched it nor the next one reached the gated clock.
  always @(negedge clk) begin
    if (window && primed) begin
      changed = longint'($countones(value ^ last));
      if (open) begin
        open_toggles += changed;
      end else begin
        closed_toggles += changed;
        if (changed != 0) begin
          closed_cycles++;
        end
        if (!open_before) begin
          through_toggles += changed;
          if (changed != 0) begin
            through_cycles++;
            if (first_through < 0) begin
              first_through = cycle;
            end
            last_through = cycle;
          end
        end
      end
    end
    if (window && commit) begin
      kept_open           = open_toggles;
      kept_closed         = closed_toggles;
      kept_through        = through_toggles;
      kept_cycles         = closed_cycles;
      kept_through_cycles = through_cycles;
      kept_last           = last_through;
    end
    last        = value;
    primed      = window;
    open_before = open;
  end

  final begin
    $display("%s\t%s\t%s\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d", TAG, UNIT, GROUP, WIDTH,
             kept_open, kept_closed, kept_through, kept_cycles, kept_through_cycles,
             (kept_through_cycles > 0) ? first_through : -1, kept_last);
  end

endmodule

// ============================================================================
// Monitor top around the bench
// ============================================================================

module rsd_idle_monitor;

  localparam int REENCODER_LANES = 4;
  localparam int STAGE2_LANES    = 6;
  localparam int BUFFERS         = 5;
  localparam int ENTRIES         = 48;
  localparam int SYNDROMES       = 49;

  sabang_rsd_tb bench ();

  // Lane counts
  // The multiplier lists below are written out for these lane counts, so a
  // design with other counts stops the run rather than miss multipliers.
  initial begin
    if (bench.dut.reencoder.LANES != REENCODER_LANES || bench.dut.LANES != STAGE2_LANES) begin
      $fatal(1, "IDLE MONITOR: lanes %0d and %0d, the monitor lists %0d and %0d",
             bench.dut.reencoder.LANES, bench.dut.LANES, REENCODER_LANES, STAGE2_LANES);
    end
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  // Counting starts once the synchronized core reset has been seen high and
  // has dropped again, because the reset flops start low in a two-state run.
  // Totals are kept at every output beat, so they end with the last output.
  logic   clk;
  logic   reset_seen = 1'b0;
  logic   window;
  logic   commit;
  longint cycle;

  assign clk    = bench.clk_core;
  assign window = reset_seen & ~bench.dut.rst_core;
  assign commit = bench.dut.out_valid;
  assign cycle  = bench.core_edge;

  always @(posedge clk) begin
    if (bench.dut.rst_core) begin
      reset_seen <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Gate enables
  // --------------------------------------------------------------------------

  logic symbol_open;
  logic bank_open;
  logic s1_open;
  logic s2_open;
  logic s3_open;

  assign symbol_open = bench.dut.input_stage.symbol_gate.enable;
  assign bank_open   = bench.dut.input_stage.bank_gate.enable;
  assign s1_open     = bench.dut.s1_gate.enable;
  assign s2_open     = bench.dut.s2_gate.enable;
  assign s3_open     = bench.dut.s3_gate.enable;

  rsd_idle_gate #(.UNIT("input_symbol")) symbol_gate (
    .clk, .window, .commit, .enable (symbol_open), .gated_clk (bench.dut.input_stage.symbol_clk)
  );
  rsd_idle_gate #(.UNIT("input_bank")) bank_gate (
    .clk, .window, .commit, .enable (bank_open), .gated_clk (bench.dut.input_stage.bank_clk)
  );
  rsd_idle_gate #(.UNIT("reencoder")) s1_gate (
    .clk, .window, .commit, .enable (s1_open), .gated_clk (bench.dut.s1_clk)
  );
  rsd_idle_gate #(.UNIT("stage2")) s2_gate (
    .clk, .window, .commit, .enable (s2_open), .gated_clk (bench.dut.s2_clk)
  );
  rsd_idle_gate #(.UNIT("recovery")) s3_gate (
    .clk, .window, .commit, .enable (s3_open), .gated_clk (bench.dut.s3_clk)
  );

  // --------------------------------------------------------------------------
  // Input stage, symbol and bank registers
  // --------------------------------------------------------------------------

  // The gated part of the input stage is not a module of its own. Its inputs
  // from the clk_core registers are the selected symbol and the first flag,
  // and the bank loads the sorter entries and syndromes.
  logic [ENTRIES*9-1:0]    entry_pos;
  logic [ENTRIES*10-1:0]   entry_X;
  logic [ENTRIES*10-1:0]   entry_x;
  logic [SYNDROMES*10-1:0] syndromes;

  for (genvar k = 0; k < ENTRIES; k++) begin : entry
    assign entry_pos[k*9 +: 9]  = bench.dut.input_stage.entry_pos[k];
    assign entry_X[k*10 +: 10]  = bench.dut.input_stage.entry_X[k];
    assign entry_x[k*10 +: 10]  = bench.dut.input_stage.entry_x[k];
  end

  for (genvar j = 0; j < SYNDROMES; j++) begin : syndrome
    assign syndromes[j*10 +: 10] = bench.dut.input_stage.synd_q[j];
  end

  rsd_idle_toggle #(.UNIT("input_symbol"), .GROUP("hard"), .WIDTH(10)) symbol_hard (
    .clk, .window, .commit, .open (symbol_open), .value (bench.dut.input_stage.hard), .cycle
  );
  rsd_idle_toggle #(.UNIT("input_symbol"), .GROUP("reliability"), .WIDTH(6)) symbol_reliability (
    .clk, .window, .commit, .open (symbol_open), .value (bench.dut.input_stage.reliability), .cycle
  );
  rsd_idle_toggle #(.UNIT("input_symbol"), .GROUP("first_q"), .WIDTH(1)) symbol_first (
    .clk, .window, .commit, .open (symbol_open), .value (bench.dut.input_stage.first_q), .cycle
  );

  rsd_idle_toggle #(.UNIT("input_bank"), .GROUP("entry_pos"), .WIDTH(ENTRIES*9)) bank_pos (
    .clk, .window, .commit, .open (bank_open), .value (entry_pos), .cycle
  );
  rsd_idle_toggle #(.UNIT("input_bank"), .GROUP("entry_X"), .WIDTH(ENTRIES*10)) bank_X (
    .clk, .window, .commit, .open (bank_open), .value (entry_X), .cycle
  );
  rsd_idle_toggle #(.UNIT("input_bank"), .GROUP("entry_x"), .WIDTH(ENTRIES*10)) bank_x (
    .clk, .window, .commit, .open (bank_open), .value (entry_x), .cycle
  );
  rsd_idle_toggle #(.UNIT("input_bank"), .GROUP("synd_q"), .WIDTH(SYNDROMES*10)) bank_synd (
    .clk, .window, .commit, .open (bank_open), .value (syndromes), .cycle
  );

  // --------------------------------------------------------------------------
  // Re-encoder inputs
  // --------------------------------------------------------------------------

  rsd_idle_toggle #(.UNIT("reencoder"), .GROUP("rst"), .WIDTH(1)) s1_rst (
    .clk, .window, .commit, .open (s1_open), .value (bench.dut.reencoder.rst), .cycle
  );
  rsd_idle_toggle #(.UNIT("reencoder"), .GROUP("s1_start"), .WIDTH(1)) s1_start (
    .clk, .window, .commit, .open (s1_open), .value (bench.dut.reencoder.s1_start), .cycle
  );
  rsd_idle_toggle #(.UNIT("reencoder"), .GROUP("s1_buf"), .WIDTH(3)) s1_buf (
    .clk, .window, .commit, .open (s1_open), .value (bench.dut.reencoder.s1_buf), .cycle
  );
  rsd_idle_toggle #(.UNIT("reencoder"), .GROUP("s1_half"), .WIDTH(1)) s1_half (
    .clk, .window, .commit, .open (s1_open), .value (bench.dut.reencoder.s1_half), .cycle
  );
  rsd_idle_toggle #(.UNIT("reencoder"), .GROUP("bank_pos"), .WIDTH(48*9)) s1_bank_pos (
    .clk, .window, .commit, .open (s1_open), .value (bench.dut.reencoder.bank_pos), .cycle
  );
  rsd_idle_toggle #(.UNIT("reencoder"), .GROUP("bank_X"), .WIDTH(48*10)) s1_bank_X (
    .clk, .window, .commit, .open (s1_open), .value (bench.dut.reencoder.bank_X), .cycle
  );
  rsd_idle_toggle #(.UNIT("reencoder"), .GROUP("bank_x"), .WIDTH(48*10)) s1_bank_x (
    .clk, .window, .commit, .open (s1_open), .value (bench.dut.reencoder.bank_x), .cycle
  );
  rsd_idle_toggle #(.UNIT("reencoder"), .GROUP("bank_synd"), .WIDTH(49*10)) s1_bank_synd (
    .clk, .window, .commit, .open (s1_open), .value (bench.dut.reencoder.bank_synd), .cycle
  );
  rsd_idle_toggle #(.UNIT("reencoder"), .GROUP("rb_rdata"), .WIDTH(64)) s1_rb_rdata (
    .clk, .window, .commit, .open (s1_open), .value (bench.dut.reencoder.rb_rdata), .cycle
  );
  rsd_idle_toggle #(.UNIT("reencoder"), .GROUP("rw_grant"), .WIDTH(1)) s1_rw_grant (
    .clk, .window, .commit, .open (s1_open), .value (bench.dut.reencoder.rw_grant), .cycle
  );

  // --------------------------------------------------------------------------
  // Stage 2 inputs
  // --------------------------------------------------------------------------

  rsd_idle_toggle #(.UNIT("stage2"), .GROUP("rst"), .WIDTH(1)) s2_rst (
    .clk, .window, .commit, .open (s2_open), .value (bench.dut.stage2.rst), .cycle
  );
  rsd_idle_toggle #(.UNIT("stage2"), .GROUP("s2_start"), .WIDTH(1)) s2_start (
    .clk, .window, .commit, .open (s2_open), .value (bench.dut.stage2.s2_start), .cycle
  );
  rsd_idle_toggle #(.UNIT("stage2"), .GROUP("s2_half"), .WIDTH(1)) s2_half (
    .clk, .window, .commit, .open (s2_open), .value (bench.dut.stage2.s2_half), .cycle
  );
  rsd_idle_toggle #(.UNIT("stage2"), .GROUP("sr_grant"), .WIDTH(1)) s2_sr_grant (
    .clk, .window, .commit, .open (s2_open), .value (bench.dut.stage2.sr_grant), .cycle
  );
  rsd_idle_toggle #(.UNIT("stage2"), .GROUP("sr_rdata"), .WIDTH(64)) s2_sr_rdata (
    .clk, .window, .commit, .open (s2_open), .value (bench.dut.stage2.sr_rdata), .cycle
  );

  // --------------------------------------------------------------------------
  // Recovery inputs
  // --------------------------------------------------------------------------

  rsd_idle_toggle #(.UNIT("recovery"), .GROUP("rst"), .WIDTH(1)) s3_rst (
    .clk, .window, .commit, .open (s3_open), .value (bench.dut.recovery.rst), .cycle
  );
  rsd_idle_toggle #(.UNIT("recovery"), .GROUP("s3_start"), .WIDTH(1)) s3_start (
    .clk, .window, .commit, .open (s3_open), .value (bench.dut.recovery.s3_start), .cycle
  );
  rsd_idle_toggle #(.UNIT("recovery"), .GROUP("s3_buf"), .WIDTH(3)) s3_buf (
    .clk, .window, .commit, .open (s3_open), .value (bench.dut.recovery.s3_buf), .cycle
  );
  rsd_idle_toggle #(.UNIT("recovery"), .GROUP("s3_mode"), .WIDTH(1)) s3_mode (
    .clk, .window, .commit, .open (s3_open), .value (bench.dut.recovery.s3_mode), .cycle
  );
  rsd_idle_toggle #(.UNIT("recovery"), .GROUP("cand_valid"), .WIDTH(2)) s3_cand_valid (
    .clk, .window, .commit, .open (s3_open), .value (bench.dut.recovery.cand_valid), .cycle
  );
  rsd_idle_toggle #(.UNIT("recovery"), .GROUP("cand_index"), .WIDTH(16)) s3_cand_index (
    .clk, .window, .commit, .open (s3_open), .value (bench.dut.recovery.cand_index), .cycle
  );
  rsd_idle_toggle #(.UNIT("recovery"), .GROUP("cand_lambda"), .WIDTH(500)) s3_cand_lambda (
    .clk, .window, .commit, .open (s3_open), .value (bench.dut.recovery.cand_lambda), .cycle
  );
  rsd_idle_toggle #(.UNIT("recovery"), .GROUP("cb_rdata"), .WIDTH(64)) s3_cb_rdata (
    .clk, .window, .commit, .open (s3_open), .value (bench.dut.recovery.cb_rdata), .cycle
  );

  // --------------------------------------------------------------------------
  // Multiplier operands
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < REENCODER_LANES; lane++) begin : reencoder_multiplier
    rsd_idle_toggle #(.UNIT("reencoder"), .GROUP("gf_mul a,b"), .WIDTH(20)) operands (
      .clk, .window, .commit, .open (s1_open), .cycle,
      .value ({bench.dut.reencoder.gen_lane[lane].multiplier.a,
               bench.dut.reencoder.gen_lane[lane].multiplier.b})
    );
  end

  for (genvar lane = 0; lane < STAGE2_LANES; lane++) begin : interpolator_multiplier
    rsd_idle_toggle #(.UNIT("stage2"), .GROUP("gf_mul a,b interpolator1"), .WIDTH(60)) first (
      .clk, .window, .commit, .open (s2_open), .cycle,
      .value ({bench.dut.stage2.interpolator1.lane_slice[lane].keep_multiplier.a,
               bench.dut.stage2.interpolator1.lane_slice[lane].keep_multiplier.b,
               bench.dut.stage2.interpolator1.lane_slice[lane].other_multiplier.a,
               bench.dut.stage2.interpolator1.lane_slice[lane].other_multiplier.b,
               bench.dut.stage2.interpolator1.lane_slice[lane].shift_multiplier.a,
               bench.dut.stage2.interpolator1.lane_slice[lane].shift_multiplier.b})
    );
    rsd_idle_toggle #(.UNIT("stage2"), .GROUP("gf_mul a,b interpolator2"), .WIDTH(60)) second (
      .clk, .window, .commit, .open (s2_open), .cycle,
      .value ({bench.dut.stage2.interpolator2.lane_slice[lane].keep_multiplier.a,
               bench.dut.stage2.interpolator2.lane_slice[lane].keep_multiplier.b,
               bench.dut.stage2.interpolator2.lane_slice[lane].other_multiplier.a,
               bench.dut.stage2.interpolator2.lane_slice[lane].other_multiplier.b,
               bench.dut.stage2.interpolator2.lane_slice[lane].shift_multiplier.a,
               bench.dut.stage2.interpolator2.lane_slice[lane].shift_multiplier.b})
    );
  end

  rsd_idle_toggle #(.UNIT("stage2"), .GROUP("gf_mul a,b interpolator1"), .WIDTH(40)) horner_operands (
    .clk, .window, .commit, .open (s2_open), .cycle,
    .value ({bench.dut.stage2.interpolator1.evaluator.horner_multiplier0.a,
             bench.dut.stage2.interpolator1.evaluator.horner_multiplier0.b,
             bench.dut.stage2.interpolator1.evaluator.horner_multiplier1.a,
             bench.dut.stage2.interpolator1.evaluator.horner_multiplier1.b})
  );

  rsd_idle_toggle #(.UNIT("stage2"), .GROUP("gf_mul a,b evu0"), .WIDTH(60)) evu0_operands (
    .clk, .window, .commit, .open (s2_open), .cycle,
    .value ({bench.dut.stage2.evu0.keep_multiplier.a,  bench.dut.stage2.evu0.keep_multiplier.b,
             bench.dut.stage2.evu0.other_multiplier.a, bench.dut.stage2.evu0.other_multiplier.b,
             bench.dut.stage2.evu0.shift_multiplier.a, bench.dut.stage2.evu0.shift_multiplier.b})
  );
  rsd_idle_toggle #(.UNIT("stage2"), .GROUP("gf_mul a,b evu1"), .WIDTH(60)) evu1_operands (
    .clk, .window, .commit, .open (s2_open), .cycle,
    .value ({bench.dut.stage2.evu1.keep_multiplier.a,  bench.dut.stage2.evu1.keep_multiplier.b,
             bench.dut.stage2.evu1.other_multiplier.a, bench.dut.stage2.evu1.other_multiplier.b,
             bench.dut.stage2.evu1.shift_multiplier.a, bench.dut.stage2.evu1.shift_multiplier.b})
  );

  rsd_idle_toggle #(.UNIT("recovery"), .GROUP("gf_mul a,b"), .WIDTH(20)) recovery_operands (
    .clk, .window, .commit, .open (s3_open), .cycle,
    .value ({bench.dut.recovery.multiplier.a, bench.dut.recovery.multiplier.b})
  );

  // --------------------------------------------------------------------------
  // Codeword buffer macros
  // --------------------------------------------------------------------------

  for (genvar n = 0; n < BUFFERS; n++) begin : buffer
    localparam string NAME = $sformatf("sram_cwbuf%0d", n);

    logic open;

    assign open = bench.dut.codeword_buffers.g_buffer[n].sram.clock_gate.enable;

    rsd_idle_gate #(.UNIT(NAME)) gate (
      .clk, .window, .commit, .enable (open),
      .gated_clk (bench.dut.codeword_buffers.g_buffer[n].sram.clock_gate.gated_clk)
    );

    rsd_idle_toggle #(.UNIT(NAME), .GROUP("ce_in"), .WIDTH(1)) enable (
      .clk, .window, .commit, .open, .cycle,
      .value (bench.dut.codeword_buffers.g_buffer[n].sram.macro.ce_in)
    );
    rsd_idle_toggle #(.UNIT(NAME), .GROUP("we_in"), .WIDTH(1)) write_enable (
      .clk, .window, .commit, .open, .cycle,
      .value (bench.dut.codeword_buffers.g_buffer[n].sram.macro.we_in)
    );
    rsd_idle_toggle #(.UNIT(NAME), .GROUP("addr_in"), .WIDTH(8)) address (
      .clk, .window, .commit, .open, .cycle,
      .value (bench.dut.codeword_buffers.g_buffer[n].sram.macro.addr_in)
    );
    rsd_idle_toggle #(.UNIT(NAME), .GROUP("wd_in"), .WIDTH(64)) write_data (
      .clk, .window, .commit, .open, .cycle,
      .value (bench.dut.codeword_buffers.g_buffer[n].sram.macro.wd_in)
    );
    rsd_idle_toggle #(.UNIT(NAME), .GROUP("rd_out"), .WIDTH(64)) read_data (
      .clk, .window, .commit, .open, .cycle,
      .value (bench.dut.codeword_buffers.g_buffer[n].sram.macro.rd_out)
    );
    rsd_idle_toggle #(.UNIT(NAME), .GROUP("addr_in,wd_in"), .TAG("IDLE_BUS"), .WIDTH(72)) bus (
      .clk, .window, .commit, .open, .cycle,
      .value ({bench.dut.codeword_buffers.g_buffer[n].sram.macro.addr_in,
               bench.dut.codeword_buffers.g_buffer[n].sram.macro.wd_in})
    );
  end

  // --------------------------------------------------------------------------
  // Re-encoded value macro
  // --------------------------------------------------------------------------

  logic values_open;

  assign values_open = bench.dut.reencoded_values.clock_gate.enable;

  rsd_idle_gate #(.UNIT("sram_values")) values_gate (
    .clk, .window, .commit, .enable (values_open),
    .gated_clk (bench.dut.reencoded_values.clock_gate.gated_clk)
  );

  rsd_idle_toggle #(.UNIT("sram_values"), .GROUP("ce_in"), .WIDTH(1)) values_enable (
    .clk, .window, .commit, .open (values_open), .cycle, .value (bench.dut.reencoded_values.macro.ce_in)
  );
  rsd_idle_toggle #(.UNIT("sram_values"), .GROUP("we_in"), .WIDTH(1)) values_write_enable (
    .clk, .window, .commit, .open (values_open), .cycle, .value (bench.dut.reencoded_values.macro.we_in)
  );
  rsd_idle_toggle #(.UNIT("sram_values"), .GROUP("addr_in"), .WIDTH(7)) values_address (
    .clk, .window, .commit, .open (values_open), .cycle, .value (bench.dut.reencoded_values.macro.addr_in)
  );
  rsd_idle_toggle #(.UNIT("sram_values"), .GROUP("wd_in"), .WIDTH(64)) values_write_data (
    .clk, .window, .commit, .open (values_open), .cycle, .value (bench.dut.reencoded_values.macro.wd_in)
  );
  rsd_idle_toggle #(.UNIT("sram_values"), .GROUP("rd_out"), .WIDTH(64)) values_read_data (
    .clk, .window, .commit, .open (values_open), .cycle, .value (bench.dut.reencoded_values.macro.rd_out)
  );
  rsd_idle_toggle #(.UNIT("sram_values"), .GROUP("addr_in,wd_in"), .TAG("IDLE_BUS"), .WIDTH(71)) values_bus (
    .clk, .window, .commit, .open (values_open), .cycle,
    .value ({bench.dut.reencoded_values.macro.addr_in, bench.dut.reencoded_values.macro.wd_in})
  );

  // --------------------------------------------------------------------------
  // EVU record macros
  // --------------------------------------------------------------------------

  // These wrappers sit on s2_clk, so a macro edge needs both its own gate
  // and the stage 2 gate open.
  logic evu0_open;
  logic evu1_open;

  assign evu0_open = bench.dut.stage2.evu0.memory.clock_gate.enable & s2_open;
  assign evu1_open = bench.dut.stage2.evu1.memory.clock_gate.enable & s2_open;

  rsd_idle_gate #(.UNIT("sram_evu0")) evu0_gate (
    .clk, .window, .commit, .enable (evu0_open),
    .gated_clk (bench.dut.stage2.evu0.memory.clock_gate.gated_clk)
  );
  rsd_idle_gate #(.UNIT("sram_evu1")) evu1_gate (
    .clk, .window, .commit, .enable (evu1_open),
    .gated_clk (bench.dut.stage2.evu1.memory.clock_gate.gated_clk)
  );

  rsd_idle_toggle #(.UNIT("sram_evu0"), .GROUP("ce_in"), .WIDTH(1)) evu0_enable (
    .clk, .window, .commit, .open (evu0_open), .cycle, .value (bench.dut.stage2.evu0.memory.macro.ce_in)
  );
  rsd_idle_toggle #(.UNIT("sram_evu0"), .GROUP("we_in"), .WIDTH(1)) evu0_write_enable (
    .clk, .window, .commit, .open (evu0_open), .cycle, .value (bench.dut.stage2.evu0.memory.macro.we_in)
  );
  rsd_idle_toggle #(.UNIT("sram_evu0"), .GROUP("addr_in"), .WIDTH(6)) evu0_address (
    .clk, .window, .commit, .open (evu0_open), .cycle, .value (bench.dut.stage2.evu0.memory.macro.addr_in)
  );
  rsd_idle_toggle #(.UNIT("sram_evu0"), .GROUP("wd_in"), .WIDTH(28)) evu0_write_data (
    .clk, .window, .commit, .open (evu0_open), .cycle, .value (bench.dut.stage2.evu0.memory.macro.wd_in)
  );
  rsd_idle_toggle #(.UNIT("sram_evu0"), .GROUP("rd_out"), .WIDTH(28)) evu0_read_data (
    .clk, .window, .commit, .open (evu0_open), .cycle, .value (bench.dut.stage2.evu0.memory.macro.rd_out)
  );
  rsd_idle_toggle #(.UNIT("sram_evu0"), .GROUP("addr_in,wd_in"), .TAG("IDLE_BUS"), .WIDTH(34)) evu0_bus (
    .clk, .window, .commit, .open (evu0_open), .cycle,
    .value ({bench.dut.stage2.evu0.memory.macro.addr_in, bench.dut.stage2.evu0.memory.macro.wd_in})
  );

  rsd_idle_toggle #(.UNIT("sram_evu1"), .GROUP("ce_in"), .WIDTH(1)) evu1_enable (
    .clk, .window, .commit, .open (evu1_open), .cycle, .value (bench.dut.stage2.evu1.memory.macro.ce_in)
  );
  rsd_idle_toggle #(.UNIT("sram_evu1"), .GROUP("we_in"), .WIDTH(1)) evu1_write_enable (
    .clk, .window, .commit, .open (evu1_open), .cycle, .value (bench.dut.stage2.evu1.memory.macro.we_in)
  );
  rsd_idle_toggle #(.UNIT("sram_evu1"), .GROUP("addr_in"), .WIDTH(6)) evu1_address (
    .clk, .window, .commit, .open (evu1_open), .cycle, .value (bench.dut.stage2.evu1.memory.macro.addr_in)
  );
  rsd_idle_toggle #(.UNIT("sram_evu1"), .GROUP("wd_in"), .WIDTH(28)) evu1_write_data (
    .clk, .window, .commit, .open (evu1_open), .cycle, .value (bench.dut.stage2.evu1.memory.macro.wd_in)
  );
  rsd_idle_toggle #(.UNIT("sram_evu1"), .GROUP("rd_out"), .WIDTH(28)) evu1_read_data (
    .clk, .window, .commit, .open (evu1_open), .cycle, .value (bench.dut.stage2.evu1.memory.macro.rd_out)
  );
  rsd_idle_toggle #(.UNIT("sram_evu1"), .GROUP("addr_in,wd_in"), .TAG("IDLE_BUS"), .WIDTH(34)) evu1_bus (
    .clk, .window, .commit, .open (evu1_open), .cycle,
    .value ({bench.dut.stage2.evu1.memory.macro.addr_in, bench.dut.stage2.evu1.memory.macro.wd_in})
  );

endmodule
