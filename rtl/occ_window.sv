// Register window of 5x5 vectors around the block being labelled, entry (dr, dc) at (dr+2)*5 + dc+2.
// Every column step shifts in the four staged rows with the incoming beat below them, and the first
// column of a row fills the whole window, which replicates the left edge. Flush steps repeat the
// newest column for the right edge. In the flush rows the replayed row H-1 stands in for the beat.
module occ_window (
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
  input  occ_pkg::vector_t beat,
  input  occ_pkg::vector_t staged_rows [0:3],

  output logic             window_valid,
  output occ_pkg::vector_t window [0:24],
  output logic [7:0]       window_row,
  output logic [7:0]       window_col
);

  localparam int SIZE = 5;

  logic             shift;
  logic             window_clk;
  occ_pkg::vector_t column [0:SIZE-1];
  occ_pkg::vector_t window_next [0:SIZE*SIZE-1];

  // Incoming column, top to bottom
  always_comb begin
    for (int r = 0; r < SIZE - 1; r++) begin
      column[r] = staged_rows[r];
    end
    column[SIZE-1] = step_vector ? beat : staged_rows[SIZE-2];
  end

  always_comb begin
    for (int r = 0; r < SIZE; r++) begin
      for (int c = 0; c < SIZE; c++) begin
        if (step_column && step_col == 8'd0) begin
          window_next[r*SIZE+c] = column[r];
        end else if (c < SIZE - 1) begin
          window_next[r*SIZE+c] = window[r*SIZE+c+1];
        end else if (step_column) begin
          window_next[r*SIZE+c] = column[r];
        end else begin
          window_next[r*SIZE+c] = window[r*SIZE+c];
        end
      end
    end
  end

  // Window, block position and valid
  assign shift = step_advance && (step_column || step_flush);

  occ_clock_gate u_window_gate (
    .clk(core_clk),
    .enable(shift),
    .test_enable(test_enable),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int p = 0; p < SIZE * SIZE; p++) begin
      window[p] <= window_next[p];
    end
    window_row <= step_row - 8'd2;
    window_col <= step_col - 8'd2;
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= step_issue;
    end
  end

endmodule
