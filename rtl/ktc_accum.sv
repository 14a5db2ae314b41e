// Interleaved accumulators

module ktc_accum (
  input  logic        clk,
  input  logic        rst_n,

  // step one stage ahead of the add
  input  logic        next_valid,
  input  logic        next_first,
  input  logic [9:0]  next_exp,

  // step from the tree
  input  logic        step_valid,
  input  logic        step_first,
  input  logic        step_last,
  input  logic        step_sel,
  input  logic [31:0] step_sum,
  input  logic [9:0]  step_exp,
  input  logic [3:0]  step_flags,
  input  logic [7:0]  step_tag,

  // accumulator after the last step of an output
  output logic        result_valid,
  output logic [32:0] result_m,
  output logic [9:0]  result_exp,
  output logic        result_zero,
  output logic [3:0]  result_flags,
  output logic        result_sel,
  output logic [7:0]  result_tag
);

  // Two registers form the recurrence loop and hold accumulator 0 and 1 in
  // turn. The add stage therefore always finds, in the normalize stage
  // registers, the accumulator written two cycles earlier, which is the one
  // that the alternating schedule selects.
  logic        acc_valid_q;
  logic [32:0] acc_m_q;
  logic [9:0]  acc_exp_q;
  logic        acc_zero_q;
  logic [3:0]  acc_flags_q;
  logic        acc_last_q;
  logic        acc_sel_q;
  logic [7:0]  acc_tag_q;
  logic        ahead_q;
  logic [5:0]  acc_shift_q;
  logic [5:0]  step_shift_q;

  // choose load, keep or add
  logic load;
  logic keep;

  assign load = step_first | acc_zero_q;
  assign keep = ~load & (step_sum == 32'd0);

  // Shift the smaller operand right, rounding towards minus infinity. The
  // shift amounts were found in the normalize stage.
  logic signed [35:0] acc_window;
  logic signed [35:0] step_window;
  logic signed [35:0] acc_shifted;
  logic signed [35:0] step_shifted;
  logic [35:0]        acc_term;
  logic [35:0]        added;

  assign acc_window = {acc_m_q[32], acc_m_q, 2'b00};
  assign step_window = {{2{step_sum[31]}}, step_sum, 2'b00};
  assign acc_shifted = acc_window >>> acc_shift_q;
  assign step_shifted = step_window >>> step_shift_q;
  assign acc_term = load ? '0 : acc_shifted;
  assign added = acc_term + step_shifted;

  // add stage registers
  logic        add_valid_q;
  logic [35:0] add_sum_q;
  logic [9:0]  add_exp_q;
  logic [3:0]  add_flags_q;
  logic        add_last_q;
  logic        add_sel_q;
  logic [7:0]  add_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid_q <= 1'b0;
    end else begin
      add_valid_q <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      add_sum_q <= keep ? acc_window : added;
      add_exp_q <= (load || (ahead_q && !keep)) ? step_exp : acc_exp_q;
      add_flags_q <= step_first ? step_flags : acc_flags_q | step_flags;
      add_last_q <= step_last;
      add_sel_q <= step_sel;
      add_tag_q <= step_tag;
    end
  end

  // count leading zeros with a tree of group counts
  function automatic logic [6:0] leading_zeros(input logic [63:0] value);
    logic [63:0]      found;
    logic [63:0][6:0] count;
    for (int g = 0; g < 64; g++) begin
      found[g] = value[g];
      count[g] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int g = 0; g < (32 >> level); g++) begin
        logic       high_found;
        logic [6:0] high_count;
        logic [6:0] low_count;
        high_found = found[2 * g + 1];
        high_count = count[2 * g + 1];
        low_count = count[2 * g];
        found[g] = high_found | found[2 * g];
        count[g] = high_found ? high_count : low_count | (7'd1 << level);
      end
    end
    return count[0];
  endfunction

  // Normalize: n is the length of T without its sign, that is one more than
  // the highest bit that differs from the bit above it. Shifting T left by
  // 35 - n puts that bit at 34. The sentinel one caps the count at 35, which
  // gives M' = -2^32 for T = -1.
  logic [34:0] differs;
  logic [6:0]  shift;
  logic [32:0] normalized;
  logic        sum_zero;

  assign differs = add_sum_q[35:1] ^ add_sum_q[34:0];
  assign shift = leading_zeros({differs, 1'b1, 28'd0});
  assign normalized = 33'((add_sum_q << shift[5:0]) >> 3);
  assign sum_zero = add_sum_q == 36'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid_q <= 1'b0;
    end else begin
      acc_valid_q <= add_valid_q;
    end
  end

  // ea' = eb + n - 34 = eb + 1 - shift
  always_ff @(posedge clk) begin
    if (add_valid_q) begin
      acc_m_q <= normalized;
      acc_exp_q <= add_exp_q + 10'd1 - {3'd0, shift};
      acc_zero_q <= sum_zero;
      acc_flags_q <= add_flags_q;
      acc_last_q <= add_last_q;
      acc_sel_q <= add_sel_q;
      acc_tag_q <= add_tag_q;
    end
  end

  // Compare the exponent of the next step with the accumulator that it will
  // meet, here rather than in the add stage, whose shift and add fill the
  // cycle. The new ea' is known only after the count, so both differences are
  // formed from eb and corrected by the count at the end.
  logic [10:0] next_wide;
  logic [10:0] add_wide;
  logic [10:0] acc_wide;
  logic [10:0] ahead_added;
  logic [9:0]  behind_added;
  logic [10:0] ahead_by;
  logic [9:0]  behind_by;
  logic        zero_next;
  logic        ahead_next;

  assign next_wide = {next_exp[9], next_exp};
  assign add_wide = {add_exp_q[9], add_exp_q};
  assign acc_wide = {acc_exp_q[9], acc_exp_q};
  assign ahead_added = (next_wide - add_wide - 11'd1) + {4'd0, shift};
  assign behind_added = (add_exp_q + 10'd1 - next_exp) - {3'd0, shift};
  assign ahead_by = add_valid_q ? ahead_added : next_wide - acc_wide;
  assign behind_by = add_valid_q ? behind_added : acc_exp_q - next_exp;
  assign zero_next = add_valid_q ? sum_zero : acc_zero_q;
  assign ahead_next = ~ahead_by[10];

  // clip a nonnegative difference to the 6-bit shift amount
  function automatic logic [5:0] clip(input logic [9:0] distance);
    return (distance[9:6] != 4'd0) ? 6'd63 : distance[5:0];
  endfunction

  always_ff @(posedge clk) begin
    if (next_valid) begin
      ahead_q <= ahead_next;
      acc_shift_q <= ahead_next ? clip(ahead_by[9:0]) : 6'd0;
      step_shift_q <= (next_first || zero_next || ahead_next) ? 6'd0 : clip(behind_by);
    end
  end

  // Check the schedule: a step that is not the first of its output must
  // find its own accumulator in the loop.
  always_ff @(posedge clk) begin
    if (rst_n && step_valid && !step_first && !step_flags[0]) begin
      assert (acc_valid_q && acc_sel_q == step_sel);
    end
  end

  assign result_valid = acc_valid_q & acc_last_q;
  assign result_m = acc_m_q;
  assign result_exp = acc_exp_q;
  assign result_zero = acc_zero_q;
  assign result_flags = acc_flags_q;
  assign result_sel = acc_sel_q;
  assign result_tag = acc_tag_q;

endmodule
