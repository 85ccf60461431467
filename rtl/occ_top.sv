// Occlusion classifier: labels every 8x8 block clear, covered or uncovered from its 5x5 neighbourhood
// of motion vectors, filters the label against the previous frame's map and writes the new map out.
// The hub streams and the pipeline run on core_clk, the AHB-Lite register port on fab_clk.
module occ_top #(
  parameter int NUM_CANDIDATES = occ_pkg::NUM_CANDIDATES
) (
  input  logic        vec_in_valid,
  output logic        vec_in_ready,
  input  logic [45:0] vec_in_data,
  input  logic        map_in_valid,
  output logic        map_in_ready,
  input  logic [31:0] map_in_data,
  output logic        map_out_valid,
  input  logic        map_out_ready,
  output logic [31:0] map_out_data,

  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        frame_start,
  output logic        frame_done,
  output logic        irq,

  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic             core_rst_n_synced;
  logic             core_rst_n_sync;

  occ_pkg::config_t fabric_config;
  logic [1:0]       fabric_irq_enable;
  logic [1:0]       fabric_irq_clear;
  logic             status_busy;
  logic             status_start_pending;
  logic             status_core_reset;
  logic [1:0]       status_irq_pending;
  logic [15:0]      status_frame_count;
  logic [17:0]      status_covered_count;
  logic [17:0]      status_uncovered_count;

  occ_pkg::config_t core_config;
  logic [1:0]       core_irq_enable;
  logic [1:0]       core_irq_clear;
  logic             core_fabric_reset;
  logic             busy;
  logic             start_pending;
  logic [1:0]       irq_pending;
  logic [15:0]      frame_count;
  logic [17:0]      covered_count;
  logic [17:0]      uncovered_count;

  occ_pkg::config_t frame_config;
  logic             frame_begin;
  logic             beat_valid;
  occ_pkg::vector_t beat;
  logic             hold_open;
  logic [3:0]       hold_credits;
  logic             advance_open;
  logic [3:0]       advance_credits;
  logic [1:0]       step_cost;
  logic             step_covered;
  logic             step_advance;
  logic             step_vector;
  logic             step_column;
  logic             step_flush;
  logic             step_row_end;
  logic             step_issue;
  logic [7:0]       step_row;
  logic [7:0]       step_col;
  logic             step_first;
  occ_pkg::vector_t staged_rows [0:3];

  logic             window_valid;
  occ_pkg::vector_t window [0:24];
  occ_pkg::axis_copies_t window_axis [NUM_CANDIDATES];
  logic [7:0]       window_row;
  logic [7:0]       window_col;

  logic             evidence_valid;
  logic [1:0]       evidence_label;
  logic signed [10:0] fetch_x;
  logic signed [8:0]  fetch_y;
  logic [7:0]       evidence_row;
  logic [7:0]       evidence_col;
  logic [7:0]       prior_rows_loaded;
  logic             pick_valid;
  logic [1:0]       pick_evidence_label;
  logic [1:0]       pick_prior_label;
  logic [1:0]       pick_prior_counter;
  logic [2:0]       pick_block;
  logic             pick_last;
  logic [1:0]       fused_label;
  logic [1:0]       fused_counter;
  logic             credit_return;
  logic             frame_last_word_moving;

  // Core reset, released on core_clk edges; test mode drives the core from the pin
  occ_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_core_reset_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_rst_n_synced)
  );

  assign core_rst_n_sync = test_mode ? core_rst_n : core_rst_n_synced;

  // Register port and crossings
  occ_ahb_regs u_ahb (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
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
    .fabric_config(fabric_config),
    .fabric_irq_enable(fabric_irq_enable),
    .fabric_irq_clear(fabric_irq_clear),
    .status_busy(status_busy),
    .status_start_pending(status_start_pending),
    .status_core_reset(status_core_reset),
    .status_irq_pending(status_irq_pending),
    .status_frame_count(status_frame_count),
    .status_covered_count(status_covered_count),
    .status_uncovered_count(status_uncovered_count)
  );

  occ_cfg_sync u_cfg_sync (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .fabric_config(fabric_config),
    .fabric_irq_enable(fabric_irq_enable),
    .fabric_irq_clear(fabric_irq_clear),
    .status_busy(status_busy),
    .status_start_pending(status_start_pending),
    .status_core_reset(status_core_reset),
    .status_irq_pending(status_irq_pending),
    .status_frame_count(status_frame_count),
    .status_covered_count(status_covered_count),
    .status_uncovered_count(status_uncovered_count),
    .core_clk(core_clk),
    .core_rst_n_sync(core_rst_n_sync),
    .core_reset_active(!core_rst_n_sync),
    .core_config(core_config),
    .core_irq_enable(core_irq_enable),
    .core_irq_clear(core_irq_clear),
    .core_fabric_reset(core_fabric_reset),
    .busy(busy),
    .start_pending(start_pending),
    .irq_pending(irq_pending),
    .frame_count(frame_count),
    .covered_count(covered_count),
    .uncovered_count(uncovered_count)
  );

  // Front end
  occ_frame_ctrl u_frame (
    .core_clk(core_clk),
    .core_rst_n_sync(core_rst_n_sync),
    .test_enable(scan_en),
    .frame_start(frame_start),
    .frame_done(frame_done),
    .irq(irq),
    .core_config(core_config),
    .core_irq_enable(core_irq_enable),
    .core_irq_clear(core_irq_clear),
    .core_fabric_reset(core_fabric_reset),
    .frame_config(frame_config),
    .frame_begin(frame_begin),
    .frame_last_word_moving(frame_last_word_moving),
    .prior_rows_loaded(prior_rows_loaded),
    .beat_valid(beat_valid),
    .port_ready(vec_in_ready),
    .step_covered(step_covered),
    .hold_open(hold_open),
    .hold_credits(hold_credits),
    .advance_open(advance_open),
    .advance_credits(advance_credits),
    .step_cost(step_cost),
    .step_advance(step_advance),
    .step_vector(step_vector),
    .step_column(step_column),
    .step_flush(step_flush),
    .step_row_end(step_row_end),
    .step_issue(step_issue),
    .step_row(step_row),
    .step_col(step_col),
    .step_first(step_first),
    .busy(busy),
    .start_pending(start_pending),
    .irq_pending(irq_pending),
    .frame_count(frame_count)
  );

  occ_vec_in u_vec_in (
    .core_clk(core_clk),
    .core_rst_n_sync(core_rst_n_sync),
    .test_enable(scan_en),
    .vec_in_valid(vec_in_valid),
    .vec_in_ready(vec_in_ready),
    .vec_in_data(vec_in_data),
    .hold_open(hold_open),
    .hold_credits(hold_credits),
    .advance_open(advance_open),
    .advance_credits(advance_credits),
    .step_advance(step_advance),
    .step_cost(step_cost),
    .step_covered(step_covered),
    .credit_return(credit_return),
    .beat_valid(beat_valid),
    .beat(beat)
  );

  occ_row_buffer u_rowbuf (
    .core_clk(core_clk),
    .core_rst_n_sync(core_rst_n_sync),
    .test_enable(scan_en),
    .width_words(frame_config.width_words),
    .height_rows(frame_config.height_rows),
    .frame_begin(frame_begin),
    .step_advance(step_advance),
    .step_vector(step_vector),
    .step_row_end(step_row_end),
    .step_col(step_col),
    .beat(beat),
    .staged_rows(staged_rows)
  );

  occ_window #(
    .AXIS_COPIES(NUM_CANDIDATES)
  ) u_window (
    .core_clk(core_clk),
    .core_rst_n_sync(core_rst_n_sync),
    .test_enable(scan_en),
    .step_advance(step_advance),
    .step_vector(step_vector),
    .step_column(step_column),
    .step_flush(step_flush),
    .step_issue(step_issue),
    .step_row(step_row),
    .step_col(step_col),
    .step_first(step_first),
    .beat(beat),
    .staged_rows(staged_rows),
    .window_valid(window_valid),
    .window(window),
    .window_axis(window_axis),
    .window_row(window_row),
    .window_col(window_col)
  );

  // Back end
  occ_evidence #(
    .NUM_CANDIDATES(NUM_CANDIDATES)
  ) u_evidence (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_enable(scan_en),
    .conf_min(frame_config.conf_min),
    .cover_threshold(frame_config.cover_threshold),
    .uncover_threshold(frame_config.uncover_threshold),
    .window_valid(window_valid),
    .window(window),
    .window_axis(window_axis),
    .window_row(window_row),
    .window_col(window_col),
    .evidence_valid(evidence_valid),
    .evidence_label(evidence_label),
    .fetch_x(fetch_x),
    .fetch_y(fetch_y),
    .evidence_row(evidence_row),
    .evidence_col(evidence_col)
  );

  occ_prior_map u_prior (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_enable(scan_en),
    .prior_en(frame_config.prior_en),
    .width_words(frame_config.width_words),
    .height_rows(frame_config.height_rows),
    .frame_begin(frame_begin),
    .map_in_valid(map_in_valid),
    .map_in_ready(map_in_ready),
    .map_in_data(map_in_data),
    .prior_rows_loaded(prior_rows_loaded),
    .evidence_valid(evidence_valid),
    .evidence_label(evidence_label),
    .fetch_x(fetch_x),
    .fetch_y(fetch_y),
    .evidence_row(evidence_row),
    .evidence_col(evidence_col),
    .pick_valid(pick_valid),
    .pick_evidence_label(pick_evidence_label),
    .pick_prior_label(pick_prior_label),
    .pick_prior_counter(pick_prior_counter),
    .pick_block(pick_block),
    .pick_last(pick_last)
  );

  occ_fuse u_fuse (
    .evidence_label(pick_evidence_label),
    .prior_label(pick_prior_label),
    .prior_counter(pick_prior_counter),
    .flip_limit(frame_config.flip_limit),
    .fused_label(fused_label),
    .fused_counter(fused_counter)
  );

  occ_map_out u_map_out (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_enable(scan_en),
    .label_valid(pick_valid),
    .label(fused_label),
    .counter(fused_counter),
    .label_block(pick_block),
    .label_last(pick_last),
    .map_out_valid(map_out_valid),
    .map_out_ready(map_out_ready),
    .map_out_data(map_out_data),
    .credit_return(credit_return),
    .frame_last_word_moving(frame_last_word_moving),
    .covered_count(covered_count),
    .uncovered_count(uncovered_count)
  );

  // Scan chains are inserted in the layout, so the RTL only ties their outputs
  assign scan_out = 8'd0;

endmodule
