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

  logic [7:0]             width;
  logic [7:0]             end_col;
  logic [7:0]             final_row;
  logic [7:0]             read_row;
  logic [7:0]             read_col;
  logic [2:0]             read_ring;
  logic [2:0]             write_ring;
  logic                   read_active;
  logic [2:0]             slot_base [0:SLOTS-1];
  logic [2:0]             slot_buffer [0:SLOTS-1];
  logic [2:0]             read_slots [0:SLOTS-1];
  logic [2:0]             held_slots [0:SLOTS-1];
  logic [BUFFERS-1:0]     read_enable;
  logic [BUFFERS-1:0]     write_enable;
  logic [47:0]            read_data [0:BUFFERS-1];
  occ_pkg::vector_t       read_word [0:BUFFERS-1];
  logic                   read_clk;
  logic                   staging_clk;

  function automatic logic [2:0] ring_add(input logic [2:0] index, input logic [2:0] step);
    logic [3:0] sum;
    sum = 4'(index) + 4'(step);
    if (sum >= 4'(BUFFERS)) begin
      sum = sum - 4'(BUFFERS);
    end
    return sum[2:0];
  endfunction

  assign width = {width_words, 3'b000};
  assign end_col = width + 8'd2;
  assign final_row = height_rows + 8'd1;

  // Read and write pointers. The read pointer runs three steps ahead of the pending step.
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      read_row <= 8'd0;
      read_col <= 8'(READ_AHEAD);
      read_ring <= 3'd0;
      write_ring <= 3'd0;
    end else if (frame_begin) begin
      read_row <= 8'd0;
      read_col <= 8'(READ_AHEAD);
      read_ring <= 3'd0;
      write_ring <= 3'd0;
    end else if (step_advance) begin
      if (read_col == end_col) begin
        read_row <= read_row + 8'd1;
        read_col <= 8'd0;
        read_ring <= ring_add(read_ring, 3'd1);
      end else begin
        read_col <= read_col + 8'd1;
      end
      if (step_row_end) begin
        write_ring <= ring_add(write_ring, 3'd1);
      end
    end
  end

  // Buffer of each stored row, rows before the frame taken from row 0 and row H from row H-1
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_base[k] = ring_add(read_ring, 3'(k + 2));
    end
    for (int k = 0; k < SLOTS; k++) begin
      if (read_row < 8'(SLOTS - k)) begin
        slot_buffer[k] = 3'd0;
      end else if (k == SLOTS - 1 && read_row == final_row) begin
        slot_buffer[k] = slot_base[k - 1];
      end else begin
        slot_buffer[k] = slot_base[k];
      end
    end
  end

  // The top two rows issue no window, so their columns need no stored rows
  assign read_active = step_advance && (read_col < width) && (read_row >= 8'd2) && (read_row <= final_row);

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      read_enable[b] = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        if (read_active && slot_buffer[k] == 3'(b)) begin
          read_enable[b] = 1'b1;
        end
      end
      write_enable[b] = step_advance && step_vector && write_ring == 3'(b);
    end
  end

  // Row buffers
  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    occ_sram_1p_256x48 u_sram (
      .clk(core_clk),
      .memory_enable(read_enable[b] || write_enable[b]),
      .write_enable(write_enable[b]),
      .read_enable(read_enable[b]),
      .address(write_enable[b] ? step_col : read_col),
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
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      for (int k = 0; k < SLOTS; k++) begin
        read_slots[k] <= 3'd0;
        held_slots[k] <= 3'd0;
      end
    end else begin
      if (step_advance) begin
        for (int k = 0; k < SLOTS; k++) begin
          read_slots[k] <= slot_buffer[k];
          held_slots[k] <= read_slots[k];
        end
      end

      // A single-port buffer is never read and written at one edge
      assert ((read_enable & write_enable) == '0);
    end
  end

  // Staging register beside the window
  occ_clock_gate u_staging_gate (
    .clk(core_clk),
    .enable(step_advance),
    .test_enable(test_enable),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      staged_rows[k] <= read_word[held_slots[k]];
    end
  end

endmodule
