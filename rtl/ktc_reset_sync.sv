// Reset synchronizer

module ktc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // hand the reset port straight through for scan
  assign rst_n = test_mode ? arst_n : stage[1];

endmodule
