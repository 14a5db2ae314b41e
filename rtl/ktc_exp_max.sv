// Step exponent maximum

module ktc_exp_max #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  step_valid,
  input  logic [LANES-1:0][8:0] lane_exp,
  output logic [8:0]            emax
);

  localparam int PAIRS = LANES / 2;

  // The first level sits in the multiply stage beside the multipliers.
  logic [PAIRS-1:0][8:0] pair_max_q;

  always_ff @(posedge clk) begin
    if (step_valid) begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_max_q[p] <= (lane_exp[2 * p] > lane_exp[2 * p + 1]) ? lane_exp[2 * p] : lane_exp[2 * p + 1];
      end
    end
  end

  // Compare every pair of candidates at once and select the winner, which is
  // shallower than a tree of compare-and-select levels. Ties go to the lowest
  // index, so exactly one candidate wins.
  logic [PAIRS-1:0][PAIRS-1:0] at_least;
  logic [PAIRS-1:0]            wins;

  always_comb begin
    at_least = '0;
    for (int i = 0; i < PAIRS; i++) begin
      for (int j = i + 1; j < PAIRS; j++) begin
        at_least[i][j] = pair_max_q[i] >= pair_max_q[j];
      end
    end
    for (int i = 0; i < PAIRS; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < PAIRS; j++) begin
        if (j < i) begin
          wins[i] &= ~at_least[j][i];
        end else if (j > i) begin
          wins[i] &= at_least[i][j];
        end
      end
    end
  end

  always_comb begin
    emax = '0;
    for (int i = 0; i < PAIRS; i++) begin
      emax |= wins[i] ? pair_max_q[i] : 9'd0;
    end
  end

endmodule
