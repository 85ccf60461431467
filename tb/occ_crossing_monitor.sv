// Checks status reads and irq against the values held in the core domain
`timescale 1ns/1ps

module occ_crossing_monitor;

  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;

  // Bounds, in cycles of each clock
  int status_age_cycles = 17;
  int enable_fabric_cycles = 12;
  int enable_core_cycles = 12;
  int pending_reset_core_cycles = 4;

  initial begin
    void'($value$plusargs("status_age_cycles=%d", status_age_cycles));
    void'($value$plusargs("enable_fabric_cycles=%d", enable_fabric_cycles));
    void'($value$plusargs("enable_core_cycles=%d", enable_core_cycles));
  end

  function automatic realtime status_age();
    return status_age_cycles * occ_tb.fab_period;
  endfunction

  function automatic realtime enable_bound();
    return enable_fabric_cycles * occ_tb.fab_period + enable_core_cycles * occ_tb.core_period;
  endfunction

  // Counts
  int status_reads = 0;
  int irq_status_reads = 0;
  int irq_falls = 0;
  int status_failures = 0;
  int irq_status_failures = 0;
  int irq_failures = 0;

  // IRQ_ENABLE as the fabric holds it
  typedef struct {
    realtime start;
    logic [1:0] value;
  } enable_entry_t;

  enable_entry_t enable_history[$];

  initial enable_history.push_back('{start: 0.0, value: 2'b00});

  function automatic void enable_changes(logic [1:0] value);
    enable_history.push_back('{start: $realtime, value: value});
    while (enable_history.size() > 1 && enable_history[1].start < $realtime - enable_bound() - 200.0) void'(enable_history.pop_front());
  endfunction

  // Reads of the status registers wait here until the core values of every edge before their data sample
  // are in the history
  typedef struct {
    bit is_status;
    logic [31:0] data;
    realtime address_end;
    realtime sample;
    bit after_fabric_reset;
  } read_t;

  read_t reads[$];
  bit read_open = 1'b0;
  logic [11:0] read_address;
  realtime read_address_end;
  bit enable_write_open = 1'b0;

  // Fabric reset
  realtime fabric_reset_fall = -1.0e9;
  realtime fabric_reset_rise = -1.0e9;

  always @(negedge occ_tb.fab_rst_n) begin
    fabric_reset_fall = $realtime;
    read_open = 1'b0;
    enable_write_open = 1'b0;
    enable_changes(2'b00);
  end

  always @(posedge occ_tb.fab_rst_n) fabric_reset_rise = $realtime;

  // Transfers, sampled at each fabric edge before the edge's updates land
  always @(posedge occ_tb.fab_clk) begin
    if (occ_tb.fab_rst_n === 1'b1) begin
      if (read_open && occ_tb.ahb_hreadyout === 1'b1) begin
        read_open = 1'b0;
        if (occ_tb.ahb_hresp === 1'b0) begin
          read_t read;
          read.is_status = read_address == ADDRESS_STATUS;
          read.data = occ_tb.ahb_hrdata;
          read.address_end = read_address_end;
          read.sample = $realtime;
          read.after_fabric_reset = read_address_end < fabric_reset_rise + status_age();
          reads.push_back(read);
        end
      end
      if (enable_write_open && occ_tb.ahb_hreadyout === 1'b1) begin
        enable_write_open = 1'b0;
        if (occ_tb.ahb_hresp === 1'b0) enable_changes(occ_tb.ahb_hwdata[1:0]);
      end
      if (occ_tb.ahb_hsel && occ_tb.ahb_hready && occ_tb.ahb_htrans[1] && occ_tb.ahb_hsize == 3'd2) begin
        logic [11:0] address;
        address = {occ_tb.ahb_haddr[11:2], 2'b00};
        if (!occ_tb.ahb_hwrite && (address == ADDRESS_STATUS || address == ADDRESS_IRQ_STATUS)) begin
          read_open = 1'b1;
          read_address = address;
          read_address_end = $realtime;
        end
        if (occ_tb.ahb_hwrite && address == ADDRESS_IRQ_ENABLE) enable_write_open = 1'b1;
      end
    end
  end

  // Core-domain values, one entry each time they change
  typedef struct {
    realtime start;
    logic [2:0] status;
    logic [1:0] pending;
  } core_entry_t;

  core_entry_t core_history[$];
  realtime core_edge_time = 0;
  logic core_irq = 1'b0;
  logic [1:0] core_pending = 2'b00;
  bit core_sampled = 1'b0;

  always @(posedge occ_tb.core_clk) core_edge_time = $realtime;

  // Values that the last rising edge left, taken at the falling edge
  always @(negedge occ_tb.core_clk) begin
    core_entry_t entry;
    entry.start = core_edge_time;
    entry.status = {!occ_tb.dut.core_rst_n_sync, occ_tb.dut.start_pending, occ_tb.dut.busy};
    entry.pending = occ_tb.dut.irq_pending;
    if (core_history.size() == 0 || core_history[$].status !== entry.status || core_history[$].pending !== entry.pending)
      core_history.push_back(entry);
    while (core_history.size() > 1 && core_history[1].start < $realtime - status_age() - 200.0) void'(core_history.pop_front());

    while (reads.size() > 0 && reads[0].sample <= core_edge_time) check_read(reads.pop_front());

    if (core_sampled && core_irq === 1'b1 && occ_tb.irq === 1'b0) check_irq_fall(core_edge_time, core_pending);
    core_irq = occ_tb.irq;
    core_pending = occ_tb.dut.irq_pending;
    core_sampled = 1'b1;
  end

  function automatic void report(string message);
    $display("CROSSING ERROR at %0t: %s", $realtime, message);
  endfunction

  // Our failures join the bench's count only once it stops polling, because the bench ends a run at its eighth
  // error and we want every case of the run to be seen
  always @(negedge occ_tb.poller_running) begin
    repeat (2) @(negedge occ_tb.core_clk);
    occ_tb.errors += status_failures + irq_status_failures + irq_failures;
  end

  function automatic logic [2:0] entry_value(core_entry_t entry, bit is_status);
    return is_status ? entry.status : {1'b0, entry.pending};
  endfunction

  // A read returns a value that the core held between the age limit and its data sample
  function automatic void check_read(read_t read);
    bit found;
    string held;
    logic [2:0] shown;
    realtime from;
    if (read.is_status) status_reads++;
    else irq_status_reads++;
    from = read.address_end - status_age();
    found = 1'b0;
    held = "";
    foreach (core_history[k]) begin
      realtime ends;
      logic [2:0] value;
      ends = k + 1 < core_history.size() ? core_history[k + 1].start : read.sample;
      if (core_history[k].start >= read.sample || ends <= from) continue;
      value = entry_value(core_history[k], read.is_status);
      if (held == "" || value !== shown) held = {held, $sformatf(" 0x%0h from %0t", value, core_history[k].start)};
      shown = value;
      if (read.data[31:3] == '0 && read.data[2:0] === value) found = 1'b1;
    end

    // The fabric's copy starts from 0 again after its own reset
    if (read.data == '0 && read.after_fabric_reset) found = 1'b1;

    if (!found && read.is_status) begin
      status_failures++;
      report($sformatf("STATUS read with address phase at %0t returns 0x%0h, core held%s", read.address_end, read.data, held));
    end else if (!found) begin
      irq_status_failures++;
      report($sformatf("IRQ_STATUS read with address phase at %0t returns 0x%0h, core held%s", read.address_end, read.data, held));
    end
  endfunction

  // irq may fall only where the pending bits or some enable value within the transfer bound let it
  function automatic void check_irq_fall(realtime edge_time, logic [1:0] pending);
    bit held_high;
    string enables;
    if (!occ_tb.dut.core_rst_n_sync) return;
    if (edge_time >= fabric_reset_fall && (fabric_reset_rise < fabric_reset_fall ||
                                           edge_time <= fabric_reset_rise + pending_reset_core_cycles * occ_tb.core_period))
      return;
    irq_falls++;
    held_high = 1'b1;
    enables = "";
    foreach (enable_history[k]) begin
      realtime ends;
      ends = k + 1 < enable_history.size() ? enable_history[k + 1].start : edge_time;
      if (enable_history[k].start > edge_time || ends < edge_time - enable_bound()) continue;
      enables = {enables, $sformatf(" 0x%0h from %0t", enable_history[k].value, enable_history[k].start)};
      if ((pending & enable_history[k].value) == 2'b00) held_high = 1'b0;
    end
    if (held_high) begin
      irq_failures++;
      report($sformatf("irq falls at the core edge at %0t with pending bits 0x%0h, IRQ_ENABLE held%s", edge_time, pending,
                       enables));
    end
  endfunction

  final begin
    int failures;
    failures = status_failures + irq_status_failures + irq_failures;
    $display("crossing monitor: %0d STATUS reads, %0d IRQ_STATUS reads, %0d irq falls checked; failures: STATUS %0d, IRQ_STATUS %0d, irq %0d",
             status_reads, irq_status_reads, irq_falls, status_failures, irq_status_failures, irq_failures);
    if (failures > 0) $error("crossing monitor: %0d failures", failures);
  end

endmodule
