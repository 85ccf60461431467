// Reference model of the classifier's map for one frame
package occ_model;

  localparam int MAX_WIDTH = 240;
  localparam int MAX_HEIGHT = 135;
  localparam int NEIGHBOURS = 24;

  typedef struct {
    int width;
    int height;
    int cover_threshold;
    int uncover_threshold;
    int conf_min;
    int flip_limit;
    bit prior_en;
  } setup_t;

  // Register values as latched at frame start, with the core's clamp
  function automatic setup_t setup_from_registers(logic [31:0] ctrl, logic [31:0] geometry, logic [31:0] cover_threshold,
                                                  logic [31:0] uncover_threshold, logic [31:0] conf_min, logic [31:0] flip_limit);
    setup_t setup;
    int width_words;
    int height_rows;
    width_words = int'(geometry[4:0]);
    height_rows = int'(geometry[15:8]);
    if (width_words < 1) width_words = 1;
    if (width_words > 30) width_words = 30;
    if (height_rows < 3) height_rows = 3;
    if (height_rows > MAX_HEIGHT) height_rows = MAX_HEIGHT;
    setup.width = 8 * width_words;
    setup.height = height_rows;
    setup.cover_threshold = int'(cover_threshold[23:0]);
    setup.uncover_threshold = int'(uncover_threshold[23:0]);
    setup.conf_min = int'(conf_min[5:0]);
    setup.flip_limit = int'(flip_limit[1:0]);
    setup.prior_en = ctrl[0];
    return setup;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  // Vector beat fields
  function automatic int field_fx(logic [45:0] beat);
    return int'(signed'(beat[10:0]));
  endfunction

  function automatic int field_fy(logic [45:0] beat);
    return int'(signed'(beat[19:11]));
  endfunction

  function automatic int field_bx(logic [45:0] beat);
    return int'(signed'(beat[30:20]));
  endfunction

  function automatic int field_by(logic [45:0] beat);
    return int'(signed'(beat[39:31]));
  endfunction

  function automatic int field_conf(logic [45:0] beat);
    return int'(beat[45:40]);
  endfunction

  function automatic logic [45:0] make_beat(int fx, int fy, int bx, int by, int conf);
    logic [45:0] beat;
    beat[10:0] = fx[10:0];
    beat[19:11] = fy[8:0];
    beat[30:20] = bx[10:0];
    beat[39:31] = by[8:0];
    beat[45:40] = conf[5:0];
    return beat;
  endfunction

  // Intermediate results of one block, kept for mismatch reports
  typedef struct {
    int axis;
    int cover_sum;
    int uncover_sum;
    int evidence;
    int fetch_x;
    int fetch_y;
    int prior_row;
    int prior_col;
    int prior_label;
    int prior_counter;
    int label;
    int counter;
  } block_trace_t;

  class frame_model;
    int num_candidates;
    int order[4][NEIGHBOURS];
    setup_t setup;
    logic [45:0] vectors[];
    logic [31:0] prior_words[];
    logic [31:0] map_words[];
    int covered_count;
    int uncovered_count;

    function new(int candidates);
      num_candidates = candidates;
      for (int axis = 0; axis < 4; axis++) build_order(axis);
    endfunction

    // Axis 0 horizontal, 1 vertical, 2 falling diagonal, 3 rising diagonal
    static function void axis_unit(int axis, output int ux, output int uy);
      case (axis)
        0: begin ux = 1; uy = 0; end
        1: begin ux = 0; uy = 1; end
        2: begin ux = 1; uy = 1; end
        default: begin ux = 1; uy = -1; end
      endcase
    endfunction

    // Candidate order: along the axis descending, across it ascending, then raster index
    function void build_order(int axis);
      int ux;
      int uy;
      int along[NEIGHBOURS];
      int across[NEIGHBOURS];
      int index[NEIGHBOURS];
      int count;
      axis_unit(axis, ux, uy);
      count = 0;
      for (int p = 0; p < 25; p++) begin
        int dx;
        int dy;
        if (p == 12) continue;
        dx = p % 5 - 2;
        dy = p / 5 - 2;
        along[count] = magnitude(dx * ux + dy * uy);
        across[count] = magnitude(dx * uy - dy * ux);
        index[count] = p;
        count++;
      end
      for (int i = 0; i < NEIGHBOURS; i++) begin
        int best;
        best = i;
        for (int j = i + 1; j < NEIGHBOURS; j++) begin
          if (along[j] > along[best] ||
              (along[j] == along[best] && across[j] < across[best]) ||
              (along[j] == along[best] && across[j] == across[best] && index[j] < index[best]))
            best = j;
        end
        {along[i], along[best]} = {along[best], along[i]};
        {across[i], across[best]} = {across[best], across[i]};
        {index[i], index[best]} = {index[best], index[i]};
        order[axis][i] = index[i];
      end
    endfunction

    static function int choose_axis(int fx, int fy);
      int ax;
      int ay;
      ax = magnitude(fx);
      ay = magnitude(fy);
      if (5 * ay <= 2 * ax) return 0;
      if (5 * ax <= 2 * ay) return 1;
      if ((fx < 0) == (fy < 0)) return 2;
      return 3;
    endfunction

    function logic [45:0] vector_at(int row, int col);
      return vectors[clamp(row, 0, setup.height - 1) * setup.width + clamp(col, 0, setup.width - 1)];
    endfunction

    function logic [3:0] prior_at(int row, int col);
      logic [31:0] word;
      word = prior_words[(row * setup.width + col) / 8];
      return word[4 * (col % 8) +: 4];
    endfunction

    function block_trace_t classify(int row, int col);
      block_trace_t trace;
      logic [45:0] centre;
      int fx0;
      int fy0;
      int bx0;
      int by0;
      int best_cover;
      int best_uncover;
      int cover_x;
      int cover_y;
      int uncover_x;
      int uncover_y;
      int px;
      int py;
      logic [3:0] prior;

      centre = vector_at(row, col);
      fx0 = field_fx(centre);
      fy0 = field_fy(centre);
      bx0 = field_bx(centre);
      by0 = field_by(centre);
      trace.axis = choose_axis(fx0, fy0);
      trace.cover_sum = 0;
      trace.uncover_sum = 0;
      best_cover = -1;
      best_uncover = -1;
      cover_x = bx0;
      cover_y = by0;
      uncover_x = bx0;
      uncover_y = by0;

      // Candidate scores
      for (int k = 0; k < num_candidates; k++) begin
        int p;
        int dx;
        int dy;
        logic [45:0] entry;
        int pf;
        int pb;
        int weight;
        int cover_term;
        int uncover_term;
        p = order[trace.axis][k];
        dx = p % 5 - 2;
        dy = p / 5 - 2;
        entry = vector_at(row + dy, col + dx);
        pf = (field_fx(entry) - fx0) * dx + (field_fy(entry) - fy0) * dy;
        pb = (field_bx(entry) - bx0) * dx + (field_by(entry) - by0) * dy;
        weight = field_conf(entry) >= setup.conf_min ? field_conf(entry) : 0;
        cover_term = pf < 0 ? weight * -pf : 0;
        uncover_term = pb < 0 ? weight * -pb : 0;
        trace.cover_sum += cover_term;
        trace.uncover_sum += uncover_term;
        if (cover_term > best_cover) begin
          best_cover = cover_term;
          cover_x = field_bx(entry);
          cover_y = field_by(entry);
        end
        if (uncover_term > best_uncover) begin
          best_uncover = uncover_term;
          uncover_x = field_bx(entry);
          uncover_y = field_by(entry);
        end
      end

      // Evidence label and fetch vector
      if (trace.cover_sum >= setup.cover_threshold && trace.cover_sum > trace.uncover_sum) begin
        trace.evidence = 1;
        trace.fetch_x = cover_x;
        trace.fetch_y = cover_y;
      end else if (trace.uncover_sum >= setup.uncover_threshold && trace.uncover_sum > trace.cover_sum) begin
        trace.evidence = 2;
        trace.fetch_x = uncover_x;
        trace.fetch_y = uncover_y;
      end else begin
        trace.evidence = 0;
        trace.fetch_x = bx0;
        trace.fetch_y = by0;
      end

      // Motion-compensated prior label
      px = clamp(32 * col + trace.fetch_x, 0, 32 * (setup.width - 1));
      py = clamp(32 * row + trace.fetch_y, 0, 32 * (setup.height - 1));
      trace.prior_row = (py >> 5) + ((py >> 4) & 1);
      trace.prior_col = (px >> 5) + ((px >> 4) & 1);
      if (setup.prior_en) begin
        prior = prior_at(trace.prior_row, trace.prior_col);
        trace.prior_label = prior[1:0] == 2'd3 ? 0 : int'(prior[1:0]);
        trace.prior_counter = int'(prior[3:2]);
      end else begin
        trace.prior_label = 0;
        trace.prior_counter = 0;
      end

      // Fuse
      if (trace.evidence == trace.prior_label) begin
        trace.label = trace.prior_label;
        trace.counter = 0;
      end else if (trace.prior_counter >= setup.flip_limit) begin
        trace.label = trace.evidence;
        trace.counter = 0;
      end else begin
        trace.label = trace.prior_label;
        trace.counter = trace.prior_counter + 1;
      end
      return trace;
    endfunction

    // Expected map words of the whole frame
    function void run();
      block_trace_t trace;
      map_words = new[setup.height * setup.width / 8];
      covered_count = 0;
      uncovered_count = 0;
      for (int row = 0; row < setup.height; row++) begin
        for (int col = 0; col < setup.width; col++) begin
          int word;
          word = (row * setup.width + col) / 8;
          trace = classify(row, col);
          map_words[word][4 * (col % 8) +: 4] = {trace.counter[1:0], trace.label[1:0]};
          if (trace.label == 1) covered_count++;
          if (trace.label == 2) uncovered_count++;
        end
      end
    endfunction

    function string describe(int row, int col);
      block_trace_t trace;
      trace = classify(row, col);
      return $sformatf("axis %0d cover %0d uncover %0d evidence %0d fetch (%0d,%0d) prior block (%0d,%0d) label %0d counter %0d -> label %0d counter %0d",
                       trace.axis, trace.cover_sum, trace.uncover_sum, trace.evidence, trace.fetch_x, trace.fetch_y,
                       trace.prior_row, trace.prior_col, trace.prior_label, trace.prior_counter, trace.label, trace.counter);
    endfunction
  endclass

endpackage
