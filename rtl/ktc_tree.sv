// Step adder tree

module ktc_tree #(
  parameter int PRODUCTS = 32,
  parameter int SIDE_BITS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // exponent maximum and align stages
  input  logic                       mul_valid,
  input  logic [PRODUCTS-1:0]        negative,
  input  logic                       max_valid,

  // first tree stage
  input  logic                       step_valid,
  input  logic [PRODUCTS-1:0][26:0]  aligned,
  input  logic                       step_first,
  input  logic [9:0]                 step_exp,
  input  logic [SIDE_BITS-1:0]       step_side,

  // step in the second tree stage
  output logic                       partial_valid,
  output logic                       partial_first,
  output logic [9:0]                 partial_exp,

  // step sum
  output logic                       sum_valid,
  output logic [31:0]                sum,
  output logic                       sum_first,
  output logic [9:0]                 sum_exp,
  output logic [SIDE_BITS-1:0]       sum_side
);

  localparam int ROWS = PRODUCTS + 1;

  // Count negative products while the step maximum is found, and hold the
  // count beside the aligned products.
  logic [PRODUCTS-1:0][6:0] negative_rows;
  logic [1:0][6:0]          count_rows;
  logic [5:0]               count_q;
  logic [5:0]               correction_q;

  for (genvar k = 0; k < PRODUCTS; k++) begin : g_negative
    assign negative_rows[k] = {6'd0, negative[k]};
  end

  ktc_csa #(
    .INPUTS(PRODUCTS),
    .OUTPUTS(2),
    .WIDTH(7)
  ) u_count (
    .rows_in(negative_rows),
    .rows_out(count_rows)
  );

  always_ff @(posedge clk) begin
    if (mul_valid) begin
      count_q <= 6'(count_rows[0] + count_rows[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (max_valid) begin
      correction_q <= count_q;
    end
  end

  // Sign extension is replaced by the inverted sign bit at 2^26. The constant
  // that this leaves, -PRODUCTS * 2^26, is 2^31 modulo 2^32 and is applied by
  // inverting bit 31 of the sum.
  logic [ROWS-1:0][31:0] rows;
  logic [3:0][31:0]      partial;

  for (genvar k = 0; k < PRODUCTS; k++) begin : g_row
    assign rows[k] = {5'd0, ~aligned[k][26], aligned[k][25:0]};
  end
  assign rows[PRODUCTS] = {26'd0, correction_q};

  ktc_csa #(
    .INPUTS(ROWS),
    .OUTPUTS(4),
    .WIDTH(32)
  ) u_first (
    .rows_in(rows),
    .rows_out(partial)
  );

  // first tree stage registers
  logic                 partial_valid_q;
  logic [3:0][31:0]     partial_q;
  logic                 partial_first_q;
  logic [9:0]           partial_exp_q;
  logic [SIDE_BITS-1:0] partial_side_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      partial_q <= partial;
      partial_first_q <= step_first;
      partial_exp_q <= step_exp;
      partial_side_q <= step_side;
    end
  end

  // second tree stage
  logic [1:0][31:0] final_rows;

  ktc_csa #(
    .INPUTS(4),
    .OUTPUTS(2),
    .WIDTH(32)
  ) u_second (
    .rows_in(partial_q),
    .rows_out(final_rows)
  );

  logic                 sum_valid_q;
  logic [31:0]          sum_q;
  logic                 sum_first_q;
  logic [9:0]           sum_exp_q;
  logic [SIDE_BITS-1:0] sum_side_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= partial_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid_q) begin
      sum_q <= (final_rows[0] + final_rows[1]) ^ 32'h8000_0000;
      sum_first_q <= partial_first_q;
      sum_exp_q <= partial_exp_q;
      sum_side_q <= partial_side_q;
    end
  end

  assign partial_valid = partial_valid_q;
  assign partial_first = partial_first_q;
  assign partial_exp = partial_exp_q;
  assign sum_valid = sum_valid_q;
  assign sum = sum_q;
  assign sum_first = sum_first_q;
  assign sum_exp = sum_exp_q;
  assign sum_side = sum_side_q;

endmodule
