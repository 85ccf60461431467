// Shared sizes and the per-frame configuration
package occ_pkg;

  localparam int MAX_WIDTH_WORDS = 30;
  localparam int MAX_WIDTH = 8 * MAX_WIDTH_WORDS;
  localparam int MAX_HEIGHT = 135;
  localparam int VEC_BITS = 46;
  localparam int WORD_BITS = 32;
  localparam int SUM_BITS = 24;
  localparam int WINDOW_ENTRIES = 25;

  // Candidates scored per block, 12 to 24. Trial synthesis gave 37,039 cells at 16 and 31,153 at 12,
  // so 12 comes nearest the planned 31,000 (records, Trial synthesis and the candidate count).
  localparam int NUM_CANDIDATES = 12;

  // Prior-map window: 17 rows read plus the row being loaded
  localparam int PRIOR_ROWS = 18;
  localparam int PRIOR_REACH = 8;

  // Output queue in words, and one credit for each label it can hold
  localparam int QUEUE_WORDS = 4;
  localparam int CREDITS = 8 * QUEUE_WORDS;

  // Vector beat fields
  typedef struct packed {
    logic [5:0] conf;
    logic signed [8:0] by;
    logic signed [10:0] bx;
    logic signed [8:0] fy;
    logic signed [10:0] fx;
  } vector_t;

  // Configuration latched at frame start
  typedef struct packed {
    logic prior_en;
    logic [4:0] width_words;
    logic [7:0] height_rows;
    logic [SUM_BITS-1:0] cover_threshold;
    logic [SUM_BITS-1:0] uncover_threshold;
    logic [5:0] conf_min;
    logic [1:0] flip_limit;
  } config_t;

  // prior_en, width_words, height_rows, cover and uncover thresholds, conf_min, flip_limit
  localparam config_t CONFIG_RESET = {1'b1, 5'd30, 8'd135, 24'h000800, 24'h000800, 6'd8, 2'd3};

  localparam int CONFIG_BITS = $bits(config_t);

  // Axes of motion, one-hot
  localparam int AXIS_HORIZONTAL = 0;
  localparam int AXIS_VERTICAL = 1;
  localparam int AXIS_FALLING = 2;
  localparam int AXIS_RISING = 3;

  // Copies of the centre's axis for each candidate, one for each group of vector fields that it selects
  localparam int AXIS_FIELDS = 5;

  typedef logic [AXIS_FIELDS-1:0][3:0] axis_copies_t;

  // Axis of a forward vector. The tests 5*|fy| <= 2*|fx| and 5*|fx| <= 2*|fy| are summed from one's
  // complement magnitudes with the sign corrections as one constant, so no negation or multiply comes first.
  function automatic logic [3:0] motion_axis(input logic signed [10:0] fx, input logic signed [8:0] fy);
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
    x_negative = fx[10];
    y_negative = fy[8];
    x_magnitude = fx ^ {11{x_negative}};
    y_magnitude = fy ^ {9{y_negative}};
    horizontal_correction = 14'sd2 + (x_negative ? 14'sd2 : 14'sd0) - (y_negative ? 14'sd5 : 14'sd0);
    vertical_correction = 14'sd2 + (y_negative ? 14'sd2 : 14'sd0) - (x_negative ? 14'sd5 : 14'sd0);
    horizontal_margin = {2'b0, x_magnitude, 1'b0} + ~{3'b0, y_magnitude, 2'b0} + ~{5'b0, y_magnitude} + horizontal_correction;
    vertical_margin = {4'b0, y_magnitude, 1'b0} + ~{1'b0, x_magnitude, 2'b0} + ~{3'b0, x_magnitude} + vertical_correction;
    horizontal_short = horizontal_margin < 0;
    vertical_short = vertical_margin < 0;
    axis[AXIS_HORIZONTAL] = !horizontal_short;
    axis[AXIS_VERTICAL] = horizontal_short && !vertical_short;
    axis[AXIS_FALLING] = horizontal_short && vertical_short && (x_negative == y_negative);
    axis[AXIS_RISING] = horizontal_short && vertical_short && (x_negative != y_negative);
    return axis;
  endfunction

endpackage
