// Frame and row sequencing for the front end.
// A frame starts on frame_start while the block is idle, latches the clamped configuration and runs
// W + 3 steps a row: W column steps, two flush steps for the right edge and one idle step. Column steps
// of input rows wait for a vector beat, and the two flush rows at the bottom replay input row H-1 when
// credits and prior rows allow. The module also decides whether a beat may move at the next edge, and
// keeps the remembered start, frame_done, the interrupt pending bits and irq.
module occ_frame_ctrl (
  input  logic             core_clk,
  input  logic             core_rst_n_sync,
  input  logic             test_enable,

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
  output logic             hold_open,
  output logic [3:0]       hold_credits,
  output logic             advance_open,
  output logic [3:0]       advance_credits,
  output logic [1:0]       step_cost,

  output logic             step_advance,
  output logic             step_vector,
  output logic             step_column,
  output logic             step_flush,
  output logic             step_row_end,
  output logic             step_issue,
  output logic [7:0]       step_row,
  output logic [7:0]       step_col,
  output logic             step_first,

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

  logic             start_now;
  logic             overrun;
  logic             running;
  logic             running_next;
  logic [7:0]       row_next;
  logic [7:0]       col_next;
  occ_pkg::config_t start_config;
  logic             config_clk;
  logic             step_clk;
  logic             kind_clk;
  logic [7:0]       width;
  logic [7:0]       height;
  logic [7:0]       last_col;
  logic [7:0]       end_col;
  logic [7:0]       final_row;
  logic [7:0]       row_need;
  logic [7:0]       next_row_need;
  logic             at_column;
  logic             at_row_end;
  logic             at_input_row;
  logic             at_last_col;
  logic             at_final_row;
  logic             step_replay;
  logic             row_prior_ready;
  logic             next_row_prior_ready;
  logic             next_row_input;
  logic             column_after;
  logic             last_after;
  logic             row_end_after;
  logic             vector_after;
  logic             replay_after;
  logic             flush_after;
  logic [1:0]       cost_step_after;
  logic [1:0]       cost_here;
  logic [1:0]       cost_after;
  logic [1:0]       cost_second;
  logic             next_vector;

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

  // Prior rows that label row r = row-2 needs in the banks, r+8 clamped to the frame
  function automatic logic [7:0] prior_need(input logic [7:0] row, input logic [7:0] rows);
    logic [8:0] needed;
    needed = 9'(row) + 9'd7;
    if (needed > 9'(rows)) begin
      needed = 9'(rows);
    end
    if (row < 8'd2) begin
      needed = 9'd0;
    end
    return needed[7:0];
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

  // Configuration and its sizes, latched at frame start and held for the frame.
  // frame_start arrives late in the cycle, so it only opens the clock of these registers.
  assign start_config = clamp_config(core_config);

  occ_clock_gate u_config_gate (
    .clk(core_clk),
    .enable(start_now),
    .test_enable(test_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      frame_config <= CONFIG_START;
      width <= {CONFIG_START.width_words, 3'b000};
      height <= CONFIG_START.height_rows;
      last_col <= {CONFIG_START.width_words, 3'b000} - 8'd1;
      end_col <= {CONFIG_START.width_words, 3'b000} + 8'd2;
      final_row <= CONFIG_START.height_rows + 8'd1;
    end else begin
      frame_config <= start_config;
      width <= {start_config.width_words, 3'b000};
      height <= start_config.height_rows;
      last_col <= {start_config.width_words, 3'b000} - 8'd1;
      end_col <= {start_config.width_words, 3'b000} + 8'd2;
      final_row <= start_config.height_rows + 8'd1;
    end
  end

  // Position of the pending step. Its kind and cost are kept in registers, set from the position
  // after it whenever a step advances, so that step_advance starts from flops.
  assign at_column = step_col < width;
  assign at_row_end = step_col == end_col;
  assign at_input_row = step_row < height;
  assign at_last_col = step_col == last_col;
  assign at_final_row = step_row == final_row;
  assign step_column = step_vector || step_replay;

  // Prior rows loaded for this row and the next, from needs kept per row
  assign row_prior_ready = prior_rows_loaded >= row_need;
  assign next_row_prior_ready = prior_rows_loaded >= next_row_need;

  // Flush and idle steps never wait, because the last column took their credits
  assign step_advance = (step_vector && beat_valid)
                     || (step_replay && step_covered && row_prior_ready)
                     || step_flush
                     || step_row_end;
  assign step_issue = step_advance && (step_row >= 8'd2) && (step_col >= 8'd2) && !step_row_end;

  // Step sequence. The position returns to row 0 when the frame's steps end, so a start only sets
  // running. Position and kind sit behind clock gates, which keeps the load on step_advance small.
  always_comb begin
    running_next = running;
    row_next = step_row;
    col_next = step_col;
    if (start_now) begin
      running_next = 1'b1;
    end else if (step_advance && step_row_end) begin
      running_next = !at_final_row;
      row_next = at_final_row ? 8'd0 : step_row + 8'd1;
      col_next = 8'd0;
    end else if (step_advance) begin
      col_next = step_col + 8'd1;
    end
  end

  occ_clock_gate u_step_gate (
    .clk(core_clk),
    .enable(step_advance),
    .test_enable(test_enable),
    .gated_clk(step_clk)
  );

  occ_clock_gate u_kind_gate (
    .clk(core_clk),
    .enable(step_advance || start_now),
    .test_enable(test_enable),
    .gated_clk(kind_clk)
  );

  always_ff @(posedge step_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      step_row <= 8'd0;
      step_col <= 8'd0;
      step_first <= 1'b1;
      row_need <= 8'd0;
      next_row_need <= 8'd0;
    end else if (step_row_end) begin
      step_row <= at_final_row ? 8'd0 : step_row + 8'd1;
      step_col <= 8'd0;
      step_first <= 1'b1;
      row_need <= at_final_row ? 8'd0 : next_row_need;
      next_row_need <= at_final_row ? 8'd0 : prior_need(step_row + 8'd2, height);
    end else begin
      step_col <= step_col + 8'd1;
      step_first <= 1'b0;
    end
  end

  // Kind and cost of the step, column 0 of row 0 after a start
  always_ff @(posedge kind_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      step_vector <= 1'b0;
      step_replay <= 1'b0;
      step_flush <= 1'b0;
      step_row_end <= 1'b0;
      step_cost <= 2'd0;
    end else if (running) begin
      step_vector <= vector_after;
      step_replay <= replay_after;
      step_flush <= flush_after;
      step_row_end <= row_end_after;
      step_cost <= cost_step_after;
    end else begin
      step_vector <= 1'b1;
      step_replay <= 1'b0;
      step_flush <= 1'b0;
      step_row_end <= 1'b0;
      step_cost <= 2'd0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      running <= 1'b0;
    end else begin
      running <= running_next;

      // A beat always finds its column step, and ready is only high ahead of one
      assert (!beat_valid || step_vector);
      assert (!port_ready || next_vector);
      assert (!frame_last_word_moving || busy);
      assert (row_need == prior_need(step_row, height));
      assert (next_row_need == prior_need(step_row + 8'd1, height));
      assert (step_vector == (running && at_input_row && at_column));
      assert (step_replay == (running && !at_input_row && at_column));
      assert (step_flush == (running && !at_column && !at_row_end));
      assert (step_row_end == (running && at_row_end));
      assert (step_cost == ((running && at_column) ? cost_here : 2'd0));
    end
  end

  assign next_vector = running_next && (row_next < height) && (col_next < width);

  // Beat admission. A beat let in at the next edge reaches the window one edge later, so the step
  // pending then must be a column step of an input row. While ready is high a beat may also move at
  // this edge, and the admitted one is the column after it. Both outcomes of this step are worked out
  // from the registers, and vec_in picks one by step_advance.

  // Column step after this one in the same row
  assign column_after = step_col < last_col;
  assign last_after = step_col == last_col - 8'd1;
  assign row_end_after = running && !at_row_end && (step_col == end_col - 8'd1);
  assign next_row_input = step_row < height - 8'd1;
  assign vector_after = running && !(at_row_end && at_final_row) && (at_row_end ? next_row_input : at_input_row && column_after);
  assign replay_after = running && !(at_row_end && at_final_row) && (at_row_end ? !next_row_input : !at_input_row && column_after);
  assign flush_after = running && !at_row_end && !column_after && (step_col != end_col - 8'd1);

  assign cost_here = column_cost(step_row, step_col, last_col);
  assign cost_after = column_cost(step_row, step_col + 8'd1, last_col);
  assign cost_second = column_cost(step_row, step_col + 8'd2, last_col);
  assign cost_step_after = (!at_row_end && column_after) ? cost_after : 2'd0;

  // Step waits
  always_comb begin
    if (start_now) begin
      hold_open = 1'b1;
      hold_credits = 4'd0;
    end else if (port_ready) begin
      hold_open = step_vector && !at_last_col && row_prior_ready;
      hold_credits = 4'(cost_here) + 4'(cost_after);
    end else if (step_row_end) begin
      hold_open = next_row_input && next_row_prior_ready;
      hold_credits = 4'd0;
    end else begin
      hold_open = step_vector && row_prior_ready;
      hold_credits = 4'(cost_here);
    end
  end

  // Step advances
  always_comb begin
    if (port_ready && at_row_end) begin
      advance_open = vector_after && next_row_prior_ready;
      advance_credits = 4'(step_cost);
    end else if (port_ready) begin
      advance_open = vector_after && !last_after && row_prior_ready;
      advance_credits = 4'(step_cost) + 4'(cost_after) + 4'(cost_second);
    end else if (row_end_after) begin
      advance_open = next_row_input && next_row_prior_ready;
      advance_credits = 4'(step_cost);
    end else if (at_row_end) begin
      advance_open = vector_after && next_row_prior_ready;
      advance_credits = 4'(step_cost);
    end else begin
      advance_open = vector_after && row_prior_ready;
      advance_credits = 4'(step_cost) + 4'(cost_after);
    end
  end

  // Frame done, counter and interrupts
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      frame_done <= 1'b0;
      frame_count <= 16'd0;
      irq_pending <= 2'b00;
      irq <= 1'b0;
    end else begin
      frame_done <= frame_last_word_moving;

      // Counted a cycle after the word moves, from frame_done, because map_out_ready arrives late
      if (frame_done) begin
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
