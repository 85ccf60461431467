// Frame and row sequencing for the front end.
// A frame starts on frame_start while the block is idle, latches the clamped configuration and runs
// W + 3 steps a row: W column steps, two flush steps for the right edge and one idle step. Column steps
// of input rows wait for a vector beat, and the two flush rows at the bottom replay input row H-1 when
// credits and prior rows allow. The module also decides whether a beat may move at the next edge, and
// keeps the remembered start, frame_done, the interrupt pending bits and irq.
module occ_frame_ctrl (
  input  logic             core_clk,
  input  logic             core_rst_n_sync,

  input  logic             frame_start,
  output logic             frame_done,
  output logic             irq,

  input  occ_pkg::config_t core_config,
  input  logic [1:0]       core_irq_enable,
  input  logic [1:0]       core_irq_clear,
  input  logic             core_fabric_reset,
  output occ_pkg::config_t frame_config,
  output logic             frame_begin,

  input  logic             frame_last_word_moving,
  input  logic [7:0]       prior_rows_loaded,

  input  logic             beat_valid,
  input  logic             port_ready,
  input  logic             step_covered,
  output logic             beat_open,
  output logic [1:0]       beat_credits,
  output logic [1:0]       reserved_credits,
  output logic [1:0]       step_cost,

  output logic             step_advance,
  output logic             step_vector,
  output logic             step_column,
  output logic             step_flush,
  output logic             step_row_end,
  output logic             step_issue,
  output logic [7:0]       step_row,
  output logic [7:0]       step_col,

  output logic             busy,
  output logic             start_pending,
  output logic [1:0]       irq_pending,
  output logic [15:0]      frame_count
);

  localparam logic [1:0] IRQ_DONE = 2'b01;
  localparam logic [1:0] IRQ_OVERRUN = 2'b10;

  function automatic occ_pkg::config_t clamp_config(input occ_pkg::config_t value);
    occ_pkg::config_t result;
    result = value;
    if (value.width_words == 5'd0) begin
      result.width_words = 5'd1;
    end else if (value.width_words > 5'(occ_pkg::MAX_WIDTH_WORDS)) begin
      result.width_words = 5'(occ_pkg::MAX_WIDTH_WORDS);
    end
    if (value.height_rows < 8'd3) begin
      result.height_rows = 8'd3;
    end else if (value.height_rows > 8'(occ_pkg::MAX_HEIGHT)) begin
      result.height_rows = 8'(occ_pkg::MAX_HEIGHT);
    end
    return result;
  endfunction

  localparam occ_pkg::config_t CONFIG_START = clamp_config(occ_pkg::CONFIG_RESET);

  logic       start_now;
  logic       overrun;
  logic       running;
  logic       running_next;
  logic [7:0] row_next;
  logic [7:0] col_next;
  logic [7:0] width;
  logic [7:0] height;
  logic [7:0] last_col;
  logic [7:0] end_col;
  logic [7:0] final_row;
  logic       at_column;
  logic       at_row_end;
  logic       at_input_row;
  logic       step_replay;
  logic       next_vector;
  logic       next_last;
  logic       next_row_end;
  logic [7:0] beat_row;
  logic [7:0] beat_col;
  logic       beat_in_order;

  // A column step in the top two rows or the first two columns issues no window and takes no credit.
  // The last column takes three, for its own window and the two flush steps after it.
  function automatic logic [1:0] column_cost(input logic [7:0] row, input logic [7:0] col, input logic [7:0] last);
    logic [1:0] cost;
    cost = 2'd0;
    if (row >= 8'd2 && col >= 8'd2) begin
      cost = (col == last) ? 2'd3 : 2'd1;
    end
    return cost;
  endfunction

  // Prior rows r-8 to r+8 of label row r = row-2 are in the banks
  function automatic logic prior_ready(input logic [7:0] row, input logic [7:0] loaded, input logic [7:0] rows);
    logic [8:0] needed;
    needed = 9'(row) + 9'd7;
    if (needed > 9'(rows)) begin
      needed = 9'(rows);
    end
    return (row < 8'd2) || (9'(loaded) >= needed);
  endfunction

  // Frame start, remembered start and overrun
  assign start_now = !busy && (start_pending || frame_start);
  assign overrun = frame_start && busy && start_pending;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      busy <= 1'b0;
      start_pending <= 1'b0;
      frame_begin <= 1'b0;
    end else begin
      frame_begin <= start_now;
      if (start_now) begin
        busy <= 1'b1;
      end else if (frame_last_word_moving) begin
        busy <= 1'b0;
      end
      if (start_now) begin
        start_pending <= start_pending && frame_start;
      end else if (frame_start) begin
        start_pending <= 1'b1;
      end
    end
  end

  // Configuration and its derived sizes, held for the frame
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      frame_config <= CONFIG_START;
    end else if (start_now) begin
      frame_config <= clamp_config(core_config);
    end
  end

  assign width = {frame_config.width_words, 3'b000};
  assign height = frame_config.height_rows;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      last_col <= {CONFIG_START.width_words, 3'b000} - 8'd1;
      end_col <= {CONFIG_START.width_words, 3'b000} + 8'd2;
      final_row <= CONFIG_START.height_rows + 8'd1;
    end else begin
      last_col <= width - 8'd1;
      end_col <= width + 8'd2;
      final_row <= height + 8'd1;
    end
  end

  // Kind of the pending step
  assign at_column = step_col < width;
  assign at_row_end = step_col == end_col;
  assign at_input_row = step_row < height;
  assign step_vector = running && at_input_row && at_column;
  assign step_replay = running && !at_input_row && at_column;
  assign step_column = step_vector || step_replay;
  assign step_flush = running && !at_column && !at_row_end;
  assign step_row_end = running && at_row_end;
  assign step_cost = step_column ? column_cost(step_row, step_col, last_col) : 2'd0;

  // Flush and idle steps never wait, because the last column took their credits
  assign step_advance = (step_vector && beat_valid)
                     || (step_replay && step_covered && prior_ready(step_row, prior_rows_loaded, height))
                     || step_flush
                     || step_row_end;
  assign step_issue = step_advance && (step_row >= 8'd2) && (step_col >= 8'd2) && !at_row_end;

  // Step sequence
  always_comb begin
    running_next = running;
    row_next = step_row;
    col_next = step_col;
    if (start_now) begin
      running_next = 1'b1;
      row_next = 8'd0;
      col_next = 8'd0;
    end else if (step_advance && at_row_end) begin
      running_next = step_row != final_row;
      row_next = step_row + 8'd1;
      col_next = 8'd0;
    end else if (step_advance) begin
      col_next = step_col + 8'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      running <= 1'b0;
      step_row <= 8'd0;
      step_col <= 8'd0;
    end else begin
      running <= running_next;
      step_row <= row_next;
      step_col <= col_next;

      // A beat always finds its column step, and ready is only high ahead of one
      assert (!beat_valid || step_vector);
      assert (!port_ready || next_vector);
      assert (!frame_last_word_moving || busy);
    end
  end

  // Beat admission. A beat let in at the next edge reaches the window one edge later, so the step
  // pending then must be a column step of an input row. While ready is high a beat may also move at
  // this edge, and the admitted one is the column after it.
  assign next_vector = running_next && (row_next < height) && (col_next < width);
  assign next_last = col_next == last_col;
  assign next_row_end = running_next && (col_next == end_col);

  always_comb begin
    if (port_ready) begin
      beat_row = row_next;
      beat_col = col_next + 8'd1;
      beat_in_order = next_vector && !next_last;
    end else if (next_row_end) begin
      beat_row = row_next + 8'd1;
      beat_col = 8'd0;
      beat_in_order = beat_row < height;
    end else begin
      beat_row = row_next;
      beat_col = col_next;
      beat_in_order = next_vector;
    end
  end

  assign beat_open = beat_in_order && prior_ready(beat_row, prior_rows_loaded, height);
  assign beat_credits = column_cost(beat_row, beat_col, last_col);
  assign reserved_credits = port_ready ? column_cost(row_next, col_next, last_col) : 2'd0;

  // Frame done, counter and interrupts
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      frame_done <= 1'b0;
      frame_count <= 16'd0;
      irq_pending <= 2'b00;
      irq <= 1'b0;
    end else begin
      frame_done <= frame_last_word_moving;
      if (frame_last_word_moving) begin
        frame_count <= frame_count + 16'd1;
      end
      if (core_fabric_reset) begin
        irq_pending <= 2'b00;
      end else begin
        irq_pending <= (irq_pending & ~core_irq_clear) | (frame_last_word_moving ? IRQ_DONE : 2'b00) | (overrun ? IRQ_OVERRUN : 2'b00);
      end
      irq <= |(irq_pending & core_irq_enable);
    end
  end

endmodule
