// Occlusion evidence for one block per clock, from its 5x5 window of vectors.
// The axis of the centre's forward vector comes with the window, and the first NUM_CANDIDATES neighbours
// along it are scored for convergence in the forward field (cover) and the backward field (uncover).
// The weighted scores are summed in a carry-save tree and compared with the thresholds, and the
// neighbour with the largest score of the winning kind gives the background vector for the fetch.
module occ_evidence
  import occ_pkg::SUM_BITS, occ_pkg::WINDOW_ENTRIES, occ_pkg::vector_t;
  import occ_pkg::AXIS_HORIZONTAL, occ_pkg::AXIS_VERTICAL, occ_pkg::AXIS_FALLING, occ_pkg::AXIS_RISING;
  import occ_pkg::axis_copies_t;
#(
  parameter int NUM_CANDIDATES = occ_pkg::NUM_CANDIDATES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,

  input  logic [5:0] conf_min,
  input  logic [SUM_BITS-1:0] cover_threshold,
  input  logic [SUM_BITS-1:0] uncover_threshold,

  input  logic window_valid,
  input  vector_t window [0:WINDOW_ENTRIES-1],
  input  axis_copies_t window_axis [NUM_CANDIDATES],
  input  logic [7:0] window_row,
  input  logic [7:0] window_col,

  output logic evidence_valid,
  output logic [1:0] evidence_label,
  output logic signed [10:0] fetch_x,
  output logic signed [8:0] fetch_y,
  output logic [7:0] evidence_row,
  output logic [7:0] evidence_col
);

  localparam int CENTER = 12;
  localparam int CLOSING_X_BITS = 13;
  localparam int CLOSING_Y_BITS = 11;
  localparam int PROJECTION_BITS = 13;
  localparam int PRODUCT_BITS = 19;
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = (NUM_CANDIDATES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int ARGMAX_ITEMS = (GROUPS > GROUP_SIZE) ? GROUPS : GROUP_SIZE;
  localparam int MOTION_BITS = 20;
  localparam int LOW_BITS = SUM_BITS / 2;
  localparam int HIGH_BITS = SUM_BITS - LOW_BITS;

  // Axis copy for each group of fields
  localparam int FIELD_FX = 0;
  localparam int FIELD_FY = 1;
  localparam int FIELD_BX = 2;
  localparam int FIELD_BY = 3;
  localparam int FIELD_CONF = 4;

  typedef struct packed {
    logic signed [8:0] y;
    logic signed [10:0] x;
  } motion_t;

  typedef struct packed {
    logic signed [CLOSING_Y_BITS-1:0] y;
    logic signed [CLOSING_X_BITS-1:0] x;
  } closing_t;

  typedef logic [WINDOW_ENTRIES-2:0][4:0] order_t;

  // Neighbours of one axis in candidate order, by the ordering rule of the specification
  // The int casts on the remainders work round read_slang, which takes a signed remainder in a constant
  // function as unsigned.
  function automatic order_t axis_order(input int axis);
    order_t order;
    int unit_x;
    int unit_y;
    int along;
    int across;
    int best;
    int best_along;
    int best_across;
    logic [WINDOW_ENTRIES-1:0] taken;
    unit_x = (axis == AXIS_VERTICAL) ? 0 : 1;
    unit_y = (axis == AXIS_HORIZONTAL) ? 0 : ((axis == AXIS_RISING) ? -1 : 1);
    taken = '0;
    taken[CENTER] = 1'b1;
    for (int rank = 0; rank < WINDOW_ENTRIES - 1; rank++) begin
      best = -1;
      best_along = 0;
      best_across = 0;
      for (int entry = 0; entry < WINDOW_ENTRIES; entry++) begin
        along = (int'(entry % 5) - 2) * unit_x + (entry / 5 - 2) * unit_y;
        across = (int'(entry % 5) - 2) * unit_y - (entry / 5 - 2) * unit_x;
        along = (along < 0) ? -along : along;
        across = (across < 0) ? -across : across;
        if (!taken[entry]) begin
          if (best < 0 || along > best_along || (along == best_along && across < best_across)) begin
            best = entry;
            best_along = along;
            best_across = across;
          end
        end
      end
      taken[best] = 1'b1;
      order[rank] = 5'(best);
    end
    return order;
  endfunction

  localparam order_t [3:0] CANDIDATE_ORDER = {axis_order(AXIS_RISING), axis_order(AXIS_FALLING), axis_order(AXIS_VERTICAL), axis_order(AXIS_HORIZONTAL)};

  // One level of a carry-save adder
  function automatic logic [SUM_BITS-1:0] carry_save_sum(
    input logic [SUM_BITS-1:0] a,
    input logic [SUM_BITS-1:0] b,
    input logic [SUM_BITS-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [SUM_BITS-1:0] carry_save_carry(
    input logic [SUM_BITS-1:0] a,
    input logic [SUM_BITS-1:0] b,
    input logic [SUM_BITS-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic int tree_rows(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(input int rows);
    int levels;
    levels = 0;
    while (tree_rows(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // One operand of a closing speed, times the step of the offset along its component
  function automatic logic signed [CLOSING_X_BITS-1:0] stepped(input logic signed [10:0] value, input int step);
    logic signed [CLOSING_X_BITS-1:0] wide;
    wide = CLOSING_X_BITS'(value);
    return (step == 2) ? (wide <<< 1) : ((step == 1) ? wide : '0);
  endfunction

  // max(0, -(d . (neighbour - centre))) from the stepped closing speeds
  function automatic logic [PROJECTION_BITS-1:0] convergence(input closing_t speed);
    logic signed [13:0] total;
    total = 14'(speed.x) + 14'(speed.y);
    return total[13] ? '0 : total[PROJECTION_BITS-1:0];
  endfunction

  // Weight times convergence as six partial products in a carry-save tree
  function automatic logic [PRODUCT_BITS-1:0] weighted(
    input logic [5:0] weight,
    input logic [PROJECTION_BITS-1:0] projection
  );
    logic [SUM_BITS-1:0] rows [6];
    logic [SUM_BITS-1:0] sum_low;
    logic [SUM_BITS-1:0] carry_low;
    logic [SUM_BITS-1:0] sum_high;
    logic [SUM_BITS-1:0] carry_high;
    logic [SUM_BITS-1:0] sum_mixed;
    logic [SUM_BITS-1:0] carry_mixed;
    logic [SUM_BITS-1:0] sum_last;
    logic [SUM_BITS-1:0] carry_last;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      rows[bit_index] = weight[bit_index] ? (SUM_BITS'(projection) << bit_index) : '0;
    end
    sum_low = carry_save_sum(rows[0], rows[1], rows[2]);
    carry_low = carry_save_carry(rows[0], rows[1], rows[2]);
    sum_high = carry_save_sum(rows[3], rows[4], rows[5]);
    carry_high = carry_save_carry(rows[3], rows[4], rows[5]);
    sum_mixed = carry_save_sum(sum_low, carry_low, sum_high);
    carry_mixed = carry_save_carry(sum_low, carry_low, sum_high);
    sum_last = carry_save_sum(sum_mixed, carry_mixed, carry_high);
    carry_last = carry_save_carry(sum_mixed, carry_mixed, carry_high);
    return PRODUCT_BITS'(sum_last + carry_last);
  endfunction

  // One-hot position of the largest value, the lowest position winning a tie
  function automatic logic [ARGMAX_ITEMS-1:0] first_largest(
    input logic [ARGMAX_ITEMS-1:0][PRODUCT_BITS-1:0] values
  );
    logic [ARGMAX_ITEMS-1:0] wins;
    wins = '1;
    for (int i = 0; i < ARGMAX_ITEMS; i++) begin
      for (int j = i + 1; j < ARGMAX_ITEMS; j++) begin
        if (values[i] >= values[j]) begin
          wins[j] = 1'b0;
        end else begin
          wins[i] = 1'b0;
        end
      end
    end
    return wins;
  endfunction

  // E2 candidate selection by the axis, stepped closing speeds and weights

  logic clk_e2;
  logic e2_valid;
  closing_t e2_forward [NUM_CANDIDATES];
  closing_t e2_backward [NUM_CANDIDATES];
  logic [5:0] e2_weight [NUM_CANDIDATES];
  motion_t e2_motion [NUM_CANDIDATES];
  motion_t e2_center_backward;
  logic [7:0] e2_row;
  logic [7:0] e2_col;

  vector_t center;
  closing_t forward_speed [NUM_CANDIDATES];
  closing_t backward_speed [NUM_CANDIDATES];
  logic [5:0] weight [NUM_CANDIDATES];
  motion_t motion [NUM_CANDIDATES];

  assign center = window[CENTER];

  // The offset of each axis is fixed for a candidate, so its step and the order of the two operands are
  // wired into the select, and only the subtract follows it.
  for (genvar k = 0; k < NUM_CANDIDATES; k++) begin : g_select
    closing_t forward_ahead [4];
    closing_t forward_behind [4];
    closing_t backward_ahead [4];
    closing_t backward_behind [4];
    logic [5:0] conf [4];
    motion_t neighbor_motion [4];
    logic [5:0] selected_conf;

    for (genvar axis = 0; axis < 4; axis++) begin : g_axis
      localparam int ENTRY = int'(CANDIDATE_ORDER[axis][k]);
      localparam int OFFSET_X = ENTRY % 5 - 2;
      localparam int OFFSET_Y = ENTRY / 5 - 2;
      localparam int STEP_X = (OFFSET_X < 0) ? -OFFSET_X : OFFSET_X;
      localparam int STEP_Y = (OFFSET_Y < 0) ? -OFFSET_Y : OFFSET_Y;
      localparam bit X_NEGATIVE = OFFSET_X < 0;
      localparam bit Y_NEGATIVE = OFFSET_Y < 0;
      vector_t neighbor;
      logic [3:0] axis_fx;
      logic [3:0] axis_fy;
      logic [3:0] axis_bx;
      logic [3:0] axis_by;
      logic [3:0] axis_conf;

      assign neighbor = window[ENTRY];
      assign axis_fx = window_axis[k][FIELD_FX];
      assign axis_fy = window_axis[k][FIELD_FY];
      assign axis_bx = window_axis[k][FIELD_BX];
      assign axis_by = window_axis[k][FIELD_BY];
      assign axis_conf = window_axis[k][FIELD_CONF];

      assign forward_ahead[axis].x = {CLOSING_X_BITS{axis_fx[axis]}} & stepped(X_NEGATIVE ? neighbor.fx : center.fx, STEP_X);
      assign forward_behind[axis].x = {CLOSING_X_BITS{axis_fx[axis]}} & stepped(X_NEGATIVE ? center.fx : neighbor.fx, STEP_X);
      assign forward_ahead[axis].y = {CLOSING_Y_BITS{axis_fy[axis]}} & CLOSING_Y_BITS'(stepped(11'(Y_NEGATIVE ? neighbor.fy : center.fy), STEP_Y));
      assign forward_behind[axis].y = {CLOSING_Y_BITS{axis_fy[axis]}} & CLOSING_Y_BITS'(stepped(11'(Y_NEGATIVE ? center.fy : neighbor.fy), STEP_Y));
      assign backward_ahead[axis].x = {CLOSING_X_BITS{axis_bx[axis]}} & stepped(X_NEGATIVE ? neighbor.bx : center.bx, STEP_X);
      assign backward_behind[axis].x = {CLOSING_X_BITS{axis_bx[axis]}} & stepped(X_NEGATIVE ? center.bx : neighbor.bx, STEP_X);
      assign backward_ahead[axis].y = {CLOSING_Y_BITS{axis_by[axis]}} & CLOSING_Y_BITS'(stepped(11'(Y_NEGATIVE ? neighbor.by : center.by), STEP_Y));
      assign backward_behind[axis].y = {CLOSING_Y_BITS{axis_by[axis]}} & CLOSING_Y_BITS'(stepped(11'(Y_NEGATIVE ? center.by : neighbor.by), STEP_Y));
      assign conf[axis] = {6{axis_conf[axis]}} & neighbor.conf;
      assign neighbor_motion[axis].x = {11{axis_conf[axis]}} & neighbor.bx;
      assign neighbor_motion[axis].y = {9{axis_conf[axis]}} & neighbor.by;
    end

    assign forward_speed[k].x = (forward_ahead[0].x | forward_ahead[1].x | forward_ahead[2].x | forward_ahead[3].x)
                              - (forward_behind[0].x | forward_behind[1].x | forward_behind[2].x | forward_behind[3].x);
    assign forward_speed[k].y = (forward_ahead[0].y | forward_ahead[1].y | forward_ahead[2].y | forward_ahead[3].y)
                              - (forward_behind[0].y | forward_behind[1].y | forward_behind[2].y | forward_behind[3].y);
    assign backward_speed[k].x = (backward_ahead[0].x | backward_ahead[1].x | backward_ahead[2].x | backward_ahead[3].x)
                               - (backward_behind[0].x | backward_behind[1].x | backward_behind[2].x | backward_behind[3].x);
    assign backward_speed[k].y = (backward_ahead[0].y | backward_ahead[1].y | backward_ahead[2].y | backward_ahead[3].y)
                               - (backward_behind[0].y | backward_behind[1].y | backward_behind[2].y | backward_behind[3].y);
    assign selected_conf = conf[0] | conf[1] | conf[2] | conf[3];
    assign weight[k] = (selected_conf >= conf_min) ? selected_conf : '0;
    assign motion[k] = neighbor_motion[0] | neighbor_motion[1] | neighbor_motion[2] | neighbor_motion[3];
  end

  occ_clock_gate u_gate_e2 (
    .clk(clk),
    .enable(window_valid),
    .test_enable(scan_enable),
    .gated_clk(clk_e2)
  );

  always_ff @(posedge clk_e2) begin
    e2_forward <= forward_speed;
    e2_backward <= backward_speed;
    e2_weight <= weight;
    e2_motion <= motion;
    e2_center_backward.x <= center.bx;
    e2_center_backward.y <= center.by;
    e2_row <= window_row;
    e2_col <= window_col;
  end

  // E3 convergence of each candidate with the centre

  logic clk_e3;
  logic e3_valid;
  logic [PROJECTION_BITS-1:0] e3_forward [NUM_CANDIDATES];
  logic [PROJECTION_BITS-1:0] e3_backward [NUM_CANDIDATES];
  logic [5:0] e3_cover_weight [NUM_CANDIDATES];
  logic [5:0] e3_uncover_weight [NUM_CANDIDATES];
  motion_t e3_motion [NUM_CANDIDATES];
  motion_t e3_center_backward;
  logic [7:0] e3_row;
  logic [7:0] e3_col;

  logic [PROJECTION_BITS-1:0] forward [NUM_CANDIDATES];
  logic [PROJECTION_BITS-1:0] backward [NUM_CANDIDATES];

  for (genvar k = 0; k < NUM_CANDIDATES; k++) begin : g_project
    assign forward[k] = convergence(e2_forward[k]);
    assign backward[k] = convergence(e2_backward[k]);
  end

  occ_clock_gate u_gate_e3 (
    .clk(clk),
    .enable(e2_valid),
    .test_enable(scan_enable),
    .gated_clk(clk_e3)
  );

  always_ff @(posedge clk_e3) begin
    e3_forward <= forward;
    e3_backward <= backward;
    e3_motion <= e2_motion;
    e3_center_backward <= e2_center_backward;
    e3_row <= e2_row;
    e3_col <= e2_col;
  end

  // The weight drives every partial product of both scores, so each score takes its own copy
  for (genvar k = 0; k < NUM_CANDIDATES; k++) begin : g_weight
    logic [5:0] cover_weight;
    logic [5:0] uncover_weight;

    (* keep *)
    always_ff @(posedge clk_e3) begin
      cover_weight <= e2_weight[k];
    end

    (* keep *)
    always_ff @(posedge clk_e3) begin
      uncover_weight <= e2_weight[k];
    end

    assign e3_cover_weight[k] = cover_weight;
    assign e3_uncover_weight[k] = uncover_weight;
  end

  // E4 weighted cover and uncover scores

  logic clk_e4;
  logic e4_valid;
  logic [PRODUCT_BITS-1:0] e4_cover [NUM_CANDIDATES];
  logic [PRODUCT_BITS-1:0] e4_uncover [NUM_CANDIDATES];
  motion_t e4_motion [NUM_CANDIDATES];
  motion_t e4_center_backward;
  logic [7:0] e4_row;
  logic [7:0] e4_col;

  logic [PRODUCT_BITS-1:0] cover_score [NUM_CANDIDATES];
  logic [PRODUCT_BITS-1:0] uncover_score [NUM_CANDIDATES];

  for (genvar k = 0; k < NUM_CANDIDATES; k++) begin : g_weigh
    assign cover_score[k] = weighted(e3_cover_weight[k], e3_forward[k]);
    assign uncover_score[k] = weighted(e3_uncover_weight[k], e3_backward[k]);
  end

  occ_clock_gate u_gate_e4 (
    .clk(clk),
    .enable(e3_valid),
    .test_enable(scan_enable),
    .gated_clk(clk_e4)
  );

  always_ff @(posedge clk_e4) begin
    e4_cover <= cover_score;
    e4_uncover <= uncover_score;
    e4_motion <= e3_motion;
    e4_center_backward <= e3_center_backward;
    e4_row <= e3_row;
    e4_col <= e3_col;
  end

  // E5 cover and uncover sums, and the largest score in each group of candidates

  localparam int TREE_LEVELS = tree_levels(NUM_CANDIDATES);

  logic clk_e5;
  logic e5_valid;
  logic [LOW_BITS:0] e5_cover_low;
  logic [LOW_BITS:0] e5_uncover_low;
  logic [HIGH_BITS-1:0] e5_cover_high [2];
  logic [HIGH_BITS-1:0] e5_uncover_high [2];
  logic [PRODUCT_BITS-1:0] e5_cover_best [GROUPS];
  logic [PRODUCT_BITS-1:0] e5_uncover_best [GROUPS];
  motion_t e5_cover_motion [GROUPS];
  motion_t e5_uncover_motion [GROUPS];
  motion_t e5_center_backward;
  logic [7:0] e5_row;
  logic [7:0] e5_col;

  logic [SUM_BITS-1:0] cover_rows [2];
  logic [SUM_BITS-1:0] uncover_rows [2];
  logic [LOW_BITS:0] cover_low;
  logic [LOW_BITS:0] uncover_low;
  logic [HIGH_BITS-1:0] cover_high [2];
  logic [HIGH_BITS-1:0] uncover_high [2];
  logic [PRODUCT_BITS-1:0] group_cover_best [GROUPS];
  logic [PRODUCT_BITS-1:0] group_uncover_best [GROUPS];
  motion_t group_cover_motion [GROUPS];
  motion_t group_uncover_motion [GROUPS];

  for (genvar level = 0; level <= TREE_LEVELS; level++) begin : g_tree
    localparam int ROWS = tree_rows(NUM_CANDIDATES, level);
    logic [SUM_BITS-1:0] cover_rows [ROWS];
    logic [SUM_BITS-1:0] uncover_rows [ROWS];

    if (level == 0) begin : g_scores
      for (genvar k = 0; k < NUM_CANDIDATES; k++) begin : g_score
        assign cover_rows[k] = SUM_BITS'(e4_cover[k]);
        assign uncover_rows[k] = SUM_BITS'(e4_uncover[k]);
      end
    end else begin : g_reduce
      localparam int ABOVE = tree_rows(NUM_CANDIDATES, level - 1);
      localparam int TRIPLES = ABOVE / 3;
      for (genvar t = 0; t < TRIPLES; t++) begin : g_adder
        assign cover_rows[2*t] = carry_save_sum(g_tree[level-1].cover_rows[3*t], g_tree[level-1].cover_rows[3*t+1], g_tree[level-1].cover_rows[3*t+2]);
        assign cover_rows[2*t+1] = carry_save_carry(g_tree[level-1].cover_rows[3*t], g_tree[level-1].cover_rows[3*t+1], g_tree[level-1].cover_rows[3*t+2]);
        assign uncover_rows[2*t] = carry_save_sum(g_tree[level-1].uncover_rows[3*t], g_tree[level-1].uncover_rows[3*t+1], g_tree[level-1].uncover_rows[3*t+2]);
        assign uncover_rows[2*t+1] = carry_save_carry(g_tree[level-1].uncover_rows[3*t], g_tree[level-1].uncover_rows[3*t+1], g_tree[level-1].uncover_rows[3*t+2]);
      end
      for (genvar r = 3 * TRIPLES; r < ABOVE; r++) begin : g_pass
        assign cover_rows[r-TRIPLES] = g_tree[level-1].cover_rows[r];
        assign uncover_rows[r-TRIPLES] = g_tree[level-1].uncover_rows[r];
      end
    end
  end

  // Final add split at the E5 register
  // The low half and both versions of the high half are registered, and E6 picks the high half by the
  // carry. Synthesis would otherwise fold a one-stage adder into a carry chain across the whole width.
  assign cover_rows = g_tree[TREE_LEVELS].cover_rows;
  assign uncover_rows = g_tree[TREE_LEVELS].uncover_rows;
  assign cover_low = {1'b0, cover_rows[0][LOW_BITS-1:0]} + {1'b0, cover_rows[1][LOW_BITS-1:0]};
  assign uncover_low = {1'b0, uncover_rows[0][LOW_BITS-1:0]} + {1'b0, uncover_rows[1][LOW_BITS-1:0]};

  for (genvar carry = 0; carry < 2; carry++) begin : g_high
    logic [HIGH_BITS+1:0] cover_total;
    logic [HIGH_BITS+1:0] uncover_total;

    assign cover_total = {1'b0, cover_rows[0][SUM_BITS-1:LOW_BITS], 1'(carry)} + {1'b0, cover_rows[1][SUM_BITS-1:LOW_BITS], 1'(carry)};
    assign uncover_total = {1'b0, uncover_rows[0][SUM_BITS-1:LOW_BITS], 1'(carry)} + {1'b0, uncover_rows[1][SUM_BITS-1:LOW_BITS], 1'(carry)};
    assign cover_high[carry] = cover_total[HIGH_BITS:1];
    assign uncover_high[carry] = uncover_total[HIGH_BITS:1];
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_SIZE;
    localparam int SIZE = (NUM_CANDIDATES - FIRST < GROUP_SIZE) ? NUM_CANDIDATES - FIRST : GROUP_SIZE;
    logic [ARGMAX_ITEMS-1:0][PRODUCT_BITS-1:0] cover_values;
    logic [ARGMAX_ITEMS-1:0][PRODUCT_BITS-1:0] uncover_values;
    logic [ARGMAX_ITEMS-1:0] cover_wins;
    logic [ARGMAX_ITEMS-1:0] uncover_wins;

    // Unused places hold 0 and sit after the real ones, so they never win
    always_comb begin
      cover_values = '0;
      uncover_values = '0;
      for (int i = 0; i < SIZE; i++) begin
        cover_values[i] = e4_cover[FIRST+i];
        uncover_values[i] = e4_uncover[FIRST+i];
      end
    end

    assign cover_wins = first_largest(cover_values);
    assign uncover_wins = first_largest(uncover_values);

    always_comb begin
      group_cover_best[g] = '0;
      group_uncover_best[g] = '0;
      group_cover_motion[g] = '0;
      group_uncover_motion[g] = '0;
      for (int i = 0; i < SIZE; i++) begin
        group_cover_best[g] |= {PRODUCT_BITS{cover_wins[i]}} & e4_cover[FIRST+i];
        group_uncover_best[g] |= {PRODUCT_BITS{uncover_wins[i]}} & e4_uncover[FIRST+i];
        group_cover_motion[g] |= {MOTION_BITS{cover_wins[i]}} & e4_motion[FIRST+i];
        group_uncover_motion[g] |= {MOTION_BITS{uncover_wins[i]}} & e4_motion[FIRST+i];
      end
    end
  end

  occ_clock_gate u_gate_e5 (
    .clk(clk),
    .enable(e4_valid),
    .test_enable(scan_enable),
    .gated_clk(clk_e5)
  );

  always_ff @(posedge clk_e5) begin
    e5_cover_low <= cover_low;
    e5_uncover_low <= uncover_low;
    e5_cover_high <= cover_high;
    e5_uncover_high <= uncover_high;
    e5_cover_best <= group_cover_best;
    e5_uncover_best <= group_uncover_best;
    e5_cover_motion <= group_cover_motion;
    e5_uncover_motion <= group_uncover_motion;
    e5_center_backward <= e4_center_backward;
    e5_row <= e4_row;
    e5_col <= e4_col;
  end

  // E6 label, and the fetch vector from the best candidate of the winning kind

  logic clk_e6;
  logic [SUM_BITS-1:0] cover_sum;
  logic [SUM_BITS-1:0] uncover_sum;
  logic [ARGMAX_ITEMS-1:0][PRODUCT_BITS-1:0] cover_finalists;
  logic [ARGMAX_ITEMS-1:0][PRODUCT_BITS-1:0] uncover_finalists;
  logic [ARGMAX_ITEMS-1:0] cover_winner;
  logic [ARGMAX_ITEMS-1:0] uncover_winner;
  logic covered;
  logic uncovered;
  motion_t fetch;

  always_comb begin
    cover_finalists = '0;
    uncover_finalists = '0;
    for (int g = 0; g < GROUPS; g++) begin
      cover_finalists[g] = e5_cover_best[g];
      uncover_finalists[g] = e5_uncover_best[g];
    end
  end

  assign cover_winner = first_largest(cover_finalists);
  assign uncover_winner = first_largest(uncover_finalists);

  assign cover_sum = {e5_cover_high[e5_cover_low[LOW_BITS]], e5_cover_low[LOW_BITS-1:0]};
  assign uncover_sum = {e5_uncover_high[e5_uncover_low[LOW_BITS]], e5_uncover_low[LOW_BITS-1:0]};

  assign covered = (cover_sum >= cover_threshold) && (cover_sum > uncover_sum);
  assign uncovered = (uncover_sum >= uncover_threshold) && (uncover_sum > cover_sum);

  // Covered and uncovered never hold together, so the label and the winner meet in one AND-OR
  always_comb begin
    fetch = {MOTION_BITS{!covered && !uncovered}} & e5_center_backward;
    for (int g = 0; g < GROUPS; g++) begin
      fetch |= {MOTION_BITS{covered && cover_winner[g]}} & e5_cover_motion[g];
      fetch |= {MOTION_BITS{uncovered && uncover_winner[g]}} & e5_uncover_motion[g];
    end
  end

  occ_clock_gate u_gate_e6 (
    .clk(clk),
    .enable(e5_valid),
    .test_enable(scan_enable),
    .gated_clk(clk_e6)
  );

  always_ff @(posedge clk_e6) begin
    evidence_label <= {uncovered, covered};
    fetch_x <= fetch.x;
    fetch_y <= fetch.y;
    evidence_row <= e5_row;
    evidence_col <= e5_col;
  end

  // Stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      e5_valid <= 1'b0;
      evidence_valid <= 1'b0;
    end else begin
      e2_valid <= window_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
      e5_valid <= e4_valid;
      evidence_valid <= e5_valid;
    end
  end

endmodule
