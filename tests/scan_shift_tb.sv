// Scan shift through every chain of a laid-out netlist, one clock domain at a time
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  // At least this many bits are compared at every depth searched, and the search goes this far past the longest chain
  localparam int WINDOW = 256;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [7:0] scan_in = '0;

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

  // Shift mode. The resets are held high, and test_mode passes core_rst_n straight to the core flops,
  // so no flop is in reset while the chains shift.
  occ_top dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .fab_clk(fab_clk),
    .fab_rst_n(1'b1),
    .vec_in_valid(1'b0),
    .vec_in_ready(vec_in_ready),
    .vec_in_data(46'd0),
    .map_in_valid(1'b0),
    .map_in_ready(map_in_ready),
    .map_in_data(32'd0),
    .map_out_valid(map_out_valid),
    .map_out_ready(1'b0),
    .map_out_data(map_out_data),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .frame_start(1'b0),
    .frame_done(frame_done),
    .irq(irq),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int reported_length [CHAINS];
  string reported_clock [CHAINS];
  int errors = 0;

  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] received [$];

  // Each chain gets its own pseudo-random sequence, so a chain fed from another port does not match
  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Smallest depth at which the chain returns what went in, or -1
  function automatic int find_depth(input int chain, input int cycles);
    logic [CHAINS-1:0] output_bits;
    logic [CHAINS-1:0] input_bits;
    bit match;

    // Icarus crashes on a long loop that declares a variable in its body, so match is declared above
    for (int depth = 0; depth <= cycles - WINDOW; depth++) begin
      match = 1'b1;
      for (int t = depth; t < cycles && match; t++) begin
        output_bits = received[t];
        input_bits = sent[t - depth];
        if (output_bits[chain] !== input_bits[chain]) match = 1'b0;
      end
      if (match) return depth;
    end
    return -1;
  endfunction

  function automatic string describe_output(input int chain, input int cycles);
    int unknown = 0;
    int ones = 0;
    logic [CHAINS-1:0] output_bits;
    for (int t = 0; t < cycles; t++) begin
      output_bits = received[t];
      if ($isunknown(output_bits[chain])) unknown++;
      else if (output_bits[chain]) ones++;
    end
    if (unknown == cycles) return "scan_out unknown in every cycle";
    if (ones == 0 && unknown == 0) return "scan_out stays 0";
    if (ones == cycles) return "scan_out stays 1";
    return $sformatf("no depth up to %0d returns the pattern (%0d cycles with scan_out unknown)",
                     cycles - WINDOW, unknown);
  endfunction

  // Only the domain's own clock runs, so a chain that holds a flop of the other clock breaks
  task automatic shift_domain(input string clock_name);
    int longest = -1;
    int cycles;
    int depth;
    logic [31:0] state [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (reported_clock[chain] == clock_name && reported_length[chain] > longest) longest = reported_length[chain];
    end
    if (longest < 0) return;
    cycles = longest + 2 * WINDOW;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    end
    sent.delete();
    received.delete();

    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (reported_clock[chain] == clock_name) begin
          state[chain] = next_state(state[chain]);
          scan_in[chain] = state[chain][0];
        end
      end
      sent.push_back(scan_in);

      #(PERIOD_NS / 2 - 1.0);
      received.push_back(scan_out);

      #1.0;
      if (clock_name == "core_clk") core_clk = 1'b1;
      else fab_clk = 1'b1;
      #(PERIOD_NS / 2);
      core_clk = 1'b0;
      fab_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (reported_clock[chain] == clock_name) begin
        depth = find_depth(chain, cycles);
        if (depth == reported_length[chain]) begin
          $display("chain %0d  %-8s  length %4d  depth %4d  pass", chain, clock_name, reported_length[chain], depth);
        end else begin
          errors++;
          if (depth < 0) begin
            $display("chain %0d  %-8s  length %4d  depth none  fail, %s", chain, clock_name, reported_length[chain],
                     describe_output(chain, cycles));
          end else begin
            $display("chain %0d  %-8s  length %4d  depth %4d  fail, the pattern returns at another depth",
                     chain, clock_name, reported_length[chain], depth);
          end
        end
      end
    end
  endtask

  initial begin
    int length;
    string clock_name;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length) ||
          !$value$plusargs($sformatf("clock_%0d=%%s", chain), clock_name)) begin
        $display("chain %0d has no length or clock on the command line", chain);
        $display("SCAN FAIL");
        $finish;
      end
      reported_length[chain] = length;
      reported_clock[chain] = clock_name;
      if (reported_clock[chain] != "core_clk" && reported_clock[chain] != "fab_clk") begin
        $display("chain %0d is on an unknown clock '%s'", chain, reported_clock[chain]);
        errors++;
      end
    end

    #(PERIOD_NS);
    shift_domain("core_clk");
    shift_domain("fab_clk");

    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
