// Temporal filter of one label against the prior map
module occ_fuse (
  input  logic [1:0] evidence_label,
  input  logic [1:0] prior_label,
  input  logic [1:0] prior_counter,
  input  logic [1:0] flip_limit,
  output logic [1:0] fused_label,
  output logic [1:0] fused_counter
);

  always_comb begin
    if (evidence_label == prior_label) begin
      fused_label = prior_label;
      fused_counter = 2'd0;
    end else if (prior_counter >= flip_limit) begin
      fused_label = evidence_label;
      fused_counter = 2'd0;
    end else begin
      fused_label = prior_label;
      fused_counter = prior_counter + 2'd1;
    end
  end

endmodule
