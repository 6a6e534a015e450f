// ----------------------------------------------------------------------------
// rsd_selector.sv  Candidate selection and selected-vector interpolation
// ----------------------------------------------------------------------------

module rsd_selector (
  input  logic         clk,
  input  logic         rst,

  // Control
  input  logic         clear,
  input  logic         start,
  input  logic [79:0]  test_x,
  output logic         done,

  // Update units
  input  logic [1:0]   record_count0,
  input  logic [15:0]  record_index0,
  input  logic [1:0]   record_count1,
  input  logic [15:0]  record_index1,
  output logic         halt1,
  output logic         record_read0,
  output logic         record_read1,
  output logic [3:0]   record_address0,
  output logic [3:0]   record_address1,
  input  logic [19:0]  record_pair0,
  input  logic [19:0]  record_pair1,

  // Interpolator 1, first candidate
  output logic         it1_valid,
  output logic [9:0]   it1_xp,
  output logic [9:0]   it1_d0,
  output logic [9:0]   it1_d1,
  input  logic         it1_ready,
  input  logic [249:0] lambda1,

  // Interpolator 2, second candidate
  output logic         it2_valid,
  output logic [9:0]   it2_xp,
  output logic [9:0]   it2_d0,
  output logic [9:0]   it2_d1,
  input  logic         it2_ready,
  input  logic [249:0] lambda2,

  // Candidates
  output logic [1:0]   cand_valid,
  output logic [15:0]  cand_index,
  output logic [499:0] cand_lambda
);

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_READ_FIRST,
    STEP_READ_SECOND,
    STEP_CAPTURE_FIRST,
    STEP_CAPTURE_SECOND,
    STEP_ISSUE,
    STEP_SETTLE,
    STEP_FINISH
  } step_t;

  step_t        step_q;
  logic [2:0]   level_q;
  logic [1:0]   found_q;
  logic         first_unit_q;
  logic         first_record_q;
  logic         second_unit_q;
  logic         second_record_q;
  logic [15:0]  found_index_q;

  logic         halt_q;
  logic         read0_q;
  logic         read1_q;
  logic [3:0]   address0_q;
  logic [3:0]   address1_q;
  logic         it1_valid_q;
  logic         it2_valid_q;
  logic [9:0]   xp_q;
  logic [19:0]  first_pair_q;
  logic [19:0]  second_pair_q;

  logic         done_q;
  logic [1:0]   cand_valid_q;
  logic [15:0]  cand_index_q;
  logic [499:0] cand_lambda_q;

  // ==========================================================================
  // Candidate merge
  // ==========================================================================

  // Unit 0 walks v = 0..127 and unit 1 walks v = 128..255, so test order is
  // the records of unit 0 followed by those of unit 1.
  logic       first_valid;
  logic       first_unit;
  logic       first_record;
  logic       second_valid;
  logic       second_unit;
  logic       second_record;
  logic [7:0] first_index;
  logic [7:0] second_index;

  always_comb begin
    first_valid   = (record_count0 != 2'd0) | (record_count1 != 2'd0);
    first_unit    = (record_count0 == 2'd0);
    first_record  = 1'b0;
    second_valid  = 1'b1;
    second_unit   = 1'b0;
    second_record = 1'b1;
    if (record_count0 == 2'd1) begin
      second_valid  = (record_count1 != 2'd0);
      second_unit   = 1'b1;
      second_record = 1'b0;
    end else if (record_count0 == 2'd0) begin
      second_valid  = (record_count1 == 2'd2);
      second_unit   = 1'b1;
      second_record = 1'b1;
    end
    first_index  = first_unit ? record_index1[7:0] : record_index0[7:0];
    second_index = second_unit ? (second_record ? record_index1[15:8] : record_index1[7:0])
                               : record_index0[15:8];
  end

  // ==========================================================================
  // Selected-vector iterations
  // ==========================================================================

  logic [19:0] first_pair;
  logic [19:0] second_pair;
  logic [2:0]  branch_point;

  assign first_pair  = first_unit_q ? record_pair1 : record_pair0;
  assign second_pair = second_unit_q ? record_pair1 : record_pair0;
  assign branch_point = 3'd7 - level_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q      <= STEP_IDLE;
      level_q     <= 3'd0;
      found_q     <= 2'b00;
      read0_q     <= 1'b0;
      read1_q     <= 1'b0;
      it1_valid_q <= 1'b0;
      it2_valid_q <= 1'b0;
    end else if (clear) begin
      step_q      <= STEP_IDLE;
      read0_q     <= 1'b0;
      read1_q     <= 1'b0;
      it1_valid_q <= 1'b0;
      it2_valid_q <= 1'b0;
    end else begin
      read0_q <= 1'b0;
      read1_q <= 1'b0;

      case (step_q)
        STEP_IDLE: begin
          if (start) begin
            found_q         <= {second_valid & first_valid, first_valid};
            first_unit_q    <= first_unit;
            first_record_q  <= first_record;
            second_unit_q   <= second_unit;
            second_record_q <= second_record;
            found_index_q   <= {second_index, first_index};
            level_q         <= 3'd0;
            if (first_valid) begin
              step_q <= STEP_READ_FIRST;
            end else begin
              step_q <= STEP_FINISH;
            end
          end
        end

        // Record word {record, level} of each candidate
        STEP_READ_FIRST: begin
          if (first_unit_q) begin
            read1_q    <= 1'b1;
            address1_q <= {first_record_q, level_q};
          end else begin
            read0_q    <= 1'b1;
            address0_q <= {first_record_q, level_q};
          end
          step_q <= STEP_READ_SECOND;
        end

        STEP_READ_SECOND: begin
          if (found_q[1]) begin
            if (second_unit_q) begin
              read1_q    <= 1'b1;
              address1_q <= {second_record_q, level_q};
            end else begin
              read0_q    <= 1'b1;
              address0_q <= {second_record_q, level_q};
            end
          end
          step_q <= STEP_CAPTURE_FIRST;
        end

        STEP_CAPTURE_FIRST: begin
          step_q <= STEP_CAPTURE_SECOND;
        end

        STEP_CAPTURE_SECOND: begin
          it1_valid_q <= found_q[0];
          it2_valid_q <= found_q[1];
          step_q      <= STEP_ISSUE;
        end

        STEP_ISSUE: begin
          if (it1_valid_q & it1_ready) begin
            it1_valid_q <= 1'b0;
          end
          if (it2_valid_q & it2_ready) begin
            it2_valid_q <= 1'b0;
          end
          if ((~it1_valid_q | it1_ready) & (~it2_valid_q | it2_ready)) begin
            level_q <= level_q + 3'd1;
            if (level_q == 3'd7) begin
              step_q <= STEP_SETTLE;
            end else begin
              step_q <= STEP_READ_FIRST;
            end
          end
        end

        // One cycle for it_ready to fall after the last iteration is accepted
        STEP_SETTLE: begin
          step_q <= STEP_FINISH;
        end

        STEP_FINISH: begin
          if (it1_ready & it2_ready) begin
            step_q <= STEP_IDLE;
          end
        end

        default: begin
          step_q <= STEP_IDLE;
        end
      endcase
    end
  end

  // Record reads are registered, so each word is on rdata two steps after
  // its read step.
  always_ff @(posedge clk) begin
    if (step_q == STEP_CAPTURE_FIRST) begin
      first_pair_q <= first_pair;
    end
    if (step_q == STEP_CAPTURE_SECOND) begin
      second_pair_q <= second_pair;
      xp_q          <= test_x[branch_point * 10 +: 10];
    end
  end

  // ==========================================================================
  // Early stop of unit 1
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      halt_q <= 1'b0;
    end else begin
      halt_q <= ~clear & (record_count0 == 2'd2);
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  logic finish;

  assign finish = (step_q == STEP_FINISH) & it1_ready & it2_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q        <= 1'b0;
      cand_valid_q  <= 2'b00;
      cand_index_q  <= 16'd0;
      cand_lambda_q <= '0;
    end else begin
      done_q <= finish;
      if (finish) begin
        cand_valid_q  <= found_q;
        cand_index_q  <= {found_q[1] ? found_index_q[15:8] : 8'd0,
                          found_q[0] ? found_index_q[7:0] : 8'd0};
        cand_lambda_q <= {found_q[1] ? lambda2 : 250'd0, found_q[0] ? lambda1 : 250'd0};
      end
    end
  end

  assign done            = done_q;
  assign cand_valid      = cand_valid_q;
  assign cand_index      = cand_index_q;
  assign cand_lambda     = cand_lambda_q;
  assign halt1           = halt_q;
  assign record_read0    = read0_q;
  assign record_read1    = read1_q;
  assign record_address0 = address0_q;
  assign record_address1 = address1_q;
  assign it1_valid       = it1_valid_q;
  assign it2_valid       = it2_valid_q;
  assign it1_xp          = xp_q;
  assign it2_xp          = xp_q;
  assign it1_d0          = first_pair_q[9:0];
  assign it1_d1          = first_pair_q[19:10];
  assign it2_d0          = second_pair_q[9:0];
  assign it2_d1          = second_pair_q[19:10];

endmodule
