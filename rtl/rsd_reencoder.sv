// ----------------------------------------------------------------------------
// rsd_reencoder.sv  Re-encoding and coordinate transform (S1)
// ----------------------------------------------------------------------------

module rsd_reencoder (
  input  logic              clk,
  input  logic              rst,

  input  logic              s1_start,
  input  logic [2:0]        s1_buf,
  input  logic              s1_half,
  input  logic [48*9-1:0]   bank_pos,
  input  logic [48*10-1:0]  bank_X,
  input  logic [48*10-1:0]  bank_x,
  input  logic [49*10-1:0]  bank_synd,

  output logic              rb_en,
  output logic              rb_we,
  output logic [2:0]        rb_buf,
  output logic [7:0]        rb_addr,
  output logic [63:0]       rb_wdata,
  input  logic [63:0]       rb_rdata,

  output logic              rw_req,
  output logic [6:0]        rw_addr,
  output logic [63:0]       rw_wdata,
  input  logic              rw_grant,

  output logic              s1_done
);

  localparam int          LANES         = 4;
  localparam int          SECTION       = 49;
  localparam int          STORE         = 94;
  localparam int          TEST_POINTS   = 8;
  localparam logic [6:0]  OMEGA_FIRST   = 7'd49;
  localparam logic [6:0]  RING_LAST     = 7'd97;
  localparam logic [6:0]  TAIL_LAST     = 7'd53;
  localparam logic [4:0]  ROT_EVAL      = 5'd12;
  localparam logic [4:0]  ROT_EVAL_TEST = 5'd13;
  localparam logic [4:0]  ROT_SHORT     = 5'd14;
  localparam logic [4:0]  ROT_TAIL      = 5'd24;
  localparam logic [5:0]  LAST_POINT    = 6'd47;
  localparam logic [5:0]  FIRST_COMMON  = 6'd8;
  localparam logic [2:0]  BANK_SETTLE   = 3'd5;
  localparam logic [8:0]  LAST_POS      = 9'd457;
  localparam logic [7:0]  SYND_WORD     = 8'd229;
  localparam logic [7:0]  TEST_WORD     = 8'd237;
  localparam logic [5:0]  TEST_RW_WORD  = 6'd20;
  localparam logic [5:0]  PRESET_WORD   = 6'd24;
  localparam logic [18:0] FIELD_POLY    = 19'h00409;

  // ==========================================================================
  // Field helpers
  // ==========================================================================

  function automatic logic [18:0] carry_free_product(input logic [9:0] a, input logic [9:0] b);
    logic [18:0] product;
    product = '0;
    for (int n = 0; n < 10; n++) begin
      product = product ^ ({19{b[n]}} & ({9'd0, a} << n));
    end
    return product;
  endfunction

  function automatic logic [9:0] reduce(input logic [18:0] product);
    logic [18:0] value;
    value = product;
    for (int n = 18; n >= 10; n--) begin
      value = value ^ ({19{value[n]}} & (FIELD_POLY << (n - 10)));
    end
    return value[9:0];
  endfunction

  function automatic logic [9:0] square(input logic [9:0] a);
    logic [18:0] spread;
    spread = '0;
    for (int n = 0; n < 10; n++) begin
      spread[2*n] = a[n];
    end
    return reduce(spread);
  endfunction

  // ==========================================================================
  // Lane operations
  // ==========================================================================

  localparam int OP_RING        = 0;
  localparam int OP_CLEAR       = 1;
  localparam int OP_ADD         = 2;
  localparam int OP_ENABLE      = 3;
  localparam int OP_SQUARE      = 4;
  localparam int OP_LOAD        = 5;
  localparam int OP_KEEP_G      = 6;
  localparam int OP_KEEP_TEST   = 7;
  localparam int OP_KEEP_COMMON = 8;
  localparam int OP_UPPER       = 9;
  localparam int OP_SEED        = 10;
  localparam int OP_BITS        = 11;

  // Rotations 0 to 11 multiply both sections by four factors (1 + X x) each,
  // and in rotation 0 lane 0 takes the initial ring contents from the seed
  // register instead of the store. Rotations 12 and 13 evaluate g over Gamma
  // and y_h over Omega for the test points, 14 to 23 evaluate y_h alone with
  // the Omega section looped, and 24 only collects the last results.
  function automatic logic [OP_BITS-1:0] lane_operation(input logic       run,
                                                       input logic [4:0] rotation,
                                                       input logic [6:0] position);
    logic [OP_BITS-1:0] operation;
    logic               gamma;
    logic [6:0]         index;
    logic               first;
    operation = '0;
    gamma     = (position < OMEGA_FIRST);
    index     = gamma ? position : position - OMEGA_FIRST;
    first     = (rotation <= ROT_EVAL_TEST) ? (position == 7'd0) : (position == OMEGA_FIRST);
    if (run) begin
      operation[OP_LOAD] = first & (rotation < ROT_TAIL);
      operation[OP_SEED] = (rotation == 5'd0);
      if (rotation < ROT_EVAL) begin
        operation[OP_RING]  = 1'b1;
        operation[OP_CLEAR] = (index == 7'd0);
        operation[OP_ADD]   = 1'b1;
      end else if (rotation < ROT_TAIL) begin
        if (gamma) begin
          operation[OP_ENABLE] = index[0] | (index == 7'd48);
          operation[OP_CLEAR]  = (index == 7'd1);
          operation[OP_ADD]    = index[0];
          operation[OP_SQUARE] = 1'b1;
        end else begin
          operation[OP_ENABLE] = 1'b1;
          operation[OP_CLEAR]  = (index == 7'd0);
          operation[OP_ADD]    = (index != 7'd48);
        end
      end
      operation[OP_KEEP_G]      = ~gamma & (index == 7'd0) & ((rotation == ROT_EVAL) | (rotation == ROT_EVAL_TEST));
      operation[OP_KEEP_TEST]   = first & ((rotation == ROT_EVAL_TEST) | (rotation == ROT_SHORT));
      operation[OP_KEEP_COMMON] = first & (rotation > ROT_SHORT);
      operation[OP_UPPER]       = ((rotation == ROT_EVAL_TEST) & ~gamma) | (rotation == ROT_SHORT);
    end
    return operation;
  endfunction

  // ==========================================================================
  // Start and bank settle
  // ==========================================================================

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_SETTLE,
    PHASE_RING,
    PHASE_TEST_ADDRESS,
    PHASE_TEST_REQUEST,
    PHASE_TEST_DATA,
    PHASE_TEST_ASSEMBLE,
    PHASE_TEST_WRITE,
    PHASE_PRESET,
    PHASE_PRESET_WRITE
  } phase_t;

  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_LOW,
    WRITER_HIGH,
    WRITER_WAIT
  } writer_t;

  phase_t     phase_q;
  writer_t    writer_q;
  logic [2:0] settle_q;
  logic [2:0] buffer_q;
  logic       half_q;
  logic       ring_start;

  // The bank closes seven cycles after the start pulse, and lane 0 takes its
  // first point from it in that same cycle.
  assign ring_start = (phase_q == PHASE_SETTLE) & (settle_q == 3'd1);

  always_ff @(posedge clk) begin
    if (s1_start) begin
      settle_q <= BANK_SETTLE;
      buffer_q <= s1_buf;
      half_q   <= s1_half;
    end else if (phase_q == PHASE_SETTLE) begin
      settle_q <= settle_q - 3'd1;
    end
  end

  assign rb_buf = buffer_q;

  // ==========================================================================
  // Ring sequence
  // ==========================================================================

  logic       run_q;
  logic       run_d;
  logic [4:0] rotation_q;
  logic [4:0] rotation_d;
  logic [6:0] position_q;
  logic [6:0] position_d;
  logic       short_q;

  logic [OP_BITS-1:0] operation_q [LANES];

  always_comb begin
    run_d      = run_q;
    rotation_d = rotation_q;
    position_d = position_q;
    if (s1_start) begin
      run_d = 1'b0;
    end else if (ring_start) begin
      run_d      = 1'b1;
      rotation_d = 5'd0;
      position_d = 7'd0;
    end else if (run_q) begin
      if ((rotation_q == ROT_TAIL) && (position_q == TAIL_LAST)) begin
        run_d = 1'b0;
      end else if (position_q == RING_LAST) begin
        rotation_d = rotation_q + 5'd1;
        position_d = (rotation_q >= ROT_EVAL_TEST) ? OMEGA_FIRST : 7'd0;
      end else begin
        position_d = position_q + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run_d;
    end
  end

  // The counters describe the element that reaches the ring head in the next
  // cycle. Lane operations then follow their element down the lane chain.
  always_ff @(posedge clk) begin
    rotation_q     <= rotation_d;
    position_q     <= position_d;
    short_q        <= run_q & ((rotation_q > ROT_EVAL_TEST) |
                               ((rotation_q == ROT_EVAL_TEST) & (position_q >= OMEGA_FIRST)));
    operation_q[0] <= lane_operation(run_q, rotation_q, position_q);
    for (int j = 1; j < LANES; j++) begin
      operation_q[j] <= operation_q[j - 1];
    end
  end

  // ==========================================================================
  // Ring store
  // ==========================================================================

  // Element order is Gamma_0..Gamma_48, then Omega_0..Omega_48 (Omega_48 is
  // the preset value D), seeded with Gamma = 1 and Omega = S_1..S_49. The
  // four lane registers close the ring behind store_q[93].
  logic [9:0] store_q [STORE];
  logic [9:0] lane_s1 [LANES];
  logic [9:0] acc_s1  [LANES];
  logic [9:0] seed_q;
  logic [5:0] seed_index;

  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE - 1; i++) begin
      if ((i == SECTION - 1) && short_q) begin
        store_q[i] <= store_q[0];
      end else begin
        store_q[i] <= store_q[i + 1];
      end
    end
    store_q[STORE - 1] <= lane_s1[LANES - 1];
  end

  // Initial value of the element that reaches lane 0 next
  assign seed_index = 6'(position_q - OMEGA_FIRST);

  always_ff @(posedge clk) begin
    if (position_q >= OMEGA_FIRST) begin
      seed_q <= bank_synd[seed_index*10 +: 10];
    end else begin
      seed_q <= {9'd0, position_q == 7'd0};
    end
  end

  // ==========================================================================
  // Multiplier lanes
  // ==========================================================================

  logic [9:0] point_q        [LANES];
  logic [9:0] point_square_q [LANES];
  logic [9:0] element        [LANES];
  logic [9:0] operand_a      [LANES];
  logic [9:0] operand_b      [LANES];
  logic [9:0] product        [LANES];
  logic [9:0] sum            [LANES];
  logic [5:0] point_index_q;
  logic [5:0] point_index;
  logic [9:0] bank_point;

  logic [LANES-1:0] lane_load;
  logic             any_load;

  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    if (j == 0) begin : gen_head
      assign element[j] = operation_q[j][OP_SEED] ? seed_q : store_q[0];
    end else begin : gen_chain
      assign element[j] = lane_s1[j - 1];
    end

    assign lane_load[j] = operation_q[j][OP_LOAD];
    assign operand_a[j] = operation_q[j][OP_CLEAR] ? 10'd0 : acc_s1[j];
    assign operand_b[j] = operation_q[j][OP_SQUARE] ? point_square_q[j] : point_q[j];
    assign sum[j]       = product[j] ^ (operation_q[j][OP_ADD] ? element[j] : 10'd0);

    rsd_gf_mul multiplier (
      .a (operand_a[j]),
      .b (operand_b[j]),
      .p (product[j])
    );
  end

  // In ring rotations the accumulator holds the previous element, so a lane
  // passes on element + X * previous; in evaluation it runs Horner steps.
  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (operation_q[j][OP_RING]) begin
        lane_s1[j] <= sum[j];
      end else begin
        lane_s1[j] <= element[j];
      end

      if (operation_q[j][OP_RING]) begin
        acc_s1[j] <= element[j];
      end else if (operation_q[j][OP_ENABLE]) begin
        acc_s1[j] <= sum[j];
      end

      if (operation_q[j][OP_LOAD]) begin
        point_q[j] <= bank_point;
      end

      // X^2 is first used three cycles after the load (Gamma_3)
      point_square_q[j] <= square(point_q[j]);
    end
  end

  // Points are taken in order, one lane per cycle at the start of a rotation
  assign any_load = |lane_load;

  always_ff @(posedge clk) begin
    if (ring_start) begin
      point_index_q <= 6'd0;
    end else if (any_load) begin
      point_index_q <= (point_index_q == LAST_POINT) ? 6'd0 : point_index_q + 6'd1;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  logic [9:0] test_g_q      [TEST_POINTS];
  logic [9:0] test_y_hard_q [TEST_POINTS];
  logic [9:0] common_y_q    [LANES];
  logic [9:0] preset_q;
  logic       preset_take_q;

  always_ff @(posedge clk) begin
    preset_take_q <= run_q & (rotation_q == ROT_EVAL) & (position_q == RING_LAST);
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (operation_q[j][OP_KEEP_G]) begin
        test_g_q[{operation_q[j][OP_UPPER], 2'(j)}] <= acc_s1[j];
      end
      if (operation_q[j][OP_KEEP_TEST]) begin
        test_y_hard_q[{operation_q[j][OP_UPPER], 2'(j)}] <= acc_s1[j];
      end
      if (operation_q[j][OP_KEEP_COMMON]) begin
        common_y_q[j] <= acc_s1[j];
      end
    end
    if (preset_take_q) begin
      preset_q <= store_q[0];
    end
  end

  // ==========================================================================
  // Common point writer
  // ==========================================================================

  logic [4:0] common_word_q;
  logic [5:0] common_index;
  logic [5:0] inverse_index;
  logic [9:0] bank_inverse;

  always_ff @(posedge clk) begin
    if (rst) begin
      writer_q <= WRITER_IDLE;
    end else if (s1_start) begin
      writer_q <= WRITER_IDLE;
    end else begin
      case (writer_q)
        WRITER_IDLE: begin
          if ((phase_q == PHASE_RING) && operation_q[LANES - 1][OP_KEEP_COMMON]) begin
            writer_q <= WRITER_LOW;
          end
        end
        WRITER_LOW: begin
          writer_q <= WRITER_HIGH;
        end
        WRITER_HIGH: begin
          writer_q <= WRITER_WAIT;
        end
        WRITER_WAIT: begin
          if (rw_grant && common_word_q[0]) begin
            writer_q <= WRITER_IDLE;
          end else if (rw_grant) begin
            writer_q <= WRITER_LOW;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ring_start) begin
      common_word_q <= 5'd0;
    end else if ((writer_q == WRITER_WAIT) && rw_grant) begin
      common_word_q <= common_word_q + 5'd1;
    end
  end

  // ==========================================================================
  // Test points
  // ==========================================================================

  logic [2:0]  test_q;
  logic [8:0]  test_pos;
  logic [8:0]  arrival;
  logic        parity_q;
  logic [9:0]  g_select_q;
  logic [9:0]  read_hard;
  logic [9:0]  read_second;
  logic [9:0]  read_delta;
  logic [9:0]  delta_s2;
  logic [9:0]  second_value;
  logic [9:0]  test_y_hard;

  assign test_pos = bank_pos[test_q*9 +: 9];
  assign arrival  = LAST_POS - test_pos;

  always_ff @(posedge clk) begin
    if (phase_q == PHASE_RING) begin
      test_q <= 3'd0;
    end else if (((phase_q == PHASE_TEST_ASSEMBLE) && !test_q[0]) ||
                 ((phase_q == PHASE_TEST_WRITE) && rw_grant)) begin
      test_q <= test_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == PHASE_TEST_ADDRESS) begin
      parity_q   <= arrival[0];
      g_select_q <= test_g_q[test_q];
    end
  end

  assign read_hard   = parity_q ? rb_rdata[35:26] : rb_rdata[9:0];
  assign read_second = parity_q ? rb_rdata[45:36] : rb_rdata[19:10];
  assign read_delta  = read_hard ^ read_second;

  always_ff @(posedge clk) begin
    if (phase_q == PHASE_TEST_DATA) begin
      delta_s2 <= read_delta;
    end
  end

  // The product delta * g is formed in the assemble cycle, because the
  // buffer read stage already carries the long wires of the buffer row.
  assign test_y_hard  = test_y_hard_q[test_q];
  assign second_value = reduce(carry_free_product(delta_s2, g_select_q)) ^ test_y_hard;

  // ==========================================================================
  // Bank lookups
  // ==========================================================================

  assign point_index   = (phase_q == PHASE_RING) ? point_index_q : {3'd0, test_q};
  assign bank_point    = bank_X[point_index*10 +: 10];
  assign common_index  = FIRST_COMMON + {common_word_q, writer_q == WRITER_HIGH};
  assign inverse_index = (phase_q == PHASE_RING) ? common_index : {3'd0, test_q};
  assign bank_inverse  = bank_x[inverse_index*10 +: 10];

  // ==========================================================================
  // Phase control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= PHASE_IDLE;
      s1_done <= 1'b0;
    end else begin
      s1_done <= 1'b0;
      if (s1_start) begin
        phase_q <= PHASE_SETTLE;
      end else begin
        case (phase_q)
          PHASE_SETTLE: begin
            if (settle_q == 3'd0) begin
              phase_q <= PHASE_RING;
            end
          end
          PHASE_RING: begin
            if (!run_q && (writer_q == WRITER_IDLE)) begin
              phase_q <= PHASE_TEST_ADDRESS;
            end
          end
          PHASE_TEST_ADDRESS: begin
            phase_q <= PHASE_TEST_REQUEST;
          end
          PHASE_TEST_REQUEST: begin
            phase_q <= PHASE_TEST_DATA;
          end
          PHASE_TEST_DATA: begin
            phase_q <= PHASE_TEST_ASSEMBLE;
          end
          PHASE_TEST_ASSEMBLE: begin
            if (test_q[0]) begin
              phase_q <= PHASE_TEST_WRITE;
            end else begin
              phase_q <= PHASE_TEST_ADDRESS;
            end
          end
          PHASE_TEST_WRITE: begin
            if (rw_grant && (test_q == 3'd7)) begin
              phase_q <= PHASE_PRESET;
            end else if (rw_grant) begin
              phase_q <= PHASE_TEST_ADDRESS;
            end
          end
          PHASE_PRESET: begin
            phase_q <= PHASE_PRESET_WRITE;
          end
          PHASE_PRESET_WRITE: begin
            if (rw_grant) begin
              phase_q <= PHASE_IDLE;
              s1_done <= 1'b1;
            end
          end
          default: begin
            phase_q <= PHASE_IDLE;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Codeword buffer port
  // ==========================================================================

  // S_1..S_48 are packed six to a word as they are seeded into the ring
  logic       synd_shift_q;
  logic       synd_word_done;
  logic       test_write;
  logic [2:0] synd_count_q;
  logic [2:0] synd_word_q;

  always_ff @(posedge clk) begin
    synd_shift_q <= run_q & (rotation_q == 5'd0) & (position_q >= OMEGA_FIRST) & (position_q < RING_LAST);
  end

  assign synd_word_done = synd_shift_q & (synd_count_q == 3'd5);
  assign test_write     = (phase_q == PHASE_TEST_ASSEMBLE) & test_q[0];

  always_ff @(posedge clk) begin
    if (ring_start) begin
      synd_count_q <= 3'd0;
      synd_word_q  <= 3'd0;
    end else if (synd_shift_q) begin
      synd_count_q <= synd_word_done ? 3'd0 : synd_count_q + 3'd1;
      if (synd_word_done) begin
        synd_word_q <= synd_word_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_en <= 1'b0;
      rb_we <= 1'b0;
    end else begin
      rb_en <= synd_word_done | (phase_q == PHASE_TEST_ADDRESS) | test_write;
      rb_we <= synd_word_done | test_write;
    end
  end

  always_ff @(posedge clk) begin
    if (synd_word_done) begin
      rb_addr <= SYND_WORD + {5'd0, synd_word_q};
    end else if (phase_q == PHASE_TEST_ADDRESS) begin
      rb_addr <= arrival[8:1];
    end else if (test_write) begin
      rb_addr <= TEST_WORD + {6'd0, test_q[2:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (ring_start) begin
      rb_wdata[63:60] <= 4'd0;
    end else if (synd_shift_q) begin
      rb_wdata[59:0] <= {seed_q, rb_wdata[59:10]};
    end else if (phase_q == PHASE_TEST_ASSEMBLE) begin
      if (test_q[0]) begin
        rb_wdata[63:32] <= {3'd0, delta_s2, bank_point, test_pos};
      end else begin
        rb_wdata[31:0] <= {3'd0, delta_s2, bank_point, test_pos};
      end
    end
  end

  // ==========================================================================
  // Re-encoded value port
  // ==========================================================================

  logic preset_request;

  assign preset_request = (phase_q == PHASE_PRESET);

  always_ff @(posedge clk) begin
    if (rst) begin
      rw_req <= 1'b0;
    end else if ((writer_q == WRITER_HIGH) || test_write || preset_request) begin
      rw_req <= 1'b1;
    end else if (rw_grant) begin
      rw_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (writer_q == WRITER_HIGH) begin
      rw_addr <= {half_q, 1'b0, common_word_q};
    end else if (test_write) begin
      rw_addr <= {half_q, TEST_RW_WORD + {4'd0, test_q[2:1]}};
    end else if (preset_request) begin
      rw_addr <= {half_q, PRESET_WORD};
    end
  end

  always_ff @(posedge clk) begin
    if (writer_q == WRITER_LOW) begin
      rw_wdata[29:0] <= {10'd0, common_y_q[{common_word_q[0], 1'b0}], bank_inverse};
    end else if (writer_q == WRITER_HIGH) begin
      rw_wdata[63:30] <= {14'd0, common_y_q[{common_word_q[0], 1'b1}], bank_inverse};
    end else if ((phase_q == PHASE_TEST_ASSEMBLE) && !test_q[0]) begin
      rw_wdata[29:0] <= {second_value, test_y_hard, bank_inverse};
    end else if (test_write) begin
      rw_wdata[63:30] <= {4'd0, second_value, test_y_hard, bank_inverse};
    end else if (preset_request) begin
      rw_wdata <= {54'd0, preset_q};
    end
  end

endmodule
