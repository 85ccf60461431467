// Simulation stand-in for occ_sync whose first stage resolves a late bit to its old or new value
`timescale 1ns/1ps

module occ_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A 2 ns spread between the bits of one crossing is well inside the 7.27 ns and 10 ns bounds that the
  // functional constraints put on these paths. It also stays under half a core period, so a pin that the
  // bench drives at the falling edge never lands in the window.
  real window_ns = 2.0;

  initial void'($value$plusargs("sync_window_ns=%f", window_ns));

  // Last change of each bit
  logic [WIDTH-1:0] latest;
  logic [WIDTH-1:0] before_change;
  realtime changed_at[WIDTH];

  initial begin
    latest = d;
    before_change = d;
    foreach (changed_at[i]) changed_at[i] = -1.0e9;
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== latest[i]) begin
        before_change[i] = latest[i];
        latest[i] = d[i];
        changed_at[i] = $realtime;
      end
    end
  end

  // First stage feeds only the next one
  logic [STAGES-1:0][WIDTH-1:0] stage;
  logic [WIDTH-1:0] captured;

  // Draws come from $urandom, which the bench seeds from +seed
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      captured = d;
      for (int i = 0; i < WIDTH; i++) begin
        if ($realtime - changed_at[i] < window_ns && $urandom_range(1) == 0) captured[i] = before_change[i];
      end
      stage <= {stage[STAGES-2:0], captured};
    end
  end

  assign q = stage[STAGES-1];

endmodule
