// Vector port register and input flow control.
// The hub pins go straight into registers and vec_in_ready comes from a flop, so whether a beat moved
// is known one cycle after its edge. Ready is raised only when the free credits cover the step taken
// at this edge, the beat that may still move at this edge and the beat it lets in at the next one.
// Every issued window takes a credit, and every map word that leaves the output queue returns eight.
module occ_vec_in (
  input  logic                    core_clk,
  input  logic                    core_rst_n_sync,
  input  logic                    test_enable,

  input  logic                    vec_in_valid,
  output logic                    vec_in_ready,
  input  logic [45:0]             vec_in_data,

  input  logic                    hold_open,
  input  logic [3:0]              hold_credits,
  input  logic                    advance_open,
  input  logic [3:0]              advance_credits,
  input  logic                    step_advance,
  input  logic [1:0]              step_cost,
  output logic                    step_covered,
  input  logic                    credit_return,

  output logic                    beat_valid,
  output occ_pkg::vector_t        beat
);

  localparam int CREDIT_BITS = $clog2(occ_pkg::CREDITS + 1);
  localparam int WORD_CREDITS = occ_pkg::CREDITS / occ_pkg::QUEUE_WORDS;

  logic                   valid_sampled;
  logic                   ready_sampled;
  logic                   port_clk;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS:0]   credits_sum;
  logic [1:0]             step_credits;
  logic                   ready_next;

  // Port registers
  occ_clock_gate u_port_gate (
    .clk(core_clk),
    .enable(vec_in_ready),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    beat <= vec_in_data;
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      valid_sampled <= 1'b0;
      ready_sampled <= 1'b0;
    end else begin
      valid_sampled <= vec_in_valid;
      ready_sampled <= vec_in_ready;
    end
  end

  assign beat_valid = valid_sampled & ready_sampled;

  // Credits
  assign step_credits = step_advance ? step_cost : 2'd0;
  assign step_covered = credits >= CREDIT_BITS'(step_cost);
  assign credits_sum = {1'b0, credits} - (CREDIT_BITS + 1)'(step_credits) + (credit_return ? (CREDIT_BITS + 1)'(WORD_CREDITS) : '0);

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      credits <= CREDIT_BITS'(occ_pkg::CREDITS);
    end else begin
      credits <= credits_sum[CREDIT_BITS-1:0];

      // Credits stay within the queue, and a step never takes credits that are not there
      assert (credits_sum <= (CREDIT_BITS + 1)'(occ_pkg::CREDITS));
      assert (!step_advance || step_covered);
    end
  end

  // Ready for the beat after the one that may be moving now. Both outcomes of the pending step are
  // ready early, so step_advance only picks one.
  assign ready_next = step_advance ? advance_open && (credits >= CREDIT_BITS'(advance_credits))
                                   : hold_open && (credits >= CREDIT_BITS'(hold_credits));

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      vec_in_ready <= 1'b0;
    end else begin
      vec_in_ready <= ready_next;
    end
  end

endmodule
