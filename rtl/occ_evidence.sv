// Occlusion evidence for one block per clock, from its 5x5 window of vectors.
// The axis of the centre's forward vector comes with the window, and the first NUM_CANDIDATES neighbours
// along it are scored for convergence in the forward field (cover) and the backward field (uncover).
// The weighted scores are summed in a carry-save tree and compared with the thresholds, and the
// neighbour with the largest score of the winning kind gives the background vector for the fetch.
module occ_evidence
  import occ_pkg::SUM_BITS, occ_pkg::WINDOW_ENTRIES, occ_pkg::vector_t;
  import occ_pkg::AXIS_HORIZONTAL, occ_pkg::AXIS_VERTICAL, occ_pkg::AXIS_FALLING, occ_pkg::AXIS_RISING;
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
  input  logic [3:0] window_axis [NUM_CANDIDATES],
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
  localparam int CLOSING_X_BITS = 12;
  localparam int CLOSING_Y_BITS = 10;
  localparam int PROJECTION_BITS = 13;
  localparam int PRODUCT_BITS = 19;
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = (NUM_CANDIDATES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int ARGMAX_ITEMS = (GROUPS > GROUP_SIZE) ? GROUPS : GROUP_SIZE;
  localparam int MOTION_BITS = 20;

  typedef struct packed {
    logic signed [8:0] y;
    logic signed [10:0] x;
  } motion_t;

  typedef struct packed {
    logic one;
    logic two;
  } step_t;

  typedef struct packed {
    logic signed [CLOSING_Y_BITS-1:0] y;
    logic signed [CLOSING_X_BITS-1:0] x;
  } closing_t;

  typedef logic [WINDOW_ENTRIES-2:0][4:0] order_t;

  // Neighbours of one axis in candidate order, by the ordering rule of the specification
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

  // Axes on which candidate 'rank' has this column (or row) offset
  // The int casts on the remainders work round read_slang, which takes a signed remainder in a constant
  // function as unsigned and would build wrong step masks.
  function automatic logic [3:0] offset_mask(input int rank, input bit vertical, input int offset);
    logic [3:0] mask;
    int entry;
    for (int axis = 0; axis < 4; axis++) begin
      entry = int'(CANDIDATE_ORDER[axis][rank]);
      if (vertical) begin
        mask[axis] = (entry / 5 - 2) == offset;
      end else begin
        mask[axis] = (int'(entry % 5) - 2) == offset;
      end
    end
    return mask;
  endfunction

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

  // Step times the closing speed of centre and neighbour along one component
  function automatic logic signed [13:0] scaled(input logic signed [CLOSING_X_BITS-1:0] value, input step_t step);
    logic signed [13:0] wide;
    wide = 14'(value);
    if (step.two) begin
      return wide <<< 1;
    end
    if (step.one) begin
      return wide;
    end
    return '0;
  endfunction

  // Closing speed along one component, the entry ahead less the entry behind
  function automatic logic signed [CLOSING_X_BITS-1:0] closing(
    input logic signed [10:0] center,
    input logic signed [10:0] neighbor,
    input logic negative
  );
    logic signed [CLOSING_X_BITS-1:0] ahead;
    logic signed [CLOSING_X_BITS-1:0] behind;
    ahead = CLOSING_X_BITS'(negative ? neighbor : center);
    behind = CLOSING_X_BITS'(negative ? center : neighbor);
    return ahead - behind;
  endfunction

  // max(0, -(d . (neighbour - centre))) from the closing speeds
  function automatic logic [PROJECTION_BITS-1:0] convergence(input closing_t speed, input step_t step_x, input step_t step_y);
    logic signed [13:0] total;
    total = scaled(speed.x, step_x) + scaled(CLOSING_X_BITS'(speed.y), step_y);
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

  // E2 candidate selection by the axis, closing speeds and weights

  logic clk_e2;
  logic e2_valid;
  closing_t e2_forward [NUM_CANDIDATES];
  closing_t e2_backward [NUM_CANDIDATES];
  step_t e2_step_x [NUM_CANDIDATES];
  step_t e2_step_y [NUM_CANDIDATES];
  logic [5:0] e2_weight [NUM_CANDIDATES];
  motion_t e2_motion [NUM_CANDIDATES];
  motion_t e2_center_backward;
  logic [7:0] e2_row;
  logic [7:0] e2_col;

  vector_t center;
  closing_t forward_speed [NUM_CANDIDATES];
  closing_t backward_speed [NUM_CANDIDATES];
  step_t step_x [NUM_CANDIDATES];
  step_t step_y [NUM_CANDIDATES];
  logic [5:0] weight [NUM_CANDIDATES];
  motion_t motion [NUM_CANDIDATES];

  assign center = window[CENTER];

  for (genvar k = 0; k < NUM_CANDIDATES; k++) begin : g_select
    localparam int ENTRY_HORIZONTAL = int'(CANDIDATE_ORDER[AXIS_HORIZONTAL][k]);
    localparam int ENTRY_VERTICAL = int'(CANDIDATE_ORDER[AXIS_VERTICAL][k]);
    localparam int ENTRY_FALLING = int'(CANDIDATE_ORDER[AXIS_FALLING][k]);
    localparam int ENTRY_RISING = int'(CANDIDATE_ORDER[AXIS_RISING][k]);
    localparam logic [3:0] X_NEGATIVE = offset_mask(k, 1'b0, -1) | offset_mask(k, 1'b0, -2);
    localparam logic [3:0] X_ONE = offset_mask(k, 1'b0, -1) | offset_mask(k, 1'b0, 1);
    localparam logic [3:0] X_TWO = offset_mask(k, 1'b0, -2) | offset_mask(k, 1'b0, 2);
    localparam logic [3:0] Y_NEGATIVE = offset_mask(k, 1'b1, -1) | offset_mask(k, 1'b1, -2);
    localparam logic [3:0] Y_ONE = offset_mask(k, 1'b1, -1) | offset_mask(k, 1'b1, 1);
    localparam logic [3:0] Y_TWO = offset_mask(k, 1'b1, -2) | offset_mask(k, 1'b1, 2);
    logic [3:0] axis;
    logic x_negative;
    logic y_negative;
    vector_t selected;

    assign axis = window_axis[k];
    assign selected = ({$bits(vector_t){axis[AXIS_HORIZONTAL]}} & window[ENTRY_HORIZONTAL])
                    | ({$bits(vector_t){axis[AXIS_VERTICAL]}} & window[ENTRY_VERTICAL])
                    | ({$bits(vector_t){axis[AXIS_FALLING]}} & window[ENTRY_FALLING])
                    | ({$bits(vector_t){axis[AXIS_RISING]}} & window[ENTRY_RISING]);

    assign x_negative = |(axis & X_NEGATIVE);
    assign y_negative = |(axis & Y_NEGATIVE);
    assign step_x[k].one = |(axis & X_ONE);
    assign step_x[k].two = |(axis & X_TWO);
    assign step_y[k].one = |(axis & Y_ONE);
    assign step_y[k].two = |(axis & Y_TWO);

    assign forward_speed[k].x = closing(center.fx, selected.fx, x_negative);
    assign forward_speed[k].y = CLOSING_Y_BITS'(closing(11'(center.fy), 11'(selected.fy), y_negative));
    assign backward_speed[k].x = closing(center.bx, selected.bx, x_negative);
    assign backward_speed[k].y = CLOSING_Y_BITS'(closing(11'(center.by), 11'(selected.by), y_negative));
    assign weight[k] = (selected.conf >= conf_min) ? selected.conf : '0;
    assign motion[k].x = selected.bx;
    assign motion[k].y = selected.by;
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
    e2_step_x <= step_x;
    e2_step_y <= step_y;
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
    assign forward[k] = convergence(e2_forward[k], e2_step_x[k], e2_step_y[k]);
    assign backward[k] = convergence(e2_backward[k], e2_step_x[k], e2_step_y[k]);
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
  logic [SUM_BITS-1:0] e5_cover_sum;
  logic [SUM_BITS-1:0] e5_uncover_sum;
  logic [PRODUCT_BITS-1:0] e5_cover_best [GROUPS];
  logic [PRODUCT_BITS-1:0] e5_uncover_best [GROUPS];
  motion_t e5_cover_motion [GROUPS];
  motion_t e5_uncover_motion [GROUPS];
  motion_t e5_center_backward;
  logic [7:0] e5_row;
  logic [7:0] e5_col;

  logic [SUM_BITS-1:0] cover_sum;
  logic [SUM_BITS-1:0] uncover_sum;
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

  assign cover_sum = g_tree[TREE_LEVELS].cover_rows[0] + g_tree[TREE_LEVELS].cover_rows[1];
  assign uncover_sum = g_tree[TREE_LEVELS].uncover_rows[0] + g_tree[TREE_LEVELS].uncover_rows[1];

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
    e5_cover_sum <= cover_sum;
    e5_uncover_sum <= uncover_sum;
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

  assign covered = (e5_cover_sum >= cover_threshold) && (e5_cover_sum > e5_uncover_sum);
  assign uncovered = (e5_uncover_sum >= uncover_threshold) && (e5_uncover_sum > e5_cover_sum);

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
