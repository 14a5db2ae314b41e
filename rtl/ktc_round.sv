// FP32 output rounding

module ktc_round
  import ktc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // accumulator after its last step
  input  logic                in_valid,
  input  logic [32:0]         m,
  input  logic [9:0]          exponent,
  input  logic                zero,
  input  logic                nan,
  input  logic                pos_inf,
  input  logic                neg_inf,
  input  logic [TAG_BITS-1:0] in_tag,

  // FP32 result
  output logic                out_valid,
  output logic [31:0]         result,
  output logic [TAG_BITS-1:0] out_tag
);

  // Take the magnitude. A nonzero accumulator has |M| in [2^31, 2^32], so a
  // clear bit 31 means |M| = 2^32, which is taken as 2^31 with the exponent
  // raised by one.
  logic        sign;
  logic [31:0] magnitude;
  logic [11:0] biased;

  assign sign = m[32];
  assign magnitude = 32'(sign ? -m : m);
  assign biased = {{2{exponent[9]}}, exponent} + 12'd127 + {11'd0, ~magnitude[31]};

  // sort out the special results
  logic       special;
  logic [1:0] special_kind;

  always_comb begin
    special = 1'b1;
    if (nan || (pos_inf && neg_inf)) begin
      special_kind = 2'd3;
    end else if (pos_inf) begin
      special_kind = 2'd1;
    end else if (neg_inf) begin
      special_kind = 2'd2;
    end else begin
      special = zero;
      special_kind = 2'd0;
    end
  end

  // magnitude stage registers
  logic                valid_q;
  logic                sign_q;
  logic [22:0]         fraction_q;
  logic                round_up_q;
  logic [7:0]          field_q;
  logic                overflow_q;
  logic                limit_q;
  logic                underflow_q;
  logic                special_q;
  logic [1:0]          special_kind_q;
  logic [TAG_BITS-1:0] tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  // round to nearest, ties to even, on the lower 8 bits
  always_ff @(posedge clk) begin
    if (in_valid) begin
      sign_q <= sign;
      fraction_q <= magnitude[30:8];
      round_up_q <= magnitude[7] & ((|magnitude[6:0]) | magnitude[8]);
      field_q <= biased[7:0];
      overflow_q <= ~biased[11] & (biased[10:0] >= 11'd255);
      limit_q <= biased == 12'd254;
      underflow_q <= biased[11] | biased == 12'd0;
      special_q <= special;
      special_kind_q <= special_kind;
      tag_q <= in_tag;
    end
  end

  // A carry out of the fraction raises the exponent field.
  logic [22:0] fraction;
  logic        carry;

  assign fraction = fraction_q + {22'd0, round_up_q};
  assign carry = (&fraction_q) & round_up_q;

  always_comb begin
    if (special_q) begin
      case (special_kind_q)
        2'd1: result = 32'h7F80_0000;
        2'd2: result = 32'hFF80_0000;
        2'd3: result = FP32_QNAN;
        default: result = 32'h0000_0000;
      endcase
    end else if (overflow_q || (carry && limit_q)) begin
      result = {sign_q, 8'hFF, 23'd0};
    end else if (underflow_q) begin
      result = {sign_q, 31'd0};
    end else begin
      result = {sign_q, field_q + {7'd0, carry}, fraction};
    end
  end

  assign out_valid = valid_q;
  assign out_tag = tag_q;

endmodule
