// Four-state check of the control outputs around both resets
`timescale 1ns/1ps

module xcheck_tb;

  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_GEOMETRY = 12'h014;

  // A frame of 8 by 3 blocks, one map word a row
  localparam int FRAME_BEATS = 24;
  localparam int FRAME_WORDS = 3;

  logic core_clk = 1'b0;
  logic core_rst_n;
  logic fab_clk = 1'b0;
  logic fab_rst_n;
  logic vec_in_valid = 1'b0;
  logic [45:0] vec_in_data = '0;
  logic map_in_valid = 1'b0;
  logic [31:0] map_in_data = '0;
  logic map_out_ready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic frame_start = 1'b0;

  wire vec_in_ready;
  wire map_in_ready;
  wire map_out_valid;
  wire [31:0] map_out_data;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire frame_done;
  wire irq;
  wire [7:0] scan_out;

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
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .frame_start(frame_start),
    .frame_done(frame_done),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks at their functional periods, out of phase
  always #3.635 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #5.0 fab_clk = ~fab_clk;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("XCHECK FAIL at %0t: %s", $realtime, message);
  endtask

  // The core leaves reset at the third rising edge after the pin rises
  bit core_checked = 1'b0;
  bit fabric_checked = 1'b0;
  int rise_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      rise_edges = 0;
    end else if (rise_edges < 3) begin
      rise_edges++;
      if (rise_edges == 3) core_checked = 1'b1;
    end
  end

  always @(posedge fab_clk) begin
    fabric_checked = 1'b1;
  end

  task automatic check_outputs(input string clock_name);
    if (core_checked) begin
      if ($isunknown(vec_in_ready)) fail($sformatf("vec_in_ready is %b at a %s edge", vec_in_ready, clock_name));
      if ($isunknown(map_in_ready)) fail($sformatf("map_in_ready is %b at a %s edge", map_in_ready, clock_name));
      if ($isunknown(map_out_valid)) fail($sformatf("map_out_valid is %b at a %s edge", map_out_valid, clock_name));
      if ($isunknown(frame_done)) fail($sformatf("frame_done is %b at a %s edge", frame_done, clock_name));
      if ($isunknown(irq)) fail($sformatf("irq is %b at a %s edge", irq, clock_name));
    end
    if (fabric_checked) begin
      if ($isunknown(ahb_hreadyout)) fail($sformatf("ahb_hreadyout is %b at a %s edge", ahb_hreadyout, clock_name));
      if ($isunknown(ahb_hresp)) fail($sformatf("ahb_hresp is %b at a %s edge", ahb_hresp, clock_name));
    end
  endtask

  always @(posedge core_clk) check_outputs("core");
  always @(posedge fab_clk) check_outputs("fabric");

  // Hub streams, driven at the falling edge
  int beats_sent = 0;
  int words_sent = 0;
  int words_received = 0;
  int frames_done = 0;
  bit streams_on = 1'b0;

  always @(posedge core_clk) begin
    if (vec_in_valid && vec_in_ready === 1'b1) beats_sent++;
    if (map_in_valid && map_in_ready === 1'b1) words_sent++;
    if (map_out_valid === 1'b1 && map_out_ready) words_received++;
    if (frame_done === 1'b1) frames_done++;
  end

  always @(negedge core_clk) begin
    if (!streams_on) begin
      vec_in_valid = 1'b0;
      map_in_valid = 1'b0;
    end else begin
      if (!vec_in_valid || vec_in_ready === 1'b1) begin
        vec_in_valid = beats_sent < FRAME_BEATS && $urandom_range(3) != 0;
        vec_in_data = {$urandom, $urandom};
      end
      if (!map_in_valid || map_in_ready === 1'b1) begin
        map_in_valid = words_sent < FRAME_WORDS && $urandom_range(3) != 0;
        map_in_data = $urandom;
      end
    end
    map_out_ready = $urandom_range(3) != 0;
  end

  // Register port, one transfer at a time
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1) @(negedge fab_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic run_frame(input string name);
    int waited;
    int done_before;
    done_before = frames_done;
    beats_sent = 0;
    words_sent = 0;
    streams_on = 1'b1;
    @(negedge core_clk);
    frame_start = 1'b1;
    @(negedge core_clk);
    frame_start = 1'b0;
    waited = 0;
    while (frames_done == done_before && waited < 4000) begin
      @(negedge core_clk);
      waited++;
    end
    if (frames_done == done_before) fail($sformatf("frame %s does not finish (%0d beats, %0d prior words, %0d map words moved)",
                                                   name, beats_sent, words_sent, words_received));
    else $display("frame %s finished at %0t", name, $realtime);
    streams_on = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);

    // Both resets asserted shortly after power-up, so each falls from unknown, and released apart
    #0.5;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_cycles(6);
    #1.1;
    core_rst_n = 1'b1;
    repeat (3) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    core_cycles(4);

    ahb_transfer(1'b1, ADDRESS_GEOMETRY, 32'h0000_0301);
    ahb_transfer(1'b1, ADDRESS_CTRL, 32'h0000_0001);
    ahb_transfer(1'b1, ADDRESS_IRQ_ENABLE, 32'h0000_0003);
    repeat (12) @(negedge fab_clk);
    core_cycles(14);
    run_frame("first");

    // Core reset alone in mid-frame
    beats_sent = 0;
    words_sent = 0;
    streams_on = 1'b1;
    @(negedge core_clk);
    frame_start = 1'b1;
    @(negedge core_clk);
    frame_start = 1'b0;
    while (beats_sent < FRAME_BEATS / 2) @(negedge core_clk);
    #2.3;
    core_rst_n = 1'b0;
    streams_on = 1'b0;
    core_cycles(5);
    #1.7;
    core_rst_n = 1'b1;
    core_cycles(4);

    // The core holds the reset configuration until the fabric's set lands again
    repeat (12) @(negedge fab_clk);
    core_cycles(14);
    run_frame("after-core-reset");

    // Fabric reset alone in mid-frame, with a transfer in the first cycle after it
    beats_sent = 0;
    words_sent = 0;
    streams_on = 1'b1;
    @(negedge core_clk);
    frame_start = 1'b1;
    @(negedge core_clk);
    frame_start = 1'b0;
    while (beats_sent < FRAME_BEATS / 3) @(negedge core_clk);
    #1.9;
    fab_rst_n = 1'b0;
    repeat (4) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    ahb_transfer(1'b0, ADDRESS_STATUS, 32'h0);
    ahb_transfer(1'b1, ADDRESS_IRQ_ENABLE, 32'h0000_0001);
    while (frames_done < 3) @(negedge core_clk);
    $display("frame through the fabric reset finished at %0t", $realtime);
    core_cycles(40);

    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    fail("watchdog at 200 us");
    $display("XCHECK FAIL %0d errors", errors);
    $finish;
  end

endmodule
