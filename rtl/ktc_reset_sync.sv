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

  // Hand the reset port straight through for scan. The mux is a kit cell so
  // that holding test_mode low in the constraints closes the port's path to
  // the reset loads, which a synthesized mux can leave open.
  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (stage[1]),
    .A2 (~test_mode),
    .B1 (arst_n),
    .B2 (test_mode),
    .Y  (rst_n)
  );

endmodule
