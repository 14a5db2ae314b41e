// Pass sequencer

module ktc_sequencer
  import ktc_pkg::*;
#(
  // cycles from the first step leaving here to its arrival at tile (0,0)
  parameter int FEED_LATENCY = 5,
  // cycles the array clock stays on after the last step leaves here
  parameter int CLOCK_TAIL = 64,
  // cycles from a pass start to the switch of injection kinds 1 and 3 at
  // tile (0,0), placed between the results of two passes
  parameter int RESULT_SWITCH = 40
) (
  input  logic                  clk,
  input  logic                  rst_n,
  // operand halves
  input  logic [1:0]            half_full,
  input  logic [1:0][1:0]       half_format,
  input  logic [1:0]            half_safe,
  output logic [1:0]            half_take,
  output logic [1:0]            half_release,
  // injection settings
  input  logic [TILES-1:0]      inject_tiles,
  input  logic [1:0]            inject_kind,
  input  logic [7:0]            inject_bit,
  input  logic                  inject_once,
  output logic                  evt_inject_used,
  // step stream
  output logic [CTL_BITS-1:0]   step_ctl,
  output logic [3:0]            step_k,
  output logic                  step_half,
  output logic                  step_safe,
  output logic                  step_rerun,
  output logic [1:0]            step_quarter,
  // pass announcement and close
  output logic                  pass_start,
  input  logic                  pass_done,
  input  logic                  pass_done_slot,
  input  logic                  pass_done_faulty,
  input  logic                  mismatch_found,
  input  logic                  mismatch_slot,
  input  logic                  mismatch_half,
  // drain
  output logic                  drain_start,
  output logic                  drain_slot,
  output logic [18:0]           drain_info,
  input  logic                  drain_done,
  output logic                  drain_active,
  output logic                  evt_link,
  // array control
  output logic [TILES-1:0]      tile_clk_en,
  output logic [ROWS+COLS-2:0]  result_tag,
  output logic [1:0][25:0]      inject_setting
);

  localparam int DELAYS = ROWS + COLS - 1;
  localparam int CLOCK_DELAY = FEED_LATENCY - 5;
  localparam int TAIL_BITS = $clog2(CLOCK_TAIL + 1);
  // The top registers the injection beside each tile, so the result tag
  // leaves here a cycle ahead of the switch at the tile.
  localparam int SWITCH_DELAY = FEED_LATENCY + RESULT_SWITCH - 1;
  localparam int SWITCH_BITS = $clog2(SWITCH_DELAY + 1);

  // Product slots: product n uses operand half and result buffer n mod 2.
  logic [15:0]      product_next;
  logic [1:0]       slot_busy;
  logic [1:0]       buffer_done;
  logic [1:0][15:0] slot_number;
  logic [1:0][1:0]  slot_format;
  logic [1:0]       slot_safe;
  logic [1:0]       slot_rerun;
  logic [1:0]       slot_faulty;
  logic [1:0][1:0]  slot_open;

  // pending passes
  logic             second_pending;
  logic             second_slot;
  logic             second_half;
  logic [1:0]       rerun_queued;
  logic [1:0]       rerun_slot;
  logic [1:0]       rerun_half;
  logic             safe_pending;
  logic             safe_slot;

  // pass in issue
  logic             issuing;
  logic [11:0]      step;
  logic             pass_slot;
  logic [1:0]       pass_format;
  logic             pass_safe;
  logic             pass_rerun;
  logic [1:0]       pass_quarter;
  logic             pass_tag;

  // Choose the next pass: the second quarter of a rerun, a queued rerun,
  // the second pass of a safe product, then a new product.
  logic             boundary;
  logic             next_valid;
  logic             next_slot;
  logic             next_safe;
  logic             next_rerun;
  logic [1:0]       next_quarter;
  logic             take_second;
  logic             take_rerun;
  logic             take_safe;
  logic             take_product;
  logic             product_slot;

  assign boundary = ~issuing | (step == 12'hFFF);
  assign product_slot = product_next[0];

  always_comb begin
    take_second = 1'b0;
    take_rerun = 1'b0;
    take_safe = 1'b0;
    take_product = 1'b0;
    next_slot = product_slot;
    next_safe = 1'b0;
    next_rerun = 1'b0;
    next_quarter = 2'd0;
    if (second_pending) begin
      take_second = 1'b1;
      next_slot = second_slot;
      next_rerun = 1'b1;
      next_quarter = {1'b1, second_half};
    end else if (rerun_queued[0]) begin
      take_rerun = 1'b1;
      next_slot = rerun_slot[0];
      next_rerun = 1'b1;
      next_quarter = {1'b0, rerun_half[0]};
    end else if (safe_pending) begin
      take_safe = 1'b1;
      next_slot = safe_slot;
      next_safe = 1'b1;
      next_quarter = 2'd1;
    end else if (half_full[product_slot] && !slot_busy[product_slot] && !buffer_done[product_slot]) begin
      take_product = 1'b1;
      next_safe = half_safe[product_slot];
    end
  end

  assign next_valid = boundary & (take_second | take_rerun | take_safe | take_product);

  // issue counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      step <= '0;
      pass_tag <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      pass_start <= next_valid;
      if (next_valid) begin
        issuing <= 1'b1;
        step <= '0;
        pass_tag <= ~pass_tag;
      end else if (issuing) begin
        issuing <= step != 12'hFFF;
        step <= step + 12'd1;
      end
    end
  end

  // The format travels in the step control also between passes, where the
  // tiles check its parity, so it is reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_format <= FMT_BF16;
    end else if (next_valid) begin
      pass_format <= take_product ? half_format[product_slot] : slot_format[next_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid) begin
      pass_slot <= next_slot;
      pass_safe <= next_safe;
      pass_rerun <= next_rerun;
      pass_quarter <= next_quarter;
    end
  end

  // step stream, in the order i, jp, k, sel
  always_comb begin
    step_ctl = '0;
    step_ctl[CTL_VALID] = issuing;
    step_ctl[CTL_SEL] = step[0];
    step_ctl[CTL_FIRST] = step[4:1] == 4'd0;
    step_ctl[CTL_LAST] = step[4:1] == 4'd15;
    step_ctl[CTL_FMT_LO +: 2] = pass_format;
    step_ctl[CTL_TAG] = pass_tag;
    step_ctl[CTL_I_LO +: 4] = step[11:8];
    step_ctl[CTL_JP_LO +: 3] = step[7:5];
  end

  assign step_k = step[4:1];
  assign step_half = pass_slot;
  assign step_safe = pass_safe;
  assign step_rerun = pass_rerun;
  assign step_quarter = pass_quarter;

  // pending passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      rerun_queued <= '0;
      safe_pending <= 1'b0;
    end else begin
      if (next_valid && take_rerun) begin
        second_pending <= 1'b1;
      end else if (next_valid && take_second) begin
        second_pending <= 1'b0;
      end

      // At most two halves wait: a late find of one pass and the pass after it.
      if (next_valid && take_rerun) begin
        rerun_queued <= {rerun_queued[1] & mismatch_found, rerun_queued[1] | mismatch_found};
      end else if (mismatch_found) begin
        rerun_queued <= {rerun_queued[0], 1'b1};
      end

      if (next_valid && take_product) begin
        safe_pending <= half_safe[product_slot];
      end else if (next_valid && take_safe) begin
        safe_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid && take_rerun) begin
      second_slot <= rerun_slot[0];
      second_half <= rerun_half[0];
    end
    if (next_valid && take_product) begin
      safe_slot <= product_slot;
    end
    if (next_valid && take_rerun) begin
      rerun_slot[0] <= rerun_queued[1] ? rerun_slot[1] : mismatch_slot;
      rerun_half[0] <= rerun_queued[1] ? rerun_half[1] : mismatch_half;
    end else if (mismatch_found && !rerun_queued[0]) begin
      rerun_slot[0] <= mismatch_slot;
      rerun_half[0] <= mismatch_half;
    end
    if (mismatch_found) begin
      rerun_slot[1] <= mismatch_slot;
      rerun_half[1] <= mismatch_half;
    end
  end

  // Product slots. A product is complete once all its passes are closed and
  // none is still pending for it.
  logic [1:0] slot_waiting;
  logic [1:0] complete;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_waiting[s] = (second_pending && second_slot == 1'(s))
                     || (rerun_queued[0] && rerun_slot[0] == 1'(s))
                     || (rerun_queued[1] && rerun_slot[1] == 1'(s))
                     || (safe_pending && safe_slot == 1'(s));
      complete[s] = slot_busy[s] && slot_open[s] == 2'd0 && !slot_waiting[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_next <= '0;
      slot_busy <= '0;
      buffer_done <= '0;
      slot_open <= '0;
      half_take <= '0;
      half_release <= '0;
      evt_link <= 1'b0;
    end else begin
      half_take <= '0;
      half_release <= complete;
      evt_link <= |(complete & ~slot_safe & slot_faulty);
      if (next_valid && take_product) begin
        product_next <= product_next + 16'd1;
        half_take[product_slot] <= 1'b1;
      end
      for (int s = 0; s < 2; s++) begin
        if (next_valid && take_product && product_slot == 1'(s)) begin
          slot_busy[s] <= 1'b1;
        end else if (complete[s]) begin
          slot_busy[s] <= 1'b0;
        end
        if (complete[s]) begin
          buffer_done[s] <= 1'b1;
        end else if (drain_done && drain_slot == 1'(s)) begin
          buffer_done[s] <= 1'b0;
        end
        slot_open[s] <= slot_open[s] + {1'b0, next_valid && next_slot == 1'(s)}
                                     - {1'b0, pass_done && pass_done_slot == 1'(s)};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (next_valid && take_product && product_slot == 1'(s)) begin
        slot_number[s] <= product_next;
        slot_format[s] <= half_format[s];
        slot_safe[s] <= half_safe[s];
        slot_rerun[s] <= 1'b0;
        slot_faulty[s] <= 1'b0;
      end else begin
        if (mismatch_found && mismatch_slot == 1'(s)) begin
          slot_rerun[s] <= 1'b1;
        end
        if (pass_done && pass_done_slot == 1'(s) && pass_done_faulty) begin
          slot_faulty[s] <= 1'b1;
        end
      end
    end
  end

  // drain in product order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_start <= 1'b0;
      drain_slot <= 1'b0;
    end else begin
      drain_start <= 1'b0;
      if (!drain_active && buffer_done[drain_slot]) begin
        drain_active <= 1'b1;
        drain_start <= 1'b1;
      end else if (drain_done) begin
        drain_active <= 1'b0;
        drain_slot <= ~drain_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!drain_active) begin
      drain_info <= {slot_faulty[drain_slot], slot_rerun[drain_slot], slot_safe[drain_slot], slot_number[drain_slot]};
    end
  end

  // Injection is sampled at each pass start and kept by pass tag, so that
  // the tiles can still use a pass's setting for its last results while
  // the next pass starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_setting <= '0;
      evt_inject_used <= 1'b0;
    end else begin
      evt_inject_used <= next_valid && inject_once && inject_kind != INJ_OFF;
      if (next_valid) begin
        inject_setting[~pass_tag] <= {inject_bit, inject_kind, inject_tiles};
      end
    end
  end

  // Move the tag that selects the setting for kinds 1 and 3 between the
  // results of two passes. Pass starts are at least a pass apart, so one
  // countdown is enough.
  logic                   switch_pending;
  logic [SWITCH_BITS-1:0] switch_count;
  logic [DELAYS-1:0]      result_tag_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_pending <= 1'b0;
      switch_count <= '0;
      result_tag_delay <= '0;
    end else begin
      if (next_valid) begin
        switch_pending <= 1'b1;
        switch_count <= SWITCH_BITS'(SWITCH_DELAY - 1);
      end else if (switch_pending) begin
        switch_count <= switch_count - 1'b1;
        switch_pending <= switch_count != '0;
      end
      result_tag_delay <= {result_tag_delay[DELAYS-2:0], switch_pending && switch_count == '0 ? pass_tag : result_tag_delay[0]};
    end
  end

  assign result_tag = result_tag_delay;

  // Array clock: on as the first step leaves, so that with the retiming
  // register at the tile it is on four cycles before the step arrives, and
  // off once the last results have left the array.
  logic                          busy;
  logic                          issuing_next;
  logic [TAIL_BITS-1:0]          tail;
  logic [TAIL_BITS-1:0]          tail_next;
  logic [DELAYS+CLOCK_DELAY-1:0] busy_delay;

  assign issuing_next = next_valid | (issuing & (step != 12'hFFF));
  assign tail_next = issuing ? TAIL_BITS'(CLOCK_TAIL) : tail - TAIL_BITS'(tail != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tail <= '0;
      busy_delay <= '0;
    end else begin
      tail <= tail_next;
      busy <= issuing_next | (tail_next != '0);
      busy_delay <= {busy_delay[DELAYS+CLOCK_DELAY-2:0], busy};
    end
  end

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLS; c++) begin
        if (r + c + CLOCK_DELAY == 0) begin
          tile_clk_en[COLS*r+c] = busy;
        end else begin
          tile_clk_en[COLS*r+c] = busy_delay[r+c+CLOCK_DELAY-1];
        end
      end
    end
  end

endmodule
