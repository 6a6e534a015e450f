// ----------------------------------------------------------------------------
// rsd_stage2.sv  Interpolation and polynomial selection stage
// ----------------------------------------------------------------------------

module rsd_stage2 #(
  parameter LANES = 8
) (
  input  logic         clk,
  input  logic         rst,

  // Stage control
  input  logic         s2_start,
  input  logic         s2_half,
  output logic         s2_done,

  // Re-encoded value read port
  output logic         sr_req,
  output logic [6:0]   sr_addr,
  input  logic         sr_grant,
  input  logic [63:0]  sr_rdata,

  // Candidates
  output logic [1:0]   cand_valid,
  output logic [15:0]  cand_index,
  output logic [499:0] cand_lambda
);

  localparam logic [5:0] WORD_TEST      = 6'd20;
  localparam logic [5:0] ITERATION_LAST = 6'd39;

  // ==========================================================================
  // Stage control registers
  // ==========================================================================

  // One-hot state and phase, one scalar flip-flop a state, so that synthesis
  // keeps each under its own name and its placed clones carry that name. The
  // last phase, ITERATE, is the one with none of the phase bits set.
  logic         state_idle_q;
  logic         state_common_q;
  logic         state_drain_q;
  logic         state_walk_q;
  logic         state_select_q;
  logic         phase_fetch_q;
  logic         phase_evaluate_q;
  logic         phase_wait_q;
  logic         half_q;
  logic [5:0]   iteration_q;
  logic         clear_q;
  logic         walk_start_q;
  logic         select_start_q;

  // Read port
  logic         read_req_q;
  logic [5:0]   read_addr_q;
  logic         read_load_q;
  logic         read_wait_q;
  logic         read_wait_load_q;

  // Common points
  logic         word_ready_q;
  logic [4:0]   fetch_word_q;
  logic [39:0]  point_word_q;
  logic         pe_valid_q;
  logic [9:0]   pe_xp_q;
  logic [9:0]   pe_yp_q;
  logic [9:0]   common_xp_q;
  logic [9:0]   common_d0_q;
  logic [9:0]   common_d1_q;
  logic [3:0]   pending_q;

  // Test points and initial values
  logic         load_busy_q;
  logic         load_done_q;
  logic [2:0]   load_index_q;
  logic         load_second_q;
  logic [19:0]  load_word_q;
  logic [79:0]  test_x_q;
  logic         init_valid_q;
  logic [3:0]   init_point_q;
  logic [9:0]   init_y0_q;
  logic [9:0]   init_y1_q;

  // ==========================================================================
  // Unit connections
  // ==========================================================================

  logic         it1_ready;
  logic         it2_ready;
  logic         pe_done;
  logic [9:0]   pe_d0;
  logic [9:0]   pe_d1;
  logic [5:0]   weight1_0;
  logic [5:0]   weight1_1;
  logic [5:0]   weight2_0;
  logic [5:0]   weight2_1;
  logic [249:0] lambda1;
  logic [249:0] lambda2;

  logic         b1_ready0;
  logic         b1_ready1;
  logic         idle0;
  logic         idle1;
  logic         walk_done0;
  logic         walk_done1;
  logic [1:0]   record_count0;
  logic [1:0]   record_count1;
  logic [15:0]  record_index0;
  logic [15:0]  record_index1;
  logic         edge0_issue0;
  logic         edge0_issue1;
  logic [27:0]  rdata0;
  logic [27:0]  rdata1;

  logic         halt1;
  logic         record_read0;
  logic         record_read1;
  logic [3:0]   record_address0;
  logic [3:0]   record_address1;
  logic         select_it1_valid;
  logic [9:0]   select_it1_xp;
  logic [9:0]   select_it1_d0;
  logic [9:0]   select_it1_d1;
  logic         select_it2_valid;
  logic [9:0]   select_it2_xp;
  logic [9:0]   select_it2_d0;
  logic [9:0]   select_it2_d1;
  logic         select_done;

  logic         it1_valid;
  logic [9:0]   it1_xp;
  logic [9:0]   it1_d0;
  logic [9:0]   it1_d1;
  logic         it2_valid;
  logic [9:0]   it2_xp;
  logic [9:0]   it2_d0;
  logic [9:0]   it2_d1;

  // ==========================================================================
  // Re-encoded value reads
  // ==========================================================================

  logic point_request;
  logic load_request;
  logic granted;

  assign granted       = read_req_q & sr_grant;
  assign point_request = state_common_q & ~word_ready_q & (fetch_word_q != 5'd20)
                       & ~(read_wait_q & ~read_wait_load_q);
  assign load_request  = load_busy_q & ~(read_wait_q & read_wait_load_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_req_q  <= 1'b0;
      read_wait_q <= 1'b0;
      read_addr_q <= 6'd0;
    end else begin
      read_wait_q <= granted;
      if (granted) begin
        read_req_q       <= 1'b0;
        read_wait_load_q <= read_load_q;
      end else if (!read_req_q && point_request) begin
        read_req_q  <= 1'b1;
        read_load_q <= 1'b0;
        read_addr_q <= {1'b0, fetch_word_q};
      end else if (!read_req_q && load_request) begin
        read_req_q  <= 1'b1;
        read_load_q <= 1'b1;
        read_addr_q <= WORD_TEST + 6'(load_index_q);
      end
    end
  end

  assign sr_req  = read_req_q;
  assign sr_addr = {half_q, read_addr_q};

  // ==========================================================================
  // Test points and initial values
  // ==========================================================================

  logic load_data;

  assign load_data = read_wait_q & read_wait_load_q;

  // Word 20 + w holds test points 2w and 2w + 1, word 24 the preset value
  always_ff @(posedge clk) begin
    if (rst) begin
      load_busy_q   <= 1'b0;
      load_done_q   <= 1'b0;
      load_second_q <= 1'b0;
      init_valid_q  <= 1'b0;
    end else if (s2_start) begin
      load_busy_q   <= 1'b1;
      load_done_q   <= 1'b0;
      load_index_q  <= 3'd0;
      load_second_q <= 1'b0;
      init_valid_q  <= 1'b0;
    end else begin
      init_valid_q  <= 1'b0;
      load_second_q <= 1'b0;
      if (load_data) begin
        init_valid_q <= 1'b1;
        load_index_q <= load_index_q + 3'd1;
        if (load_index_q == 3'd4) begin
          init_point_q <= 4'd8;
          init_y0_q    <= sr_rdata[9:0];
          init_y1_q    <= sr_rdata[9:0];
          load_busy_q  <= 1'b0;
          load_done_q  <= 1'b1;
        end else begin
          init_point_q  <= 4'({load_index_q[1:0], 1'b0});
          init_y0_q     <= sr_rdata[19:10];
          init_y1_q     <= sr_rdata[29:20];
          load_word_q   <= {sr_rdata[59:50], sr_rdata[49:40]};
          load_second_q <= 1'b1;
          // Constant slices, because Yosys read the variable part-select writes wrongly
          for (int word = 0; word < 4; word++) begin
            if (load_index_q[1:0] == 2'(word)) begin
              test_x_q[word*20 +: 10]      <= sr_rdata[9:0];
              test_x_q[word*20 + 10 +: 10] <= sr_rdata[39:30];
            end
          end
        end
      end else if (load_second_q) begin
        init_valid_q <= 1'b1;
        init_point_q <= init_point_q + 4'd1;
        init_y0_q    <= load_word_q[9:0];
        init_y1_q    <= load_word_q[19:10];
      end
    end
  end

  // ==========================================================================
  // Stage sequence
  // ==========================================================================

  logic point_data;
  logic accept1;
  logic accept2;
  logic accept_evu0;
  logic accept_evu1;
  logic [3:0] accepted;

  assign point_data  = read_wait_q & ~read_wait_load_q;
  assign accept1     = pending_q[0] & it1_ready;
  assign accept2     = pending_q[1] & it2_ready;
  assign accept_evu0 = pending_q[2] & load_done_q & b1_ready0;
  assign accept_evu1 = pending_q[3] & load_done_q & b1_ready1;
  assign accepted    = {accept_evu1, accept_evu0, accept2, accept1};

  always_ff @(posedge clk) begin
    if (rst) begin
      state_idle_q   <= 1'b1;
      state_common_q <= 1'b0;
      state_drain_q  <= 1'b0;
      state_walk_q   <= 1'b0;
      state_select_q <= 1'b0;
      phase_fetch_q    <= 1'b1;
      phase_evaluate_q <= 1'b0;
      phase_wait_q     <= 1'b0;
      half_q         <= 1'b0;
      iteration_q    <= 6'd0;
      clear_q        <= 1'b0;
      walk_start_q   <= 1'b0;
      select_start_q <= 1'b0;
      word_ready_q   <= 1'b0;
      fetch_word_q   <= 5'd0;
      pe_valid_q     <= 1'b0;
      pending_q      <= 4'b0000;
    end else begin
      clear_q        <= 1'b0;
      walk_start_q   <= 1'b0;
      select_start_q <= 1'b0;

      if (point_data) begin
        point_word_q <= {sr_rdata[49:30], sr_rdata[19:0]};
        word_ready_q <= 1'b1;
        fetch_word_q <= fetch_word_q + 5'd1;
      end

      if (state_idle_q) begin
        if (s2_start) begin
          state_idle_q   <= 1'b0;
          state_common_q <= 1'b1;
          phase_fetch_q    <= 1'b1;
          phase_evaluate_q <= 1'b0;
          phase_wait_q     <= 1'b0;
              half_q       <= s2_half;
          iteration_q  <= 6'd0;
          clear_q      <= 1'b1;
          word_ready_q <= 1'b0;
          fetch_word_q <= 5'd0;
        end
      end else if (state_common_q) begin
        if (phase_fetch_q) begin
          if (word_ready_q) begin
            pe_valid_q <= 1'b1;
            pe_xp_q    <= iteration_q[0] ? point_word_q[29:20] : point_word_q[9:0];
            pe_yp_q    <= iteration_q[0] ? point_word_q[39:30] : point_word_q[19:10];
            phase_fetch_q    <= 1'b0;
            phase_evaluate_q <= 1'b1;
            if (iteration_q[0]) begin
              word_ready_q <= 1'b0;
            end
          end
        end else if (phase_evaluate_q) begin
          if (it1_ready) begin
            pe_valid_q       <= 1'b0;
            phase_evaluate_q <= 1'b0;
            phase_wait_q     <= 1'b1;
          end
        end else if (phase_wait_q) begin
          if (pe_done) begin
            common_xp_q <= pe_xp_q;
            common_d0_q <= pe_d0;
            common_d1_q <= pe_d1;
            pending_q   <= 4'b1111;
            phase_wait_q <= 1'b0;
          end
        end else begin  // ITERATE
          pending_q <= pending_q & ~accepted;
          if ((pending_q & ~accepted) == 4'b0000) begin
            iteration_q   <= iteration_q + 6'd1;
            phase_fetch_q <= 1'b1;
            if (iteration_q == ITERATION_LAST) begin
              state_common_q <= 1'b0;
              state_drain_q  <= 1'b1;
            end
          end
        end
      end else if (state_drain_q) begin
        if (idle0 & idle1) begin
          walk_start_q <= 1'b1;
          state_drain_q  <= 1'b0;
          state_walk_q   <= 1'b1;
        end
      end else if (state_walk_q) begin
        if (walk_done0 & walk_done1) begin
          select_start_q <= 1'b1;
          state_walk_q   <= 1'b0;
          state_select_q <= 1'b1;
        end
      end else begin  // state_select_q
        if (select_done) begin
          state_select_q <= 1'b0;
          state_idle_q   <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Interpolators
  // ==========================================================================

  assign it1_valid = state_select_q ? select_it1_valid : pending_q[0];
  assign it1_xp    = state_select_q ? select_it1_xp : common_xp_q;
  assign it1_d0    = state_select_q ? select_it1_d0 : common_d0_q;
  assign it1_d1    = state_select_q ? select_it1_d1 : common_d1_q;
  assign it2_valid = state_select_q ? select_it2_valid : pending_q[1];
  assign it2_xp    = state_select_q ? select_it2_xp : common_xp_q;
  assign it2_d0    = state_select_q ? select_it2_d0 : common_d0_q;
  assign it2_d1    = state_select_q ? select_it2_d1 : common_d1_q;

  rsd_interpolator #(
    .LANES   (LANES),
    .WITH_PE (1)
  ) interpolator1 (
    .clk      (clk),
    .rst      (rst),
    .init     (clear_q),
    .it_valid (it1_valid),
    .it_xp    (it1_xp),
    .it_d0    (it1_d0),
    .it_d1    (it1_d1),
    .pe_valid (pe_valid_q),
    .pe_xp    (pe_xp_q),
    .pe_yp    (pe_yp_q),
    .it_ready (it1_ready),
    .pe_done  (pe_done),
    .pe_d0    (pe_d0),
    .pe_d1    (pe_d1),
    .weight0  (weight1_0),
    .weight1  (weight1_1),
    .lambda   (lambda1)
  );

  // Second candidate only, without an evaluator
  rsd_interpolator #(
    .LANES   (LANES),
    .WITH_PE (0)
  ) interpolator2 (
    .clk      (clk),
    .rst      (rst),
    .init     (clear_q),
    .it_valid (it2_valid),
    .it_xp    (it2_xp),
    .it_d0    (it2_d0),
    .it_d1    (it2_d1),
    .pe_valid (1'b0),
    .pe_xp    (10'd0),
    .pe_yp    (10'd0),
    .it_ready (it2_ready),
    .pe_done  (),
    .pe_d0    (),
    .pe_d1    (),
    .weight0  (weight2_0),
    .weight1  (weight2_1),
    .lambda   (lambda2)
  );

  // ==========================================================================
  // Evaluation-value update units
  // ==========================================================================

  // Unit 0 tracks the hard-decision points and the preset point, unit 1 the
  // second-choice points. The root edge of each unit reads both memories.
  rsd_evu #(
    .UNIT (1'b0)
  ) evu0 (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear_q),
    .test_x         (test_x_q),
    .init_valid     (init_valid_q),
    .init_point     (init_point_q),
    .init_y         (init_y0_q),
    .b1_valid       (pending_q[2] & load_done_q),
    .b1_xp          (common_xp_q),
    .b1_d0          (common_d0_q),
    .b1_d1          (common_d1_q),
    .b1_ready       (b1_ready0),
    .idle           (idle0),
    .walk_start     (walk_start_q),
    .halt           (1'b0),
    .walk_done      (walk_done0),
    .record_count   (record_count0),
    .record_index   (record_index0),
    .edge0_issue    (edge0_issue0),
    .partner_rdata  (rdata1),
    .record_read    (record_read0),
    .record_address (record_address0),
    .rdata          (rdata0)
  );

  rsd_evu #(
    .UNIT (1'b1)
  ) evu1 (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear_q),
    .test_x         (test_x_q),
    .init_valid     (init_valid_q),
    .init_point     (init_point_q),
    .init_y         (init_y1_q),
    .b1_valid       (pending_q[3] & load_done_q),
    .b1_xp          (common_xp_q),
    .b1_d0          (common_d0_q),
    .b1_d1          (common_d1_q),
    .b1_ready       (b1_ready1),
    .idle           (idle1),
    .walk_start     (walk_start_q),
    .halt           (halt1),
    .walk_done      (walk_done1),
    .record_count   (record_count1),
    .record_index   (record_index1),
    .edge0_issue    (edge0_issue1),
    .partner_rdata  (rdata0),
    .record_read    (record_read1),
    .record_address (record_address1),
    .rdata          (rdata1)
  );

  // ==========================================================================
  // Selection
  // ==========================================================================

  rsd_selector selector (
    .clk             (clk),
    .rst             (rst),
    .clear           (clear_q),
    .start           (select_start_q),
    .test_x          (test_x_q),
    .done            (select_done),
    .record_count0   (record_count0),
    .record_index0   (record_index0),
    .record_count1   (record_count1),
    .record_index1   (record_index1),
    .halt1           (halt1),
    .record_read0    (record_read0),
    .record_read1    (record_read1),
    .record_address0 (record_address0),
    .record_address1 (record_address1),
    .record_pair0    (rdata0[19:0]),
    .record_pair1    (rdata1[19:0]),
    .it1_valid       (select_it1_valid),
    .it1_xp          (select_it1_xp),
    .it1_d0          (select_it1_d0),
    .it1_d1          (select_it1_d1),
    .it1_ready       (it1_ready),
    .lambda1         (lambda1),
    .it2_valid       (select_it2_valid),
    .it2_xp          (select_it2_xp),
    .it2_d0          (select_it2_d0),
    .it2_d1          (select_it2_d1),
    .it2_ready       (it2_ready),
    .lambda2         (lambda2),
    .cand_valid      (cand_valid),
    .cand_index      (cand_index),
    .cand_lambda     (cand_lambda)
  );

  assign s2_done = select_done;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      // Both units run the root edge in step
      assert (edge0_issue0 == edge0_issue1);
      // Both interpolators hold the same state after the common points
      assert (!state_drain_q || !(it1_ready & it2_ready)
              || ((weight1_0 == weight2_0) && (weight1_1 == weight2_1)));
      // Unused top bits of the re-encoded words stay zero
      assert (!read_wait_q || (sr_rdata[63:60] == 4'd0));
    end
  end

endmodule
