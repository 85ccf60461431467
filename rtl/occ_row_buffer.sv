// Six single-port row buffers in a ring, with the prefetch of the four stored rows.
// Input row y is written into buffer y mod 6 as its beats reach the window, while rows y-4 to y-1
// are read three steps ahead of the window. A read word goes into the register at the SRAM pins and
// then into the staging register, from which the window takes it with the incoming beat. Rows above
// and below the frame read the nearest edge row instead.
module occ_row_buffer (
  input  logic             core_clk,
  input  logic             core_rst_n_sync,
  input  logic             test_enable,

  input  logic [4:0]       width_words,
  input  logic [7:0]       height_rows,
  input  logic             frame_begin,
  input  logic             step_advance,
  input  logic             step_vector,
  input  logic             step_row_end,
  input  logic [7:0]       step_col,
  input  occ_pkg::vector_t beat,

  output occ_pkg::vector_t staged_rows [0:3]
);

  localparam int BUFFERS = 6;
  localparam int SLOTS = 4;
  localparam int READ_AHEAD = 3;
  localparam int SELECT_COPIES = 4;
  localparam int COPY_BITS = (occ_pkg::VEC_BITS + SELECT_COPIES - 1) / SELECT_COPIES;

  logic [7:0]             width;
  logic [7:0]             end_col;
  logic [7:0]             final_row;
  logic [7:0]             read_row;
  logic [7:0]             read_col;
  logic [2:0]             read_ring;
  logic [2:0]             write_ring;
  logic [BUFFERS-1:0]     read_select;
  logic [BUFFERS-1:0]     write_select;
  logic                   read_wrap;
  logic                   read_column_open;
  logic                   read_row_open;
  logic                   next_read_row_open;
  logic [SLOTS-1:0][BUFFERS-1:0] slot_buffer;
  logic [SLOTS-1:0][BUFFERS-1:0] next_slot_buffer;
  logic [BUFFERS-1:0]     read_slots [0:SLOTS-1];
  logic [BUFFERS-1:0]     read_enable;
  logic [BUFFERS-1:0]     write_enable;
  logic [47:0]            read_data [0:BUFFERS-1];
  occ_pkg::vector_t       read_word [0:BUFFERS-1];
  logic                   read_clk;
  logic                   pointer_clk;
  logic [occ_pkg::VEC_BITS-1:0] staged_next [0:SLOTS-1];
  logic                   staging_clk;

  function automatic logic [2:0] ring_add(input logic [2:0] index, input logic [2:0] step);
    logic [3:0] sum;
    sum = 4'(index) + 4'(step);
    if (sum >= 4'(BUFFERS)) begin
      sum = sum - 4'(BUFFERS);
    end
    return sum[2:0];
  endfunction

  // Buffer of each stored row, one-hot, rows before the frame taken from row 0 and row H from row H-1
  function automatic logic [SLOTS-1:0][BUFFERS-1:0] row_buffers(input logic [7:0] row, input logic [2:0] ring,
                                                                input logic [7:0] last_row);
    logic [SLOTS-1:0][BUFFERS-1:0] buffers;
    logic [2:0] base;
    for (int k = 0; k < SLOTS; k++) begin
      base = ring_add(ring, 3'(k + 2));
      if (row < 8'(SLOTS - k)) begin
        base = 3'd0;
      end else if (k == SLOTS - 1 && row == last_row) begin
        base = ring_add(ring, 3'(k + 1));
      end
      buffers[k] = BUFFERS'(1) << base;
    end
    return buffers;
  endfunction

  // Buffers read at a read position. The top two rows issue no window, so their columns need no stored rows.
  function automatic logic [BUFFERS-1:0] read_buffers(input logic [7:0] row, input logic [7:0] col, input logic [2:0] ring,
                                                      input logic [7:0] row_width, input logic [7:0] last_row);
    logic [SLOTS-1:0][BUFFERS-1:0] buffers;
    logic [BUFFERS-1:0] selected;
    buffers = row_buffers(row, ring, last_row);
    selected = '0;
    if (col < row_width && row >= 8'd2 && row <= last_row) begin
      for (int k = 0; k < SLOTS; k++) begin
        selected = selected | buffers[k];
      end
    end
    return selected;
  endfunction

  // Frame sizes, registered from the configuration that was latched one edge before frame_begin
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      width <= 8'd0;
      end_col <= 8'd0;
      final_row <= 8'd0;
    end else begin
      width <= {width_words, 3'b000};
      end_col <= {width_words, 3'b000} + 8'd2;
      final_row <= height_rows + 8'd1;
    end
  end

  // Read and write pointers. The read pointer runs three steps ahead of the pending step. The buffers
  // of a row are worked out one row ahead and the column test one step ahead, so the enables come
  // from flops and step_advance.
  assign read_wrap = read_col == end_col;

  occ_clock_gate u_pointer_gate (
    .clk(core_clk),
    .enable(step_advance || frame_begin),
    .test_enable(test_enable),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      read_row <= 8'd0;
      read_col <= 8'(READ_AHEAD);
      read_ring <= 3'd0;
      write_ring <= 3'd0;
      read_column_open <= 1'b1;
    end else if (frame_begin) begin
      read_row <= 8'd0;
      read_col <= 8'(READ_AHEAD);
      read_ring <= 3'd0;
      write_ring <= 3'd0;
      read_column_open <= 1'b1;
    end else begin
      if (read_wrap) begin
        read_row <= read_row + 8'd1;
        read_col <= 8'd0;
        read_ring <= ring_add(read_ring, 3'd1);
      end else begin
        read_col <= read_col + 8'd1;
      end
      read_column_open <= read_wrap || (read_col + 8'd1 < width);
      if (step_row_end) begin
        write_ring <= ring_add(write_ring, 3'd1);
      end
    end
  end

  // Buffers of the stored rows, for this read row and the next. The top two rows issue no window,
  // so their columns need no stored rows.
  always_ff @(posedge pointer_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      slot_buffer <= {SLOTS{BUFFERS'(1)}};
      next_slot_buffer <= {SLOTS{BUFFERS'(1)}};
      read_row_open <= 1'b0;
      next_read_row_open <= 1'b0;
    end else if (frame_begin) begin
      slot_buffer <= {SLOTS{BUFFERS'(1)}};
      next_slot_buffer <= {SLOTS{BUFFERS'(1)}};
      read_row_open <= 1'b0;
      next_read_row_open <= 1'b0;
    end else if (read_wrap) begin
      slot_buffer <= next_slot_buffer;
      next_slot_buffer <= row_buffers(read_row + 8'd2, ring_add(read_ring, 3'd2), final_row);
      read_row_open <= next_read_row_open;
      next_read_row_open <= (read_row + 8'd2 <= final_row);
    end
  end

  always_comb begin
    read_select = '0;
    for (int k = 0; k < SLOTS; k++) begin
      read_select = read_select | slot_buffer[k];
    end
    if (!read_row_open || !read_column_open) begin
      read_select = '0;
    end
  end

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      write_select[b] = step_vector && write_ring == 3'(b);
    end
  end

  assign read_enable = step_advance ? read_select : '0;
  assign write_enable = step_advance ? write_select : '0;

  // Row buffers
  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    occ_sram_1p_256x48 u_sram (
      .clk(core_clk),
      .memory_enable(read_enable[b] || write_enable[b]),
      .write_enable(write_enable[b]),
      .read_enable(read_enable[b]),
      .address(write_select[b] ? step_col : read_col),
      .write_data({2'b00, beat}),
      .read_data(read_data[b])
    );
  end

  // Registers at the SRAM pins
  occ_clock_gate u_read_gate (
    .clk(core_clk),
    .enable(step_advance),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      read_word[b] <= read_data[b][occ_pkg::VEC_BITS-1:0];
    end
  end

  // Which buffer feeds each slot, one step behind the data
  always_ff @(posedge read_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      for (int k = 0; k < SLOTS; k++) begin
        read_slots[k] <= BUFFERS'(1);
      end
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        read_slots[k] <= slot_buffer[k];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n_sync) begin
      // A single-port buffer is never read and written at one edge
      assert ((read_enable & write_enable) == '0);
      assert (read_select == read_buffers(read_row, read_col, read_ring, width, final_row));
    end
  end

  // Staging register beside the window
  occ_clock_gate u_staging_gate (
    .clk(core_clk),
    .enable(step_advance),
    .test_enable(test_enable),
    .gated_clk(staging_clk)
  );

  // Slot selects, one step after read_slots. A single select would drive 46 data bits across the
  // stack, so each slot keeps a copy for every group of 12 bits, and keep stops synthesis from
  // merging the copies.
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_copy
      localparam int LOW = copy * COPY_BITS;
      localparam int WIDTH = (occ_pkg::VEC_BITS - LOW < COPY_BITS) ? occ_pkg::VEC_BITS - LOW : COPY_BITS;
      logic [BUFFERS-1:0] held_slot;
      logic [WIDTH-1:0] picked;

      (* keep *)
      always_ff @(posedge read_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
          held_slot <= BUFFERS'(1);
        end else begin
          held_slot <= read_slots[k];
        end
      end

      always_comb begin
        picked = '0;
        for (int b = 0; b < BUFFERS; b++) begin
          picked = picked | ({WIDTH{held_slot[b]}} & read_word[b][LOW +: WIDTH]);
        end
      end

      assign staged_next[k][LOW +: WIDTH] = picked;
    end
  end

  always_ff @(posedge staging_clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      staged_rows[k] <= staged_next[k];
    end
  end

endmodule
