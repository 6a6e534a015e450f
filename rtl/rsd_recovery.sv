// ----------------------------------------------------------------------------
// rsd_recovery.sv  Chien search, error values and in-place correction
// ----------------------------------------------------------------------------

module rsd_recovery (
  input  logic         clk,
  input  logic         rst,

  // Stage control
  input  logic         s3_start,
  input  logic [2:0]   s3_buf,
  input  logic         s3_mode,
  output logic         s3_done,

  // Candidates from S2
  input  logic [1:0]   cand_valid,
  input  logic [15:0]  cand_index,
  input  logic [499:0] cand_lambda,

  // Codeword buffer client
  output logic         cb_en,
  output logic         cb_we,
  output logic [2:0]   cb_buf,
  output logic [7:0]   cb_addr,
  output logic [63:0]  cb_wdata,
  input  logic [63:0]  cb_rdata,

  // Result
  output logic         res_fail,
  output logic [5:0]   res_count
);

  // ==========================================================================
  // Constants and field helpers
  // ==========================================================================

  localparam int         LOCATOR_TERMS   = 25;
  localparam int         NUMERATOR_TERMS = 24;
  localparam logic [8:0] LAST_ARRIVAL    = 9'd457;
  localparam logic [7:0] SYNDROME_WORD   = 8'd233;
  localparam logic [7:0] TEST_WORD       = 8'd237;
  localparam logic [5:0] FIRST_POWER     = 6'd2;
  localparam logic [5:0] FIRST_KEPT      = 6'd26;
  localparam logic [5:0] LAST_POWER      = 6'd49;
  localparam logic [3:0] ROOT_LAST_STEP  = 4'd10;

  function automatic logic [9:0] alpha_power(input int exponent);
    logic [9:0] value;
    value = 10'd1;
    for (int n = 0; n < exponent % 1023; n++) begin
      value = {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
    end
    return value;
  endfunction

  // Constant linear map, column n = alpha^(offset + stride * n)
  function automatic logic [99:0] alpha_matrix(input int offset, input int stride);
    logic [99:0] matrix;
    for (int n = 0; n < 10; n++) begin
      matrix[n*10 +: 10] = alpha_power(offset + stride * n);
    end
    return matrix;
  endfunction

  function automatic logic [9:0] apply_matrix(input logic [99:0] matrix, input logic [9:0] value);
    logic [9:0] result;
    result = '0;
    for (int n = 0; n < 10; n++) begin
      result = result ^ ({10{value[n]}} & matrix[n*10 +: 10]);
    end
    return result;
  endfunction

  localparam logic [99:0] SQUARE    = alpha_matrix(0, 2);
  localparam logic [99:0] EIGHTH    = alpha_matrix(0, 8);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SEARCH,
    CHECK,
    CORRECT,
    FLIP,
    SETTLE,
    FINISH
  } control_t;

  typedef enum logic [2:0] {
    AU_IDLE,
    AU_FLIP,
    AU_WAIT,
    AU_NUMERATOR,
    AU_DRAIN,
    AU_READY
  } arithmetic_t;

  typedef enum logic [1:0] {
    TARGET_NONE,
    TARGET_SYNDROME,
    TARGET_NUMERATOR
  } target_t;

  // Control
  control_t    control_q;
  logic        mode_q;
  logic        attempt_q;
  logic        fail_q;
  logic [2:0]  buffer_q;
  logic [3:0]  load_count_q;
  logic [5:0]  count_q;

  // Candidates
  logic [9:0]  locator_q       [LOCATOR_TERMS];
  logic [9:0]  spare_locator_q [LOCATOR_TERMS];
  logic [7:0]  flips_q;
  logic [7:0]  spare_flips_q;
  logic        promote_q;
  logic        spare_valid_q;
  logic [4:0]  degree;
  logic        locator_zero;

  // Values read from the buffer
  logic [9:0]  syndrome_q [NUMERATOR_TERMS];
  logic        capture_q;
  logic [1:0]  capture_word_q;
  logic        capture_data_q;
  logic [1:0]  capture_data_word_q;
  logic [28:0] test_entry;

  // Chien search
  logic [9:0]  chien_q     [LOCATOR_TERMS];
  logic [9:0]  numerator_q [NUMERATOR_TERMS];
  logic [9:0]  chien_step     [LOCATOR_TERMS];
  logic [9:0]  numerator_step [NUMERATOR_TERMS];
  logic        chien_start_q;
  logic        correcting_q;
  logic        chien_run_q;
  logic [8:0]  chien_arrival_q;
  logic [4:0]  root_count_q;
  logic        hold;
  logic        advance;
  logic [9:0]  locator_sum;
  logic [9:0]  odd_sum;
  logic [9:0]  numerator_sum;
  logic        valid_s1;
  logic        root_s1;
  logic [9:0]  odd_s1;
  logic [9:0]  numerator_s1;
  logic [8:0]  arrival_s1;

  // Root job
  logic        root_found;
  logic        job_start;
  logic [3:0]  job_step_q;
  logic        job_busy_q;
  logic [9:0]  root_odd_q;
  logic [9:0]  root_numerator_q;
  logic        root_symbol_q;

  // Arithmetic unit
  arithmetic_t arithmetic_q;
  logic        arithmetic_start_q;
  logic        arithmetic_empty;
  logic [2:0]  flip_k_q;
  logic [5:0]  flip_count_q;
  logic [4:0]  term_m_q;
  logic [4:0]  term_l_q;
  logic [4:0]  term_syndrome_q;
  logic        fetch_valid_s1;
  logic [4:0]  fetch_index_s1;
  logic [9:0]  locator_term_s1;
  logic [9:0]  syndrome_term_s1;
  logic [9:0]  opa_s2;
  logic [9:0]  opb_s2;
  logic        square_s2;
  logic        feedback_s2;
  logic        flip_s2;
  logic        test_high_s2;
  logic [19:0] test_delta_s2;
  logic [19:0] test_point_s2;
  target_t     target_s2;
  logic [4:0]  index_s2;
  logic [9:0]  prod_s3;
  target_t     target_s3;
  logic [4:0]  index_s3;
  logic [9:0]  multiplier_a;
  logic [9:0]  multiplier_b;
  logic [9:0]  product;

  // Flip pass
  logic [2:0]  flip_pass_k_q;
  logic [2:0]  flip_step_q;
  logic        flip_symbol_q;
  logic [9:0]  flip_delta_q;
  logic [8:0]  flip_arrival;

  // Buffer port
  logic        cb_en_q;
  logic        cb_we_q;
  logic [7:0]  cb_addr_q;
  logic [63:0] write_word_s4;
  logic        flip_write_s4;
  logic [9:0]  difference_s4;
  logic        merge_symbol;
  logic [9:0]  merge_value;
  logic [63:0] merged_word;
  logic [9:0]  read_hard;
  logic [9:0]  read_second;

  // Result
  logic        res_fail_q;
  logic [5:0]  res_count_q;
  logic        s3_done_q;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic passes_q;

  // Root count check, registered after the 25-way degree encoder
  always_ff @(posedge clk) begin
    passes_q <= !locator_zero && degree == root_count_q;
  end

  // Start strobes are registered here because they drive the wide register banks
  always_ff @(posedge clk) begin
    if (rst) begin
      control_q          <= IDLE;
      mode_q             <= 1'b0;
      attempt_q          <= 1'b0;
      fail_q             <= 1'b0;
      load_count_q       <= 4'd0;
      chien_start_q      <= 1'b0;
      arithmetic_start_q <= 1'b0;
      promote_q          <= 1'b0;
      correcting_q       <= 1'b0;
    end else begin
      chien_start_q      <= 1'b0;
      arithmetic_start_q <= 1'b0;
      promote_q          <= 1'b0;

      case (control_q)
        IDLE: begin
          if (s3_start) begin
            mode_q       <= s3_mode;
            attempt_q    <= 1'b0;
            fail_q       <= !cand_valid[0];
            load_count_q <= 4'd0;
            if (cand_valid[0]) begin
              control_q <= LOAD;
            end else begin
              control_q <= FINISH;
            end
          end
        end

        LOAD: begin
          load_count_q       <= load_count_q + 4'd1;
          chien_start_q      <= load_count_q == 4'd0;
          arithmetic_start_q <= load_count_q == 4'd5;
          if (load_count_q == 4'd6) begin
            control_q <= SEARCH;
          end
        end

        SEARCH: begin
          if (!chien_run_q && !valid_s1) begin
            control_q <= CHECK;
          end
        end

        CHECK: begin
          if (passes_q) begin
            if (arithmetic_q == AU_READY) begin
              chien_start_q <= 1'b1;
              correcting_q  <= 1'b1;
              control_q     <= CORRECT;
            end
          end else if (!attempt_q && spare_valid_q) begin
            promote_q    <= 1'b1;
            attempt_q    <= 1'b1;
            load_count_q <= 4'd0;
            control_q    <= LOAD;
          end else begin
            fail_q    <= 1'b1;
            control_q <= FINISH;
          end
        end

        CORRECT: begin
          if (!chien_start_q && !chien_run_q && !valid_s1 && !job_busy_q) begin
            correcting_q <= 1'b0;
            control_q    <= FLIP;
          end
        end

        FLIP: begin
          if (flip_step_q == 3'd0 && !flips_q[flip_pass_k_q] && flip_pass_k_q == 3'd7) begin
            control_q <= SETTLE;
          end
          if (flip_step_q == 3'd4 && flip_pass_k_q == 3'd7) begin
            control_q <= SETTLE;
          end
        end

        SETTLE: begin
          control_q <= FINISH;
        end

        default: begin
          control_q <= IDLE;
        end
      endcase
    end
  end

  // Result registers, held until the next codeword finishes. The verdict and
  // the count are the same with correction disabled: only the buffer port
  // below looks at the mode.
  always_ff @(posedge clk) begin
    if (rst) begin
      res_fail_q  <= 1'b0;
      res_count_q <= 6'd0;
      s3_done_q   <= 1'b0;
    end else begin
      s3_done_q <= control_q == FINISH;
      if (control_q == FINISH) begin
        res_fail_q  <= fail_q;
        res_count_q <= !fail_q ? count_q : 6'd0;
      end
    end
  end

  assign s3_done   = s3_done_q;
  assign res_fail  = res_fail_q;
  assign res_count = res_count_q;

  // ==========================================================================
  // Candidates
  // ==========================================================================

  // The second candidate replaces the first when the first fails its root count
  always_ff @(posedge clk) begin
    if (control_q == IDLE && s3_start) begin
      flips_q       <= cand_index[7:0];
      spare_flips_q <= cand_index[15:8];
      spare_valid_q <= cand_valid[1];
      buffer_q      <= s3_buf;
      for (int m = 0; m < LOCATOR_TERMS; m++) begin
        locator_q[m]       <= cand_lambda[m*10 +: 10];
        spare_locator_q[m] <= cand_lambda[(LOCATOR_TERMS + m)*10 +: 10];
      end
    end else if (promote_q) begin
      flips_q <= spare_flips_q;
      for (int m = 0; m < LOCATOR_TERMS; m++) begin
        locator_q[m] <= spare_locator_q[m];
      end
    end
  end

  always_comb begin
    degree       = 5'd0;
    locator_zero = 1'b1;
    for (int m = 0; m < LOCATOR_TERMS; m++) begin
      if (locator_q[m] != 10'd0) begin
        degree       = 5'(m);
        locator_zero = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Syndromes and test positions from the buffer
  // ==========================================================================

  // Words 233 to 236 are read back to back for S_25 to S_48
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_q      <= 1'b0;
      capture_data_q <= 1'b0;
    end else begin
      capture_q      <= control_q == LOAD && load_count_q < 4'd4;
      capture_data_q <= capture_q;
    end
  end

  always_ff @(posedge clk) begin
    capture_word_q      <= load_count_q[1:0];
    capture_data_word_q <= capture_word_q;
  end

  always_ff @(posedge clk) begin
    if (capture_data_q) begin
      for (int n = 0; n < 6; n++) begin
        syndrome_q[6*capture_data_word_q + n] <= cb_rdata[n*10 +: 10];
      end
    end else if (target_s3 == TARGET_SYNDROME) begin
      syndrome_q[index_s3] <= syndrome_q[index_s3] ^ prod_s3;
    end
  end

  // Test position of the flip pass: {delta, X, pos}
  assign test_entry = flip_pass_k_q[0] ? cb_rdata[60:32] : cb_rdata[28:0];

  // ==========================================================================
  // Chien search
  // ==========================================================================

  // Root job waits
  // A root found while the previous root's error value is still in the
  // arithmetic unit stops the search, because that unit has one multiplier.
  assign root_found = correcting_q && valid_s1 && root_s1;
  assign job_start  = root_found && !job_busy_q;
  assign hold       = root_found && job_busy_q;
  assign advance    = chien_run_q && !hold;

  // Constant steps, x_i = alpha^-i
  for (genvar m = 0; m < LOCATOR_TERMS; m++) begin : locator_term
    localparam logic [99:0] STEP = alpha_matrix(1023 - m, 1);
    assign chien_step[m] = apply_matrix(STEP, chien_q[m]);
  end

  for (genvar m = 0; m < NUMERATOR_TERMS; m++) begin : numerator_term
    localparam logic [99:0] STEP = alpha_matrix(1023 - 49 - m, 1);
    assign numerator_step[m] = apply_matrix(STEP, numerator_q[m]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chien_run_q     <= 1'b0;
      chien_arrival_q <= LAST_ARRIVAL;
    end else if (chien_start_q) begin
      chien_run_q     <= 1'b1;
      chien_arrival_q <= LAST_ARRIVAL;
    end else if (advance) begin
      chien_run_q     <= chien_arrival_q != 9'd0;
      chien_arrival_q <= chien_arrival_q - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < LOCATOR_TERMS; m++) begin
      if (chien_start_q) begin
        chien_q[m] <= locator_q[m];
      end else if (advance) begin
        chien_q[m] <= chien_step[m];
      end
    end
  end

  // Numerator terms: accumulated by the arithmetic unit, then stepped in the second pass
  always_ff @(posedge clk) begin
    for (int m = 0; m < NUMERATOR_TERMS; m++) begin
      if (arithmetic_start_q) begin
        numerator_q[m] <= 10'd0;
      end else if (target_s3 == TARGET_NUMERATOR && index_s3 == 5'(m)) begin
        numerator_q[m] <= numerator_q[m] ^ prod_s3;
      end else if (advance && correcting_q) begin
        numerator_q[m] <= numerator_step[m];
      end
    end
  end

  // Sums at the current position
  always_comb begin
    locator_sum   = '0;
    odd_sum       = '0;
    numerator_sum = '0;
    for (int m = 0; m < LOCATOR_TERMS; m++) begin
      locator_sum = locator_sum ^ chien_q[m];
    end
    for (int m = 1; m < LOCATOR_TERMS; m += 2) begin
      odd_sum = odd_sum ^ chien_q[m];
    end
    for (int m = 0; m < NUMERATOR_TERMS; m++) begin
      numerator_sum = numerator_sum ^ numerator_q[m];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s1 <= 1'b0;
    end else if (!hold) begin
      valid_s1 <= chien_run_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      root_s1      <= locator_sum == 10'd0;
      odd_s1       <= odd_sum;
      numerator_s1 <= numerator_sum;
      arrival_s1   <= chien_arrival_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      root_count_q <= 5'd0;
    end else if (chien_start_q) begin
      root_count_q <= 5'd0;
    end else if (valid_s1 && root_s1 && !hold) begin
      root_count_q <= root_count_q + 5'd1;
    end
  end

  // ==========================================================================
  // Root job: error value Omega(x_i) / Lambda'(x_i) at one root
  // ==========================================================================

  // The value is x^49 H(x) / odd(Lambda)(x) with odd(Lambda)(x) = x Lambda'(x).
  // The divisor a is inverted as a^1022 through a^3, a^15, a^255 and a^511,
  // and the last squaring is taken into the product with the numerator. The
  // operand's final squaring is done in the multiply stage, to keep the
  // operand stage short.
  always_ff @(posedge clk) begin
    if (rst) begin
      job_step_q <= 4'd0;
      job_busy_q <= 1'b0;
    end else if (job_start) begin
      job_step_q <= 4'd1;
      job_busy_q <= 1'b1;
    end else if (job_step_q == ROOT_LAST_STEP) begin
      job_step_q <= 4'd0;
      job_busy_q <= 1'b0;
    end else if (job_busy_q) begin
      job_step_q <= job_step_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      root_odd_q       <= odd_s1;
      root_numerator_q <= numerator_s1;
      root_symbol_q    <= arrival_s1[0];
    end
  end

  // ==========================================================================
  // Arithmetic unit
  // ==========================================================================

  assign arithmetic_empty = !fetch_valid_s1 && target_s2 == TARGET_NONE && target_s3 == TARGET_NONE;

  // Job sequence: test-vector syndromes, then numerator coefficients
  // A job left over from a failed first candidate stops when the buffer
  // words are read again, and its last accumulation lands before they arrive.
  always_ff @(posedge clk) begin
    if (rst) begin
      arithmetic_q <= AU_IDLE;
    end else if (arithmetic_start_q) begin
      arithmetic_q <= AU_FLIP;
    end else if (control_q == LOAD) begin
      arithmetic_q <= AU_IDLE;
    end else begin
      case (arithmetic_q)
        AU_FLIP: begin
          if (flip_k_q == 3'd7 && (!flips_q[7] || flip_count_q == LAST_POWER)) begin
            arithmetic_q <= AU_WAIT;
          end
        end
        AU_WAIT: begin
          if (arithmetic_empty) begin
            arithmetic_q <= AU_NUMERATOR;
          end
        end
        AU_NUMERATOR: begin
          if (term_m_q == 5'd23) begin
            arithmetic_q <= AU_DRAIN;
          end
        end
        AU_DRAIN: begin
          if (arithmetic_empty) begin
            arithmetic_q <= AU_READY;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Flip syndromes: delta_k X_k^j for j = 1 to 48, kept from j = 25
  // Counts 0 and 1 read the test position, count j + 1 issues power j.
  always_ff @(posedge clk) begin
    if (arithmetic_start_q) begin
      flip_k_q     <= 3'd0;
      flip_count_q <= 6'd0;
    end else if (arithmetic_q == AU_FLIP) begin
      if (!flips_q[flip_k_q] || flip_count_q == LAST_POWER) begin
        flip_k_q     <= flip_k_q + 3'd1;
        flip_count_q <= 6'd0;
      end else begin
        flip_count_q <= flip_count_q + 6'd1;
      end
    end
  end

  // Numerator coefficients: H_m = sum over l = m+1 to 24 of Lambda_l S_(49+m-l)
  // H is the part of S(x) Lambda(x) above x^48. At a root Omega(x_i) equals
  // x_i^48 H(x_i), so only S_25 to S_48 are read and no Omega is formed.
  always_ff @(posedge clk) begin
    if (arithmetic_start_q) begin
      term_m_q        <= 5'd0;
      term_l_q        <= 5'd1;
      term_syndrome_q <= 5'd23;
    end else if (arithmetic_q == AU_NUMERATOR) begin
      if (term_l_q == 5'd24) begin
        term_m_q        <= term_m_q + 5'd1;
        term_l_q        <= term_m_q + 5'd2;
        term_syndrome_q <= 5'd23;
      end else begin
        term_l_q        <= term_l_q + 5'd1;
        term_syndrome_q <= term_syndrome_q - 5'd1;
      end
    end
  end

  // Coefficient and syndrome fetch, a cycle ahead of the operand stage
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid_s1 <= 1'b0;
    end else begin
      fetch_valid_s1 <= arithmetic_q == AU_NUMERATOR;
    end
  end

  always_ff @(posedge clk) begin
    fetch_index_s1   <= term_m_q;
    locator_term_s1  <= locator_q[term_l_q];
    syndrome_term_s1 <= syndrome_q[term_syndrome_q];
  end

  // Operand stage
  always_ff @(posedge clk) begin
    if (rst) begin
      target_s2   <= TARGET_NONE;
      feedback_s2 <= 1'b0;
      flip_s2     <= 1'b0;
    end else begin
      target_s2   <= TARGET_NONE;
      feedback_s2 <= 1'b0;
      flip_s2     <= 1'b0;
      if (arithmetic_q == AU_FLIP && flips_q[flip_k_q] && flip_count_q >= FIRST_POWER) begin
        flip_s2     <= 1'b1;
        feedback_s2 <= flip_count_q != FIRST_POWER;
        if (flip_count_q >= FIRST_KEPT) begin
          target_s2 <= TARGET_SYNDROME;
        end
      end else if (fetch_valid_s1) begin
        target_s2 <= TARGET_NUMERATOR;
      end
    end
  end

  // Both test entries of the word are registered straight from the buffer,
  // and the half and the operand are chosen at the multiplier, to keep the
  // read stage short. They hold through the power series of the position.
  always_ff @(posedge clk) begin
    if (arithmetic_q == AU_FLIP && flip_count_q == FIRST_POWER) begin
      test_high_s2  <= flip_k_q[0];
      test_delta_s2 <= {cb_rdata[60:51], cb_rdata[28:19]};
      test_point_s2 <= {cb_rdata[50:41], cb_rdata[18:9]};
    end
  end

  always_ff @(posedge clk) begin
    index_s2 <= fetch_valid_s1 ? fetch_index_s1 : 5'(flip_count_q - FIRST_KEPT);
    if (fetch_valid_s1) begin
      opa_s2    <= locator_term_s1;
      opb_s2    <= syndrome_term_s1;
      square_s2 <= 1'b0;
    end else if (job_start) begin
      opa_s2    <= odd_s1;
      opb_s2    <= odd_s1;
      square_s2 <= 1'b1;
    end else if (job_step_q == 4'd2) begin
      opa_s2    <= apply_matrix(SQUARE, prod_s3);
      opb_s2    <= prod_s3;
      square_s2 <= 1'b1;
    end else if (job_step_q == 4'd4) begin
      opa_s2    <= apply_matrix(EIGHTH, prod_s3);
      opb_s2    <= prod_s3;
      square_s2 <= 1'b1;
    end else if (job_step_q == 4'd6) begin
      opa_s2    <= prod_s3;
      opb_s2    <= root_odd_q;
      square_s2 <= 1'b1;
    end else begin
      opa_s2    <= prod_s3;
      opb_s2    <= root_numerator_q;
      square_s2 <= 1'b1;
    end
  end

  // Multiply stage, with the product fed back for powers of X_k
  assign multiplier_a = feedback_s2 ? prod_s3
                      : flip_s2     ? test_delta_s2[test_high_s2*10 +: 10]
                      : square_s2   ? apply_matrix(SQUARE, opa_s2)
                      : opa_s2;
  assign multiplier_b = flip_s2 ? test_point_s2[test_high_s2*10 +: 10] : opb_s2;

  rsd_gf_mul multiplier (
    .a (multiplier_a),
    .b (multiplier_b),
    .p (product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      target_s3 <= TARGET_NONE;
    end else begin
      target_s3 <= target_s2;
    end
  end

  always_ff @(posedge clk) begin
    prod_s3  <= product;
    index_s3 <= index_s2;
  end

  // ==========================================================================
  // Flip pass: second choice at every flipped test position
  // ==========================================================================

  // Steps: read the test position, wait, read its word, wait, write it back
  assign flip_arrival = LAST_ARRIVAL - test_entry[8:0];

  always_ff @(posedge clk) begin
    if (control_q != FLIP) begin
      flip_pass_k_q <= 3'd0;
      flip_step_q   <= 3'd0;
    end else if (flip_step_q == 3'd0 && !flips_q[flip_pass_k_q]) begin
      flip_pass_k_q <= flip_pass_k_q + 3'd1;
    end else if (flip_step_q == 3'd4) begin
      flip_pass_k_q <= flip_pass_k_q + 3'd1;
      flip_step_q   <= 3'd0;
    end else begin
      flip_step_q <= flip_step_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (control_q == FLIP && flip_step_q == 3'd2) begin
      flip_symbol_q <= flip_arrival[0];
      flip_delta_q  <= test_entry[28:19];
    end
  end

  // ==========================================================================
  // Buffer port
  // ==========================================================================

  // Read-modify-write of one symbol's hard-decision field. With correction
  // disabled nothing is written: no root of a kept candidate lies on one of
  // its own flipped positions (specification, section 3.7), so the flip pass
  // reads the same difference in both modes and the count is the same.
  assign merge_symbol = (control_q == FLIP) ? flip_symbol_q : root_symbol_q;
  assign merge_value  = (control_q == FLIP) ? flip_delta_q : prod_s3;
  assign read_hard    = merge_symbol ? cb_rdata[35:26] : cb_rdata[9:0];
  assign read_second  = merge_symbol ? cb_rdata[45:36] : cb_rdata[19:10];

  always_comb begin
    merged_word = cb_rdata;
    if (merge_symbol) begin
      merged_word[35:26] = cb_rdata[35:26] ^ merge_value;
    end else begin
      merged_word[9:0] = cb_rdata[9:0] ^ merge_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cb_en_q <= 1'b0;
      cb_we_q <= 1'b0;
    end else begin
      cb_en_q <= 1'b0;
      cb_we_q <= 1'b0;
      if (control_q == LOAD && load_count_q < 4'd4) begin
        cb_en_q <= 1'b1;
      end
      if (arithmetic_q == AU_FLIP && flips_q[flip_k_q] && flip_count_q == 6'd0) begin
        cb_en_q <= 1'b1;
      end
      if (job_start) begin
        cb_en_q <= 1'b1;
      end
      if (job_step_q == ROOT_LAST_STEP) begin
        cb_en_q <= 1'b1;
        cb_we_q <= mode_q;
      end
      if (control_q == FLIP && flip_step_q == 3'd0 && flips_q[flip_pass_k_q]) begin
        cb_en_q <= 1'b1;
      end
      if (control_q == FLIP && flip_step_q == 3'd2) begin
        cb_en_q <= 1'b1;
      end
      if (control_q == FLIP && flip_step_q == 3'd4) begin
        cb_en_q <= 1'b1;
        cb_we_q <= mode_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (control_q == LOAD) begin
      cb_addr_q <= SYNDROME_WORD + {4'd0, load_count_q};
    end else if (arithmetic_q == AU_FLIP) begin
      cb_addr_q <= TEST_WORD + {6'd0, flip_k_q[2:1]};
    end else if (job_start) begin
      cb_addr_q <= arrival_s1[8:1];
    end else if (control_q == FLIP && flip_step_q == 3'd0) begin
      cb_addr_q <= TEST_WORD + {6'd0, flip_pass_k_q[2:1]};
    end else if (control_q == FLIP && flip_step_q == 3'd2) begin
      cb_addr_q <= flip_arrival[8:1];
    end
  end

  always_ff @(posedge clk) begin
    write_word_s4 <= merged_word;
    flip_write_s4 <= control_q == FLIP && flip_step_q == 3'd4;
    difference_s4 <= read_hard ^ read_second;
  end

  assign cb_en    = cb_en_q;
  assign cb_we    = cb_we_q;
  assign cb_buf   = buffer_q;
  assign cb_addr  = cb_addr_q;
  assign cb_wdata = write_word_s4;

  // ==========================================================================
  // Corrected-symbol count
  // ==========================================================================

  // A flip changes the count by the difference it makes against the hard
  // decision, which the word still holds as second choice XOR delta. The
  // compares follow the write stage, where flip_delta_q still holds the delta.
  logic raise;
  logic lower;

  assign raise = flip_write_s4 && difference_s4 != 10'd0;
  assign lower = flip_write_s4 && difference_s4 != flip_delta_q;

  always_ff @(posedge clk) begin
    if (control_q == IDLE) begin
      count_q <= 6'd0;
    end else if (job_step_q == ROOT_LAST_STEP && prod_s3 != 10'd0) begin
      count_q <= count_q + 6'd1;
    end else if (raise && !lower) begin
      count_q <= count_q + 6'd1;
    end else if (lower && !raise) begin
      count_q <= count_q - 6'd1;
    end
  end

endmodule
