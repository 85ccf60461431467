// Prior label and counter of each block, fetched from last frame's map at the block's fetch vector.
// Map-in words are written in raster order into four banks chosen by row and word parity, which
// hold a window of 18 map rows that is refilled as the label rows move down the frame. The fetch
// reads the 2x2 neighbourhood at the displaced position from all four banks in one cycle, and the
// block nearest the position is picked from the captured words.
module occ_prior_map
  import occ_pkg::WORD_BITS, occ_pkg::PRIOR_REACH;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,

  input  logic prior_en,
  input  logic [4:0] width_words,
  input  logic [7:0] height_rows,
  input  logic frame_begin,

  input  logic map_in_valid,
  output logic map_in_ready,
  input  logic [WORD_BITS-1:0] map_in_data,
  output logic [7:0] prior_rows_loaded,

  input  logic evidence_valid,
  input  logic [1:0] evidence_label,
  input  logic signed [10:0] fetch_x,
  input  logic signed [8:0] fetch_y,
  input  logic [7:0] evidence_row,
  input  logic [7:0] evidence_col,

  output logic pick_valid,
  output logic [1:0] pick_evidence_label,
  output logic [1:0] pick_prior_label,
  output logic [1:0] pick_prior_counter,
  output logic [2:0] pick_block,
  output logic pick_last
);

  localparam int BANKS = 4;
  localparam int SLOTS = 9;

  // Map-in port register
  logic clk_port;
  logic [WORD_BITS-1:0] in_data;
  logic in_valid;
  logic in_ready;
  logic in_beat;

  occ_clock_gate u_gate_port (
    .clk(clk),
    .enable(map_in_ready),
    .test_enable(scan_enable),
    .gated_clk(clk_port)
  );

  always_ff @(posedge clk_port) begin
    in_data <= map_in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= map_in_valid;
      in_ready <= map_in_ready;
    end
  end

  assign in_beat = in_valid && in_ready;

  // Load position
  logic loading;
  logic [7:0] load_row;
  logic [4:0] load_word;
  logic [3:0] load_slot;
  logic row_end;
  logic frame_end;

  // Last word, row and column of the frame, registered because the configuration stays for the frame
  logic [4:0] last_word;
  logic [7:0] last_row;
  logic [7:0] last_col;
  logic single_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_word <= '0;
      last_row <= '0;
      single_word <= 1'b0;
    end else begin
      last_word <= width_words - 5'd1;
      last_row <= height_rows - 8'd1;
      single_word <= width_words == 5'd1;
    end
  end

  assign last_col = {last_word, 3'b111};
  assign frame_end = row_end && (load_row == last_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_row <= '0;
      load_word <= '0;
      load_slot <= '0;
    end else if (frame_begin) begin
      loading <= prior_en;
      load_row <= '0;
      load_word <= '0;
      load_slot <= '0;
    end else if (in_beat) begin
      if (row_end) begin
        load_word <= '0;
        load_row <= load_row + 8'd1;
      end else begin
        load_word <= load_word + 5'd1;
      end
      if (row_end && load_row[0]) begin
        load_slot <= (load_slot == 4'(SLOTS - 1)) ? '0 : load_slot + 4'd1;
      end
      if (frame_end) begin
        loading <= 1'b0;
      end
    end
  end

  // Rows loaded, kept in a register of its own because it gates the flush steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_rows_loaded <= '0;
    end else begin
      if (frame_begin) begin
        prior_rows_loaded <= prior_en ? '0 : height_rows;
      end else if (in_beat && row_end) begin
        prior_rows_loaded <= load_row + 8'd1;
      end

      // Only the configuration latched for a new frame runs ahead of it, for one cycle
      assert (frame_begin || prior_rows_loaded == (prior_en ? load_row : height_rows));
    end
  end

  // Ready for the next beat
  // The beat in the port register and a beat that may move at this edge are counted as taken, so
  // ready falls early enough for the one beat that it cannot stop. The next beat is then zero, one or
  // two words past the load position. Flags registered a cycle ahead say in which row each of these
  // words falls and whether that row may load, so ready only picks among flops. row_end_close means
  // that two more beats reach the next row, and rows_open[i] that row load_row + i is in the frame
  // and within the fetch limit.
  logic [7:0] fetch_limit;
  logic row_end_close;
  logic [2:0] rows_open;
  logic next_beat_open;

  always_comb begin
    if (in_beat && map_in_ready) begin
      next_beat_open = single_word ? rows_open[2] : (row_end_close ? rows_open[1] : rows_open[0]);
    end else if (in_beat || map_in_ready) begin
      next_beat_open = row_end ? rows_open[1] : rows_open[0];
    end else begin
      next_beat_open = rows_open[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_in_ready <= 1'b0;
    end else begin
      map_in_ready <= loading && !frame_begin && next_beat_open;
    end
  end

  // Bank writes
  logic [BANKS-1:0] write_enable;
  logic [7:0] write_address;

  for (genvar b = 0; b < BANKS; b++) begin : g_write
    assign write_enable[b] = in_beat && ({load_row[0], load_word[0]} == 2'(b));
  end

  assign write_address = {load_slot, load_word[4:1]};

  // E7 fetch vector and the block's reach to the frame edges

  logic clk_e7;
  logic e7_valid;
  logic signed [10:0] e7_vector_x;
  logic signed [8:0] e7_vector_y;
  logic [1:0] e7_label;
  logic [7:0] e7_row;
  logic [7:0] e7_col;
  logic [7:0] e7_next_word_col;
  logic [3:0] e7_top_offset;
  logic [4:0] e7_bottom_offset;
  logic [5:0] e7_cols_left;
  logic [5:0] e7_cols_right;
  logic [SLOTS-1:0][3:0] e7_slots;

  logic [7:0] rows_below;
  logic [7:0] cols_right;
  logic [3:0] row_pair_slot;
  logic [SLOTS-1:0][3:0] slots;

  assign rows_below = last_row - evidence_row;
  assign cols_right = last_col - evidence_col;
  // Bank slot of the block's row pair, from a table because a divider by nine is too slow here
  function automatic logic [127:0][3:0] pair_slot_table();
    logic [127:0][3:0] table_value;
    for (int pair = 0; pair < 128; pair++) begin
      table_value[pair] = 4'(pair % SLOTS);
    end
    return table_value;
  endfunction

  localparam logic [127:0][3:0] PAIR_SLOT = pair_slot_table();

  assign row_pair_slot = PAIR_SLOT[evidence_row[7:1]];

  // Bank slots of the row pairs from four above to four below the block's own
  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      logic [4:0] slot_sum;
      slot_sum = 5'(row_pair_slot) + 5'(e + SLOTS - 4);
      if (slot_sum >= 5'(2 * SLOTS)) begin
        slot_sum = slot_sum - 5'(2 * SLOTS);
      end else if (slot_sum >= 5'(SLOTS)) begin
        slot_sum = slot_sum - 5'(SLOTS);
      end
      slots[e] = slot_sum[3:0];
    end
  end

  occ_clock_gate u_gate_e7 (
    .clk(clk),
    .enable(evidence_valid),
    .test_enable(scan_enable),
    .gated_clk(clk_e7)
  );

  // Row offsets are kept biased by PRIOR_REACH so that they stay unsigned
  always_ff @(posedge clk_e7) begin
    e7_vector_x <= fetch_x;
    e7_vector_y <= fetch_y;
    e7_label <= evidence_label;
    e7_row <= evidence_row;
    e7_col <= evidence_col;
    e7_next_word_col <= evidence_col + 8'd8;
    e7_top_offset <= (evidence_row > 8'(PRIOR_REACH)) ? '0 : 4'(8'(PRIOR_REACH) - evidence_row);
    e7_bottom_offset <= (rows_below > 8'(PRIOR_REACH)) ? 5'(2 * PRIOR_REACH) : 5'(8'(PRIOR_REACH) + rows_below);
    e7_cols_left <= (evidence_col > 8'd32) ? 6'd32 : evidence_col[5:0];
    e7_cols_right <= (cols_right > 8'd32) ? 6'd32 : cols_right[5:0];
    e7_slots <= slots;
  end

  // E8 displaced position clamped to the frame, bank addresses of its 2x2 neighbourhood

  logic clk_e8;
  logic e8_valid;
  logic [1:0] e8_bank;
  logic [2:0] e8_nibble;
  logic [1:0] e8_label;
  logic [7:0] e8_row;
  logic [7:0] e8_col;

  logic [3:0] row_step;
  logic clamp_top;
  logic clamp_bottom;
  logic near_row;
  logic [4:0] row_offset;
  logic pair_parity;
  logic [3:0] pair_slot;
  logic [3:0] next_pair_slot;
  logic [SLOTS-1:0][3:0] next_slots;
  logic [3:0] odd_slot;
  logic [3:0] even_slot;

  assign row_step = {!e7_vector_y[8], e7_vector_y[7:5]};
  assign clamp_top = row_step < e7_top_offset;
  assign clamp_bottom = (5'(row_step) > e7_bottom_offset) || ((5'(row_step) == e7_bottom_offset) && (e7_vector_y[4:0] != '0));
  assign near_row = !clamp_top && !clamp_bottom && e7_vector_y[4];

  always_comb begin
    row_offset = 5'(row_step);
    if (clamp_top) begin
      row_offset = 5'(e7_top_offset);
    end
    if (clamp_bottom) begin
      row_offset = e7_bottom_offset;
    end
  end

  // The upper row of the pair is 2*(row>>1) + row_offset + row[0] - 2*PRIOR_REACH. Both row pairs
  // that it can fall in are read out by row_offset alone, and row[0] then picks, so no adder sits
  // ahead of the slot select.
  assign pair_parity = row_offset[0] ^ e7_row[0];
  assign next_slots = {4'b0, e7_slots[SLOTS-1:1]};
  assign pair_slot = e7_slots[row_offset[4:1]];
  assign next_pair_slot = next_slots[row_offset[4:1]];
  assign odd_slot = (row_offset[0] && e7_row[0]) ? next_pair_slot : pair_slot;
  assign even_slot = (row_offset[0] || e7_row[0]) ? next_pair_slot : pair_slot;

  logic signed [5:0] col_step;
  logic signed [6:0] left_margin;
  logic signed [7:0] right_margin;
  logic clamp_left;
  logic clamp_right;
  logic near_col;
  logic [7:0] first_col;
  logic [3:0] next_word_half;
  logic [3:0] odd_half;
  logic [3:0] even_half;
  logic word_crossing;

  assign col_step = e7_vector_x[10:5];
  assign left_margin = 7'(col_step) + signed'({1'b0, e7_cols_left});
  assign right_margin = signed'({2'b0, e7_cols_right}) - 8'(col_step);
  assign clamp_left = left_margin < 0;
  assign clamp_right = (right_margin < 0) || ((right_margin == 0) && (e7_vector_x[4:0] != '0));
  assign near_col = !clamp_left && !clamp_right && e7_vector_x[4];

  always_comb begin
    first_col = e7_col + 8'(col_step);
    next_word_half = 4'((e7_next_word_col + 8'(col_step)) >> 4);
    if (clamp_left) begin
      first_col = '0;
      next_word_half = 4'd0;
    end
    if (clamp_right) begin
      first_col = last_col;
      next_word_half = 4'((last_col + 8'd8) >> 4);
    end
  end

  assign odd_half = first_col[7:4];
  assign even_half = first_col[3] ? next_word_half : first_col[7:4];
  assign word_crossing = near_col && (first_col[2:0] == 3'd7);

  logic [7:0] read_address [BANKS];
  logic read_enable;

  assign read_address[0] = {even_slot, even_half};
  assign read_address[1] = {even_slot, odd_half};
  assign read_address[2] = {odd_slot, even_half};
  assign read_address[3] = {odd_slot, odd_half};
  assign read_enable = e7_valid && prior_en;

  occ_clock_gate u_gate_e8 (
    .clk(clk),
    .enable(e7_valid),
    .test_enable(scan_enable),
    .gated_clk(clk_e8)
  );

  always_ff @(posedge clk_e8) begin
    e8_bank <= {pair_parity ^ near_row, first_col[3] ^ word_crossing};
    e8_nibble <= first_col[2:0] + 3'(near_col);
    e8_label <= e7_label;
    e8_row <= e7_row;
    e8_col <= e7_col;
  end

  // Map banks

  logic [WORD_BITS-1:0] read_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    occ_sram_2p_256x32 u_bank (
      .clk(clk),
      .write_enable(write_enable[b]),
      .write_address(write_address),
      .write_data(in_data),
      .read_enable(read_enable),
      .read_address(read_address[b]),
      .read_data(read_data[b])
    );
  end

  // E9 bank words captured at the bank outputs

  logic clk_e9;
  logic e9_valid;
  logic [WORD_BITS-1:0] e9_word [BANKS];
  logic [BANKS-1:0] e9_bank_select;
  logic [7:0] e9_nibble_select;
  logic [1:0] e9_label;
  logic [7:0] e9_row;
  logic [7:0] e9_col;

  occ_clock_gate u_gate_e9 (
    .clk(clk),
    .enable(e8_valid),
    .test_enable(scan_enable),
    .gated_clk(clk_e9)
  );

  always_ff @(posedge clk_e9) begin
    e9_word <= read_data;
    e9_bank_select <= BANKS'(1) << e8_bank;
    e9_nibble_select <= 8'(1) << e8_nibble;
    e9_label <= e8_label;
    e9_row <= e8_row;
    e9_col <= e8_col;
  end

  // E10 nearest block of the neighbourhood

  logic clk_e10;
  logic [3:0] picked;

  // Bank and nibble are kept one-hot, so the pick is a flat AND-OR
  always_comb begin
    picked = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < 8; n++) begin
        picked = picked | ({4{e9_bank_select[b] && e9_nibble_select[n]}} & e9_word[b][4*n +: 4]);
      end
    end
  end

  occ_clock_gate u_gate_e10 (
    .clk(clk),
    .enable(e9_valid),
    .test_enable(scan_enable),
    .gated_clk(clk_e10)
  );

  // Label 3 is never produced and reads as clear
  always_ff @(posedge clk_e10) begin
    pick_evidence_label <= e9_label;
    pick_prior_label <= (prior_en && picked[1:0] != 2'd3) ? picked[1:0] : 2'd0;
    pick_prior_counter <= prior_en ? picked[3:2] : 2'd0;
    pick_block <= e9_col[2:0];
    pick_last <= (e9_row == last_row) && (e9_col == last_col);
  end

  // Stage valid bits and the fetch position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e7_valid <= 1'b0;
      e8_valid <= 1'b0;
      e9_valid <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      e7_valid <= evidence_valid;
      e8_valid <= e7_valid;
      e9_valid <= e8_valid;
      pick_valid <= e9_valid;
    end
  end

  // The row being loaded may run up to nine rows ahead of the last label row fetched
  logic [7:0] fetch_limit_next;

  always_comb begin
    fetch_limit_next = fetch_limit;
    if (frame_begin) begin
      fetch_limit_next = 8'(PRIOR_REACH);
    end else if (e7_valid) begin
      fetch_limit_next = e7_row + 8'(PRIOR_REACH + 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_limit <= 8'(PRIOR_REACH);
    end else begin
      fetch_limit <= fetch_limit_next;
    end
  end

  // Flags of the load position, set from the position after this edge
  // Both outcomes of a row step are worked out from the registers, and the beat in the port register
  // picks one. A new frame starts at word 0 of row 0 with its own width, and its first three rows are
  // always open because a frame has at least three rows and the fetch limit starts at row 8.
  logic [4:0] load_word_next;
  logic [3:0] rows_fit;

  assign load_word_next = !in_beat ? load_word : (row_end ? 5'd0 : load_word + 5'd1);

  for (genvar step = 0; step < 4; step++) begin : g_row_fit
    logic [8:0] row;

    assign row = 9'(load_row) + 9'(step);
    assign rows_fit[step] = (row <= 9'(last_row)) && (row <= 9'(fetch_limit_next));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_end <= 1'b0;
      row_end_close <= 1'b0;
      rows_open <= '0;
    end else if (frame_begin) begin
      row_end <= width_words == 5'd1;
      row_end_close <= width_words <= 5'd2;
      rows_open <= '1;
    end else begin
      row_end <= load_word_next == last_word;
      row_end_close <= 6'(load_word_next) + 6'd1 >= 6'(last_word);
      rows_open <= (in_beat && row_end) ? rows_fit[3:1] : rows_fit[2:0];
    end
  end

  // While a frame loads, the flags match the position they stand for
  always_ff @(posedge clk) begin
    if (rst_n && loading && !frame_begin) begin
      assert (row_end == (load_word == last_word));
      assert (row_end_close == (6'(load_word) + 6'd2 > 6'(last_word)));
      assert (single_word == (last_word == 5'd0));
      for (int step = 0; step < 3; step++) begin
        assert (rows_open[step] == ((9'(load_row) + 9'(step) <= 9'(last_row)) && (9'(load_row) + 9'(step) <= 9'(fetch_limit))));
      end
    end
  end

endmodule
