// New map words to the hub, with the credits that throttle the windows issued.
// Eight labels fill the word register, a full word joins a short queue, and the queue feeds the
// map_out port register, which map_out_ready enables. Each word that leaves the queue returns
// eight credits, and the covered and uncovered labels of a frame are counted for the status registers.
module occ_map_out
  import occ_pkg::WORD_BITS, occ_pkg::QUEUE_WORDS;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,

  input  logic label_valid,
  input  logic [1:0] label,
  input  logic [1:0] counter,
  input  logic [2:0] label_block,
  input  logic label_last,

  output logic map_out_valid,
  input  logic map_out_ready,
  output logic [WORD_BITS-1:0] map_out_data,

  output logic credit_return,
  output logic frame_last_word_moving,
  output logic [17:0] covered_count,
  output logic [17:0] uncovered_count
);

  localparam int POINTER_BITS = (QUEUE_WORDS > 1) ? $clog2(QUEUE_WORDS) : 1;
  localparam int COUNT_BITS = $clog2(QUEUE_WORDS + 1);

  // Word register
  logic clk_word;
  logic [7:0][3:0] word;
  logic word_full;
  logic word_last;

  occ_clock_gate u_gate_word (
    .clk(clk),
    .enable(label_valid),
    .test_enable(scan_enable),
    .gated_clk(clk_word)
  );

  always_ff @(posedge clk_word) begin
    word[label_block] <= {counter, label};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_full <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_full <= label_valid && (label_block == 3'd7);
      word_last <= label_valid && label_last;
    end
  end

  // Output queue
  // The credits bound the labels between the window and the port register to the queue's size,
  // so a full word always finds an entry free.
  logic [WORD_BITS-1:0] queue_word [QUEUE_WORDS];
  logic [QUEUE_WORDS-1:0] queue_last;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] queue_count;
  logic port_enable;
  logic push;
  logic pop;
  logic map_out_last;

  assign push = word_full;
  assign port_enable = map_out_ready || !map_out_valid;
  assign pop = port_enable && (queue_count != '0);

  for (genvar i = 0; i < QUEUE_WORDS; i++) begin : g_entry
    logic clk_entry;
    logic [WORD_BITS-1:0] stored_word;
    logic stored_last;

    occ_clock_gate u_gate_entry (
      .clk(clk),
      .enable(push && (write_pointer == POINTER_BITS'(i))),
      .test_enable(scan_enable),
      .gated_clk(clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      stored_word <= word;
      stored_last <= word_last;
    end

    assign queue_word[i] = stored_word;
    assign queue_last[i] = stored_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(QUEUE_WORDS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(QUEUE_WORDS - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 1'b1;
      end
      if (pop && !push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  assign credit_return = pop;

  // Port register
  logic clk_port;

  occ_clock_gate u_gate_port (
    .clk(clk),
    .enable(port_enable),
    .test_enable(scan_enable),
    .gated_clk(clk_port)
  );

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      map_out_valid <= 1'b0;
      map_out_last <= 1'b0;
    end else begin
      map_out_valid <= queue_count != '0;
      map_out_last <= queue_last[read_pointer];
    end
  end

  always_ff @(posedge clk_port) begin
    map_out_data <= queue_word[read_pointer];
  end

  assign frame_last_word_moving = map_out_valid && map_out_ready && map_out_last;

  // Label counts of the frame, held from its last word until the next frame's.
  // Each label is counted a cycle after it is written, and the counts move a cycle after the last
  // word, to keep the fused label and map_out_ready off the counters' carry chains. The last word
  // leaves at least three cycles after its last label, and no label of the next frame comes that soon.
  logic [17:0] covered_running;
  logic [17:0] uncovered_running;
  logic covered_seen;
  logic uncovered_seen;
  logic frame_end_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      covered_seen <= 1'b0;
      uncovered_seen <= 1'b0;
      frame_end_seen <= 1'b0;
    end else begin
      covered_seen <= label_valid && (label == 2'd1);
      uncovered_seen <= label_valid && (label == 2'd2);
      frame_end_seen <= frame_last_word_moving;

      assert (!frame_end_seen || !(covered_seen || uncovered_seen || label_valid));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      covered_running <= '0;
      uncovered_running <= '0;
      covered_count <= '0;
      uncovered_count <= '0;
    end else if (frame_end_seen) begin
      covered_running <= '0;
      uncovered_running <= '0;
      covered_count <= covered_running;
      uncovered_count <= uncovered_running;
    end else begin
      if (covered_seen) begin
        covered_running <= covered_running + 18'd1;
      end
      if (uncovered_seen) begin
        uncovered_running <= uncovered_running + 18'd1;
      end
    end
  end

endmodule
