// Register window of 5x5 vectors around the block being labelled, entry (dr, dc) at (dr+2)*5 + dc+2.
// Every column step shifts in the four staged rows with the incoming beat below them, and the first
// column of a row fills the whole window, which replicates the left edge. Flush steps repeat the
// newest column for the right edge. In the flush rows the replayed row H-1 stands in for the beat.
// The axis of the centre's motion is found here from the entry that becomes the centre, with copies for each
// candidate and group of fields.
module occ_window #(
  parameter int AXIS_COPIES = occ_pkg::NUM_CANDIDATES
) (
  input  logic             core_clk,
  input  logic             core_rst_n_sync,
  input  logic             test_enable,

  input  logic             step_advance,
  input  logic             step_vector,
  input  logic             step_column,
  input  logic             step_flush,
  input  logic             step_issue,
  input  logic [7:0]       step_row,
  input  logic [7:0]       step_col,
  input  logic             step_first,
  input  occ_pkg::vector_t beat,
  input  occ_pkg::vector_t staged_rows [0:3],

  output logic             window_valid,
  output occ_pkg::vector_t window [0:24],
  output occ_pkg::axis_copies_t window_axis [AXIS_COPIES],
  output logic [7:0]       window_row,
  output logic [7:0]       window_col
);

  localparam int SIZE = 5;
  localparam int CENTER = 12;

  logic             shift;
  logic             load_column;
  logic             fill;
  logic             window_clk;
  logic             column_clk;
  logic [3:0]       axis_next;
  occ_pkg::vector_t column [0:SIZE-1];
  occ_pkg::vector_t window_next [0:SIZE*SIZE-1];

  // Incoming column, top to bottom
  always_comb begin
    for (int r = 0; r < SIZE - 1; r++) begin
      column[r] = staged_rows[r];
    end
    column[SIZE-1] = step_vector ? beat : staged_rows[SIZE-2];
  end

  // A shift at column 0 is always a column step, because a frame is at least 8 blocks wide. So the
  // fill select needs only the first-column flag, and the newest column loads by a clock gate of its own.
  assign fill = step_first;

  always_comb begin
    for (int r = 0; r < SIZE; r++) begin
      for (int c = 0; c < SIZE - 1; c++) begin
        window_next[r*SIZE+c] = fill ? column[r] : window[r*SIZE+c+1];
      end
      window_next[r*SIZE+SIZE-1] = column[r];
    end
  end

  // Axis of the next centre
  assign axis_next = fill ? occ_pkg::motion_axis(staged_rows[2].fx, staged_rows[2].fy)
                          : occ_pkg::motion_axis(window[CENTER+1].fx, window[CENTER+1].fy);

  // Window, block position and valid
  assign shift = step_advance && (step_column || step_flush);
  assign load_column = step_advance && step_column;

  occ_clock_gate u_window_gate (
    .clk(core_clk),
    .enable(shift),
    .test_enable(test_enable),
    .gated_clk(window_clk)
  );

  occ_clock_gate u_column_gate (
    .clk(core_clk),
    .enable(load_column),
    .test_enable(test_enable),
    .gated_clk(column_clk)
  );

  for (genvar p = 0; p < SIZE * SIZE; p++) begin : g_entry
    if (p % SIZE == SIZE - 1) begin : g_newest
      always_ff @(posedge column_clk) begin
        window[p] <= window_next[p];
      end
    end else begin : g_shifted
      always_ff @(posedge window_clk) begin
        window[p] <= window_next[p];
      end
    end
  end

  always_ff @(posedge window_clk) begin
    window_row <= step_row - 8'd2;
    window_col <= step_col - 8'd2;
  end

  // Each copy drives the selects of one candidate's fields, and keep stops synthesis from merging the copies
  for (genvar k = 0; k < AXIS_COPIES; k++) begin : g_axis
    for (genvar field = 0; field < occ_pkg::AXIS_FIELDS; field++) begin : g_field
      logic [3:0] axis;

      (* keep *)
      always_ff @(posedge window_clk) begin
        axis <= axis_next;
      end

      assign window_axis[k][field] = axis;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= step_issue;
    end
  end

endmodule
