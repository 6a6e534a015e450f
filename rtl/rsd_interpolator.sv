// ----------------------------------------------------------------------------
// rsd_interpolator.sv  Koetter interpolation over coefficient lanes
// ----------------------------------------------------------------------------

module rsd_interpolator #(
  parameter int LANES   = 8,
  parameter int WITH_PE = 1
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         init,
  input  logic         it_valid,
  input  logic [9:0]   it_xp,
  input  logic [9:0]   it_d0,
  input  logic [9:0]   it_d1,
  input  logic         pe_valid,
  input  logic [9:0]   pe_xp,
  input  logic [9:0]   pe_yp,

  output logic         it_ready,
  output logic         pe_done,
  output logic [9:0]   pe_d0,
  output logic [9:0]   pe_d1,
  output logic [5:0]   weight0,
  output logic [5:0]   weight1,
  output logic [249:0] lambda
);

  localparam int A_SIZE   = 24;
  localparam int B_SIZE   = 25;
  localparam int A_GROUPS = (A_SIZE + LANES - 1) / LANES;
  localparam int B_GROUPS = (B_SIZE + LANES - 1) / LANES;
  localparam int STEPS    = A_GROUPS + B_GROUPS;

  // ==========================================================================
  // Pass order and column layout
  // ==========================================================================

  // A pass visits the groups of a from the top down, then those of b. Group g
  // holds degrees g*LANES to g*LANES+LANES-1, one per lane. Each lane keeps its
  // coefficients as a rotating column in visiting order, so a lane reads and
  // writes fixed slots and no lane has padding.

  function automatic int step_size(input int step);
    return (step < A_GROUPS) ? A_SIZE : B_SIZE;
  endfunction

  function automatic int step_group(input int step);
    return (step < A_GROUPS) ? A_GROUPS - 1 - step : STEPS - 1 - step;
  endfunction

  function automatic logic lane_used(input int step, input int lane);
    return (step_group(step) * LANES + lane) < step_size(step);
  endfunction

  function automatic int part_count(input int size, input int lane);
    return (size - 1 - lane) / LANES + 1;
  endfunction

  function automatic int column_depth(input int lane);
    return part_count(A_SIZE, lane) + part_count(B_SIZE, lane);
  endfunction

  // ==========================================================================
  // Field helpers
  // ==========================================================================

  function automatic logic [9:0] times_alpha(input logic [9:0] value);
    return {value[8:0], 1'b0} ^ {6'b0, value[9], 2'b0, value[9]};
  endfunction

  function automatic logic [9:0] square(input logic [9:0] value);
    logic [9:0] result;
    logic [9:0] basis;
    result = '0;
    basis  = 10'h001;
    for (int n = 0; n < 10; n++) begin
      result = result ^ ({10{value[n]}} & basis);
      basis  = times_alpha(times_alpha(basis));
    end
    return result;
  endfunction

  function automatic logic [9:0] frobenius(input logic [9:0] value, input int rounds);
    logic [9:0] result;
    result = value;
    for (int n = 0; n < rounds; n++) begin
      result = square(result);
    end
    return result;
  endfunction

  // ==========================================================================
  // Power table schedule
  // ==========================================================================

  // Powers x^1, x^2, x^4 and x^8 are squarings and are loaded with the point.
  // Every other power up to x^LANES is x^high * x^(e-high) from an earlier
  // step, two per cycle on the evaluator multipliers.

  function automatic logic power_of_two(input int value);
    return (value & (value - 1)) == 0;
  endfunction

  function automatic int log2_floor(input int value);
    int result;
    result = 0;
    for (int n = 1; 2 * n <= value; n = 2 * n) begin
      result = result + 1;
    end
    return result;
  endfunction

  function automatic int high_part(input int value);
    return 1 << log2_floor(value);
  endfunction

  function automatic int exponent_count();
    int count;
    count = 0;
    for (int value = 3; value <= LANES; value++) begin
      if (!power_of_two(value)) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic int setup_exponent(input int index);
    int count;
    int found;
    count = 0;
    found = 0;
    for (int value = 3; value <= LANES; value++) begin
      if (!power_of_two(value)) begin
        if (count == index) begin
          found = value;
        end
        count = count + 1;
      end
    end
    return found;
  endfunction

  // ==========================================================================
  // Request decode and selection
  // ==========================================================================

  logic        it_ready_q;
  logic [9:0]  disc_keep_q;
  logic [9:0]  disc_other_q;
  logic [9:0]  xp_q;
  logic        select_q;
  logic [5:0]  weight0_q;
  logic [5:0]  weight1_q;
  logic        out_select_q;

  logic        d0_zero;
  logic        d1_zero;
  logic        choose_one;
  logic        take_init;
  logic        take_iterate;
  logic        take_evaluate;
  logic        eval_pass_start;
  logic        eval_busy_next;

  // Q0 is kept when d0 is nonzero and either d1 is zero or Q0 is not the
  // heavier one. Both discrepancies zero leave everything as it is.
  assign d0_zero      = (it_d0 == 10'd0);
  assign d1_zero      = (it_d1 == 10'd0);
  assign choose_one   = d0_zero | (~d1_zero & (weight0_q > weight1_q));
  assign take_init    = init;
  assign take_iterate = it_valid & it_ready_q & ~init & ~(d0_zero & d1_zero);

  always_ff @(posedge clk) begin
    if (take_init) begin
      disc_keep_q  <= 10'd0;
      disc_other_q <= 10'd0;
      xp_q         <= 10'd0;
      select_q     <= 1'b0;
    end else if (take_iterate) begin
      disc_keep_q  <= choose_one ? it_d1 : it_d0;
      disc_other_q <= choose_one ? it_d0 : it_d1;
      xp_q         <= it_xp;
      select_q     <= choose_one;
    end else if (take_evaluate) begin
      disc_keep_q  <= 10'd0;
      disc_other_q <= 10'd0;
      xp_q         <= 10'd1;
      select_q     <= 1'b0;
    end
  end

  // Weights
  always_ff @(posedge clk) begin
    if (rst || take_init) begin
      weight0_q <= 6'd1;
      weight1_q <= 6'd0;
    end else if (take_iterate) begin
      if (choose_one) begin
        weight1_q <= weight1_q + 6'd1;
      end else begin
        weight0_q <= weight0_q + 6'd1;
      end
    end
  end

  // The output choice follows the weights one cycle later, while the pass
  // that the weight change started still holds it_ready low.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_select_q <= 1'b1;
    end else begin
      out_select_q <= (weight0_q > weight1_q);
    end
  end

  // ==========================================================================
  // Pass control
  // ==========================================================================

  logic              pass_active_q;
  logic [3:0]        pass_step_q;
  logic              init_pass_q;
  logic              iterate_pass_q;
  logic              eval_pass_q;
  logic [LANES-1:0]  lane_on_q;
  logic              carry_enable_q;
  logic              carry_from_head_q;
  logic              carry_from_second_q;
  logic              init_last_q;
  logic              evaluate_q;

  logic              pass_start;
  logic              pass_last;
  logic              pass_active_next;
  logic [3:0]        pass_step_next;
  logic              init_pass_next;
  logic              iterate_pass_next;
  logic              eval_pass_next;
  logic [LANES-1:0]  lane_on_next;
  logic              carry_from_head_next;
  logic              carry_from_second_next;
  logic              init_last_next;

  assign pass_start = take_init | take_iterate | eval_pass_start;
  assign pass_last  = (pass_step_q == 4'(STEPS - 1));

  always_comb begin
    pass_active_next  = pass_active_q & ~pass_last;
    pass_step_next    = pass_step_q;
    init_pass_next    = init_pass_q;
    iterate_pass_next = iterate_pass_q;
    eval_pass_next    = eval_pass_q;
    if (pass_active_q && !pass_last) begin
      pass_step_next = pass_step_q + 4'd1;
    end
    if (pass_start) begin
      pass_active_next  = 1'b1;
      pass_step_next    = 4'd0;
      init_pass_next    = take_init;
      iterate_pass_next = take_iterate;
      eval_pass_next    = eval_pass_start & ~take_init;
    end
  end

  // Lane controls of the next step
  // Lane 0 takes its lower neighbour from the last lane: from that column's
  // second slot when the last lane works in the same step, else from its head.
  always_comb begin
    lane_on_next           = '0;
    carry_from_head_next   = 1'b0;
    carry_from_second_next = 1'b0;
    init_last_next         = 1'b0;
    for (int step = 0; step < STEPS; step++) begin
      if (pass_step_next == 4'(step)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          lane_on_next[lane] = lane_used(step, lane);
        end
        if (step_group(step) != 0) begin
          carry_from_head_next   = ~lane_used(step, LANES - 1);
          carry_from_second_next = lane_used(step, LANES - 1);
        end
        init_last_next = (step == STEPS - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active_q       <= 1'b0;
      pass_step_q         <= 4'd0;
      init_pass_q         <= 1'b0;
      iterate_pass_q      <= 1'b0;
      eval_pass_q         <= 1'b0;
      lane_on_q           <= '0;
      carry_enable_q      <= 1'b0;
      carry_from_head_q   <= 1'b0;
      carry_from_second_q <= 1'b0;
      init_last_q         <= 1'b0;
      evaluate_q          <= 1'b0;
      it_ready_q          <= 1'b0;
    end else begin
      pass_active_q       <= pass_active_next;
      pass_step_q         <= pass_step_next;
      init_pass_q         <= init_pass_next;
      iterate_pass_q      <= iterate_pass_next;
      eval_pass_q         <= eval_pass_next;
      lane_on_q           <= lane_on_next & {LANES{pass_active_next}};
      carry_enable_q      <= pass_active_next & iterate_pass_next;
      carry_from_head_q   <= carry_from_head_next & pass_active_next & iterate_pass_next;
      carry_from_second_q <= carry_from_second_next & pass_active_next & iterate_pass_next;
      init_last_q         <= init_last_next & pass_active_next & init_pass_next;
      evaluate_q          <= pass_active_next & eval_pass_next & (WITH_PE != 0);
      it_ready_q          <= ~pass_active_next & ~eval_busy_next;
    end
  end

  // ==========================================================================
  // Coefficient lanes
  // ==========================================================================

  logic [9:0] selected_head [LANES];
  logic [9:0] selected_second;
  logic [9:0] lane_power    [LANES];
  logic [9:0] keep_product  [LANES];
  logic [9:0] other_product [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_slice
    localparam int DEPTH       = column_depth(lane);
    localparam int A_ZERO_SLOT = part_count(A_SIZE, lane) - 1;

    logic [9:0] column0_q [DEPTH];
    logic [9:0] column1_q [DEPTH];

    logic [9:0] selected;
    logic [9:0] other;
    logic [9:0] carry;
    logic [9:0] keep_operand;
    logic [9:0] other_operand;
    logic [9:0] shift_product;
    logic [9:0] other_next;
    logic [9:0] selected_next;
    logic [9:0] tail0;
    logic [9:0] tail1;
    logic       init_bit;

    assign selected            = select_q ? column1_q[0] : column0_q[0];
    assign other               = select_q ? column0_q[0] : column1_q[0];
    assign selected_head[lane] = selected;

    // Lower neighbour for the shift by x
    if (lane == 0) begin : carry_wrap
      assign carry = ({10{carry_from_head_q}} & selected_head[LANES-1])
                   | ({10{carry_from_second_q}} & selected_second);
    end else begin : carry_near
      assign carry = {10{carry_enable_q}} & selected_head[lane-1];
    end

    if (lane == LANES - 1) begin : second_tap
      assign selected_second = select_q ? column1_q[1] : column0_q[1];
    end

    // The evaluator powers share the discrepancy operands. Either side is
    // zero while the other is in use, so an OR merges them.
    assign keep_operand  = disc_keep_q | lane_power[lane];
    assign other_operand = disc_other_q | lane_power[lane];

    rsd_gf_mul keep_multiplier (
      .a (keep_operand),
      .b (other),
      .p (keep_product[lane])
    );

    rsd_gf_mul other_multiplier (
      .a (other_operand),
      .b (selected),
      .p (other_product[lane])
    );

    rsd_gf_mul shift_multiplier (
      .a (xp_q),
      .b (selected),
      .p (shift_product)
    );

    // Coefficient update
    // An evaluation pass rotates the columns unchanged. Q0 comes back through
    // the shift multiplier (x = 1, no carry) and Q1 through the hold path.
    // The initialisation pass writes zeros, and lane 0 sets a0[0] and b1[0]
    // at the last step into their home slots.
    assign other_next    = keep_product[lane] ^ other_product[lane];
    assign selected_next = carry ^ shift_product;
    assign init_bit      = (lane == 0) ? init_last_q : 1'b0;
    assign tail0         = select_q ? other_next : selected_next;
    assign tail1         = (select_q ? selected_next : (evaluate_q ? column1_q[0] : other_next))
                         | {9'd0, init_bit};

    always_ff @(posedge clk) begin
      if (lane_on_q[lane]) begin
        for (int slot = 0; slot < DEPTH - 1; slot++) begin
          column0_q[slot] <= column0_q[slot+1] | {9'd0, init_bit & (slot == A_ZERO_SLOT)};
          column1_q[slot] <= column1_q[slot+1];
        end
        column0_q[DEPTH-1] <= tail0;
        column1_q[DEPTH-1] <= tail1;
      end
    end

    // Locator taps at the home slots of b
    for (genvar group = 0; group < part_count(B_SIZE, lane); group++) begin : lambda_tap
      assign lambda[(group*LANES+lane)*10 +: 10] = out_select_q ? column1_q[DEPTH-1-group]
                                                                : column0_q[DEPTH-1-group];
    end
  end

  // ==========================================================================
  // Polynomial evaluator
  // ==========================================================================

  // d = a(x) + y b(x) as Horner steps in x^LANES over the lane sums of
  // coef*x^lane, a first and then b, and a last step that adds y*b(x).

  if (WITH_PE != 0) begin : evaluator
    localparam int EXPONENTS   = exponent_count();
    localparam int SETUP_STEPS = (EXPONENTS + 1) / 2;

    logic [9:0] power_q    [LANES];
    logic [9:0] product0_q [LANES];
    logic [9:0] product1_q [LANES];
    logic [9:0] factor_q;
    logic [9:0] eval_y_q;
    logic       setup_active_q;
    logic [3:0] setup_step_q;
    logic       horner_valid_q;
    logic [3:0] horner_step_q;
    logic       final_q;
    logic [9:0] accumulator0_q;
    logic [9:0] accumulator1_q;
    logic [9:0] partial0_q;
    logic [9:0] partial1_q;
    logic [9:0] pe_d0_q;
    logic [9:0] pe_d1_q;
    logic       pe_done_q;

    logic       setup_last;
    logic       horner_last;
    logic       power_clear;
    logic [9:0] operand0;
    logic [9:0] operand1;
    logic [9:0] scale0;
    logic [9:0] scale1;
    logic [9:0] product0;
    logic [9:0] product1;
    logic [9:0] sum0;
    logic [9:0] sum1;

    assign setup_last      = (setup_step_q == 4'(SETUP_STEPS - 1));
    assign horner_last     = (horner_step_q == 4'(STEPS - 1));
    assign power_clear     = rst | init | (evaluate_q & pass_last);
    assign take_evaluate   = pe_valid & it_ready_q & ~init & ~it_valid;
    assign eval_pass_start = setup_active_q & setup_last & ~init;
    assign eval_busy_next  = ~init & (take_evaluate | (setup_active_q & ~setup_last) | evaluate_q
                                      | (horner_valid_q & horner_last));

    // Lane products and their sums
    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        product0_q[lane] <= {10{lane_on_q[lane] & evaluate_q}} & other_product[lane];
        product1_q[lane] <= {10{lane_on_q[lane] & evaluate_q}} & keep_product[lane];
      end
    end

    always_comb begin
      sum0 = '0;
      sum1 = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        sum0 = sum0 ^ product0_q[lane];
        sum1 = sum1 ^ product1_q[lane];
      end
    end

    // Multiplier operands: power products while the table fills, then
    // accumulator times x^LANES, and accumulator times y at the end.
    always_comb begin
      operand0 = accumulator0_q;
      operand1 = accumulator1_q;
      scale0   = factor_q;
      scale1   = factor_q;
      if (setup_active_q) begin
        for (int step = 0; step < SETUP_STEPS; step++) begin
          if (setup_step_q == 4'(step)) begin
            operand0 = power_q[setup_exponent(2*step) - high_part(setup_exponent(2*step))];
            scale0   = power_q[high_part(setup_exponent(2*step))];
            if (2 * step + 1 < EXPONENTS) begin
              operand1 = power_q[setup_exponent(2*step+1) - high_part(setup_exponent(2*step+1))];
              scale1   = power_q[high_part(setup_exponent(2*step+1))];
            end
          end
        end
      end
    end

    rsd_gf_mul horner_multiplier0 (
      .a (scale0),
      .b (operand0),
      .p (product0)
    );

    rsd_gf_mul horner_multiplier1 (
      .a (scale1),
      .b (operand1),
      .p (product1)
    );

    // Sequence
    always_ff @(posedge clk) begin
      if (rst || init) begin
        setup_active_q <= 1'b0;
        setup_step_q   <= 4'd0;
        horner_valid_q <= 1'b0;
        horner_step_q  <= 4'd0;
        final_q        <= 1'b0;
        pe_done_q      <= 1'b0;
      end else begin
        if (take_evaluate) begin
          setup_active_q <= 1'b1;
          setup_step_q   <= 4'd0;
        end else if (setup_active_q) begin
          setup_active_q <= ~setup_last;
          setup_step_q   <= setup_step_q + 4'd1;
        end
        horner_valid_q <= evaluate_q;
        horner_step_q  <= pass_step_q;
        final_q        <= horner_valid_q & horner_last;
        pe_done_q      <= final_q;
      end
    end

    // Power table
    // The powers must be zero outside an evaluation pass because they are
    // merged into the discrepancy operands.
    always_ff @(posedge clk) begin
      if (power_clear) begin
        for (int exponent = 0; exponent < LANES; exponent++) begin
          power_q[exponent] <= 10'd0;
        end
      end else if (take_evaluate) begin
        for (int exponent = 0; exponent < LANES; exponent++) begin
          if (exponent == 0) begin
            power_q[exponent] <= 10'd1;
          end else if (power_of_two(exponent)) begin
            power_q[exponent] <= frobenius(pe_xp, log2_floor(exponent));
          end else begin
            power_q[exponent] <= 10'd0;
          end
        end
      end else if (setup_active_q) begin
        for (int step = 0; step < SETUP_STEPS; step++) begin
          if (setup_step_q == 4'(step)) begin
            if (setup_exponent(2*step) < LANES) begin
              power_q[setup_exponent(2*step)] <= product0;
            end
            if (2 * step + 1 < EXPONENTS && setup_exponent(2*step+1) < LANES) begin
              power_q[setup_exponent(2*step+1)] <= product1;
            end
          end
        end
      end
    end

    // Horner factor: x^LANES during the steps, y for the last product
    always_ff @(posedge clk) begin
      if (take_evaluate) begin
        factor_q <= power_of_two(LANES) ? frobenius(pe_xp, log2_floor(LANES)) : 10'd0;
        eval_y_q <= pe_yp;
      end else if (setup_active_q) begin
        for (int step = 0; step < SETUP_STEPS; step++) begin
          if (setup_step_q == 4'(step)) begin
            if (setup_exponent(2*step) == LANES) begin
              factor_q <= product0;
            end
            if (2 * step + 1 < EXPONENTS && setup_exponent(2*step+1) == LANES) begin
              factor_q <= product1;
            end
          end
        end
      end else if (horner_valid_q && horner_last) begin
        factor_q <= eval_y_q;
      end
    end

    // Accumulators; a(x) is parked when its last group is in
    always_ff @(posedge clk) begin
      if (take_evaluate) begin
        accumulator0_q <= 10'd0;
        accumulator1_q <= 10'd0;
      end else if (horner_valid_q) begin
        if (horner_step_q == 4'(A_GROUPS - 1)) begin
          partial0_q     <= product0 ^ sum0;
          partial1_q     <= product1 ^ sum1;
          accumulator0_q <= 10'd0;
          accumulator1_q <= 10'd0;
        end else begin
          accumulator0_q <= product0 ^ sum0;
          accumulator1_q <= product1 ^ sum1;
        end
      end
    end

    // Result
    always_ff @(posedge clk) begin
      if (rst) begin
        pe_d0_q <= 10'd0;
        pe_d1_q <= 10'd0;
      end else if (final_q) begin
        pe_d0_q <= product0 ^ partial0_q;
        pe_d1_q <= product1 ^ partial1_q;
      end
    end

    assign lane_power = power_q;
    assign pe_done    = pe_done_q;
    assign pe_d0      = pe_d0_q;
    assign pe_d1      = pe_d1_q;
  end else begin : evaluator_none
    assign take_evaluate   = 1'b0;
    assign eval_pass_start = 1'b0;
    assign eval_busy_next  = 1'b0;
    assign pe_done         = 1'b0;
    assign pe_d0           = 10'd0;
    assign pe_d1           = 10'd0;
    for (genvar lane = 0; lane < LANES; lane++) begin : power_none
      assign lane_power[lane] = 10'd0;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign it_ready = it_ready_q;
  assign weight0  = weight0_q;
  assign weight1  = weight1_q;

  // One request at a time
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(it_valid && pe_valid && it_ready_q));
    end
  end

  // One-cycle coefficient update, for the checks only
  // The broadcast registers change only in the cycle after a request is
  // taken, so every lane update of a pass multiplies their current values.
  logic [19:0] disc_previous_q;
  logic        disc_loaded_q;

  always_ff @(posedge clk) begin
    disc_previous_q <= {disc_keep_q, disc_other_q};
    disc_loaded_q   <= take_init | take_iterate | take_evaluate;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!iterate_pass_q || disc_loaded_q || ({disc_keep_q, disc_other_q} == disc_previous_q));
    end
  end

endmodule
