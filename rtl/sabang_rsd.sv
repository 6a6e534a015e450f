// ----------------------------------------------------------------------------
// sabang_rsd.sv  Soft-decision RS(458,410) decoder top
// ----------------------------------------------------------------------------

module sabang_rsd #(
  parameter int LANES = 6
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        in_valid,
  input  logic [51:0] in_data,

  output logic        out_valid,
  output logic [19:0] out_data,
  output logic        out_fail,
  output logic [5:0]  out_count,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic               rst_core;
  logic               rst_reg;

  rsd_reset_sync core_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  rsd_reset_sync reg_reset_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .rst   (rst_reg)
  );

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Mode and status
  logic               mode_enable;
  logic               spacing_error;
  logic [11:0]        busy_max;
  logic               busy_clear;
  logic               busy_restart;

  // Arrival
  logic               cw_done;
  logic [2:0]         cw_buf;
  logic               cw_half;
  logic               cw_mode;
  logic [48*9-1:0]    bank_pos;
  logic [48*10-1:0]   bank_X;
  logic [48*10-1:0]   bank_x;
  logic [49*10-1:0]   bank_synd;

  // Stage control
  logic               s1_start;
  logic [2:0]         s1_buf;
  logic               s1_half;
  logic               s1_done;
  logic               s2_start;
  logic               s2_half;
  logic               s2_done;
  logic               s3_start;
  logic [2:0]         s3_buf;
  logic               s3_mode;
  logic               s3_done;
  logic               out_start;
  logic [2:0]         out_buf;
  logic               s1_active;
  logic               s2_active;
  logic               s3_active;

  // Candidates and results
  logic [1:0]         cand_valid;
  logic [15:0]        cand_index;
  logic [2*25*10-1:0] cand_lambda;
  logic               res_fail;
  logic [5:0]         res_count;

  // Counter updates
  logic               cw_out;
  logic               cw_fail;
  logic [5:0]         cw_count;

  // Codeword buffer clients
  logic               bw_en;
  logic               bw_we;
  logic [2:0]         bw_buf;
  logic [7:0]         bw_addr;
  logic [63:0]        bw_wdata;
  logic               rb_en;
  logic               rb_we;
  logic [2:0]         rb_buf;
  logic [7:0]         rb_addr;
  logic [63:0]        rb_wdata;
  logic [63:0]        rb_rdata;
  logic               cb_en;
  logic               cb_we;
  logic [2:0]         cb_buf;
  logic [7:0]         cb_addr;
  logic [63:0]        cb_wdata;
  logic [63:0]        cb_rdata;
  logic               ob_en;
  logic [2:0]         ob_buf;
  logic [7:0]         ob_addr;
  logic [63:0]        ob_rdata;

  // Re-encoded value memory
  logic               rw_req;
  logic [6:0]         rw_addr;
  logic [63:0]        rw_wdata;
  logic               rw_grant;
  logic               sr_req;
  logic [6:0]         sr_addr;
  logic               sr_grant;
  logic [63:0]        sr_rdata;

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  logic               s1_clk;
  logic               s2_clk;
  logic               s3_clk;

  rsd_clock_gate s1_gate (
    .clk         (clk_core),
    .enable      (s1_active | rst_core),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  rsd_clock_gate s2_gate (
    .clk         (clk_core),
    .enable      (s2_active | rst_core),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  rsd_clock_gate s3_gate (
    .clk         (clk_core),
    .enable      (s3_active | rst_core),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  // ==========================================================================
  // Arrival and sequencing
  // ==========================================================================

  rsd_input input_stage (
    .clk           (clk_core),
    .rst           (rst_core),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .mode_enable   (mode_enable),
    .test_enable   (scan_en),
    .bw_en         (bw_en),
    .bw_we         (bw_we),
    .bw_buf        (bw_buf),
    .bw_addr       (bw_addr),
    .bw_wdata      (bw_wdata),
    .cw_done       (cw_done),
    .cw_buf        (cw_buf),
    .cw_half       (cw_half),
    .cw_mode       (cw_mode),
    .spacing_error (spacing_error),
    .bank_pos      (bank_pos),
    .bank_X        (bank_X),
    .bank_x        (bank_x),
    .bank_synd     (bank_synd)
  );

  rsd_sequencer sequencer (
    .clk        (clk_core),
    .rst        (rst_core),
    .cw_done    (cw_done),
    .cw_buf     (cw_buf),
    .cw_half    (cw_half),
    .cw_mode    (cw_mode),
    .s1_done    (s1_done),
    .s2_done    (s2_done),
    .s3_done    (s3_done),
    .busy_clear (busy_clear),
    .busy_restart (busy_restart),
    .s1_start   (s1_start),
    .s1_buf     (s1_buf),
    .s1_half    (s1_half),
    .s2_start   (s2_start),
    .s2_half    (s2_half),
    .s3_start   (s3_start),
    .s3_buf     (s3_buf),
    .s3_mode    (s3_mode),
    .out_start  (out_start),
    .out_buf    (out_buf),
    .s1_active  (s1_active),
    .s2_active  (s2_active),
    .s3_active  (s3_active),
    .out_active (),
    .busy_max   (busy_max)
  );

  // ==========================================================================
  // Decode stages
  // ==========================================================================

  rsd_reencoder reencoder (
    .clk       (s1_clk),
    .rst       (rst_core),
    .s1_start  (s1_start),
    .s1_buf    (s1_buf),
    .s1_half   (s1_half),
    .bank_pos  (bank_pos),
    .bank_X    (bank_X),
    .bank_x    (bank_x),
    .bank_synd (bank_synd),
    .rb_en     (rb_en),
    .rb_we     (rb_we),
    .rb_buf    (rb_buf),
    .rb_addr   (rb_addr),
    .rb_wdata  (rb_wdata),
    .rb_rdata  (rb_rdata),
    .rw_req    (rw_req),
    .rw_addr   (rw_addr),
    .rw_wdata  (rw_wdata),
    .rw_grant  (rw_grant),
    .s1_done   (s1_done)
  );

  rsd_stage2 #(
    .LANES (LANES)
  ) stage2 (
    .clk         (s2_clk),
    .rst         (rst_core),
    .s2_start    (s2_start),
    .s2_half     (s2_half),
    .sr_req      (sr_req),
    .sr_addr     (sr_addr),
    .sr_grant    (sr_grant),
    .sr_rdata    (sr_rdata),
    .cand_valid  (cand_valid),
    .cand_index  (cand_index),
    .cand_lambda (cand_lambda),
    .s2_done     (s2_done)
  );

  rsd_recovery recovery (
    .clk         (s3_clk),
    .rst         (rst_core),
    .s3_start    (s3_start),
    .s3_buf      (s3_buf),
    .s3_mode     (s3_mode),
    .s3_done     (s3_done),
    .cand_valid  (cand_valid),
    .cand_index  (cand_index),
    .cand_lambda (cand_lambda),
    .cb_en       (cb_en),
    .cb_we       (cb_we),
    .cb_buf      (cb_buf),
    .cb_addr     (cb_addr),
    .cb_wdata    (cb_wdata),
    .cb_rdata    (cb_rdata),
    .res_fail    (res_fail),
    .res_count   (res_count)
  );

  rsd_output output_stage (
    .clk       (clk_core),
    .rst       (rst_core),
    .out_start (out_start),
    .out_buf   (out_buf),
    .res_fail  (res_fail),
    .res_count (res_count),
    .ob_en     (ob_en),
    .ob_buf    (ob_buf),
    .ob_addr   (ob_addr),
    .ob_rdata  (ob_rdata),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_fail  (out_fail),
    .out_count (out_count),
    .cw_out    (cw_out),
    .cw_fail   (cw_fail),
    .cw_count  (cw_count)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  rsd_cwbuf codeword_buffers (
    .clk      (clk_core),
    .rst      (rst_core),
    .bw_en    (bw_en),
    .bw_we    (bw_we),
    .bw_buf   (bw_buf),
    .bw_addr  (bw_addr),
    .bw_wdata (bw_wdata),
    .rb_en    (rb_en),
    .rb_we    (rb_we),
    .rb_buf   (rb_buf),
    .rb_addr  (rb_addr),
    .rb_wdata (rb_wdata),
    .rb_rdata (rb_rdata),
    .cb_en    (cb_en),
    .cb_we    (cb_we),
    .cb_buf   (cb_buf),
    .cb_addr  (cb_addr),
    .cb_wdata (cb_wdata),
    .cb_rdata (cb_rdata),
    .ob_en    (ob_en),
    .ob_buf   (ob_buf),
    .ob_addr  (ob_addr),
    .ob_rdata (ob_rdata)
  );

  rsd_sram_128x64 reencoded_values (
    .clk      (clk_core),
    .rst      (rst_core),
    .rw_req   (rw_req),
    .rw_addr  (rw_addr),
    .rw_wdata (rw_wdata),
    .rw_grant (rw_grant),
    .sr_req   (sr_req),
    .sr_addr  (sr_addr),
    .sr_grant (sr_grant),
    .sr_rdata (sr_rdata)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  rsd_registers registers (
    .clk_reg       (clk_reg),
    .rst_reg       (rst_reg),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .mode_enable   (mode_enable),
    .spacing_error (spacing_error),
    .cw_out        (cw_out),
    .cw_fail       (cw_fail),
    .cw_count      (cw_count),
    .busy_max      (busy_max),
    .busy_clear    (busy_clear),
    .busy_restart  (busy_restart)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // S1 and S3 address only the buffer of the codeword that owns their window,
  // so neither reads words written for another codeword. The output stage is
  // held to complete codewords by the buffer switch's own check, because its
  // last reads overlap the next codeword's start.
  always_ff @(posedge clk_core) begin
    if (!rst_core) begin
      assert (!rb_en || (rb_buf == s1_buf));
      assert (!cb_en || (cb_buf == s3_buf));
    end
  end

endmodule
