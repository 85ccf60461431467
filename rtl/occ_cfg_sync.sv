// Crossings between the fabric and core clocks.
// The configuration registers and interrupt enables reach the core by a four-phase handshake that runs all
// the time. The fabric loads a shadow register, raises a request one cycle later and holds both until the
// core has taken the whole set and acknowledged it. The status bits, pending bits and counters come back to
// the fabric as one snapshot by the same handshake the other way, so a read never mixes bits from two core
// cycles. Only the core reset and the fabric reset cross as single bits, and every interrupt clear is a
// toggle that the core turns back into a pulse.
module occ_cfg_sync
  import occ_pkg::*;
(
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  config_t     fabric_config,
  input  logic [1:0]  fabric_irq_enable,
  input  logic [1:0]  fabric_irq_clear,
  output logic        status_busy,
  output logic        status_start_pending,
  output logic        status_core_reset,
  output logic [1:0]  status_irq_pending,
  output logic [15:0] status_frame_count,
  output logic [17:0] status_covered_count,
  output logic [17:0] status_uncovered_count,

  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        core_reset_active,
  output config_t     core_config,
  output logic [1:0]  core_irq_enable,
  output logic [1:0]  core_irq_clear,
  output logic        core_fabric_reset,
  input  logic        busy,
  input  logic        start_pending,
  input  logic [1:0]  irq_pending,
  input  logic [15:0] frame_count,
  input  logic [17:0] covered_count,
  input  logic [17:0] uncovered_count
);

  // Idle cycles after a request falls, longer than the other side needs to finish a capture
  localparam logic [1:0] FABRIC_SETTLE = 2'd3;
  localparam logic [1:0] CORE_SETTLE = 2'd3;

  localparam int SNAPSHOT_BITS = 1 + 1 + 2 + 16 + 18 + 18;

  config_t config_shadow;
  logic [1:0] irq_enable_shadow;
  logic [1:0] irq_enable_held;
  logic config_idle;
  logic config_loaded;
  logic config_request;
  logic config_request_sync;
  logic config_acknowledge;
  logic config_acknowledge_sync;
  logic [1:0] config_settle;

  logic [SNAPSHOT_BITS-1:0] counter_snapshot;
  logic counter_idle;
  logic counter_request;
  logic counter_request_sync;
  logic counter_acknowledge;
  logic counter_acknowledge_sync;
  logic [1:0] counter_settle;

  logic status_core_reset_sync;
  logic status_busy_held;
  logic status_start_pending_held;
  logic [1:0] status_irq_pending_held;

  logic [1:0] clear_toggle;
  logic [1:0] clear_toggle_sync;
  logic [1:0] clear_toggle_seen;
  logic [2:0] clear_armed;

  // Configuration offer (fabric)
  // The shadow has no reset and the request rises one cycle after the shadow is loaded, so a fabric reset
  // that starts near a load also holds the request low, and any set the core can take was loaded with no
  // reset in progress. After the request falls or the reset ends, the shadow stays unchanged for
  // FABRIC_SETTLE cycles and until the acknowledge is low, which is longer than the core needs to finish
  // taking the old request, so the core never takes a set while it changes.
  assign config_idle = !config_loaded && !config_request && !config_acknowledge_sync
                       && config_settle == FABRIC_SETTLE;

  always_ff @(posedge fab_clk) begin
    if (config_idle) begin
      config_shadow <= fabric_config;
      irq_enable_shadow <= fabric_irq_enable;
    end
  end

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      config_loaded <= 1'b0;
      config_request <= 1'b0;
      config_settle <= '0;
    end else begin
      config_loaded <= config_idle;
      if (config_loaded) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_sync) begin
        config_request <= 1'b0;
      end
      if (config_loaded || config_request) begin
        config_settle <= '0;
      end else if (config_settle != FABRIC_SETTLE) begin
        config_settle <= config_settle + 2'd1;
      end
    end
  end

  occ_sync #(.WIDTH(1)) u_config_acknowledge_sync (
    .clk(fab_clk),
    .rst_n(fab_rst_n),
    .d(config_acknowledge),
    .q(config_acknowledge_sync)
  );

  // Configuration capture (core)
  occ_sync #(.WIDTH(1)) u_config_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .d(config_request),
    .q(config_request_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      config_acknowledge <= 1'b0;
      core_config <= CONFIG_RESET;
    end else begin
      config_acknowledge <= config_request_sync;
      if (config_request_sync && !config_acknowledge) begin
        core_config <= config_shadow;
      end
    end
  end

  // A fabric reset returns IRQ_ENABLE to 0, which the core applies as soon as it sees the reset rather than
  // when the reset values land, so irq falls at the edge after that
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      irq_enable_held <= 2'b00;
    end else if (core_fabric_reset) begin
      irq_enable_held <= 2'b00;
    end else if (config_request_sync && !config_acknowledge) begin
      irq_enable_held <= irq_enable_shadow;
    end
  end

  assign core_irq_enable = irq_enable_held & {2{!core_fabric_reset}};

  // Counter offer (core)
  // The core reset is asserted on a core clock edge, so the snapshot needs no load cycle ahead of its
  // request. It has no reset, which keeps a reset from changing it under a fabric capture.
  assign counter_idle = !counter_request && !counter_acknowledge_sync && counter_settle == CORE_SETTLE;

  always_ff @(posedge core_clk) begin
    if (counter_idle) begin
      counter_snapshot <= {busy, start_pending, irq_pending, frame_count, covered_count, uncovered_count};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      counter_request <= 1'b0;
      counter_settle <= '0;
    end else begin
      if (counter_idle) begin
        counter_request <= 1'b1;
      end else if (counter_acknowledge_sync) begin
        counter_request <= 1'b0;
      end
      if (counter_request) begin
        counter_settle <= '0;
      end else if (counter_settle != CORE_SETTLE) begin
        counter_settle <= counter_settle + 2'd1;
      end
    end
  end

  occ_sync #(.WIDTH(1)) u_counter_acknowledge_sync (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .d(counter_acknowledge),
    .q(counter_acknowledge_sync)
  );

  // Counter capture (fabric)
  occ_sync #(.WIDTH(1)) u_counter_request_sync (
    .clk(fab_clk),
    .rst_n(fab_rst_n),
    .d(counter_request),
    .q(counter_request_sync)
  );

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      counter_acknowledge <= 1'b0;
      status_busy_held <= 1'b0;
      status_start_pending_held <= 1'b0;
      status_irq_pending_held <= 2'b00;
      status_frame_count <= '0;
      status_covered_count <= '0;
      status_uncovered_count <= '0;
    end else begin
      counter_acknowledge <= counter_request_sync;
      if (status_core_reset_sync) begin
        {status_busy_held, status_start_pending_held, status_irq_pending_held} <= '0;
        {status_frame_count, status_covered_count, status_uncovered_count} <= '0;
      end else if (counter_request_sync && !counter_acknowledge) begin
        {status_busy_held, status_start_pending_held, status_irq_pending_held,
         status_frame_count, status_covered_count, status_uncovered_count} <= counter_snapshot;
      end
    end
  end

  // Core reset status
  // The snapshot stops while the core is in reset, so the reset crosses on its own. While it shows, the
  // other status and pending bits read as the core holds them in reset, and the snapshot taken before the
  // reset never appears beside it.
  occ_sync #(.WIDTH(1)) u_reset_status_sync (
    .clk(fab_clk),
    .rst_n(fab_rst_n),
    .d(core_reset_active),
    .q(status_core_reset_sync)
  );

  assign status_core_reset = status_core_reset_sync;
  assign status_busy = status_busy_held && !status_core_reset_sync;
  assign status_start_pending = status_start_pending_held && !status_core_reset_sync;
  assign status_irq_pending = status_irq_pending_held & {2{!status_core_reset_sync}};

  // Fabric reset
  occ_sync #(.WIDTH(1)) u_fabric_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .d(!fab_rst_n),
    .q(core_fabric_reset)
  );

  // Interrupt clear toggles
  // The core clock is faster than the fabric clock, so every level of a toggle is sampled and no clear
  // is lost, even for writes in consecutive fabric cycles.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      clear_toggle <= 2'b00;
    end else begin
      clear_toggle <= clear_toggle ^ fabric_irq_clear;
    end
  end

  occ_sync #(.WIDTH(2)) u_irq_clear_sync (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .d(clear_toggle),
    .q(clear_toggle_sync)
  );

  // The synchronizer shows the real toggle two cycles after a core reset, so clears are held off for
  // three to keep a toggle written during the reset from clearing a bit set just after it.
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      clear_toggle_seen <= 2'b00;
      clear_armed <= '0;
    end else begin
      clear_toggle_seen <= clear_toggle_sync;
      clear_armed <= {clear_armed[1:0], 1'b1};
    end
  end

  assign core_irq_clear = clear_armed[2] ? (clear_toggle_sync ^ clear_toggle_seen) : 2'b00;

endmodule
