// Keflavik-TC tile

module ktc_tile
  import ktc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SCAN_TILE-1:0]    scan_in,
  output logic [SCAN_TILE-1:0]    scan_out,
  input  logic                    tile_clk_en,
  input  logic [1:0]              tile_row,
  input  logic [1:0]              tile_inject_kind,
  input  logic [7:0]              tile_inject_bit,
  output logic                    tile_link_fault,

  // A words, west to east
  input  logic [WORD_BITS-1:0]    a_in_data,
  input  logic [WORD_BYTES-1:0]   a_in_par,
  input  logic [CTL_BITS-1:0]     a_in_ctl,
  input  logic [1:0]              a_in_ctl_par,
  output logic [WORD_BITS-1:0]    a_out_data,
  output logic [WORD_BYTES-1:0]   a_out_par,
  output logic [CTL_BITS-1:0]     a_out_ctl,
  output logic [1:0]              a_out_ctl_par,

  // B words, north to south
  input  logic [WORD_BITS-1:0]    b_in_data,
  input  logic [WORD_BYTES-1:0]   b_in_par,
  input  logic                    b_in_valid,
  output logic [WORD_BITS-1:0]    b_out_data,
  output logic [WORD_BYTES-1:0]   b_out_par,
  output logic                    b_out_valid,

  // result chain, north to south
  input  logic                    acc_in_valid,
  input  logic [31:0]             acc_in_data,
  input  logic [TAG_BITS-1:0]     acc_in_tag,
  input  logic [ACC_PAR_BITS-1:0] acc_in_par,
  output logic                    acc_out_valid,
  output logic [31:0]             acc_out_data,
  output logic [TAG_BITS-1:0]     acc_out_tag,
  output logic [ACC_PAR_BITS-1:0] acc_out_par
);

  localparam int PRODUCTS = 2 * LANES;

  // step control without its valid bit
  typedef struct packed {
    logic [2:0] pair;
    logic [3:0] row;
    logic       pass;
    logic [1:0] format;
    logic       last;
    logic       first;
    logic       sel;
  } step_ctl_t;

  // NaN, positive infinity, negative infinity and link error of a step
  typedef struct packed {
    logic nan;
    logic pos_inf;
    logic neg_inf;
    logic link;
  } step_flags_t;

  // what else travels beside a step through the tree
  typedef struct packed {
    step_flags_t flags;
    logic [2:0]  pair;
    logic [3:0]  row;
    logic        pass;
    logic        last;
    logic        sel;
  } step_side_t;

  // Scan chains are stitched after placement, so the RTL leaves them open.
  assign scan_out = '0;

  // root clock gate
  logic gated_clk;

  ktc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(tile_clk_en),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // register the result injection setting
  logic [1:0] inject_kind_q;
  logic [4:0] inject_bit_q;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      inject_kind_q <= INJ_OFF;
      inject_bit_q <= '0;
    end else begin
      inject_kind_q <= tile_inject_kind;
      inject_bit_q <= tile_inject_bit[4:0];
    end
  end

  // step control register
  logic [CTL_BITS-1:0] ctl_q;
  logic [1:0]          ctl_par_q;
  logic                b_valid_q;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ctl_q <= '0;
      ctl_par_q <= '0;
      b_valid_q <= 1'b0;
    end else begin
      ctl_q <= a_in_ctl;
      ctl_par_q <= a_in_ctl_par;
      b_valid_q <= b_in_valid;
    end
  end

  assign a_out_ctl = ctl_q;
  assign a_out_ctl_par = ctl_par_q;
  assign b_out_valid = b_valid_q;

  // pipeline valid bits and step control
  logic        step_valid;
  step_ctl_t   step_ctl;
  logic        mul_valid_q;
  step_ctl_t   mul_ctl_q;
  step_flags_t mul_flags_q;
  logic        max_valid_q;
  step_ctl_t   max_ctl_q;
  step_flags_t max_flags_q;
  logic        align_valid_q;
  logic        align_first_q;
  logic [9:0]  align_exp_q;
  step_side_t  align_side_q;

  // A lost valid bit on either word still makes a step, so that the step
  // carries its link error to the result.
  assign step_valid = ctl_q[CTL_VALID] | b_valid_q;
  assign step_ctl = '{
    pair: ctl_q[CTL_JP_LO +: 3],
    row: ctl_q[CTL_I_LO +: 4],
    pass: ctl_q[CTL_TAG],
    format: ctl_q[CTL_FMT_LO +: 2],
    last: ctl_q[CTL_LAST],
    first: ctl_q[CTL_FIRST],
    sel: ctl_q[CTL_SEL]
  };

  // lanes
  logic [LANES-1:0]       lane_parity_error;
  logic [LANES-1:0][8:0]  lane_exp;
  logic [LANES-1:0]       lane_nan;
  logic [LANES-1:0]       lane_pos_inf;
  logic [LANES-1:0]       lane_neg_inf;
  logic [PRODUCTS-1:0]    lane_negative;
  logic [PRODUCTS-1:0][26:0] aligned;
  logic [8:0]             emax;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ktc_lane u_lane (
      .clk(gated_clk),
      .a_in(a_in_data[16 * l +: 16]),
      .a_in_par(a_in_par[2 * l +: 2]),
      .b_in(b_in_data[16 * l +: 16]),
      .b_in_par(b_in_par[2 * l +: 2]),
      .inject_hit(tile_inject_kind == INJ_A_WORD && tile_inject_bit[7:4] == 4'(l)),
      .inject_index(tile_inject_bit[3:0]),
      .a_out(a_out_data[16 * l +: 16]),
      .a_out_par(a_out_par[2 * l +: 2]),
      .b_out(b_out_data[16 * l +: 16]),
      .b_out_par(b_out_par[2 * l +: 2]),
      .parity_error(lane_parity_error[l]),
      .format_in(a_in_ctl[CTL_FMT_LO +: 2]),
      .step_valid(step_valid),
      .lane_exp(lane_exp[l]),
      .nan(lane_nan[l]),
      .pos_inf(lane_pos_inf[l]),
      .neg_inf(lane_neg_inf[l]),
      .mul_valid(mul_valid_q),
      .emax(emax),
      .negative(lane_negative[2 * l +: 2]),
      .max_valid(max_valid_q),
      .max_format(max_ctl_q.format),
      .aligned(aligned[2 * l +: 2])
    );
  end

  // check parity at the input registers
  logic link_error;
  logic chain_parity_error;
  logic link_fault_q;

  assign link_error = (|lane_parity_error)
                    | (ctl_parity(ctl_q) != ctl_par_q)
                    | (b_valid_q != ctl_q[CTL_VALID]);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      link_fault_q <= 1'b0;
    end else begin
      link_fault_q <= link_error | chain_parity_error;
    end
  end

  assign tile_link_fault = link_fault_q;

  // multiply stage control
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mul_valid_q <= 1'b0;
    end else begin
      mul_valid_q <= step_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step_valid) begin
      mul_ctl_q <= step_ctl;
      mul_flags_q <= '{
        nan: |lane_nan,
        pos_inf: |lane_pos_inf,
        neg_inf: |lane_neg_inf,
        link: link_error
      };
    end
  end

  // exponent maximum stage
  ktc_exp_max #(
    .LANES(LANES)
  ) u_exp_max (
    .clk(gated_clk),
    .step_valid(step_valid),
    .lane_exp(lane_exp),
    .emax(emax)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      max_valid_q <= 1'b0;
    end else begin
      max_valid_q <= mul_valid_q;
    end
  end

  logic [8:0] emax_q;

  always_ff @(posedge gated_clk) begin
    if (mul_valid_q) begin
      max_ctl_q <= mul_ctl_q;
      max_flags_q <= mul_flags_q;
      emax_q <= emax;
    end
  end

  // align stage: es = emax + 7, with the biases of both operands removed
  logic [9:0] step_exp;

  always_comb begin
    case (max_ctl_q.format)
      FMT_BF16: step_exp = {1'b0, emax_q} - 10'd247;
      FMT_E4M3: step_exp = {1'b0, emax_q} - 10'd7;
      default: step_exp = {1'b0, emax_q} - 10'd23;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      align_valid_q <= 1'b0;
    end else begin
      align_valid_q <= max_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (max_valid_q) begin
      align_first_q <= max_ctl_q.first;
      align_exp_q <= step_exp;
      align_side_q <= '{
        flags: max_flags_q,
        pair: max_ctl_q.pair,
        row: max_ctl_q.row,
        pass: max_ctl_q.pass,
        last: max_ctl_q.last,
        sel: max_ctl_q.sel
      };
    end
  end

  // adder tree
  logic        partial_valid;
  logic        partial_first;
  logic [9:0]  partial_exp;
  logic        sum_valid;
  logic [31:0] sum;
  logic        sum_first;
  logic [9:0]  sum_exp;
  step_side_t  sum_side;

  ktc_tree #(
    .PRODUCTS(PRODUCTS),
    .SIDE_BITS($bits(step_side_t))
  ) u_tree (
    .clk(gated_clk),
    .rst_n(rst_n),
    .mul_valid(mul_valid_q),
    .negative(lane_negative),
    .max_valid(max_valid_q),
    .step_valid(align_valid_q),
    .aligned(aligned),
    .step_first(align_first_q),
    .step_exp(align_exp_q),
    .step_side(align_side_q),
    .partial_valid(partial_valid),
    .partial_first(partial_first),
    .partial_exp(partial_exp),
    .sum_valid(sum_valid),
    .sum(sum),
    .sum_first(sum_first),
    .sum_exp(sum_exp),
    .sum_side(sum_side)
  );

  // accumulators
  logic        result_valid;
  logic [32:0] result_m;
  logic [9:0]  result_exp;
  logic        result_zero;
  step_flags_t result_flags;
  logic        result_sel;
  logic [7:0]  result_tag;

  ktc_accum u_accum (
    .clk(gated_clk),
    .rst_n(rst_n),
    .next_valid(partial_valid),
    .next_first(partial_first),
    .next_exp(partial_exp),
    .step_valid(sum_valid),
    .step_first(sum_first),
    .step_last(sum_side.last),
    .step_sel(sum_side.sel),
    .step_sum(sum),
    .step_exp(sum_exp),
    .step_flags(sum_side.flags),
    .step_tag({sum_side.pass, sum_side.row, sum_side.pair}),
    .result_valid(result_valid),
    .result_m(result_m),
    .result_exp(result_exp),
    .result_zero(result_zero),
    .result_flags(result_flags),
    .result_sel(result_sel),
    .result_tag(result_tag)
  );

  // tag the result with j = 2 * jp + sel
  logic [TAG_BITS-1:0] result_tag_full;

  always_comb begin
    result_tag_full = '0;
    result_tag_full[TAG_J_LO +: 4] = {result_tag[2:0], result_sel};
    result_tag_full[TAG_I_LO +: 4] = result_tag[6:3];
    result_tag_full[TAG_ROW_LO +: 2] = tile_row;
    result_tag_full[TAG_PASS] = result_tag[7];
    result_tag_full[TAG_LINK] = result_flags.link;
  end

  // rounding
  logic                rounded_valid;
  logic [31:0]         rounded;
  logic [TAG_BITS-1:0] rounded_tag;

  ktc_round u_round (
    .clk(gated_clk),
    .rst_n(rst_n),
    .in_valid(result_valid),
    .m(result_m),
    .exponent(result_exp),
    .zero(result_zero),
    .nan(result_flags.nan),
    .pos_inf(result_flags.pos_inf),
    .neg_inf(result_flags.neg_inf),
    .in_tag(result_tag_full),
    .out_valid(rounded_valid),
    .result(rounded),
    .out_tag(rounded_tag)
  );

  // inject into the result before its parity is made, or drop it
  logic        push;
  logic [31:0] push_data;

  assign push = rounded_valid && inject_kind_q != INJ_DROP;
  assign push_data = (inject_kind_q == INJ_RESULT) ? rounded ^ (32'd1 << inject_bit_q) : rounded;

  ktc_result_chain u_chain (
    .clk(gated_clk),
    .rst_n(rst_n),
    .push(push),
    .push_data(push_data),
    .push_tag(rounded_tag),
    .acc_in_valid(acc_in_valid),
    .acc_in_data(acc_in_data),
    .acc_in_tag(acc_in_tag),
    .acc_in_par(acc_in_par),
    .acc_out_valid(acc_out_valid),
    .acc_out_data(acc_out_data),
    .acc_out_tag(acc_out_tag),
    .acc_out_par(acc_out_par),
    .parity_error(chain_parity_error)
  );

endmodule
