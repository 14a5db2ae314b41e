// Tile lane

module ktc_lane
  import ktc_pkg::*;
(
  input  logic             clk,

  // operand words
  input  logic [15:0]      a_in,
  input  logic [1:0]       a_in_par,
  input  logic [15:0]      b_in,
  input  logic [1:0]       b_in_par,
  input  logic             inject_hit,
  input  logic [3:0]       inject_index,
  output logic [15:0]      a_out,
  output logic [1:0]       a_out_par,
  output logic [15:0]      b_out,
  output logic [1:0]       b_out_par,
  output logic             parity_error,

  // multiply stage
  input  logic [1:0]       format_in,
  input  logic             step_valid,
  output logic [8:0]       lane_exp,
  output logic             nan,
  output logic             pos_inf,
  output logic             neg_inf,

  // exponent maximum stage
  input  logic             mul_valid,
  input  logic [8:0]       emax,
  output logic [1:0]       negative,

  // align stage
  input  logic             max_valid,
  input  logic [1:0]       max_format,
  output logic [1:0][26:0] aligned
);

  // Operand registers. The lane keeps its own copy of the step format, which
  // spares the decode a tile-wide fan-out.
  logic [15:0] a_q;
  logic [1:0]  a_par_q;
  logic [15:0] b_q;
  logic [1:0]  b_par_q;
  logic [1:0]  format_q;

  always_ff @(posedge clk) begin
    a_q <= a_in;
    a_par_q <= a_in_par;
    b_q <= b_in;
    b_par_q <= b_in_par;
    format_q <= format_in;
  end

  // Invert the injected bit of the forwarded word. The setting is held in
  // every lane, so the east outputs see one gate after the register.
  logic       inject_hit_q;
  logic [3:0] inject_index_q;
  logic [15:0] a_flip;

  always_ff @(posedge clk) begin
    inject_hit_q <= inject_hit;
    inject_index_q <= inject_index;
  end

  for (genvar k = 0; k < 16; k++) begin : g_flip
    assign a_flip[k] = inject_hit_q && inject_index_q == 4'(k);
  end

  assign a_out = a_q ^ a_flip;
  assign a_out_par = a_par_q;
  assign b_out = b_q;
  assign b_out_par = b_par_q;

  // check byte parity
  assign parity_error = (a_par_q != {^a_q[15:8], ^a_q[7:0]}) | (b_par_q != {^b_q[15:8], ^b_q[7:0]});

  // classify one FP8 value as {zero, nan, inf}
  function automatic logic [2:0] fp8_class(input logic e4m3, input logic [6:0] value);
    logic zero;
    logic special;
    if (e4m3) begin
      zero = value[6:3] == 4'd0;
      special = &value[6:0];
      return {zero, special, 1'b0};
    end
    zero = value[6:2] == 5'd0;
    special = &value[6:2];
    return {zero, special & (|value[1:0]), special & ~(|value[1:0])};
  endfunction

  function automatic logic [2:0] bf16_class(input logic [14:0] value);
    logic special;
    special = &value[14:7];
    return {value[14:7] == 8'd0, special & (|value[6:0]), special & ~(|value[6:0])};
  endfunction

  // combine operand classes into {live, nan, inf}
  function automatic logic [2:0] product_class(input logic [2:0] a_class, input logic [2:0] b_class);
    logic nan_out;
    nan_out = a_class[1] | b_class[1] | (a_class[0] & b_class[2]) | (a_class[2] & b_class[0]);
    return {~(|a_class) & ~(|b_class), nan_out, (a_class[0] | b_class[0]) & ~nan_out};
  endfunction

  logic       bf16;
  logic       e4m3;
  logic [2:0] bf16_product;
  logic [2:0] low_product;
  logic [2:0] high_product;
  logic [2:0] class0;
  logic [2:0] class1;
  logic [1:0] sign;

  assign bf16 = format_q == FMT_BF16;
  assign e4m3 = format_q == FMT_E4M3;

  // decode specials
  assign bf16_product = product_class(bf16_class(a_q[14:0]), bf16_class(b_q[14:0]));
  assign low_product = product_class(fp8_class(e4m3, a_q[6:0]), fp8_class(e4m3, b_q[6:0]));
  assign high_product = product_class(fp8_class(e4m3, a_q[14:8]), fp8_class(e4m3, b_q[14:8]));
  assign class0 = bf16 ? bf16_product : low_product;
  assign class1 = bf16 ? 3'b000 : high_product;
  assign sign[0] = bf16 ? a_q[15] ^ b_q[15] : a_q[7] ^ b_q[7];
  assign sign[1] = a_q[15] ^ b_q[15];

  assign nan = class0[1] | class1[1];
  assign pos_inf = (class0[0] & ~sign[0]) | (class1[0] & ~sign[1]);
  assign neg_inf = (class0[0] & sign[0]) | (class1[0] & sign[1]);

  // Significands get a constant hidden bit, since zero products are dropped
  // by their live bit. E5M2 sits in the upper three bits of its half, so both
  // FP8 formats give products with 6 fraction bits.
  logic [7:0] a_sig;
  logic [7:0] b_sig;

  always_comb begin
    if (bf16) begin
      a_sig = {1'b1, a_q[6:0]};
      b_sig = {1'b1, b_q[6:0]};
    end else if (e4m3) begin
      a_sig = {1'b1, a_q[10:8], 1'b1, a_q[2:0]};
      b_sig = {1'b1, b_q[10:8], 1'b1, b_q[2:0]};
    end else begin
      a_sig = {1'b1, a_q[9:8], 1'b0, 1'b1, a_q[1:0], 1'b0};
      b_sig = {1'b1, b_q[9:8], 1'b0, 1'b1, b_q[1:0], 1'b0};
    end
  end

  logic [15:0] product;

  ktc_split_mul u_mul (
    .split(~bf16),
    .a(a_sig),
    .b(b_sig),
    .product(product)
  );

  // add biased exponent fields
  logic [4:0] a_field0;
  logic [4:0] a_field1;
  logic [4:0] b_field0;
  logic [4:0] b_field1;
  logic [8:0] exp0;
  logic [5:0] exp1;

  assign a_field0 = e4m3 ? {1'b0, a_q[6:3]} : a_q[6:2];
  assign a_field1 = e4m3 ? {1'b0, a_q[14:11]} : a_q[14:10];
  assign b_field0 = e4m3 ? {1'b0, b_q[6:3]} : b_q[6:2];
  assign b_field1 = e4m3 ? {1'b0, b_q[14:11]} : b_q[14:10];
  assign exp0 = bf16 ? {1'b0, a_q[14:7]} + {1'b0, b_q[14:7]} : {4'd0, a_field0} + {4'd0, b_field0};
  assign exp1 = {1'b0, a_field1} + {1'b0, b_field1};

  // Biased sums are at least 2 for a live product, so 0 stands for none.
  logic [8:0] live_exp0;
  logic [5:0] live_exp1;

  assign live_exp0 = class0[2] ? exp0 : '0;
  assign live_exp1 = class1[2] ? exp1 : '0;
  assign lane_exp = (live_exp0 > {3'd0, live_exp1}) ? live_exp0 : {3'd0, live_exp1};

  // product registers
  logic [15:0] product_q;
  logic [8:0]  exp0_q;
  logic [5:0]  exp1_q;
  logic [1:0]  sign_q;
  logic [1:0]  live_q;

  always_ff @(posedge clk) begin
    if (step_valid) begin
      product_q <= product;
      exp0_q <= exp0;
      exp1_q <= exp1;
      sign_q <= sign;
      live_q <= {class1[2], class0[2]};
    end
  end

  assign negative = sign_q & live_q;

  // Hold the products while the step maximum is found, and take a copy of the
  // maximum, so the alignment needs no tile-wide fan-out.
  logic [15:0] product_d_q;
  logic [8:0]  exp0_d_q;
  logic [5:0]  exp1_d_q;
  logic [1:0]  sign_d_q;
  logic [1:0]  live_d_q;
  logic [8:0]  emax_q;

  always_ff @(posedge clk) begin
    if (mul_valid) begin
      product_d_q <= product_q;
      exp0_d_q <= exp0_q;
      exp1_d_q <= exp1_q;
      sign_d_q <= sign_q;
      live_d_q <= live_q;
      emax_q <= emax;
    end
  end

  // align both products
  logic [15:0] significand0;

  assign significand0 = (max_format == FMT_BF16) ? product_d_q : {product_d_q[7:0], 8'd0};

  ktc_align #(
    .SIG_BITS(16)
  ) u_align0 (
    .clk(clk),
    .enable(max_valid),
    .significand(significand0),
    .exponent(exp0_d_q),
    .sign(sign_d_q[0]),
    .live(live_d_q[0]),
    .emax(emax_q),
    .aligned_q(aligned[0])
  );

  ktc_align #(
    .SIG_BITS(8)
  ) u_align1 (
    .clk(clk),
    .enable(max_valid),
    .significand(product_d_q[15:8]),
    .exponent({3'd0, exp1_d_q}),
    .sign(sign_d_q[1]),
    .live(live_d_q[1]),
    .emax(emax_q),
    .aligned_q(aligned[1])
  );

endmodule
