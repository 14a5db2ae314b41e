// Split significand multiplier

module ktc_split_mul (
  input  logic        split,
  input  logic [7:0]  a,
  input  logic [7:0]  b,
  output logic [15:0] product
);

  logic [7:0][15:0] partial;
  logic [1:0][15:0] sum_rows;

  // Split mode keeps only the two diagonal 4x4 blocks, so the upper byte holds
  // a[7:4] * b[7:4] and the lower byte a[3:0] * b[3:0].
  for (genvar i = 0; i < 8; i++) begin : g_partial
    localparam logic [7:0] HALF = (i < 4) ? 8'h0F : 8'hF0;
    logic [7:0] mask;

    assign mask = split ? HALF : 8'hFF;
    assign partial[i] = {8'b0, b & mask & {8{a[i]}}} << i;
  end

  ktc_csa #(
    .INPUTS(8),
    .OUTPUTS(2),
    .WIDTH(16)
  ) u_csa (
    .rows_in(partial),
    .rows_out(sum_rows)
  );

  assign product = sum_rows[0] + sum_rows[1];

endmodule
