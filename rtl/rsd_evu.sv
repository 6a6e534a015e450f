// ----------------------------------------------------------------------------
// rsd_evu.sv  Evaluation-value update unit
// ----------------------------------------------------------------------------

module rsd_evu #(
  parameter logic UNIT = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  // Codeword set-up
  input  logic        clear,
  input  logic [79:0] test_x,
  input  logic        init_valid,
  input  logic [3:0]  init_point,
  input  logic [9:0]  init_y,

  // Common-point iterations
  input  logic        b1_valid,
  input  logic [9:0]  b1_xp,
  input  logic [9:0]  b1_d0,
  input  logic [9:0]  b1_d1,
  output logic        b1_ready,
  output logic        idle,

  // Tree walk
  input  logic        walk_start,
  input  logic        halt,
  output logic        walk_done,
  output logic [1:0]  record_count,
  output logic [15:0] record_index,
  output logic        edge0_issue,

  // Memory sharing
  input  logic [27:0] partner_rdata,
  input  logic        record_read,
  input  logic [3:0]  record_address,
  output logic [27:0] rdata
);

  // ==========================================================================
  // Memory map and register file
  // ==========================================================================

  // Words 0..44 hold the path nodes of depth 1 to 5 without their
  // discrepancy pairs. Words 48..56 hold the common-point values until the
  // root edge has read them, and the two records reuse 48..63 afterwards.
  localparam logic [5:0] STORE_ROOT    = 6'd55;

  // Discrepancy registers, value pairs {V1 == 0, V0 == 0, V1, V0}
  //   1        root pair (also the common-point pair)
  //   2..13    pair of the depth 1..6 node, 2 * depth + kind
  //   14..17   pair of the two depth-7 nodes, 14 + 2 * bit6 + kind
  localparam int         DISC_REGISTERS = 18;
  localparam logic [4:0] DISC_ROOT      = 5'd1;
  localparam logic [4:0] DISC_DEPTH7    = 5'd14;

  // Source registers
  //   0..2     depth-6 node: (0, hard), (0, second), preset
  //   3..4     preset value of the two depth-7 nodes
  localparam logic [2:0] SOURCE_PRESET6 = 3'd2;
  localparam logic [2:0] SOURCE_PRESET7 = 3'd3;

  localparam logic [3:0] PRESET        = 4'd8;
  localparam logic [3:0] LAST_COMMON   = UNIT ? 4'd7 : 4'd8;

  typedef enum logic [1:0] {
    SOURCE_OWN,
    SOURCE_PARTNER,
    SOURCE_REGISTER
  } source_t;

  typedef enum logic [1:0] {
    TARGET_MEMORY,
    TARGET_DISC,
    TARGET_SOURCE,
    TARGET_LEAF
  } target_t;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_WALK,
    MODE_FLUSH,
    MODE_DONE
  } mode_t;

  typedef struct packed {
    logic        valid;
    source_t     source;
    logic [2:0]  source_register;
    logic [4:0]  disc_register;
    logic        hold;
    target_t     target;
    logic [5:0]  target_address;
    logic [4:0]  target_register;
    logic [3:0]  point;
    logic [2:0]  level;
    logic        common;
    logic [3:0]  parent_balance;
    logic [3:0]  child_balance;
    logic        balance_write;
    logic [6:0]  leaf;
    logic [7:0]  stamp;
  } job_t;

  // ==========================================================================
  // Walk program tables
  // ==========================================================================

  function automatic logic [5:0] slot_base(input logic [2:0] depth);
    case (depth)
      3'd1:    return 6'd0;
      3'd2:    return 6'd13;
      3'd3:    return 6'd24;
      3'd4:    return 6'd33;
      default: return 6'd40;
    endcase
  endfunction

  // Job order within an edge. A passing leaf is only seen three jobs later,
  // and its record is still taken from the path registers, so no edge may
  // start by overwriting a discrepancy pair on the path just left. The
  // depth-5 edge leads with the preset and hard pair that the block needs
  // first.
  function automatic logic [3:0] edge_job(input logic [2:0] level, input logic [3:0] position);
    if (level == 3'd5) begin
      case (position)
        4'd0:    return 4'd4;
        4'd1:    return 4'd0;
        4'd2:    return 4'd2;
        4'd3:    return 4'd3;
        default: return 4'd1;
      endcase
    end
    if (position < 4'd3) begin
      return position + 4'd2;
    end
    if (position < 4'd5) begin
      return position - 4'd3;
    end
    return position;
  endfunction

  function automatic logic [5:0] store_address(input logic [3:0] point);
    return point[3] ? 6'd56 : {3'b110, point[2:0]};
  endfunction

  // Level of the second-child edge that opens node m, from its lowest set bit
  function automatic logic [2:0] next_level(input logic [3:0] node);
    casez (node)
      4'b???1: return 3'd5;
      4'b??10: return 3'd4;
      4'b?100: return 3'd3;
      4'b1000: return 3'd2;
      default: return 3'd1;
    endcase
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  mode_t            mode_q;
  logic [2:0]       level_q;
  logic [3:0]       position_q;
  logic [4:0]       node_q;
  logic             walk_end_q;
  logic             common_busy_q;
  logic [3:0]       common_point_q;
  logic [9:0]       common_xp_q;
  logic [7:0]       cycle_q;
  logic             next_ready_q;
  logic             next_last_q;
  logic [5:0]       next_address_q;

  logic [21:0]      disc_q        [DISC_REGISTERS];
  logic [19:0]      source_q      [5];
  logic signed [6:0] balance_q   [9];

  logic [1:0]       record_valid_q;
  logic [1:0]       record_written_q;
  logic [6:0]       record_leaf_q [2];
  logic [2:0]       flush_level_q;
  logic             flush_write_q;
  logic [5:0]       flush_address_q;
  logic [4:0]       flush_register_q;
  logic             flush_record;
  logic             flush_step;
  logic [4:0]       flush_register;
  logic [6:0]       flush_leaf;

  logic             edge0_issue_q;

  job_t             walk_job;
  logic [5:0]       walk_address;
  job_t             next_job_q;
  job_t             job;
  logic [5:0]       job_address;
  job_t             read_job_q;

  // Stage 1 registers
  logic             valid_s1;
  logic [19:0]      value_s1;
  logic [19:0]      disc_s1;
  logic [9:0]       factor_s1;
  logic             choice_s1;
  logic             no_change_s1;
  logic             balance_positive_s1;
  logic             balance_above_one_s1;
  logic             balance_negative_s1;
  target_t          target_s1;
  logic [5:0]       address_s1;
  logic [4:0]       register_s1;
  logic [6:0]       leaf_s1;
  logic [7:0]       stamp_s1;

  // Stage 2 registers
  logic             valid_s2;
  logic [19:0]      result_s2;
  logic             output_s2;
  target_t          target_s2;
  logic [5:0]       address_s2;
  logic [4:0]       register_s2;
  logic [6:0]       leaf_s2;
  logic [7:0]       stamp_s2;

  // ==========================================================================
  // Job generation
  // ==========================================================================

  // The walk position registers describe the job after next_job_q, so that
  // decoding the walk program stays off the issue path.

  logic       walk_running;
  logic       walk_finished;
  logic       record_pending;
  logic       pipeline_empty;
  logic [3:0] job_index;
  logic [3:0] edge_last;
  logic [2:0] block_step;
  logic       block_bit;
  logic [1:0] leaf_step;
  logic       branch_bit;
  logic       job_last;
  logic       walk_issue;
  logic       walk_advance;

  assign record_pending = |(record_valid_q & ~record_written_q);
  assign walk_finished  = walk_end_q | halt | (&record_valid_q);
  assign pipeline_empty = ~read_job_q.valid & ~valid_s1 & ~valid_s2;
  assign walk_running   = (mode_q == MODE_WALK) & ~walk_finished & ~record_pending;

  assign job_index  = edge_job(level_q, position_q);
  assign edge_last  = 4'd14 - {level_q, 1'b0};
  assign leaf_step  = 2'(position_q - 4'd6);
  assign block_step = (position_q < 4'd3) ? position_q[2:0] : position_q[2:0] - 3'd3;
  assign block_bit  = (position_q >= 4'd3);
  always_comb begin
    case (level_q)
      3'd1:    branch_bit = node_q[4];
      3'd2:    branch_bit = node_q[3];
      3'd3:    branch_bit = node_q[2];
      3'd4:    branch_bit = node_q[1];
      default: branch_bit = node_q[0];
    endcase
  end

  assign job_last   = (level_q == 3'd6) ? (position_q == 4'd9)
                    : (level_q == 3'd7) ? 1'b1
                    : (position_q == edge_last);

  always_comb begin
    job         = next_job_q;
    job.valid   = walk_running & next_ready_q;
    job.stamp   = cycle_q;
    job_address = next_address_q;

    // Common point: update one tracked value in place
    if (common_busy_q) begin
      job                = '0;
      job.valid          = 1'b1;
      job.stamp          = cycle_q;
      job.source         = SOURCE_OWN;
      job_address        = store_address(common_point_q);
      job.disc_register  = DISC_ROOT;
      job.target         = TARGET_MEMORY;
      job.target_address = store_address(common_point_q);
      job.point          = common_point_q;
      job.common         = 1'b1;
      job.balance_write  = (common_point_q == LAST_COMMON);
    end
  end

  always_comb begin
    walk_job       = '0;
    walk_job.level = level_q;
    walk_address   = 6'd0;

    case (level_q)
      3'd7: begin
        // Root discrepancy copy
        walk_job.source          = SOURCE_OWN;
        walk_address             = STORE_ROOT;
        walk_job.disc_register   = DISC_ROOT;
        walk_job.hold            = 1'b1;
        walk_job.target          = TARGET_DISC;
        walk_job.target_register = DISC_ROOT;
      end

      3'd6: begin
        // Both depth-7 children before the four leaves, so that sibling
        // jobs cover the update latency
        if (position_q < 4'd6) begin
          walk_job.source         = SOURCE_REGISTER;
          walk_job.disc_register  = 5'd12 + 5'(block_bit);
          walk_job.parent_balance = 4'd6;
          walk_job.child_balance  = 4'd7 + 4'(block_bit);
          walk_job.balance_write  = (block_step == 3'd0);
          case (block_step)
            3'd0: begin
              walk_job.source_register = SOURCE_PRESET6;
              walk_job.target          = TARGET_SOURCE;
              walk_job.target_register = 5'(SOURCE_PRESET7) + 5'(block_bit);
              walk_job.point           = PRESET;
            end
            3'd1: begin
              walk_job.source_register = 3'd0;
              walk_job.target          = TARGET_DISC;
              walk_job.target_register = DISC_DEPTH7 + {3'd0, block_bit, 1'b0};
              walk_job.point           = 4'd0;
            end
            default: begin
              walk_job.source_register = 3'd1;
              walk_job.target          = TARGET_DISC;
              walk_job.target_register = DISC_DEPTH7 + {3'd0, block_bit, 1'b1};
              walk_job.point           = 4'd0;
            end
          endcase
        end else begin
          // Leaves
          walk_job.level           = 3'd7;
          walk_job.source          = SOURCE_REGISTER;
          walk_job.source_register = SOURCE_PRESET7 + 3'(leaf_step[1]);
          walk_job.disc_register   = DISC_DEPTH7 + {3'd0, leaf_step};
          walk_job.parent_balance  = 4'd7 + 4'(leaf_step[1]);
          walk_job.target          = TARGET_LEAF;
          walk_job.point           = PRESET;
          walk_job.leaf            = {node_q, leaf_step};
        end
      end

      default: begin
        // Edge from a node of depth level_q
        walk_job.point          = (job_index == edge_last) ? PRESET
                                : 4'(3'd6 - level_q - 3'(job_index[3:1]));
        walk_job.parent_balance = 4'(level_q);
        walk_job.child_balance  = 4'(level_q) + 4'd1;
        walk_job.balance_write  = (position_q == 4'd0);

        if (level_q == 3'd0) begin
          if ((walk_job.point != PRESET) & (job_index[0] != UNIT)) begin
            walk_job.source = SOURCE_PARTNER;
          end else if ((walk_job.point == PRESET) & UNIT) begin
            walk_job.source = SOURCE_PARTNER;
          end else begin
            walk_job.source = SOURCE_OWN;
          end
          walk_address           = store_address(walk_job.point);
          walk_job.disc_register = DISC_ROOT;
        end else begin
          walk_job.source        = SOURCE_OWN;
          walk_address           = slot_base(level_q) + 6'(job_index);
          walk_job.disc_register = {1'b0, level_q, branch_bit};
        end

        if (job_index < 4'd2) begin
          walk_job.target          = TARGET_DISC;
          walk_job.target_register = {1'b0, level_q + 3'd1, job_index[0]};
        end else if (level_q == 3'd5) begin
          walk_job.target          = TARGET_SOURCE;
          walk_job.target_register = 5'(job_index - 4'd2);
        end else begin
          walk_job.target          = TARGET_MEMORY;
          walk_job.target_address  = slot_base(level_q + 3'd1) + 6'(job_index) - 6'd2;
        end
      end
    endcase
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic port_user;
  logic memory_write;
  logic memory_hazard;
  logic register_hazard;
  logic issue;

  function automatic logic writes_register(input logic valid, input target_t target,
                                           input logic [4:0] written, input target_t kind,
                                           input logic [4:0] read);
    return valid & (target == kind) & (written == read);
  endfunction

  function automatic logic writes_memory(input logic valid, input target_t target,
                                         input logic [5:0] written, input logic [5:0] read);
    return valid & (target == TARGET_MEMORY) & (written == read);
  endfunction

  // Partner reads obey the own port rule as well, which keeps both units in
  // step through the root edge.
  assign port_user     = (job.source != SOURCE_REGISTER);
  assign memory_write  = valid_s2 & (target_s2 == TARGET_MEMORY);

  assign memory_hazard = (job.source == SOURCE_OWN)
                       & (writes_memory(read_job_q.valid, read_job_q.target,
                                        read_job_q.target_address, job_address)
                        | writes_memory(valid_s1, target_s1, address_s1, job_address)
                        | writes_memory(valid_s2, target_s2, address_s2, job_address));

  assign register_hazard = writes_register(read_job_q.valid, read_job_q.target,
                                           read_job_q.target_register, TARGET_DISC,
                                           job.disc_register)
                         | writes_register(valid_s1, target_s1, register_s1, TARGET_DISC,
                                           job.disc_register)
                         | ((job.source == SOURCE_REGISTER)
                          & (writes_register(read_job_q.valid, read_job_q.target,
                                             read_job_q.target_register, TARGET_SOURCE,
                                             5'(job.source_register))
                           | writes_register(valid_s1, target_s1, register_s1, TARGET_SOURCE,
                                             5'(job.source_register))));

  assign issue        = job.valid & ~(port_user & memory_write) & ~memory_hazard & ~register_hazard;
  assign walk_issue   = issue & ~common_busy_q;
  assign walk_advance = ((mode_q == MODE_WALK) & ~next_ready_q & ~walk_end_q)
                      | (walk_issue & ~next_last_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_job_q <= '0;
    end else begin
      read_job_q       <= job;
      read_job_q.valid <= issue;
    end
  end

  // ==========================================================================
  // Stage 1: operand read and branch choice
  // ==========================================================================

  logic [19:0]       source_value;
  logic [4:0]        disc_index;
  logic [21:0]       disc_pair;
  logic signed [6:0] balance;
  logic              balance_negative;
  logic              balance_positive;
  logic              balance_above_one;
  logic              no_change;
  logic              choice;
  logic signed [6:0] child;
  logic [9:0]        point_x;
  logic [9:0]        branch_x;
  logic [2:0]        branch_point;

  always_comb begin
    case (read_job_q.source)
      SOURCE_OWN:     source_value = rdata[19:0];
      SOURCE_PARTNER: source_value = partner_rdata[19:0];
      default:        source_value = source_q[read_job_q.source_register];
    endcase
  end

  // The record flush shares the discrepancy read port while the pipeline
  // is empty.
  assign disc_index = read_job_q.valid ? read_job_q.disc_register : flush_register_q;
  assign disc_pair  = disc_q[disc_index];
  assign balance   = balance_q[read_job_q.parent_balance];

  // Branch choice, with the weights tracked as w0 - w1. The output index of
  // a leaf compares the parent balance against constants, which keeps the
  // balance adder off this path.
  assign balance_negative  = balance[6];
  assign balance_positive  = ~balance[6] & (balance[5:0] != 6'd0);
  assign balance_above_one = ~balance[6] & (balance[5:1] != 5'd0);

  assign no_change    = read_job_q.hold | (disc_pair[20] & disc_pair[21]);
  assign choice       = ~(~disc_pair[20] & (disc_pair[21] | ~balance_positive));
  assign child        = no_change ? balance : choice ? balance - 7'sd1 : balance + 7'sd1;

  assign branch_point = 3'd7 - read_job_q.level;
  assign point_x      = read_job_q.point[3] ? 10'd0 : test_x[read_job_q.point[2:0] * 10 +: 10];
  assign branch_x     = read_job_q.common ? common_xp_q : test_x[branch_point * 10 +: 10];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= read_job_q.valid;
    end
  end

  always_ff @(posedge clk) begin
    value_s1             <= source_value;
    disc_s1              <= disc_pair[19:0];
    factor_s1            <= point_x ^ branch_x;
    choice_s1            <= no_change ? 1'b0 : choice;
    no_change_s1         <= no_change;
    balance_positive_s1  <= balance_positive;
    balance_above_one_s1 <= balance_above_one;
    balance_negative_s1  <= balance_negative;
    target_s1            <= read_job_q.target;
    address_s1           <= read_job_q.target_address;
    register_s1          <= read_job_q.target_register;
    leaf_s1              <= read_job_q.leaf;
    stamp_s1             <= read_job_q.stamp;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      balance_q[0] <= 7'sd1;
    end else if (clear) begin
      balance_q[0] <= 7'sd1;
    end else if (read_job_q.valid & read_job_q.balance_write) begin
      balance_q[read_job_q.child_balance] <= child;
    end
  end

  // ==========================================================================
  // Stage 2: products
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
    end
  end

  logic [9:0] keep_disc;
  logic [9:0] other_disc;
  logic [9:0] factor;
  logic [9:0] keep_product;
  logic [9:0] other_product;
  logic [9:0] shift_product;
  logic [9:0] other_sum;

  // A pair with no change runs as d0 = 1, d1 = 0, factor 1, choice 0, which
  // returns it unchanged from the same multipliers. The operands are
  // substituted here rather than in stage 1, which ends in the wide pair
  // select.
  assign keep_disc  = no_change_s1 ? 10'd1 : disc_s1[9:0];
  assign other_disc = no_change_s1 ? 10'd0 : disc_s1[19:10];
  assign factor     = no_change_s1 ? 10'd1 : factor_s1;

  rsd_gf_mul keep_multiplier (
    .a (keep_disc),
    .b (value_s1[19:10]),
    .p (keep_product)
  );

  rsd_gf_mul other_multiplier (
    .a (other_disc),
    .b (value_s1[9:0]),
    .p (other_product)
  );

  rsd_gf_mul shift_multiplier (
    .a (factor),
    .b (choice_s1 ? value_s1[19:10] : value_s1[9:0]),
    .p (shift_product)
  );

  assign other_sum = keep_product ^ other_product;

  // Values in Q0, Q1 order. The output index of a leaf is selected here,
  // which keeps it off the pair select of stage 1.
  always_ff @(posedge clk) begin
    result_s2[9:0]   <= choice_s1 ? other_sum : shift_product;
    result_s2[19:10] <= choice_s1 ? shift_product : other_sum;
    output_s2        <= no_change_s1 ? balance_positive_s1
                      : choice_s1 ? balance_above_one_s1 : ~balance_negative_s1;
    target_s2        <= target_s1;
    address_s2       <= address_s1;
    register_s2      <= register_s1;
    leaf_s2          <= leaf_s1;
    stamp_s2         <= stamp_s1;
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================

  logic        leaf_pass;

  assign leaf_pass = valid_s2 & (target_s2 == TARGET_LEAF)
                   & ((output_s2 ? result_s2[19:10] : result_s2[9:0]) == 10'd0);

  always_ff @(posedge clk) begin
    if (valid_s2 & (target_s2 == TARGET_DISC)) begin
      disc_q[register_s2] <= {result_s2[19:10] == 10'd0, result_s2[9:0] == 10'd0, result_s2};
    end else if (b1_valid & b1_ready) begin
      disc_q[DISC_ROOT] <= {b1_d1 == 10'd0, b1_d0 == 10'd0, b1_d1, b1_d0};
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s2 & (target_s2 == TARGET_SOURCE)) begin
      source_q[register_s2[2:0]] <= result_s2;
    end
  end

  // ==========================================================================
  // Common-point control
  // ==========================================================================

  assign b1_ready = (mode_q == MODE_IDLE) & ~common_busy_q;
  assign idle     = (mode_q == MODE_IDLE) & ~common_busy_q & pipeline_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      common_busy_q  <= 1'b0;
      common_point_q <= 4'd0;
    end else if (clear) begin
      common_busy_q  <= 1'b0;
      common_point_q <= 4'd0;
    end else if (b1_valid & b1_ready) begin
      common_busy_q  <= 1'b1;
      common_point_q <= 4'd0;
    end else if (issue & common_busy_q) begin
      common_busy_q  <= (common_point_q != LAST_COMMON);
      common_point_q <= common_point_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (b1_valid & b1_ready) begin
      common_xp_q <= b1_xp;
    end
  end

  // ==========================================================================
  // Walk control
  // ==========================================================================

  // A record is written one pair per cycle once the pipeline has drained.
  // Each step registers the pair index and the word address, and the pair
  // is written in the following cycle.
  assign flush_record = ~(record_valid_q[0] & ~record_written_q[0]);
  assign flush_leaf   = record_leaf_q[flush_record];
  assign flush_step   = (mode_q == MODE_FLUSH) & pipeline_empty & record_pending;

  // Record level L holds the discrepancy pair of the path's level-L edge
  always_comb begin
    case (flush_level_q)
      3'd0:    flush_register = DISC_ROOT;
      3'd6:    flush_register = 5'd12 + 5'(flush_leaf[1]);
      3'd7:    flush_register = DISC_DEPTH7 + {3'd0, flush_leaf[1:0]};
      default: flush_register = {1'b0, flush_level_q, flush_leaf[3'd7 - flush_level_q]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q        <= MODE_IDLE;
      level_q       <= 3'd7;
      position_q    <= 4'd0;
      node_q        <= 5'd0;
      walk_end_q    <= 1'b0;
      next_ready_q  <= 1'b0;
      next_last_q   <= 1'b0;
      flush_level_q <= 3'd0;
    end else if (clear) begin
      mode_q        <= MODE_IDLE;
    end else begin
      case (mode_q)
        MODE_IDLE: begin
          if (walk_start) begin
            mode_q        <= MODE_WALK;
            level_q       <= 3'd7;
            position_q    <= 4'd0;
            node_q        <= 5'd0;
            walk_end_q    <= 1'b0;
            next_ready_q  <= 1'b0;
            flush_level_q <= 3'd0;
          end
        end

        MODE_WALK: begin
          if (record_pending) begin
            mode_q <= MODE_FLUSH;
          end else if (walk_finished & pipeline_empty) begin
            mode_q <= MODE_DONE;
          end
        end

        MODE_FLUSH: begin
          if (flush_step) begin
            flush_level_q <= flush_level_q + 3'd1;
          end else if (!record_pending && !flush_write_q) begin
            if (walk_finished) begin
              mode_q <= MODE_DONE;
            end else begin
              mode_q <= MODE_WALK;
            end
          end
        end

        default: begin
        end
      endcase

      // Next job and walk position
      if (walk_advance) begin
        next_job_q     <= walk_job;
        next_address_q <= walk_address;
        next_last_q    <= job_last & (level_q == 3'd6) & (node_q == 5'd31);
        next_ready_q   <= 1'b1;
        if (!job_last) begin
          position_q <= position_q + 4'd1;
        end else if (level_q == 3'd7) begin
          level_q    <= 3'd0;
          position_q <= 4'd0;
        end else if (level_q != 3'd6) begin
          level_q    <= level_q + 3'd1;
          position_q <= 4'd0;
        end else if (node_q != 5'd31) begin
          node_q     <= node_q + 5'd1;
          level_q    <= next_level(4'(node_q + 5'd1));
          position_q <= 4'd0;
        end
      end
      if (walk_issue & next_last_q) begin
        walk_end_q   <= 1'b1;
        next_ready_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Passing leaves and records
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid_q   <= 2'b00;
      record_written_q <= 2'b00;
    end else if (clear | walk_start) begin
      record_valid_q   <= 2'b00;
      record_written_q <= 2'b00;
    end else begin
      if (leaf_pass) begin
        if (!record_valid_q[0]) begin
          record_valid_q[0] <= 1'b1;
        end else if (!record_valid_q[1]) begin
          record_valid_q[1] <= 1'b1;
        end
      end
      if (flush_step & (flush_level_q == 3'd7)) begin
        record_written_q[flush_record] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_pass & ~record_valid_q[0]) begin
      record_leaf_q[0] <= leaf_s2;
    end else if (leaf_pass & ~record_valid_q[1]) begin
      record_leaf_q[1] <= leaf_s2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_write_q <= 1'b0;
    end else begin
      flush_write_q <= flush_step;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_step) begin
      flush_register_q <= flush_register;
      flush_address_q  <= {2'b11, flush_record, flush_level_q};
    end
  end

  assign record_count = {1'b0, record_valid_q[0]} + {1'b0, record_valid_q[1]};
  assign record_index = {UNIT, record_leaf_q[1], UNIT, record_leaf_q[0]};
  assign walk_done    = (mode_q == MODE_DONE);

  always_ff @(posedge clk) begin
    if (rst) begin
      edge0_issue_q <= 1'b0;
    end else begin
      edge0_issue_q <= walk_issue & (job.level == 3'd0);
    end
  end

  assign edge0_issue = edge0_issue_q;

  // ==========================================================================
  // Memory
  // ==========================================================================

  logic        memory_enable;
  logic        memory_write_enable;
  logic [5:0]  memory_address;
  logic [27:0] memory_wdata;
  logic        init_write;
  logic        issue_read;
  logic        record_access;

  assign init_write    = init_valid & ~(UNIT & init_point[3]);
  assign issue_read    = issue & (job.source == SOURCE_OWN);
  assign record_access = record_read & (mode_q == MODE_DONE);

  always_comb begin
    memory_enable       = 1'b1;
    memory_write_enable = 1'b0;
    memory_address      = job_address;
    memory_wdata        = {8'd0, result_s2};
    if (memory_write) begin
      memory_write_enable = 1'b1;
      memory_address      = address_s2;
    end else if (flush_write_q) begin
      memory_write_enable = 1'b1;
      memory_address      = flush_address_q;
      memory_wdata        = {8'd0, disc_pair[19:0]};
    end else if (init_write) begin
      memory_write_enable = 1'b1;
      memory_address      = store_address(init_point);
      memory_wdata        = {8'd0, init_y, 10'd1};
    end else if (record_access) begin
      memory_address      = {2'b11, record_address};
    end else if (!issue_read) begin
      memory_enable       = 1'b0;
    end
  end

  rsd_sram_64x28 memory (
    .clk   (clk),
    .rst   (rst),
    .en    (memory_enable),
    .we    (memory_write_enable),
    .addr  (memory_address),
    .wdata (memory_wdata),
    .rdata (rdata)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_q <= 8'd0;
    end else begin
      cycle_q <= cycle_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      // Read of a value to the write of its update: at most 6 cycles
      assert (!memory_write || (8'(cycle_q - stamp_s2) <= 8'd6));
      // Spare bits of every word stay zero
      assert (!read_job_q.valid || (read_job_q.source != SOURCE_OWN) || (rdata[27:20] == 8'd0));
      assert (!read_job_q.valid || (read_job_q.source != SOURCE_PARTNER)
              || (partner_rdata[27:20] == 8'd0));
      // One access per cycle on the single port
      assert (32'(memory_write) + 32'(flush_write_q) + 32'(init_write) + 32'(record_access)
              + 32'(issue_read) <= 1);
    end
  end

endmodule
