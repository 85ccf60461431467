// Top-level testbench of the occlusion classifier
`timescale 1ns/1ps

module occ_tb;
  import occ_model::*;

  localparam int CANDIDATES = occ_pkg::NUM_CANDIDATES;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_GEOMETRY = 12'h014;
  localparam logic [11:0] ADDRESS_COVER_THRESHOLD = 12'h018;
  localparam logic [11:0] ADDRESS_UNCOVER_THRESHOLD = 12'h01C;
  localparam logic [11:0] ADDRESS_CONF_MIN = 12'h020;
  localparam logic [11:0] ADDRESS_FLIP_LIMIT = 12'h024;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h028;
  localparam logic [11:0] ADDRESS_COVERED_COUNT = 12'h02C;
  localparam logic [11:0] ADDRESS_UNCOVERED_COUNT = 12'h030;

  localparam logic [31:0] RESET_CTRL = 32'h0000_0001;
  localparam logic [31:0] RESET_GEOMETRY = 32'h0000_871E;
  localparam logic [31:0] RESET_THRESHOLD = 32'h0000_0800;
  localparam logic [31:0] RESET_CONF_MIN = 32'h0000_0008;
  localparam logic [31:0] RESET_FLIP_LIMIT = 32'h0000_0003;

  // Latency counts to the map-out word register inside the block. A word then passes the output
  // queue and the map_out port register, one edge each when the queue is empty, so the bench
  // takes these two edges off the latency it sees at the port.
  localparam int MAP_OUT_DEPTH = 2;

  // A STATUS, IRQ_STATUS or counter read shows a value up to this many fabric cycles older than the edge
  // that ends its address phase
  localparam int STATUS_AGE = 17;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic vec_in_valid = 1'b0;
  logic vec_in_ready;
  logic [45:0] vec_in_data = '0;
  logic map_in_valid = 1'b0;
  logic map_in_ready;
  logic [31:0] map_in_data = '0;
  logic map_out_valid;
  logic map_out_ready = 1'b0;
  logic [31:0] map_out_data;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic frame_start = 1'b0;
  logic frame_done;
  logic irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Another subordinate on the bus may stretch a transfer
  logic other_wait = 1'b0;
  assign ahb_hready = ahb_hreadyout & ~other_wait;

  occ_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .vec_in_valid(vec_in_valid),
    .vec_in_ready(vec_in_ready),
    .vec_in_data(vec_in_data),
    .map_in_valid(map_in_valid),
    .map_in_ready(map_in_ready),
    .map_in_data(map_in_data),
    .map_out_valid(map_out_valid),
    .map_out_ready(map_out_ready),
    .map_out_data(map_out_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .frame_start(frame_start),
    .frame_done(frame_done),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real core_period = 7.27;
  real fab_period = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    real fab_phase = 1.3;
    void'($value$plusargs("fab_phase_ns=%f", fab_phase));
    #(fab_phase);
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  // Failures
  int errors = 0;

  int edge_count = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0t, core edge %0d: %s", $realtime, edge_count, message);
    if (errors >= 8) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endfunction

  // Frames the hub sends and the maps they must give
  class frame_record;
    string name;
    frame_model candidates[$];
    bit viable[$];
    int beats;
    int words_seen;
    bit measure;
    bit finished;
    bit lost;
    int accept_edge[];
    int offer_edge[];

    function int words_expected();
      return candidates[0].map_words.size();
    endfunction
  endclass

  frame_record frames[$];
  int input_frame = 0;
  int output_frame = 0;
  int beats_taken = 0;

  // Hub streams
  logic [45:0] vec_queue[$];
  logic [31:0] map_in_queue[$];
  int vec_gap_percent = 0;
  int map_in_gap_percent = 0;
  int map_out_stall_percent = 0;
  int row_end_stall_percent = 0;
  int flush_stall_cycles = 0;
  int stall_cycles = 0;
  bit hold_last_word = 1'b0;
  bit release_with_start = 1'b0;
  bit start_from_hub = 1'b0;
  bit restart_streams = 1'b0;

  bit vec_moving = 1'b0;
  bit map_in_moving = 1'b0;
  bit map_out_moving = 1'b0;
  logic [31:0] map_out_word;
  bit map_out_was_valid = 1'b0;
  bit map_out_waiting = 1'b0;
  bit done_last_cycle = 1'b0;
  bit candidates_mode = 1'b0;

  // Core reset as seen at the ports
  int fall_edges = 0;
  int rise_edges = 0;
  bit reset_seen = 1'b0;
  bit core_in_reset = 1'b0;

  // Until the core has been in reset its registers hold what they powered up with, and the core reset reaches them
  // only two edges after core_rst_n falls, so no handshake at the ports is judged before then
  bit outputs_judged = 1'b0;
  bit reset_entered = 1'b0;
  int reset_end_edge = 0;

  // Prior-map load of the running frame
  frame_record map_frame;
  int map_frame_start = 0;
  int map_words_moved = 0;
  int vector_accept_edges[$];
  int fetched_row[];
  bit ready_fits[];
  bit map_ready_before = 1'b0;
  bit map_valid_before = 1'b0;

  // Frame control as the specification states it
  bit predicted_busy = 1'b0;
  bit predicted_pending = 1'b0;
  bit start_follows = 1'b0;
  int frames_started = 0;
  int dropped_starts = 0;

  task automatic clear_core_state();
    foreach (frames[i]) begin
      if (!frames[i].finished) frames[i].lost = 1'b1;
    end
    input_frame = frames.size();
    output_frame = frames.size();
    beats_taken = 0;
    map_frame = null;
    vec_queue.delete();
    map_in_queue.delete();
    predicted_busy = 1'b0;
    predicted_pending = 1'b0;
    start_follows = 1'b0;
    frames_started = frames.size();
    stall_cycles = 0;
    restart_streams = 1'b1;
  endtask

  // Edges, core reset and frame starts
  always @(posedge core_clk) begin
    bit start_now;
    edge_count++;
    if (!core_rst_n) begin
      rise_edges = 0;
      if (fall_edges < 2) fall_edges++;
      if (fall_edges == 2 && !core_in_reset) begin
        core_in_reset = 1'b1;
        reset_seen = 1'b1;
        reset_entered = 1'b1;
      end
    end else begin
      fall_edges = 0;
      if (core_in_reset) begin
        rise_edges++;
        if (rise_edges == 3) begin
          core_in_reset = 1'b0;
          reset_end_edge = edge_count;
        end
      end
    end

    if (reset_seen && !core_in_reset) begin
      start_now = start_follows;
      start_follows = 1'b0;
      if (frame_start) begin
        if (!predicted_busy && !start_now) begin
          start_now = 1'b1;
        end else if (!predicted_pending) begin
          predicted_pending = 1'b1;
        end else begin
          dropped_starts++;
        end
      end
      if (start_now) begin
        predicted_busy = 1'b1;
        if (frames_started >= frames.size()) fail("a frame starts with no frame queued at the hub");
        else open_prior_map(frames[frames_started]);
        frames_started++;
      end
    end
  end

  // Hub side, sampled at the falling edge and driven for the next rising edge
  always @(negedge core_clk) begin
    frame_record record;

    // Handshake rules at map_out
    if (map_out_waiting && !core_in_reset && outputs_judged) begin
      map_out_steady: assert (map_out_valid === 1'b1 && map_out_data === map_out_word)
        else fail($sformatf("map_out word %h changed to valid %b data %h before it moved", map_out_word, map_out_valid, map_out_data));
    end
    if (!core_in_reset && outputs_judged) begin
      frame_done_single: assert (!(done_last_cycle && frame_done === 1'b1))
        else fail("frame_done is high for more than one cycle");
    end
    done_last_cycle = frame_done === 1'b1;

    // Beats that moved at the last edge
    if (outputs_judged && vec_moving) begin
      void'(vec_queue.pop_front());
      if (input_frame < frames.size()) begin
        record = frames[input_frame];
        if (record.measure) record.accept_edge[beats_taken] = edge_count;
        beats_taken++;
        if (!candidates_mode && beats_taken == record.beats) begin
          input_frame++;
          beats_taken = 0;
        end
      end
      if (map_frame != null) vector_accept_edges.push_back(edge_count);
    end
    if (outputs_judged && map_in_moving) begin
      void'(map_in_queue.pop_front());
      map_words_moved++;
    end
    if (outputs_judged && map_out_moving) map_out_moved();
    else if (outputs_judged && frame_done) fail("frame_done pulses with no map word moving at that edge");

    // A frame in flight is lost once the core has entered reset
    if (reset_entered) begin
      clear_core_state();
      reset_entered = 1'b0;
    end

    // Outputs held low in core reset
    if (core_in_reset) begin
      if (vec_in_ready !== 1'b0) fail("vec_in_ready is not low in core reset");
      if (map_in_ready !== 1'b0) fail("map_in_ready is not low in core reset");
      if (map_out_valid !== 1'b0) fail("map_out_valid is not low in core reset");
      if (frame_done !== 1'b0) fail("frame_done is not low in core reset");
      if (irq !== 1'b0) fail("irq is not low in core reset");
      outputs_judged = 1'b1;
    end else if (reset_seen) begin
      check_map_in_ready();
      check_ready_outside_frame();
    end

    // Offer edge of a new word
    if (reset_seen && !core_in_reset && map_out_valid === 1'b1 && (!map_out_was_valid || map_out_moving)) begin
      if (output_frame < frames.size() && frames[output_frame].measure)
        frames[output_frame].offer_edge[frames[output_frame].words_seen] = edge_count;
    end
    map_out_was_valid = map_out_valid === 1'b1;

    // A start raised by the hub together with the last word's move
    if (start_from_hub) begin
      frame_start = 1'b0;
      start_from_hub = 1'b0;
    end

    // Streams restart from the first beat of a frame after a core reset
    if (restart_streams) begin
      vec_in_valid = 1'b0;
      map_in_valid = 1'b0;
      restart_streams = 1'b0;
    end else begin
      if (!vec_in_valid || vec_moving) begin
        vec_in_valid = 1'b0;
        if (vec_queue.size() > 0 && $urandom_range(99) >= vec_gap_percent) begin
          vec_in_valid = 1'b1;
          vec_in_data = vec_queue[0];
        end
      end
      if (!map_in_valid || map_in_moving) begin
        map_in_valid = 1'b0;
        if (map_in_queue.size() > 0 && $urandom_range(99) >= map_in_gap_percent) begin
          map_in_valid = 1'b1;
          map_in_data = map_in_queue[0];
        end
      end
    end

    // Back-pressure on map_out
    if (stall_cycles > 0) begin
      stall_cycles--;
      map_out_ready = 1'b0;
    end else if (hold_last_word && last_word_offered()) begin
      map_out_ready = 1'b0;
      if (release_with_start) begin
        map_out_ready = 1'b1;
        frame_start = 1'b1;
        start_from_hub = 1'b1;
        hold_last_word = 1'b0;
        release_with_start = 1'b0;
      end
    end else begin
      map_out_ready = $urandom_range(99) >= map_out_stall_percent;
    end

    // Moves at the next edge
    vec_moving = vec_in_valid && vec_in_ready === 1'b1;
    map_in_moving = map_in_valid && map_in_ready === 1'b1;
    map_out_moving = map_out_valid === 1'b1 && map_out_ready;
    map_out_waiting = map_out_valid === 1'b1 && !map_out_ready;
    map_out_word = map_out_data;
    map_ready_before = map_in_ready === 1'b1;
    map_valid_before = map_in_valid;
  end

  function automatic bit last_word_offered();
    if (output_frame >= frames.size()) return 1'b0;
    return map_out_valid === 1'b1 && frames[output_frame].words_seen == frames[output_frame].words_expected() - 1;
  endfunction

  // Ready must stay low between the last input beat of a frame and the next start
  function automatic void check_ready_outside_frame();
    bit vec_allowed;
    frame_record record;
    if (candidates_mode) return;
    vec_allowed = 1'b0;
    if (input_frame < frames_started && input_frame < frames.size()) begin
      record = frames[input_frame];
      vec_allowed = beats_taken < record.beats;
    end
    if (vec_in_ready === 1'b1 && !vec_allowed) fail("vec_in_ready is high outside a frame's input beats");
    if (vec_in_ready === 1'bx) fail("vec_in_ready is unknown");
    if (map_out_valid === 1'bx) fail("map_out_valid is unknown");
    if (frame_done === 1'bx) fail("frame_done is unknown");
    if (irq === 1'bx) fail("irq is unknown");
  endfunction

  // map_in_ready, cycle by cycle
  // A label row has been fetched from the banks once the words of its first window are captured, at
  // E9 of the vector (r+2, 2) that completes that window. The row being loaded may then run up to
  // nine rows past it (rows 0 to 8 before the first fetch). Ready comes from a flop that cannot see
  // whether a beat moves at this edge, so a high ready with valid low still counts as a beat taken,
  // and the word judged is the one after it.
  localparam int FETCH_EDGE = 9;
  localparam int LOAD_LEAD = 9;

  function automatic void open_prior_map(frame_record record);
    map_frame = record;
    map_frame_start = edge_count;
    map_words_moved = 0;
    vector_accept_edges.delete();
    fetched_row = new[record.candidates.size()];
    ready_fits = new[record.candidates.size()];
    foreach (fetched_row[k]) begin
      fetched_row[k] = -1;
      ready_fits[k] = 1'b1;
    end
  endfunction

  function automatic int next_map_word();
    return map_words_moved + int'(map_ready_before && !map_valid_before);
  endfunction

  function automatic bit map_ready_rule(int candidate);
    frame_model model;
    int words_per_row;
    model = map_frame.candidates[candidate];
    if (!model.setup.prior_en) return 1'b0;
    words_per_row = model.setup.width / 8;
    while (fetched_row[candidate] < model.setup.height - 3) begin
      int beat;
      beat = (fetched_row[candidate] + 3) * model.setup.width + 2;
      if (beat >= vector_accept_edges.size() || vector_accept_edges[beat] + FETCH_EDGE > edge_count) break;
      fetched_row[candidate]++;
    end
    if (next_map_word() >= model.setup.height * words_per_row) return 1'b0;
    return next_map_word() / words_per_row <= fetched_row[candidate] + LOAD_LEAD;
  endfunction

  // Ready is low at the start edge, and may still be low at the next one
  function automatic void check_map_in_ready();
    bit actual;
    bit fits[];
    bit any_fits;
    int first;
    if (map_in_ready !== 1'b0 && map_in_ready !== 1'b1) begin
      fail("map_in_ready is unknown");
      return;
    end
    actual = map_in_ready;
    if (map_frame == null || edge_count == map_frame_start) begin
      if (actual) fail("map_in_ready is high outside a frame");
      return;
    end

    // Of several configurations, those whose ready matched so far
    fits = new[map_frame.candidates.size()];
    any_fits = 1'b0;
    first = -1;
    foreach (fits[k]) begin
      fits[k] = 1'b0;
      if (!map_frame.viable[k] || !ready_fits[k]) continue;
      if (first < 0) first = k;
      fits[k] = actual == map_ready_rule(k) || (edge_count == map_frame_start + 1 && !actual);
      if (fits[k]) any_fits = 1'b1;
    end
    if (first < 0) begin
      fail($sformatf("frame %s: no configuration is left to judge map_in_ready by", map_frame.name));
    end else if (!any_fits) begin
      fail($sformatf("frame %s: map_in_ready is %b, expected %b for prior-map word %0d (row %0d) with label row %0d fetched last",
                     map_frame.name, actual, map_ready_rule(first), next_map_word(),
                     next_map_word() / (map_frame.candidates[first].setup.width / 8), fetched_row[first]));
    end else begin
      ready_fits = fits;
    end
  endfunction

  // Compare one map word with every configuration the frame may have used
  task automatic map_out_moved();
    frame_record record;
    int index;
    bit any;
    bit last;
    bit done_allowed;
    if (output_frame >= frames.size()) begin
      fail($sformatf("map word %h moves with no frame expected", map_out_word));
      return;
    end
    record = frames[output_frame];
    index = record.words_seen;
    any = 1'b0;
    last = 1'b0;
    done_allowed = 1'b0;
    foreach (record.candidates[k]) begin
      if (!record.viable[k]) continue;
      if (index >= record.candidates[k].map_words.size()) begin
        if (record.candidates.size() == 1) report_word_mismatch(record, index);
        record.viable[k] = 1'b0;
        continue;
      end

      // A single expected map is compared word by word to the end, a set of candidates is narrowed
      if (record.candidates[k].map_words[index] !== map_out_word) begin
        if (record.candidates.size() == 1) begin
          report_word_mismatch(record, index);
        end else begin
          record.viable[k] = 1'b0;
          continue;
        end
      end
      if (index == record.candidates[k].map_words.size() - 1) begin
        if (frame_done === 1'b1) done_allowed = 1'b1;
        else record.viable[k] = 1'b0;
      end else if (frame_done === 1'b1) begin
        record.viable[k] = 1'b0;
      end
      if (record.viable[k]) any = 1'b1;
    end
    record.words_seen++;
    if (!any) begin
      if (record.candidates.size() > 1)
        fail($sformatf("frame %s word %0d is %h and frame_done %b, which fits no whole configuration set", record.name,
                       index, map_out_word, frame_done));
      else if (frame_done === 1'b1)
        fail($sformatf("frame %s: frame_done after word %0d of %0d", record.name, index + 1, record.words_expected()));
      else
        fail($sformatf("frame %s: no frame_done after its last word %0d", record.name, index));
      record.finished = 1'b1;
      output_frame++;
      return;
    end
    if (done_allowed) begin
      $display("frame %s: %0d map words match, frame_done at edge %0d", record.name, record.words_seen, edge_count);
      record.finished = 1'b1;
      output_frame++;
      predicted_busy = 1'b0;
      if (predicted_pending) begin
        predicted_pending = 1'b0;
        start_follows = 1'b1;
      end
      if (candidates_mode) begin
        for (int k = 0; k < record.candidates.size(); k++) begin
          if (record.viable[k])
            $display("frame %s used the set of %0dx%0d blocks", record.name, record.candidates[k].setup.width,
                     record.candidates[k].setup.height);
        end
      end
    end else begin
      check_stall_plan(record, index);
    end
  endtask

  task automatic report_word_mismatch(frame_record record, int index);
    frame_model model;
    int row;
    int col;
    logic [31:0] expected;
    model = record.candidates[0];
    if (index >= model.map_words.size()) begin
      fail($sformatf("frame %s: extra map word %0d (%h) after %0d words", record.name, index, map_out_word,
                     model.map_words.size()));
      return;
    end
    expected = model.map_words[index];
    row = index / (model.setup.width / 8);
    for (int k = 0; k < 8; k++) begin
      if (expected[4 * k +: 4] !== map_out_word[4 * k +: 4]) begin
        col = (index % (model.setup.width / 8)) * 8 + k;
        fail($sformatf("frame %s word %0d block (%0d,%0d): expected label %0d counter %0d, got %h; model: %s", record.name,
                       index, row, col, expected[4 * k +: 2], expected[4 * k + 2 +: 2], map_out_word[4 * k +: 4],
                       model.describe(row, col)));
      end
    end
  endtask

  // Back-pressure at row ends and across the two flush rows
  function automatic void check_stall_plan(frame_record record, int index);
    int words_per_row;
    int height;
    words_per_row = record.candidates[0].setup.width / 8;
    height = record.candidates[0].setup.height;
    if (row_end_stall_percent > 0 && index % words_per_row == words_per_row - 1 && $urandom_range(99) < row_end_stall_percent)
      stall_cycles = $urandom_range(40, 1);
    if (flush_stall_cycles > 0 && (index + 1 == (height - 2) * words_per_row || index + 1 == (height - 1) * words_per_row))
      stall_cycles = flush_stall_cycles + $urandom_range(40);
  endfunction

  // Fabric side, driven at the falling edge and sampled for the next rising edge
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
    logic [1:0] trans;
    bit select;
  } ahb_op_t;

  ahb_op_t ahb_ops[$];
  logic [31:0] ahb_read_data[$];
  bit ahb_error[$];
  bit release_fabric_reset = 1'b0;
  realtime ahb_complete_time = 0;

  function automatic ahb_op_t make_op(bit write, logic [11:0] address, logic [31:0] data = '0, logic [2:0] size = 3'd2,
                                      logic [1:0] trans = 2'b10, bit select = 1'b1);
    ahb_op_t op;
    op.write = write;
    op.address = address;
    op.data = data;
    op.size = size;
    op.trans = trans;
    op.select = select;
    return op;
  endfunction

  task automatic drive_address(int index);
    if (index < 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      return;
    end
    ahb_hsel = ahb_ops[index].select;
    ahb_haddr = ahb_ops[index].address;
    ahb_htrans = ahb_ops[index].trans;
    ahb_hwrite = ahb_ops[index].write;
    ahb_hsize = ahb_ops[index].size;
  endtask

  // Runs the queued transfers back to back and records each response
  task automatic ahb_run();
    int presented;
    int in_data;
    bit first_error;
    bit ready;
    bit response;
    logic [31:0] read_data;
    bit complete;
    ahb_read_data.delete();
    ahb_error.delete();
    foreach (ahb_ops[i]) begin
      ahb_read_data.push_back('0);
      ahb_error.push_back(1'b0);
    end
    presented = ahb_ops.size() > 0 ? 0 : -1;
    in_data = -1;
    first_error = 1'b0;
    @(negedge fab_clk);
    if (release_fabric_reset) begin
      fab_rst_n = 1'b1;
      release_fabric_reset = 1'b0;
    end
    drive_address(presented);
    while (presented >= 0 || in_data >= 0) begin
      ready = ahb_hreadyout === 1'b1;
      response = ahb_hresp === 1'b1;
      read_data = ahb_hrdata;
      complete = 1'b0;
      if (ahb_hreadyout === 1'bx || ahb_hresp === 1'bx) fail("ahb_hreadyout or ahb_hresp is unknown");
      if (in_data >= 0) begin
        if (!ready) begin
          if (!response) fail($sformatf("wait state on a transfer to %h", ahb_ops[in_data].address));
          else if (first_error) fail($sformatf("ERROR response to %h longer than two cycles", ahb_ops[in_data].address));
          first_error = response;
        end else begin
          complete = 1'b1;
          if (response && !first_error) fail($sformatf("ERROR response to %h without its first cycle", ahb_ops[in_data].address));
          if (!response && first_error) fail($sformatf("first ERROR cycle to %h ends with OKAY", ahb_ops[in_data].address));
          ahb_error[in_data] = response;
          ahb_read_data[in_data] = read_data;
          first_error = 1'b0;
        end
      end else if (!ready) begin
        fail("ahb_hreadyout is low with no transfer in its data phase");
      end
      @(negedge fab_clk);
      if (complete) begin
        in_data = -1;
        ahb_complete_time = $realtime - fab_period / 2.0;
      end
      if (ready && !other_wait && presented >= 0) begin
        in_data = presented;
        ahb_hwdata = ahb_ops[presented].data;
        presented = presented + 1 < ahb_ops.size() ? presented + 1 : -1;
        drive_address(presented);
      end
    end
    ahb_ops.delete();
  endtask

  // Fabric-side copy of the registers the bench wrote
  logic [31:0] fabric_ctrl = RESET_CTRL;
  logic [31:0] fabric_geometry = RESET_GEOMETRY;
  logic [31:0] fabric_cover = RESET_THRESHOLD;
  logic [31:0] fabric_uncover = RESET_THRESHOLD;
  logic [31:0] fabric_conf_min = RESET_CONF_MIN;
  logic [31:0] fabric_flip = RESET_FLIP_LIMIT;
  realtime last_write_time = 0;

  function automatic void fabric_registers_reset();
    fabric_ctrl = RESET_CTRL;
    fabric_geometry = RESET_GEOMETRY;
    fabric_cover = RESET_THRESHOLD;
    fabric_uncover = RESET_THRESHOLD;
    fabric_conf_min = RESET_CONF_MIN;
    fabric_flip = RESET_FLIP_LIMIT;
  endfunction

  function automatic setup_t fabric_setup();
    return setup_from_registers(fabric_ctrl, fabric_geometry, fabric_cover, fabric_uncover, fabric_conf_min, fabric_flip);
  endfunction

  function automatic setup_t reset_setup();
    return setup_from_registers(RESET_CTRL, RESET_GEOMETRY, RESET_THRESHOLD, RESET_THRESHOLD, RESET_CONF_MIN, RESET_FLIP_LIMIT);
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    ahb_ops.push_back(make_op(1'b1, address, data));
    ahb_run();
    if (ahb_error[0]) fail($sformatf("write of %h to %h gets ERROR", data, address));
    last_write_time = ahb_complete_time;
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    ahb_ops.push_back(make_op(1'b0, address));
    ahb_run();
    if (ahb_error[0]) fail($sformatf("read of %h gets ERROR", address));
    data = ahb_read_data[0];
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Whole configuration, written back to back
  task automatic write_config(logic [31:0] ctrl, logic [31:0] geometry, logic [31:0] cover_threshold, logic [31:0] uncover_threshold,
                              logic [31:0] conf_min, logic [31:0] flip);
    ahb_ops.push_back(make_op(1'b1, ADDRESS_CTRL, ctrl));
    ahb_ops.push_back(make_op(1'b1, ADDRESS_GEOMETRY, geometry));
    ahb_ops.push_back(make_op(1'b1, ADDRESS_COVER_THRESHOLD, cover_threshold));
    ahb_ops.push_back(make_op(1'b1, ADDRESS_UNCOVER_THRESHOLD, uncover_threshold));
    ahb_ops.push_back(make_op(1'b1, ADDRESS_CONF_MIN, conf_min));
    ahb_ops.push_back(make_op(1'b1, ADDRESS_FLIP_LIMIT, flip));
    ahb_run();
    foreach (ahb_error[i]) begin
      if (ahb_error[i]) fail("configuration write gets ERROR");
    end
    fabric_ctrl = ctrl;
    fabric_geometry = geometry;
    fabric_cover = cover_threshold;
    fabric_uncover = uncover_threshold;
    fabric_conf_min = conf_min;
    fabric_flip = flip;
    last_write_time = ahb_complete_time;
  endtask

  // A write reaches the core within 12 fabric cycles plus 12 core cycles after its data phase
  task automatic wait_config_landed();
    realtime landed;
    landed = last_write_time + 12.0 * fab_period + 12.0 * core_period;
    while ($realtime < landed) @(negedge core_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(negedge fab_clk);
  endtask

  task automatic pulse_start();
    @(negedge core_clk);
    frame_start = 1'b1;
    @(negedge core_clk);
    frame_start = 1'b0;
  endtask

  // Scenes
  int object_count;
  int object_row[4];
  int object_col[4];
  int object_height[4];
  int object_width[4];
  int object_dx[4];
  int object_dy[4];
  int background_dx;
  int background_dy;

  function automatic void new_scene(int width, int height);
    background_dx = $urandom_range(48) - 24;
    background_dy = $urandom_range(24) - 12;
    object_count = $urandom_range(4, 2);
    for (int i = 0; i < object_count; i++) begin
      object_height[i] = $urandom_range(height / 2 + 1, 2);
      object_width[i] = $urandom_range(width / 3 + 2, 2);
      object_row[i] = $urandom_range(height) - 1;
      object_col[i] = $urandom_range(width) - 1;
      object_dx[i] = $urandom_range(192) - 96;
      object_dy[i] = $urandom_range(96) - 48;
    end
  endfunction

  // Objects move on by their own motion each frame
  function automatic void advance_scene();
    for (int i = 0; i < object_count; i++) begin
      object_row[i] += object_dy[i] / 32;
      object_col[i] += object_dx[i] / 32;
    end
  endfunction

  function automatic int noise(int range);
    return $urandom_range(2 * range) - range;
  endfunction

  function automatic logic [45:0] object_beat(int row, int col);
    int dx;
    int dy;
    int conf;
    dx = background_dx;
    dy = background_dy;
    for (int i = 0; i < object_count; i++) begin
      if (row >= object_row[i] && row < object_row[i] + object_height[i] && col >= object_col[i] && col < object_col[i] + object_width[i]) begin
        dx = object_dx[i];
        dy = object_dy[i];
      end
    end
    conf = $urandom_range(99) < 10 ? $urandom_range(10) : $urandom_range(63, 24);
    return make_beat(dx + noise(3), dy + noise(2), -dx + noise(3), -dy + noise(2), conf);
  endfunction

  function automatic int extreme_x();
    int values[8] = '{-1024, -1023, -2, -1, 0, 1, 1022, 1023};
    return $urandom_range(99) < 70 ? values[$urandom_range(7)] : $urandom_range(2047) - 1024;
  endfunction

  function automatic int extreme_y();
    int values[8] = '{-256, -255, -2, -1, 0, 1, 254, 255};
    return $urandom_range(99) < 70 ? values[$urandom_range(7)] : $urandom_range(511) - 256;
  endfunction

  function automatic logic [45:0] extreme_beat();
    int conf;
    int choice;
    choice = $urandom_range(3);
    conf = choice == 0 ? 0 : choice == 1 ? 63 : $urandom_range(63);
    return make_beat(extreme_x(), extreme_y(), extreme_x(), extreme_y(), conf);
  endfunction

  // Equal forward and backward fields give equal cover and uncover sums, so every block is clear
  // unless the two datapaths differ. At full scale the terms reach the top bits of the products.
  function automatic logic [45:0] mirrored_beat(bit full_scale);
    int fx;
    int fy;
    int conf;
    if (full_scale) begin
      fx = $urandom_range(1) ? 1023 - $urandom_range(1) : -1024 + $urandom_range(1);
      fy = $urandom_range(1) ? 255 - $urandom_range(1) : -256 + $urandom_range(1);
      conf = $urandom_range(63, 48);
    end else begin
      fx = extreme_x();
      fy = extreme_y();
      conf = $urandom_range(1) ? 63 : $urandom_range(63);
    end
    return make_beat(fx, fy, fx, fy, conf);
  endfunction

  // Vectors on a grid of 4 quarter pixels and low confidences give equal and near-equal scores, and
  // the candidates' backward vectors point into different blocks of the prior map.
  function automatic logic [45:0] grid_beat(bit still);
    int fx;
    int fy;
    fx = still ? 0 : 4 * ($urandom_range(24) - 12);
    fy = still ? 0 : 4 * ($urandom_range(24) - 12);
    return make_beat(fx, fy, 4 * ($urandom_range(24) - 12), 4 * ($urandom_range(24) - 12), $urandom_range(3, 1));
  endfunction

  localparam int SCENE_OBJECTS = 0;
  localparam int SCENE_RANDOM = 1;
  localparam int SCENE_EXTREME = 2;
  localparam int SCENE_MIRRORED = 3;
  localparam int SCENE_MIRRORED_FULL = 4;
  localparam int SCENE_GRID = 5;
  localparam int SCENE_GRID_STILL = 6;

  function automatic void fill_vectors(frame_model model, int kind);
    model.vectors = new[model.setup.width * model.setup.height];
    for (int row = 0; row < model.setup.height; row++) begin
      for (int col = 0; col < model.setup.width; col++) begin
        case (kind)
          SCENE_OBJECTS: model.vectors[row * model.setup.width + col] = object_beat(row, col);
          SCENE_RANDOM: model.vectors[row * model.setup.width + col] = {$urandom, $urandom};
          SCENE_MIRRORED: model.vectors[row * model.setup.width + col] = mirrored_beat(1'b0);
          SCENE_MIRRORED_FULL: model.vectors[row * model.setup.width + col] = mirrored_beat(1'b1);
          SCENE_GRID: model.vectors[row * model.setup.width + col] = grid_beat(1'b0);
          SCENE_GRID_STILL: model.vectors[row * model.setup.width + col] = grid_beat(1'b1);
          default: model.vectors[row * model.setup.width + col] = extreme_beat();
        endcase
      end
    end
  endfunction

  function automatic void fill_random_prior(frame_model model);
    model.prior_words = new[model.setup.width * model.setup.height / 8];
    foreach (model.prior_words[i]) model.prior_words[i] = $urandom;
  endfunction

  // The map of the last finished frame feeds the next one when the geometry matches
  frame_model last_model;

  function automatic void fill_prior(frame_model model);
    if (last_model != null && last_model.setup.width == model.setup.width && last_model.setup.height == model.setup.height)
      model.prior_words = last_model.map_words;
    else
      fill_random_prior(model);
  endfunction

  function automatic frame_record add_frame(string name, frame_model model, bit measure = 1'b0);
    frame_record record;
    record = new();
    record.name = name;
    record.candidates.push_back(model);
    record.viable.push_back(1'b1);
    record.beats = model.vectors.size();
    record.measure = measure;
    if (measure) begin
      record.accept_edge = new[record.beats];
      record.offer_edge = new[model.map_words.size()];
    end
    foreach (model.vectors[i]) vec_queue.push_back(model.vectors[i]);
    if (model.setup.prior_en) begin
      foreach (model.prior_words[i]) map_in_queue.push_back(model.prior_words[i]);
    end
    frames.push_back(record);
    last_model = model;
    return record;
  endfunction

  // One frame with the configuration the fabric holds
  function automatic frame_record queue_frame(string name, int kind, bit measure = 1'b0);
    frame_model model;
    model = new(CANDIDATES);
    model.setup = fabric_setup();
    fill_vectors(model, kind);
    fill_prior(model);
    model.run();
    return add_frame(name, model, measure);
  endfunction

  // Waits until every queued frame has finished, with a watchdog on progress
  int progress_edge = 0;

  task automatic wait_frames();
    while (output_frame < frames.size()) begin
      @(negedge core_clk);
      if (vec_moving || map_in_moving || map_out_moving) progress_edge = edge_count;
      if (edge_count - progress_edge > 5000) begin
        fail($sformatf("frame %s stops: nothing moves for 5000 cycles (%0d of %0d words, %0d beats taken)",
                       frames[output_frame].name, frames[output_frame].words_seen, frames[output_frame].words_expected(),
                       beats_taken));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // Statistics and frame count of the last finished frame
  task automatic check_statistics(int frame_count);
    frame_model model;
    fab_cycles(STATUS_AGE);
    model = frames[frames.size() - 1].candidates[0];
    reg_expect(ADDRESS_FRAME_COUNT, frame_count & 32'hFFFF, "FRAME_COUNT");
    reg_expect(ADDRESS_COVERED_COUNT, model.covered_count, "COVERED_COUNT");
    reg_expect(ADDRESS_UNCOVERED_COUNT, model.uncovered_count, "UNCOVERED_COUNT");
  endtask

  // Both resets at the start of every run
  task automatic apply_resets();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_cycles(6);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    while (core_in_reset || !reset_seen) @(negedge core_clk);
    core_cycles(2);
  endtask

  // Sustained workload
  task automatic test_workload();
    frame_record first;
    frame_record second;
    int label_latency;
    int bottom_latency;
    int row_cycles;
    int port_latency;
    new_scene(240, 135);
    first = queue_frame("workload-1", SCENE_OBJECTS, 1'b1);
    advance_scene();
    second = queue_frame("workload-2", SCENE_OBJECTS, 1'b1);
    pulse_start();
    core_cycles(100);
    pulse_start();
    wait_frames();
    check_statistics(2);

    label_latency = 0;
    bottom_latency = 0;
    row_cycles = 0;
    port_latency = 0;
    foreach (frames[f]) begin
      frame_model model;
      int words_per_row;
      model = frames[f].candidates[0];
      words_per_row = model.setup.width / 8;
      for (int index = 0; index < model.map_words.size(); index++) begin
        int row;
        int col;
        int last_beat;
        int latency;
        row = index / words_per_row;
        col = (index % words_per_row) * 8 + 7;
        last_beat = clamp(row + 2, 0, model.setup.height - 1) * model.setup.width + clamp(col + 2, 0, model.setup.width - 1);
        latency = frames[f].offer_edge[index] - frames[f].accept_edge[last_beat];
        if (row < model.setup.height - 2) begin
          if (latency > port_latency) port_latency = latency;
        end else if (latency - MAP_OUT_DEPTH > bottom_latency) begin
          bottom_latency = latency - MAP_OUT_DEPTH;
        end
        if (row > 0 && index % words_per_row == 0) begin
          int cycles;
          cycles = frames[f].offer_edge[index] - frames[f].offer_edge[index - words_per_row];
          if (cycles > row_cycles) row_cycles = cycles;
        end
      end
    end
    label_latency = port_latency - MAP_OUT_DEPTH;
    $display("last window vector to map word offered at map_out: %0d cycles", port_latency);
    $display("FIGURE row_cycles %0d", row_cycles);
    $display("FIGURE label_latency %0d", label_latency);
    $display("FIGURE bottom_label_latency %0d", bottom_latency);
    if (row_cycles > 240 + 3) fail($sformatf("a row of labels takes %0d cycles, above W + 3", row_cycles));
    if (label_latency > 13) fail($sformatf("label latency is %0d cycles, above 13", label_latency));
  endtask

  // Back-pressure at row ends and flush rows, gaps on every stream
  task automatic test_backpressure();
    int width_words[3];
    int heights[3];
    width_words[0] = $urandom_range(5, 2);
    width_words[1] = 30;
    width_words[2] = 1;
    heights[0] = $urandom_range(14, 9);
    heights[1] = 4;
    heights[2] = 3;
    vec_gap_percent = 30;
    map_in_gap_percent = 40;
    map_out_stall_percent = 35;
    row_end_stall_percent = 60;
    flush_stall_cycles = 110;
    for (int i = 0; i < 3; i++) begin
      write_config(32'h1, {16'h0, 8'(heights[i]), 8'(width_words[i])}, 32'd1200, 32'd1500, 32'd6, i);
      wait_config_landed();
      new_scene(8 * width_words[i], heights[i]);
      repeat (2) begin
        void'(queue_frame($sformatf("stall-%0dx%0d-%0d", 8 * width_words[i], heights[i], frames.size()), SCENE_OBJECTS));
        advance_scene();
        pulse_start();
        wait_frames();
      end
    end
    check_statistics(6);
    map_out_stall_percent = 95;
    write_config(32'h1, 32'h0000_0A03, 32'd900, 32'd900, 32'd4, 32'd1);
    wait_config_landed();
    new_scene(24, 10);
    void'(queue_frame("stall-heavy", SCENE_OBJECTS));
    pulse_start();
    wait_frames();
  endtask

  // Core reset alone in mid-traffic on all three streams
  task automatic core_reset_in_traffic(int fall_fraction_percent);
    #(core_period * fall_fraction_percent / 100.0);
    core_rst_n = 1'b0;
  endtask

  task automatic test_core_reset();
    frame_record record;
    int first_move;
    write_config(32'h1, 32'h0000_0802, 32'd1000, 32'd1000, 32'd8, 32'd1);
    wait_config_landed();
    reg_write(ADDRESS_IRQ_ENABLE, 32'h3);
    new_scene(16, 8);
    void'(queue_frame("before-reset", SCENE_OBJECTS));
    pulse_start();
    wait_frames();
    core_cycles(2);
    if (irq !== 1'b1) fail("irq is not high with DONE pending and enabled");

    // Reset with every stream moving and a word held at map_out
    new_scene(16, 8);
    vec_gap_percent = 20;
    map_in_gap_percent = 20;
    map_out_stall_percent = 30;
    record = queue_frame("lost-in-reset", SCENE_OBJECTS);
    pulse_start();
    while (beats_taken < record.beats / 2) @(negedge core_clk);
    stall_cycles = 6;
    core_cycles(3);
    $display("core reset with %0d of %0d beats and %0d of %0d words moved, map_out_valid %b", beats_taken, record.beats,
             record.words_seen, record.words_expected(), map_out_valid);
    core_reset_in_traffic(30);
    while (!core_in_reset) @(negedge core_clk);
    core_cycles(1);
    if (!record.lost) fail("bench lost track of the frame in reset");
    fab_cycles(STATUS_AGE);
    reg_expect(ADDRESS_STATUS, 32'h4, "STATUS in core reset");
    reg_expect(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS in core reset");
    reg_write(ADDRESS_IRQ_STATUS, 32'h3);
    reg_expect(ADDRESS_FRAME_COUNT, 32'h0, "FRAME_COUNT in core reset");
    reg_expect(ADDRESS_COVERED_COUNT, 32'h0, "COVERED_COUNT in core reset");
    reg_expect(ADDRESS_UNCOVERED_COUNT, 32'h0, "UNCOVERED_COUNT in core reset");
    vec_gap_percent = 0;
    map_in_gap_percent = 0;
    map_out_stall_percent = 0;

    // Frame start and hub beats from the end-of-reset edge, with the core holding the reset configuration
    new_scene(240, 135);
    begin
      frame_model model;
      model = new(CANDIDATES);
      model.setup = reset_setup();
      fill_vectors(model, SCENE_OBJECTS);
      fill_random_prior(model);
      model.run();
      record = add_frame("at-reset-end", model, 1'b1);
    end
    @(negedge core_clk);
    #1.0;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    @(negedge core_clk);
    frame_start = 1'b1;
    @(negedge core_clk);
    frame_start = 1'b0;
    if (reset_end_edge != edge_count) fail("bench reset tracking is off");
    while (beats_taken == 0) @(negedge core_clk);
    first_move = record.accept_edge[0] - reset_end_edge;
    $display("first vector beat moves %0d edges after the end-of-reset edge", first_move);
    if (first_move < 1) fail("a vector beat moves at the end-of-reset edge");

    // Second reset after two rows of the reset-size frame, then a start one edge too early
    while (record.words_seen < 60) @(negedge core_clk);
    stall_cycles = 8;
    core_cycles(2);
    core_reset_in_traffic(60);
    while (!core_in_reset) @(negedge core_clk);
    core_cycles(10);
    @(negedge core_clk);
    #2.0;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    @(negedge core_clk);
    frame_start = 1'b1;
    @(negedge core_clk);
    frame_start = 1'b0;
    core_cycles(60);
    reg_expect(ADDRESS_STATUS, 32'h0, "STATUS after a start in core reset");

    // The fabric's configuration lands again and a clean frame runs
    wait_config_landed();
    core_cycles(12 + int'(12.0 * fab_period / core_period) + 2);
    new_scene(16, 8);
    last_model = null;
    void'(queue_frame("after-reset", SCENE_OBJECTS));
    pulse_start();
    wait_frames();
    check_statistics(1);
    reg_expect(ADDRESS_IRQ_STATUS, 32'h1, "IRQ_STATUS after a frame");

    // Test mode bypasses the synchronizer, so a reset pulse between two edges clears the core at once
    new_scene(16, 8);
    record = queue_frame("lost-in-test-mode-reset", SCENE_OBJECTS);
    pulse_start();
    while (beats_taken < record.beats / 2 || vec_in_ready !== 1'b1) @(negedge core_clk);
    test_mode = 1'b1;
    #1.0;
    core_in_reset = 1'b1;
    core_rst_n = 1'b0;
    #0.5;
    if (vec_in_ready !== 1'b0) fail("vec_in_ready stays high through a core reset in test mode");
    if (irq !== 1'b0) fail("irq stays high through a core reset in test mode");
    #0.5;
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    reset_entered = 1'b1;
    core_cycles(2);
    test_mode = 1'b0;
    if (!record.lost) fail("bench lost track of the frame in the test-mode reset");
    core_cycles(12 + int'(12.0 * fab_period / core_period) + 2);
    new_scene(16, 8);
    last_model = null;
    void'(queue_frame("after-test-mode-reset", SCENE_OBJECTS));
    pulse_start();
    wait_frames();
    check_statistics(1);
  endtask

  // Fabric reset alone in mid-traffic, and during configuration transfers
  task automatic test_fabric_reset();
    frame_record record;
    realtime fall_time;
    write_config(32'h1, 32'h0000_0903, 32'd1100, 32'd1300, 32'd5, 32'd2);
    wait_config_landed();
    reg_write(ADDRESS_IRQ_ENABLE, 32'h1);
    new_scene(24, 9);
    void'(queue_frame("irq-source", SCENE_OBJECTS));
    pulse_start();
    wait_frames();
    core_cycles(4);
    if (irq !== 1'b1) fail("irq is not high after frame_done with DONE enabled");

    // Reset in mid-frame, which keeps the frame's configuration
    new_scene(24, 9);
    vec_gap_percent = 15;
    map_out_stall_percent = 15;
    record = queue_frame("through-fabric-reset", SCENE_OBJECTS);
    pulse_start();
    while (record.words_seen < 4) @(negedge core_clk);
    #3.7;
    fab_rst_n = 1'b0;
    fall_time = $realtime;
    fabric_registers_reset();
    fab_cycles(1);
    while ($realtime < fall_time + 4.0 * core_period) begin
      @(negedge core_clk);
    end
    if (irq !== 1'b0) fail("irq does not fall within 4 core cycles of the fabric reset");
    repeat (6) begin
      @(negedge fab_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("AHB response is not OKAY and ready during fabric reset");
    end

    // Write and read-back in the first cycle after the release
    release_fabric_reset = 1'b1;
    ahb_ops.push_back(make_op(1'b1, ADDRESS_GEOMETRY, 32'h0000_0301));
    ahb_ops.push_back(make_op(1'b0, ADDRESS_GEOMETRY));
    ahb_ops.push_back(make_op(1'b0, ADDRESS_FLIP_LIMIT));
    ahb_ops.push_back(make_op(1'b0, ADDRESS_IRQ_STATUS));
    ahb_run();
    fabric_geometry = 32'h0000_0301;
    last_write_time = ahb_complete_time;
    if (ahb_error[0] || ahb_error[1]) fail("ERROR on the first transfers after the fabric reset");
    if (ahb_read_data[1] !== 32'h0000_0301) fail($sformatf("GEOMETRY written in the first cycle after the fabric reset reads %h", ahb_read_data[1]));
    if (ahb_read_data[2] !== RESET_FLIP_LIMIT) fail($sformatf("FLIP_LIMIT after the fabric reset reads %h", ahb_read_data[2]));
    if (record.finished) fail("test frame ended before the pending bits could be read");
    if (ahb_read_data[3] !== 32'h0) fail($sformatf("IRQ_STATUS after the fabric reset reads %h", ahb_read_data[3]));
    wait_frames();
    vec_gap_percent = 0;
    map_out_stall_percent = 0;

    // The new geometry from the first write is used by the next frame
    wait_config_landed();
    new_scene(8, 3);
    void'(queue_frame("first-write-after-reset", SCENE_OBJECTS));
    pulse_start();
    wait_frames();

    // Fabric reset while the configuration is sent, so the next frame uses the old set or the reset set
    for (int trial = 0; trial < 4; trial++) begin
      fabric_reset_during_transfer(trial);
    end
  endtask

  task automatic fabric_reset_during_transfer(int trial);
    frame_record record;
    frame_model old_model;
    frame_model reset_model;
    logic [45:0] beats[];
    logic [31:0] prior[];
    realtime release_time;
    bit old_possible;
    write_config(32'h1, 32'h0000_0502, 32'd700, 32'd900, 32'd3, 32'd1);
    wait_config_landed();
    old_model = new(CANDIDATES);
    old_model.setup = fabric_setup();
    reset_model = new(CANDIDATES);
    reset_model.setup = reset_setup();

    beats = new[240 * 135];
    prior = new[30 * 135];
    foreach (beats[i]) beats[i] = $urandom_range(1) ? extreme_beat() : {$urandom, $urandom};
    foreach (prior[i]) prior[i] = $urandom;
    old_model.vectors = new[16 * 5];
    old_model.prior_words = new[10];
    foreach (old_model.vectors[i]) old_model.vectors[i] = beats[i];
    foreach (old_model.prior_words[i]) old_model.prior_words[i] = prior[i];
    reset_model.vectors = beats;
    reset_model.prior_words = prior;
    old_model.run();
    reset_model.run();

    record = new();
    record.name = $sformatf("fabric-reset-transfer-%0d", trial);
    record.beats = beats.size();

    // Reset at a random phase of the transfer, with the frame started in the reset or soon after it
    fab_cycles($urandom_range(7));
    #($urandom_range(9000) / 1000.0);
    fab_rst_n = 1'b0;
    fabric_registers_reset();
    if (trial % 2 == 0) begin
      core_cycles($urandom_range(10, 2));
      old_possible = 1'b1;
    end else begin
      fab_cycles($urandom_range(20, 1));
      fab_rst_n = 1'b1;
      release_time = $realtime;
      core_cycles($urandom_range(30));
      old_possible = $realtime < release_time + 12.0 * fab_period + 12.0 * core_period;
    end
    if (old_possible) begin
      record.candidates.push_back(old_model);
      record.viable.push_back(1'b1);
    end
    record.candidates.push_back(reset_model);
    record.viable.push_back(1'b1);
    foreach (beats[i]) vec_queue.push_back(beats[i]);
    foreach (prior[i]) map_in_queue.push_back(prior[i]);
    frames.push_back(record);
    candidates_mode = 1'b1;
    pulse_start();
    if (!fab_rst_n) begin
      fab_cycles($urandom_range(10, 1));
      fab_rst_n = 1'b1;
    end

    // The reset-size frame is cut short by a core reset once the set is known
    while (!record.finished && record.words_seen < 75) @(negedge core_clk);
    if (!record.finished) begin
      $display("frame %s used the reset set (checked over %0d words)", record.name, record.words_seen);
      core_reset_in_traffic(40);
      while (!core_in_reset) @(negedge core_clk);
      core_cycles(4);
      core_rst_n = 1'b1;
      while (core_in_reset) @(negedge core_clk);
    end
    candidates_mode = 1'b0;
    vec_queue.delete();
    map_in_queue.delete();
    input_frame = frames.size();
    output_frame = frames.size();
    frames_started = frames.size();
    predicted_busy = 1'b0;
    beats_taken = 0;
    restart_streams = 1'b1;
    core_cycles(2);
    last_model = null;
  endtask

  // Interrupts, enables, OVERRUN and starts while busy
  task automatic irq_fall_check(string what, realtime write_end, int fab_allow, int core_allow);
    realtime limit;
    limit = write_end + fab_allow * fab_period + core_allow * core_period;
    while (irq === 1'b1 && $realtime < limit) @(negedge core_clk);
    if (irq !== 1'b0) fail($sformatf("%s: irq does not fall within %0d fabric plus %0d core cycles", what, fab_allow, core_allow));
  endtask

  task automatic test_interrupts();
    frame_record record;
    write_config(32'h1, 32'h0000_0301, 32'd800, 32'd800, 32'd6, 32'd0);
    wait_config_landed();

    // DONE without its enable
    new_scene(8, 3);
    void'(queue_frame("done-disabled", SCENE_OBJECTS));
    pulse_start();
    wait_frames();
    core_cycles(3);
    if (irq !== 1'b0) fail("irq rises with IRQ_ENABLE at 0");
    fab_cycles(STATUS_AGE);
    reg_expect(ADDRESS_IRQ_STATUS, 32'h1, "IRQ_STATUS after frame_done");
    reg_write(ADDRESS_IRQ_STATUS, 32'h0);
    fab_cycles(STATUS_AGE + 8);
    reg_expect(ADDRESS_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing 0");

    // Enable, then clear
    reg_write(ADDRESS_IRQ_ENABLE, 32'h1);
    wait_config_landed();
    core_cycles(2);
    if (irq !== 1'b1) fail("irq does not rise after DONE is enabled");
    reg_write(ADDRESS_IRQ_STATUS, 32'h1);
    irq_fall_check("DONE clear", last_write_time, 4, 5);
    fab_cycles(STATUS_AGE + 8);
    reg_expect(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after clear");

    // Clear in mid-frame
    new_scene(8, 3);
    void'(queue_frame("done-again", SCENE_OBJECTS));
    pulse_start();
    wait_frames();
    core_cycles(2);
    if (irq !== 1'b1) fail("irq does not follow frame_done within 2 cycles");
    write_config(32'h1, 32'h0000_0C08, 32'd800, 32'd800, 32'd6, 32'd0);
    wait_config_landed();
    new_scene(64, 12);
    vec_gap_percent = 10;
    record = queue_frame("clear-mid-frame", SCENE_OBJECTS);
    pulse_start();
    while (record.words_seen < 20) @(negedge core_clk);
    reg_write(ADDRESS_IRQ_STATUS, 32'h1);
    irq_fall_check("DONE clear in mid-frame", last_write_time, 4, 5);
    if (record.finished) fail("mid-frame clear came after the frame ended");

    // Start while busy: one remembered, two dropped
    reg_expect(ADDRESS_STATUS, 32'h1, "STATUS while busy");
    new_scene(64, 12);
    void'(queue_frame("remembered", SCENE_OBJECTS));
    pulse_start();
    fab_cycles(STATUS_AGE);
    reg_expect(ADDRESS_STATUS, 32'h3, "STATUS with a remembered start");
    reg_expect(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS before a dropped start");
    pulse_start();
    pulse_start();
    if (dropped_starts != 2) fail("bench did not drop the extra starts");
    fab_cycles(STATUS_AGE);
    reg_expect(ADDRESS_IRQ_STATUS, 32'h2, "IRQ_STATUS after dropped starts");
    if (irq !== 1'b0) fail("irq rises for OVERRUN while it is not enabled");
    reg_write(ADDRESS_IRQ_ENABLE, 32'h2);
    wait_config_landed();
    core_cycles(2);
    if (irq !== 1'b1) fail("irq does not rise after OVERRUN is enabled");
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0);
    irq_fall_check("enables cleared", last_write_time, 12, 13);
    wait_frames();
    vec_gap_percent = 0;
    core_cycles(100);
    reg_expect(ADDRESS_STATUS, 32'h0, "STATUS after the remembered frame");
    reg_expect(ADDRESS_IRQ_STATUS, 32'h3, "IRQ_STATUS after the remembered frame");
    check_statistics(4);

    // Start in the cycle of the last word's move is remembered
    reg_write(ADDRESS_IRQ_STATUS, 32'h3);
    write_config(32'h1, 32'h0000_0402, 32'd800, 32'd800, 32'd6, 32'd2);
    wait_config_landed();
    new_scene(16, 4);
    hold_last_word = 1'b1;
    record = queue_frame("held-last-word", SCENE_OBJECTS);
    void'(queue_frame("start-with-last-word", SCENE_OBJECTS));
    pulse_start();
    while (!last_word_offered()) @(negedge core_clk);
    core_cycles(5);
    release_with_start = 1'b1;
    core_cycles(3);
    if (!record.finished) fail("held word did not move with the start");
    wait_frames();

    // Start held for two cycles from idle gives two frames
    void'(queue_frame("two-cycle-start-1", SCENE_OBJECTS));
    void'(queue_frame("two-cycle-start-2", SCENE_OBJECTS));
    @(negedge core_clk);
    frame_start = 1'b1;
    core_cycles(2);
    frame_start = 1'b0;
    wait_frames();
    core_cycles(50);
    fab_cycles(STATUS_AGE);
    reg_expect(ADDRESS_STATUS, 32'h0, "STATUS after two-cycle start");
    reg_expect(ADDRESS_IRQ_STATUS, 32'h1, "IRQ_STATUS after the last frames");
    check_statistics(8);
  endtask

  // Frame edges, vector extremes, small geometries and every setting
  task automatic test_edges();
    logic [31:0] geometries[7] = '{32'h0000_0301, 32'h0000_0302, 32'h0000_0400, 32'h0000_0103, 32'h0000_031F,
                                   32'h0000_FF01, 32'h0000_051E};
    for (int i = 0; i < 7; i++) begin
      logic [31:0] cover_threshold;
      logic [31:0] uncover_threshold;
      logic [31:0] conf_min;
      cover_threshold = i == 2 ? 32'h0 : i == 4 ? 32'hFFFF_FFFF : $urandom_range(4000);
      uncover_threshold = i == 3 ? 32'h0 : $urandom_range(4000);
      conf_min = i == 1 ? 32'h3F : i == 5 ? 32'h0 : $urandom_range(63);
      write_config(32'(i % 2 == 0), geometries[i], cover_threshold, uncover_threshold, conf_min, i % 4);
      wait_config_landed();
      void'(queue_frame($sformatf("extreme-%0d", i), SCENE_EXTREME));
      pulse_start();
      wait_frames();
    end
    check_statistics(7);

    // Labels carried over frames at every flip limit
    for (int limit = 0; limit < 4; limit++) begin
      write_config(32'h1, 32'h0000_0603, 32'd600, 32'd600, 32'(2 + limit), limit);
      wait_config_landed();
      new_scene(24, 6);
      last_model = null;
      repeat (3) begin
        void'(queue_frame($sformatf("flip-%0d", limit), SCENE_OBJECTS));
        advance_scene();
        pulse_start();
        wait_frames();
      end
    end

    // A configuration write during a frame changes only the next one
    write_config(32'h1, 32'h0000_0A04, 32'd500, 32'd700, 32'd10, 32'd1);
    wait_config_landed();
    new_scene(32, 10);
    begin
      frame_record running;
      running = queue_frame("config-during-frame", SCENE_RANDOM);
      pulse_start();
      while (running.words_seen < 2) @(negedge core_clk);
      write_config(32'h0, 32'h0000_0302, 32'd100, 32'd100, 32'd0, 32'd0);
      if (running.finished) fail("configuration write came after the frame ended");
      wait_frames();
      wait_config_landed();
      void'(queue_frame("config-after-frame", SCENE_RANDOM));
      pulse_start();
      wait_frames();
    end
  endtask

  // Score arithmetic and the choice of background vector
  task automatic test_scores();
    for (int i = 0; i < 3; i++) begin
      write_config(32'h0, i == 2 ? 32'h0000_0A1E : 32'h0000_0C08, 32'h0, 32'h0, 32'h0, 32'h0);
      wait_config_landed();
      void'(queue_frame($sformatf("mirrored-%0d", i), i == 1 ? SCENE_MIRRORED : SCENE_MIRRORED_FULL));
      pulse_start();
      wait_frames();
    end
    check_statistics(3);

    // Flip limit 3 keeps the prior label in most blocks, so the fetch position shows in the map
    for (int i = 0; i < 4; i++) begin
      write_config(32'h1, 32'h0000_0C08, 32'(i * 16), 32'(i * 16), 32'h1, 32'h3);
      wait_config_landed();
      last_model = null;
      void'(queue_frame($sformatf("grid-%0d", i), i % 2 == 0 ? SCENE_GRID : SCENE_GRID_STILL));
      pulse_start();
      wait_frames();
    end
  endtask

  // Register access types, reset values and error responses
  task automatic access_expect(ahb_op_t op, bit expect_error, logic [31:0] expected, string what);
    ahb_ops.push_back(op);
    ahb_run();
    if (ahb_error[0] != expect_error) fail($sformatf("%s: response %s, expected %s", what, ahb_error[0] ? "ERROR" : "OKAY",
                                                     expect_error ? "ERROR" : "OKAY"));
    if (!op.write && ahb_read_data[0] !== expected) fail($sformatf("%s: reads %h, expected %h", what, ahb_read_data[0], expected));
  endtask

  task automatic test_registers();
    logic [11:0] read_only[5] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_FRAME_COUNT, ADDRESS_COVERED_COUNT, ADDRESS_UNCOVERED_COUNT};
    logic [11:0] read_write[7] = '{ADDRESS_CTRL, ADDRESS_IRQ_ENABLE, ADDRESS_GEOMETRY, ADDRESS_COVER_THRESHOLD,
                                   ADDRESS_UNCOVER_THRESHOLD, ADDRESS_CONF_MIN, ADDRESS_FLIP_LIMIT};
    logic [31:0] masks[7] = '{32'h1, 32'h3, 32'hFF1F, 32'hFF_FFFF, 32'hFF_FFFF, 32'h3F, 32'h3};
    logic [31:0] resets[7] = '{RESET_CTRL, 32'h0, RESET_GEOMETRY, RESET_THRESHOLD, RESET_THRESHOLD, RESET_CONF_MIN, RESET_FLIP_LIMIT};
    logic [11:0] unmapped[6] = '{12'h034, 12'h038, 12'h03C, 12'h100, 12'h800, 12'hFFC};

    // Reset values
    reg_expect(ADDRESS_ID, 32'h0CC0_0100, "ID");
    reg_expect(ADDRESS_STATUS, 32'h0, "STATUS after reset");
    reg_expect(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    reg_expect(ADDRESS_FRAME_COUNT, 32'h0, "FRAME_COUNT after reset");
    reg_expect(ADDRESS_COVERED_COUNT, 32'h0, "COVERED_COUNT after reset");
    reg_expect(ADDRESS_UNCOVERED_COUNT, 32'h0, "UNCOVERED_COUNT after reset");
    foreach (read_write[i]) reg_expect(read_write[i], resets[i], "reset value");

    // Read-write fields, back to back write and read
    foreach (read_write[i]) begin
      ahb_ops.push_back(make_op(1'b1, read_write[i], 32'hFFFF_FFFF));
      ahb_ops.push_back(make_op(1'b0, read_write[i]));
      ahb_ops.push_back(make_op(1'b1, read_write[i], 32'h0));
      ahb_ops.push_back(make_op(1'b0, read_write[i]));
      ahb_ops.push_back(make_op(1'b1, read_write[i], 32'hA5A5_A5A5));
      ahb_ops.push_back(make_op(1'b0, read_write[i]));
      ahb_run();
      foreach (ahb_error[k]) begin
        if (ahb_error[k]) fail($sformatf("ERROR on register %h", read_write[i]));
      end
      if (ahb_read_data[1] !== masks[i]) fail($sformatf("register %h after ones reads %h, expected %h", read_write[i], ahb_read_data[1], masks[i]));
      if (ahb_read_data[3] !== 32'h0) fail($sformatf("register %h after zeros reads %h", read_write[i], ahb_read_data[3]));
      if (ahb_read_data[5] !== (32'hA5A5_A5A5 & masks[i])) fail($sformatf("register %h reads %h after A5A5A5A5", read_write[i], ahb_read_data[5]));
    end
    foreach (read_write[i]) reg_write(read_write[i], resets[i]);

    // Read-only registers refuse writes with ERROR and keep their value
    foreach (read_only[i]) begin
      logic [31:0] value_before;
      reg_read(read_only[i], value_before);
      access_expect(make_op(1'b1, read_only[i], 32'hFFFF_FFFF), 1'b1, '0, $sformatf("write to read-only %h", read_only[i]));
      reg_expect(read_only[i], value_before, "read-only register after a refused write");
    end

    // Unmapped addresses
    foreach (unmapped[i]) begin
      access_expect(make_op(1'b0, unmapped[i]), 1'b1, 32'h0, $sformatf("read of unmapped %h", unmapped[i]));
      access_expect(make_op(1'b1, unmapped[i], 32'h1234_5678), 1'b1, '0, $sformatf("write to unmapped %h", unmapped[i]));
    end

    // Transfers that are not a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      access_expect(make_op(1'b1, ADDRESS_CONF_MIN, 32'h15, 3'(size)), 1'b1, '0, $sformatf("write of size %0d", size));
      access_expect(make_op(1'b0, ADDRESS_ID, '0, 3'(size)), 1'b1, 32'h0, $sformatf("read of size %0d", size));
    end
    reg_expect(ADDRESS_CONF_MIN, RESET_CONF_MIN, "CONF_MIN after refused writes");

    // Error followed at once by a good transfer
    ahb_ops.push_back(make_op(1'b1, 12'h040, 32'h1));
    ahb_ops.push_back(make_op(1'b1, ADDRESS_FLIP_LIMIT, 32'h1));
    ahb_ops.push_back(make_op(1'b0, ADDRESS_FLIP_LIMIT));
    ahb_ops.push_back(make_op(1'b0, ADDRESS_STATUS, '0, 3'd1));
    ahb_ops.push_back(make_op(1'b0, ADDRESS_ID));
    ahb_run();
    if (!ahb_error[0] || ahb_error[1] || ahb_error[2] || !ahb_error[3] || ahb_error[4]) fail("responses of a mixed burst are wrong");
    if (ahb_read_data[2] !== 32'h1) fail("FLIP_LIMIT written after an ERROR does not read back");
    if (ahb_read_data[4] !== 32'h0CC0_0100) fail("ID read after an ERROR is wrong");
    reg_write(ADDRESS_FLIP_LIMIT, RESET_FLIP_LIMIT);

    // Low address bits are ignored
    access_expect(make_op(1'b1, ADDRESS_GEOMETRY | 12'h3, 32'h0000_0402), 1'b0, '0, "write with address bits 1:0 set");
    reg_expect(ADDRESS_GEOMETRY, 32'h0000_0402, "GEOMETRY written through an unaligned address");
    access_expect(make_op(1'b0, ADDRESS_ID | 12'h2), 1'b0, 32'h0CC0_0100, "ID read through an unaligned address");
    reg_write(ADDRESS_GEOMETRY, RESET_GEOMETRY);

    // IDLE, BUSY and unselected transfers do nothing
    access_expect(make_op(1'b1, ADDRESS_CONF_MIN, 32'h3, 3'd2, 2'b00), 1'b0, '0, "IDLE write");
    access_expect(make_op(1'b1, ADDRESS_CONF_MIN, 32'h3, 3'd2, 2'b01), 1'b0, '0, "BUSY write");
    access_expect(make_op(1'b1, ADDRESS_CONF_MIN, 32'h3, 3'd2, 2'b10, 1'b0), 1'b0, '0, "unselected write");
    access_expect(make_op(1'b1, 12'h7F0, 32'h3, 3'd2, 2'b00), 1'b0, '0, "IDLE write to an unmapped address");
    reg_expect(ADDRESS_CONF_MIN, RESET_CONF_MIN, "CONF_MIN after IDLE, BUSY and unselected writes");

    // Address phase while another subordinate stretches its transfer
    @(negedge fab_clk);
    other_wait = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = ADDRESS_CONF_MIN;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge fab_clk);
    other_wait = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h2A;
    @(negedge fab_clk);
    reg_expect(ADDRESS_CONF_MIN, RESET_CONF_MIN, "CONF_MIN after an address phase with ahb_hready low");

    // The default configuration reaches the core and runs a frame
    write_config(32'h0, 32'h0000_0301, RESET_THRESHOLD, RESET_THRESHOLD, RESET_CONF_MIN, RESET_FLIP_LIMIT);
    wait_config_landed();
    new_scene(8, 3);
    void'(queue_frame("registers", SCENE_RANDOM));
    pulse_start();
    wait_frames();
    check_statistics(1);
    reg_expect(ADDRESS_IRQ_STATUS, 32'h1, "IRQ_STATUS after a frame");
    reg_write(ADDRESS_IRQ_STATUS, 32'h1);
    fab_cycles(STATUS_AGE + 8);
    reg_expect(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after its clear");
  endtask

  // Status and interrupt crossings under frame, reset and interrupt traffic
  // One process owns the bus and reads STATUS and IRQ_STATUS back to back. The steps of the test queue their
  // writes and fabric resets for it, so that polling never stops.
  bit polling = 1'b0;
  bit poller_running = 1'b0;
  ahb_op_t bus_writes[$];
  int writes_requested = 0;
  int writes_done = 0;
  int fabric_reset_cycles = 0;
  int poll_batches = 0;
  logic [31:0] polled_status = '0;
  logic [31:0] polled_irq_status = '0;
  int status_mixtures = 0;
  realtime first_status_mixture = 0;
  logic [31:0] mixed_status_value = '0;
  bit irq_must_hold = 1'b0;
  int irq_breaks = 0;
  realtime first_irq_break = 0;

  function automatic logic [11:0] poll_address();
    return $urandom_range(1) ? ADDRESS_STATUS : ADDRESS_IRQ_STATUS;
  endfunction

  // CORE_RESET never comes with BUSY or START_PENDING, since the core clears both in reset
  function automatic void polled(logic [11:0] address, logic [31:0] data);
    if (address == ADDRESS_STATUS) begin
      if (data[31:3] != '0) fail($sformatf("STATUS reads %h, with bits above 2 set", data));
      if (data[2] && data[1:0] != 2'b00) begin
        if (status_mixtures == 0) begin
          first_status_mixture = $realtime;
          mixed_status_value = data;
        end
        status_mixtures++;
      end
      polled_status = data;
    end else begin
      if (data[31:2] != '0) fail($sformatf("IRQ_STATUS reads %h, with bits above 1 set", data));
      polled_irq_status = data;
    end
  endfunction

  task automatic crossing_poll();
    ahb_op_t batch[$];
    int writes;
    int last_write;
    poller_running = 1'b1;
    while (polling) begin
      if (fabric_reset_cycles > 0) begin
        #($urandom_range(9000) / 1000.0);
        fab_rst_n = 1'b0;
        fabric_registers_reset();
        fab_cycles(fabric_reset_cycles);
        fabric_reset_cycles = 0;
        release_fabric_reset = 1'b1;
      end

      repeat ($urandom_range(2)) ahb_ops.push_back(make_op(1'b0, poll_address()));
      writes = bus_writes.size();
      foreach (bus_writes[i]) ahb_ops.push_back(bus_writes[i]);
      bus_writes.delete();
      repeat ($urandom_range(12, 4)) ahb_ops.push_back(make_op(1'b0, poll_address()));
      ahb_ops.push_back(make_op(1'b0, ADDRESS_STATUS));
      ahb_ops.push_back(make_op(1'b0, ADDRESS_IRQ_STATUS));
      batch = ahb_ops;
      ahb_run();

      foreach (batch[i]) begin
        if (ahb_error[i]) fail($sformatf("%s of %h gets ERROR", batch[i].write ? "write" : "read", batch[i].address));
        else if (!batch[i].write) polled(batch[i].address, ahb_read_data[i]);
        else last_write = i;
      end

      // Transfers complete one a cycle with no wait state
      if (writes > 0) begin
        writes_done += writes;
        last_write_time = ahb_complete_time - (batch.size() - 1 - last_write) * fab_period;
      end
      poll_batches++;
    end
    poller_running = 1'b0;
  endtask

  task automatic queue_write(logic [11:0] address, logic [31:0] data);
    bus_writes.push_back(make_op(1'b1, address, data));
    writes_requested++;
  endtask

  task automatic writes_complete();
    while (writes_done < writes_requested) @(negedge fab_clk);
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] data);
    queue_write(address, data);
    writes_complete();
  endtask

  // We wait out the age that a read may show and then take a whole new batch
  task automatic expect_polled(logic [11:0] address, logic [31:0] expected, string what);
    int batch;
    logic [31:0] data;
    fab_cycles(STATUS_AGE + 1);
    batch = poll_batches + 2;
    while (poll_batches < batch) @(negedge fab_clk);
    data = address == ADDRESS_STATUS ? polled_status : polled_irq_status;
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Small frames, one word wide
  task automatic crossing_config();
    int height;
    height = $urandom_range(5, 3);
    fabric_ctrl = 32'h1;
    fabric_geometry = {16'h0, 8'(height), 8'h01};
    fabric_cover = 32'd800;
    fabric_uncover = 32'd800;
    fabric_conf_min = 32'd6;
    fabric_flip = 32'd1;
    queue_write(ADDRESS_CTRL, fabric_ctrl);
    queue_write(ADDRESS_GEOMETRY, fabric_geometry);
    queue_write(ADDRESS_COVER_THRESHOLD, fabric_cover);
    queue_write(ADDRESS_UNCOVER_THRESHOLD, fabric_uncover);
    queue_write(ADDRESS_CONF_MIN, fabric_conf_min);
    queue_write(ADDRESS_FLIP_LIMIT, fabric_flip);
    queue_write(ADDRESS_IRQ_ENABLE, 32'h3);
    writes_complete();
    wait_config_landed();
    new_scene(8, height);
    last_model = null;
  endtask

  task automatic crossing_frames(int count, string name);
    for (int i = 0; i < count; i++) begin
      void'(queue_frame($sformatf("%s-%0d", name, frames.size()), SCENE_OBJECTS));
      advance_scene();
    end
  endtask

  // BUSY falls and the remembered frame starts at the next edge
  task automatic crossing_remembered();
    crossing_frames(2, "remembered");
    pulse_start();
    core_cycles($urandom_range(30));
    pulse_start();
    wait_frames();
  endtask

  // A start at the edge of the last word's move, remembered or dropped
  task automatic start_with_last_word(bit remembered_first);
    crossing_frames(2, remembered_first ? "overrun" : "last-word-start");
    pulse_start();
    if (remembered_first) begin
      core_cycles($urandom_range(20));
      pulse_start();
    end
    hold_last_word = 1'b1;
    while (!last_word_offered()) @(negedge core_clk);
    core_cycles($urandom_range(4));
    release_with_start = 1'b1;
    wait_frames();
  endtask

  // Both pending bits set at one edge, then cleared by one write
  task automatic crossing_overrun(bit toggle_enables);
    start_with_last_word(1'b1);
    expect_polled(ADDRESS_IRQ_STATUS, 32'h3, "IRQ_STATUS after a start dropped at the last word");

    // Every enable value that we write holds irq high while both bits are pending
    if (toggle_enables) begin
      if (irq !== 1'b1) fail("irq is not high with both bits pending and enabled");
      irq_must_hold = 1'b1;
      bus_write(ADDRESS_IRQ_ENABLE, 32'h1);
      for (int i = 0; i < 6; i++) begin
        fab_cycles($urandom_range(16));
        bus_write(ADDRESS_IRQ_ENABLE, i % 2 == 0 ? 32'h2 : 32'h1);
      end
      wait_config_landed();
      irq_must_hold = 1'b0;
    end

    bus_write(ADDRESS_IRQ_STATUS, 32'h3);
    irq_fall_check("clear of both pending bits", last_write_time, 4, 5);
    expect_polled(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after a clear of both bits");
    bus_write(ADDRESS_IRQ_ENABLE, 32'h3);
  endtask

  always @(negedge core_clk) begin
    if (irq_must_hold && irq !== 1'b1) begin
      if (irq_breaks == 0) first_irq_break = $realtime;
      irq_breaks++;
    end
  end

  // Core reset in mid-frame, with or without a remembered start
  task automatic crossing_core_reset();
    int hold;
    crossing_frames(2, "core-reset");
    pulse_start();
    if ($urandom_range(1)) begin
      core_cycles($urandom_range(20));
      pulse_start();
    end
    core_cycles($urandom_range(60, 2));

    // The hub holds map_out_ready low across the edge at which the core enters reset, because a word that moved
    // there would meet a frame_done that the reset has already cleared. The pin moves half a cycle before an
    // edge, so the synchronizer takes it at a known edge.
    stall_cycles = 6;
    core_cycles(2);
    core_rst_n = 1'b0;
    while (!core_in_reset) @(negedge core_clk);
    hold = $urandom_range(3) == 0 ? 40 : $urandom_range(8, 1);
    core_cycles(hold);
    if (hold > 30) begin
      expect_polled(ADDRESS_STATUS, 32'h4, "STATUS in core reset");
      expect_polled(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS in core reset");
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    while (core_in_reset) @(negedge core_clk);

    // The core holds the reset configuration until the next transfer lands
    core_cycles(12 + int'(12.0 * fab_period / core_period) + 2);
    expect_polled(ADDRESS_STATUS, 32'h0, "STATUS after a core reset");
  endtask

  // Fabric reset while a frame runs or while the core is idle
  task automatic crossing_fabric_reset();
    bit in_frame;
    in_frame = $urandom_range(1);
    if (in_frame) begin
      crossing_frames(1, "fabric-reset");
      pulse_start();
      core_cycles($urandom_range(40));
    end
    fabric_reset_cycles = $urandom_range(6, 2);
    while (fabric_reset_cycles != 0 || fab_rst_n !== 1'b1) @(negedge fab_clk);
    if (in_frame) wait_frames();
    crossing_config();
    expect_polled(ADDRESS_STATUS, 32'h0, "STATUS after a fabric reset");
  endtask

  task automatic test_crossing();
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 96;
    polling = 1'b1;
    fork
      crossing_poll();
    join_none
    crossing_config();

    for (int round = 0; round < rounds; round++) begin
      case (round % 6)
        0: crossing_remembered();
        1: crossing_overrun(1'b1);
        2: start_with_last_word(1'b0);
        3: crossing_core_reset();
        4: crossing_overrun(1'b0);
        default: crossing_fabric_reset();
      endcase
      core_cycles($urandom_range(12));
    end
    expect_polled(ADDRESS_STATUS, 32'h0, "STATUS at the end");

    polling = 1'b0;
    while (poller_running) @(negedge fab_clk);
    $display("crossing: %0d rounds, %0d polling batches, %0d frames, %0d starts dropped", rounds, poll_batches, frames.size(),
             dropped_starts);
    if (status_mixtures > 0)
      fail($sformatf("STATUS reads %h with CORE_RESET and another bit set, %0d times from %0t", mixed_status_value, status_mixtures,
                     first_status_mixture));
    if (irq_breaks > 0)
      fail($sformatf("irq is low in %0d core cycles from %0t while both bits are pending and every IRQ_ENABLE value written enables one",
                     irq_breaks, first_irq_break));
  endtask

  // Run selection
  initial begin
    string test;
    int seed;
    int watchdog_us;
    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("test=%s", test)) test = "registers";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    watchdog_us = test == "workload" ? 1500 : 600;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s passes %0d us", test, watchdog_us));
        $finish;
      end
    join_none
    $display("run %s seed %0d, core period %0.3f ns, %0d candidates", test, seed, core_period, CANDIDATES);
    apply_resets();
    // Each test runs in a fork of its own, so Verilator emits it as a coroutine of its own. With every test in one
    // coroutine the C++ compiler takes minutes over it.
    case (test)
      "workload": fork test_workload(); join
      "backpressure": fork test_backpressure(); join
      "core_reset": fork test_core_reset(); join
      "fabric_reset": fork test_fabric_reset(); join
      "interrupts": fork test_interrupts(); join
      "edges": fork test_edges(); join
      "registers": fork test_registers(); join
      "scores": fork test_scores(); join
      "crossing": fork test_crossing(); join
      default: fail($sformatf("unknown test %s", test));
    endcase
    core_cycles(20);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
