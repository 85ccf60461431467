// Occlusion evidence for one block per clock, from its 5x5 window of vectors.
// The centre's forward vector picks an axis, and the first NUM_CANDIDATES neighbours along it are
// scored for convergence in the forward field (cover) and the backward field (uncover).
// The weighted scores are summed in a carry-save tree and compared with the thresholds, and the
// neighbour with the largest score of the winning kind gives the background vector for the fetch.
module occ_evidence
  import occ_pkg::SUM_BITS, occ_pkg::VEC_BITS, occ_pkg::WINDOW_ENTRIES, occ_pkg::vector_t;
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
  localparam int PROJECTION_BITS = 13;
  localparam int PRODUCT_BITS = 19;
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = (NUM_CANDIDATES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int ARGMAX_ITEMS = (GROUPS > GROUP_SIZE) ? GROUPS : GROUP_SIZE;
  localparam int MOTION_BITS = 20;

  // Axes, one-hot
  localparam int HORIZONTAL = 0;
  localparam int VERTICAL = 1;
  localparam int FALLING = 2;
  localparam int RISING = 3;

  typedef struct packed {
    logic signed [8:0] y;
    logic signed [10:0] x;
  } motion_t;

  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } step_t;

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
    unit_x = (axis == VERTICAL) ? 0 : 1;
    unit_y = (axis == HORIZONTAL) ? 0 : ((axis == RISING) ? -1 : 1);
    taken = '0;
    taken[CENTER] = 1'b1;
    for (int rank = 0; rank < WINDOW_ENTRIES - 1; rank++) begin
      best = -1;
      best_along = 0;
      best_across = 0;
      for (int entry = 0; entry < WINDOW_ENTRIES; entry++) begin
        along = (entry % 5 - 2) * unit_x + (entry / 5 - 2) * unit_y;
        across = (entry % 5 - 2) * unit_y - (entry / 5 - 2) * unit_x;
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

  localparam order_t [3:0] CANDIDATE_ORDER = {axis_order(RISING), axis_order(FALLING), axis_order(VERTICAL), axis_order(HORIZONTAL)};

  // Axes on which candidate 'rank' has this column (or row) offset
  function automatic logic [3:0] offset_mask(input int rank, input bit vertical, input int offset);
    logic [3:0] mask;
    int entry;
    for (int axis = 0; axis < 4; axis++) begin
      entry = int'(CANDIDATE_ORDER[axis][rank]);
      if (vertical) begin
        mask[axis] = (entry / 5 - 2) == offset;
      end else begin
        mask[axis] = (entry % 5 - 2) == offset;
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
  function automatic logic signed [13:0] scaled(input logic signed [10:0] value, input logic one, input logic two);
    logic signed [13:0] wide;
    wide = 14'(value);
    if (two) begin
      return wide <<< 1;
    end
    if (one) begin
      return wide;
    end
    return '0;
  endfunction

  // max(0, -(d . (neighbour - centre))), with the subtractions folded into one carry-save sum
  function automatic logic [PROJECTION_BITS-1:0] convergence(
    input logic signed [10:0] center_x,
    input logic signed [10:0] neighbor_x,
    input logic signed [8:0] center_y,
    input logic signed [8:0] neighbor_y,
    input step_t step_x,
    input step_t step_y
  );
    logic signed [13:0] ahead_x;
    logic signed [13:0] behind_x;
    logic signed [13:0] ahead_y;
    logic signed [13:0] behind_y;
    logic signed [13:0] total;
    ahead_x = scaled(step_x.negative ? neighbor_x : center_x, step_x.one, step_x.two);
    behind_x = scaled(step_x.negative ? center_x : neighbor_x, step_x.one, step_x.two);
    ahead_y = scaled(11'(step_y.negative ? neighbor_y : center_y), step_y.one, step_y.two);
    behind_y = scaled(11'(step_y.negative ? center_y : neighbor_y), step_y.one, step_y.two);
    total = ahead_x + ~behind_x + ahead_y + ~behind_y + 14'sd2;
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

  // E2 axis and candidate selection

  logic clk_e2;
  logic e2_valid;
  logic [3:0] e2_axis;
  motion_t e2_center_forward;
  motion_t e2_center_backward;
  vector_t e2_candidate [NUM_CANDIDATES];
  logic [7:0] e2_row;
  logic [7:0] e2_col;

  // The axis tests 5*|fy0| <= 2*|fx0| and 5*|fx0| <= 2*|fy0| are summed from one's complement
  // magnitudes with the sign corrections as one constant, so no negation or multiply comes first.
  logic x_negative;
  logic y_negative;
  logic [10:0] x_magnitude;
  logic [8:0] y_magnitude;
  logic signed [13:0] horizontal_correction;
  logic signed [13:0] vertical_correction;
  logic signed [13:0] horizontal_margin;
  logic signed [13:0] vertical_margin;
  logic horizontal_short;
  logic vertical_short;
  logic [3:0] axis;
  vector_t selected [NUM_CANDIDATES];

  assign x_negative = window[CENTER].fx[10];
  assign y_negative = window[CENTER].fy[8];
  assign x_magnitude = window[CENTER].fx ^ {11{x_negative}};
  assign y_magnitude = window[CENTER].fy ^ {9{y_negative}};
  assign horizontal_correction = 14'sd2 + (x_negative ? 14'sd2 : 14'sd0) - (y_negative ? 14'sd5 : 14'sd0);
  assign vertical_correction = 14'sd2 + (y_negative ? 14'sd2 : 14'sd0) - (x_negative ? 14'sd5 : 14'sd0);
  assign horizontal_margin = {2'b0, x_magnitude, 1'b0} + ~{3'b0, y_magnitude, 2'b0} + ~{5'b0, y_magnitude} + horizontal_correction;
  assign vertical_margin = {4'b0, y_magnitude, 1'b0} + ~{1'b0, x_magnitude, 2'b0} + ~{3'b0, x_magnitude} + vertical_correction;

  assign horizontal_short = horizontal_margin < 0;
  assign vertical_short = vertical_margin < 0;

  assign axis[HORIZONTAL] = !horizontal_short;
  assign axis[VERTICAL] = horizontal_short && !vertical_short;
  assign axis[FALLING] = horizontal_short && vertical_short && (x_negative == y_negative);
  assign axis[RISING] = horizontal_short && vertical_short && (x_negative != y_negative);

  for (genvar k = 0; k < NUM_CANDIDATES; k++) begin : g_select
    localparam int ENTRY_HORIZONTAL = int'(CANDIDATE_ORDER[HORIZONTAL][k]);
    localparam int ENTRY_VERTICAL = int'(CANDIDATE_ORDER[VERTICAL][k]);
    localparam int ENTRY_FALLING = int'(CANDIDATE_ORDER[FALLING][k]);
    localparam int ENTRY_RISING = int'(CANDIDATE_ORDER[RISING][k]);
    assign selected[k] = ({VEC_BITS{axis[HORIZONTAL]}} & window[ENTRY_HORIZONTAL])
                       | ({VEC_BITS{axis[VERTICAL]}} & window[ENTRY_VERTICAL])
                       | ({VEC_BITS{axis[FALLING]}} & window[ENTRY_FALLING])
                       | ({VEC_BITS{axis[RISING]}} & window[ENTRY_RISING]);
  end

  occ_clock_gate u_gate_e2 (
    .clk(clk),
    .enable(window_valid),
    .test_enable(scan_enable),
    .gated_clk(clk_e2)
  );

  always_ff @(posedge clk_e2) begin
    e2_axis <= axis;
    e2_center_forward.x <= window[CENTER].fx;
    e2_center_forward.y <= window[CENTER].fy;
    e2_center_backward.x <= window[CENTER].bx;
    e2_center_backward.y <= window[CENTER].by;
    e2_candidate <= selected;
    e2_row <= window_row;
    e2_col <= window_col;
  end

  // E3 convergence of each candidate with the centre, and its weight

  logic clk_e3;
  logic e3_valid;
  logic [PROJECTION_BITS-1:0] e3_forward [NUM_CANDIDATES];
  logic [PROJECTION_BITS-1:0] e3_backward [NUM_CANDIDATES];
  logic [5:0] e3_weight [NUM_CANDIDATES];
  motion_t e3_motion [NUM_CANDIDATES];
  motion_t e3_center_backward;
  logic [7:0] e3_row;
  logic [7:0] e3_col;

  logic [PROJECTION_BITS-1:0] forward [NUM_CANDIDATES];
  logic [PROJECTION_BITS-1:0] backward [NUM_CANDIDATES];
  logic [5:0] weight [NUM_CANDIDATES];

  for (genvar k = 0; k < NUM_CANDIDATES; k++) begin : g_project
    localparam logic [3:0] X_NEGATIVE = offset_mask(k, 1'b0, -1) | offset_mask(k, 1'b0, -2);
    localparam logic [3:0] X_ONE = offset_mask(k, 1'b0, -1) | offset_mask(k, 1'b0, 1);
    localparam logic [3:0] X_TWO = offset_mask(k, 1'b0, -2) | offset_mask(k, 1'b0, 2);
    localparam logic [3:0] Y_NEGATIVE = offset_mask(k, 1'b1, -1) | offset_mask(k, 1'b1, -2);
    localparam logic [3:0] Y_ONE = offset_mask(k, 1'b1, -1) | offset_mask(k, 1'b1, 1);
    localparam logic [3:0] Y_TWO = offset_mask(k, 1'b1, -2) | offset_mask(k, 1'b1, 2);
    step_t step_x;
    step_t step_y;

    assign step_x.negative = |(e2_axis & X_NEGATIVE);
    assign step_x.one = |(e2_axis & X_ONE);
    assign step_x.two = |(e2_axis & X_TWO);
    assign step_y.negative = |(e2_axis & Y_NEGATIVE);
    assign step_y.one = |(e2_axis & Y_ONE);
    assign step_y.two = |(e2_axis & Y_TWO);

    assign forward[k] = convergence(e2_center_forward.x, e2_candidate[k].fx, e2_center_forward.y, e2_candidate[k].fy, step_x, step_y);
    assign backward[k] = convergence(e2_center_backward.x, e2_candidate[k].bx, e2_center_backward.y, e2_candidate[k].by, step_x, step_y);
    assign weight[k] = (e2_candidate[k].conf >= conf_min) ? e2_candidate[k].conf : '0;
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
    e3_weight <= weight;
    for (int k = 0; k < NUM_CANDIDATES; k++) begin
      e3_motion[k].x <= e2_candidate[k].bx;
      e3_motion[k].y <= e2_candidate[k].by;
    end
    e3_center_backward <= e2_center_backward;
    e3_row <= e2_row;
    e3_col <= e2_col;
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
    assign cover_score[k] = weighted(e3_weight[k], e3_forward[k]);
    assign uncover_score[k] = weighted(e3_weight[k], e3_backward[k]);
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
  motion_t cover_background;
  motion_t uncover_background;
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

  always_comb begin
    cover_background = '0;
    uncover_background = '0;
    for (int g = 0; g < GROUPS; g++) begin
      cover_background |= {MOTION_BITS{cover_winner[g]}} & e5_cover_motion[g];
      uncover_background |= {MOTION_BITS{uncover_winner[g]}} & e5_uncover_motion[g];
    end
  end

  assign covered = (e5_cover_sum >= cover_threshold) && (e5_cover_sum > e5_uncover_sum);
  assign uncovered = (e5_uncover_sum >= uncover_threshold) && (e5_uncover_sum > e5_cover_sum);

  always_comb begin
    fetch = e5_center_backward;
    if (covered) begin
      fetch = cover_background;
    end
    if (uncovered) begin
      fetch = uncover_background;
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
