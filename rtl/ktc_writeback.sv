// Result write-back with twin compare and vote

module ktc_writeback
  import ktc_pkg::*;
#(
  // cycles from a pass start to the first result of its first pair at the
  // aligned chain outputs
  parameter int ARRIVAL = 64
) (
  input  logic                           clk,
  input  logic                           rst_n,
  // result chains from the bottom tile row
  input  logic [COLS-1:0]                chain_valid,
  input  logic [COLS-1:0][31:0]          chain_data,
  input  logic [COLS-1:0][TAG_BITS-1:0]  chain_tag,
  // pass announcement
  input  logic                           pass_start,
  input  logic                           pass_slot,
  input  logic                           pass_safe,
  input  logic                           pass_rerun,
  input  logic [1:0]                     pass_quarter,
  input  logic                           pass_tag,
  // result SRAM writes, part x of buffer write_slot
  output logic                           write_slot,
  output logic [1:0]                     write_enable,
  output logic [1:0][7:0]                write_addr,
  output logic [1:0][WORD_BITS-1:0]      write_data,
  // pass close
  output logic                           pass_done,
  output logic                           pass_done_slot,
  output logic                           pass_done_faulty,
  output logic                           mismatch_found,
  output logic                           mismatch_slot,
  output logic                           mismatch_half,
  output logic                           evt_transient,
  output logic                           evt_corrected,
  output logic                           evt_uncorrectable,
  output logic [TILES-1:0]               evt_fault_tiles
);

  // A window of 32 cycles per pair. Results are taken in the first 29
  // cycles, with the first expected at cycle LEAD_IN so that the eight
  // results of a pair sit in the middle, then the word is finished, written
  // and cleared.
  localparam int LEAD_IN = 10;
  localparam int WINDOW_START = ARRIVAL - LEAD_IN;
  localparam int START_BITS = $clog2(WINDOW_START);
  localparam logic [4:0] LAST_TAKEN = 5'd28;
  localparam logic [4:0] FINISH = 5'd29;
  localparam logic [4:0] WRITE_FIRST = 5'd30;
  localparam logic [4:0] WRITE_SECOND = 5'd31;
  localparam int ELEMENTS = 2 * ROWS;

  // Register the chains, then delay chain c by 3-c cycles so that all four
  // carry the same step schedule.
  logic [COLS-1:0]               entry_valid;
  logic [COLS-1:0][31:0]         entry_data;
  logic [COLS-1:0][TAG_BITS-1:0] entry_tag;

  for (genvar c = 0; c < COLS; c++) begin : g_align
    localparam int DEPTH = COLS - c;
    logic [DEPTH-1:0]               valid_delay;
    logic [DEPTH-1:0][31:0]         data_delay;
    logic [DEPTH-1:0][TAG_BITS-1:0] tag_delay;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_delay <= '0;
      end else begin
        valid_delay[0] <= chain_valid[c];
        for (int n = 1; n < DEPTH; n++) begin
          valid_delay[n] <= valid_delay[n-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      data_delay[0] <= chain_data[c];
      tag_delay[0] <= chain_tag[c];
      for (int n = 1; n < DEPTH; n++) begin
        data_delay[n] <= data_delay[n-1];
        tag_delay[n] <= tag_delay[n-1];
      end
    end

    assign entry_valid[c] = valid_delay[DEPTH-1];
    assign entry_data[c] = data_delay[DEPTH-1];
    assign entry_tag[c] = tag_delay[DEPTH-1];
  end

  // Window timing. Pass starts are a pass apart, so one pending start is
  // enough, and the window of a following pass begins right after the last
  // window of the pass before.
  logic                  start_pending;
  logic [START_BITS-1:0] start_count;
  logic                  start_slot;
  logic                  start_safe;
  logic                  start_rerun;
  logic [1:0]            start_quarter;
  logic                  start_tag;
  logic                  window_open;
  logic                  active;
  logic [4:0]            cycle;
  logic [6:0]            pair;
  logic                  slot;
  logic                  safe;
  logic                  rerun;
  logic [1:0]            quarter;
  logic                  tag;
  logic                  pass_end;

  assign window_open = start_pending && start_count == '0;
  assign pass_end = active && cycle == WRITE_SECOND && pair == 7'd127;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      start_count <= '0;
      active <= 1'b0;
      cycle <= '0;
      pair <= '0;
    end else begin
      if (pass_start) begin
        start_pending <= 1'b1;
        start_count <= START_BITS'(WINDOW_START - 2);
      end else if (start_pending) begin
        start_pending <= start_count != '0;
        start_count <= start_count - 1'b1;
      end
      if (window_open) begin
        active <= 1'b1;
        cycle <= '0;
        pair <= '0;
      end else if (active) begin
        active <= !pass_end;
        cycle <= cycle + 5'd1;
        if (cycle == WRITE_SECOND) begin
          pair <= pair + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      start_slot <= pass_slot;
      start_safe <= pass_safe;
      start_rerun <= pass_rerun;
      start_quarter <= pass_quarter;
      start_tag <= pass_tag;
    end
    if (window_open) begin
      slot <= start_slot;
      safe <= start_safe;
      rerun <= start_rerun;
      quarter <= start_quarter;
      tag <= start_tag;
    end
  end

  // Place each entry by its tag. Only the words of the running pair are
  // taken, and in a safe pass only the copies on chains 0 and 2.
  logic                                   taking;
  logic                                   finish;
  logic [COLS-1:0]                        hit;
  logic [COLS-1:0][2:0]                   element;
  logic [COLS-1:0][ELEMENTS-1:0][31:0]    value;
  logic [COLS-1:0][ELEMENTS-1:0]          present;
  logic [COLS-1:0][ELEMENTS-1:0]          flagged;
  logic [COLS-1:0][ELEMENTS-1:0]          usable;

  assign taking = active && cycle <= LAST_TAKEN;
  assign finish = active && cycle == FINISH;

  always_comb begin
    for (int c = 0; c < COLS; c++) begin
      hit[c] = taking && entry_valid[c]
            && entry_tag[c][TAG_PASS] == tag
            && entry_tag[c][TAG_I_LO +: 4] == pair[6:3]
            && entry_tag[c][TAG_J_LO + 1 +: 3] == pair[2:0]
            && (!safe || c % 2 == 0);
      element[c] = {entry_tag[c][TAG_ROW_LO +: 2], entry_tag[c][TAG_J_LO]};
      for (int e = 0; e < ELEMENTS; e++) begin
        usable[c][e] = present[c][e] && !flagged[c][e];
      end
    end
  end

  // Vote of a rerun, element by element among the four columns: a value
  // held by at least two clean results and by more than half of them wins.
  logic [ELEMENTS-1:0]                 majority;
  logic [ELEMENTS-1:0][31:0]           voted;
  logic [ELEMENTS-1:0][2:0]            clean;
  logic [ELEMENTS-1:0][COLS-1:0][2:0]  support;
  logic [ELEMENTS-1:0][COLS-1:0]       wins;
  logic [TILES-1:0]                    odd;

  always_comb begin
    odd = '0;
    for (int e = 0; e < ELEMENTS; e++) begin
      clean[e] = '0;
      for (int c = 0; c < COLS; c++) begin
        clean[e] = clean[e] + {2'd0, usable[c][e]};
      end
      for (int c = 0; c < COLS; c++) begin
        support[e][c] = '0;
        for (int d = 0; d < COLS; d++) begin
          support[e][c] = support[e][c] + {2'd0, usable[d][e] && value[d][e] == value[c][e]};
        end
        wins[e][c] = usable[c][e] && support[e][c] >= 3'd2 && {support[e][c], 1'b0} > {1'b0, clean[e]};
      end
      majority[e] = |wins[e];
      voted[e] = FP32_QNAN;
      for (int c = COLS-1; c >= 0; c--) begin
        if (wins[e][c]) begin
          voted[e] = value[c][e];
        end
      end
      for (int c = 0; c < COLS; c++) begin
        if (majority[e] && (!present[c][e] || (usable[c][e] && !wins[e][c]))) begin
          odd[COLS*(e/2)+c] = 1'b1;
        end
      end
    end
  end

  // Assemble the words. A rerun puts the voted word into column 0's
  // register.
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLS; c++) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        if (finish && rerun) begin
          if (c == 0) begin
            value[c][e] <= voted[e];
          end
        end else if (hit[c] && int'(element[c]) == e && !present[c][e]) begin
          value[c][e] <= entry_data[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
      flagged <= '0;
    end else begin
      for (int c = 0; c < COLS; c++) begin
        for (int e = 0; e < ELEMENTS; e++) begin
          if (active && cycle == WRITE_SECOND) begin
            present[c][e] <= 1'b0;
            flagged[c][e] <= 1'b0;
          end else if (hit[c] && int'(element[c]) == e) begin
            present[c][e] <= 1'b1;
            flagged[c][e] <= present[c][e] || entry_tag[c][TAG_LINK];
          end
        end
      end
    end
  end

  // A result outside the taking cycles means that ARRIVAL no longer matches
  // the tile's latency.
  always_ff @(posedge clk) begin
    if (rst_n && active && cycle > LAST_TAKEN) begin
      assert (entry_valid == '0);
    end
  end

  // Write the words: quarter q of the pass goes to part q/2 at 128(q mod 2)
  // plus the pair. A normal pass writes quarters 0 and 2 first, then 1 and
  // 3. Outside a rerun a missing or flagged result is written as
  // 0x7FC00000.
  logic                 second;
  logic [1:0][1:0]      source;

  assign second = active && cycle == WRITE_SECOND && !safe && !rerun;
  assign source[0] = second ? 2'd1 : 2'd0;
  assign source[1] = rerun ? 2'd0 : second ? 2'd3 : 2'd2;
  assign write_slot = slot;
  assign write_enable[0] = (active && cycle == WRITE_FIRST && !(rerun && quarter[1])) || second;
  assign write_enable[1] = (active && cycle == WRITE_FIRST && !(rerun && !quarter[1])) || second;
  assign write_addr[0] = {second | quarter[0], pair};
  assign write_addr[1] = {second | quarter[0], pair};

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        if (rerun || usable[source[x]][e]) begin
          write_data[x][32*e +: 32] = value[source[x]][e];
        end else begin
          write_data[x][32*e +: 32] = FP32_QNAN;
        end
      end
    end
  end

  // Twin compare of a safe pass, slot by slot, and a check of the copy that
  // is written.
  logic [1:0] twins_differ;
  logic       copy_incomplete;
  logic       mismatch;
  logic       mismatch_seen;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      twins_differ[n] = entry_valid[2*n] != entry_valid[2*n+1]
                     || (entry_valid[2*n] && (entry_tag[2*n] != entry_tag[2*n+1] || entry_data[2*n] != entry_data[2*n+1]))
                     || (entry_valid[2*n] && entry_tag[2*n][TAG_LINK])
                     || (entry_valid[2*n+1] && entry_tag[2*n+1][TAG_LINK]);
    end
    copy_incomplete = finish && (~&usable[0] || ~&usable[2]);
  end

  assign mismatch = active && safe && (|twins_differ || copy_incomplete);

  // Outcome of the pass, and of a rerun half over both its quarters.
  logic             faulty;
  logic             no_majority;
  logic [TILES-1:0] odd_tiles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_seen <= 1'b0;
      mismatch_found <= 1'b0;
      faulty <= 1'b0;
      no_majority <= 1'b0;
      odd_tiles <= '0;
      pass_done <= 1'b0;
      pass_done_faulty <= 1'b0;
      evt_transient <= 1'b0;
      evt_corrected <= 1'b0;
      evt_uncorrectable <= 1'b0;
      evt_fault_tiles <= '0;
    end else begin
      mismatch_found <= mismatch && !mismatch_seen;
      if (window_open) begin
        mismatch_seen <= 1'b0;
        faulty <= 1'b0;
      end else begin
        mismatch_seen <= mismatch_seen | mismatch;
        if (finish && !safe && !rerun && ~&usable) begin
          faulty <= 1'b1;
        end
      end
      if (window_open && start_rerun && !start_quarter[1]) begin
        no_majority <= 1'b0;
        odd_tiles <= '0;
      end else if (finish && rerun) begin
        no_majority <= no_majority | ~&majority;
        odd_tiles <= odd_tiles | odd;
      end

      pass_done <= pass_end;
      pass_done_faulty <= faulty || (rerun && quarter[1] && no_majority);
      evt_uncorrectable <= pass_end && rerun && quarter[1] && no_majority;
      evt_corrected <= pass_end && rerun && quarter[1] && !no_majority && odd_tiles != '0;
      evt_transient <= pass_end && rerun && quarter[1] && !no_majority && odd_tiles == '0;
      evt_fault_tiles <= pass_end && rerun && quarter[1] ? odd_tiles : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      mismatch_slot <= slot;
      mismatch_half <= quarter[0];
      pass_done_slot <= slot;
    end
  end

endmodule
