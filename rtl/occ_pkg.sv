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
  // so 12 comes nearest the planned 31,000 (runs/trial_synthesis.rst).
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

endpackage
