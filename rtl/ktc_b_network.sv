// Column operand feeders and safe-mode distribution

module ktc_b_network
  import ktc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [CTL_BITS-1:0]              step_ctl,
  input  logic [3:0]                       step_k,
  input  logic                             step_half,
  input  logic                             step_safe,
  input  logic                             step_rerun,
  input  logic [1:0]                       step_quarter,
  // B SRAM read ports, index 2c+h
  output logic [2*COLS-1:0]                sram_ce,
  output logic [2*COLS-1:0][7:0]           sram_addr,
  input  logic [2*COLS-1:0][WORD_BITS-1:0] sram_rdata,
  // tile (0,c) north inputs
  output logic [COLS-1:0][WORD_BITS-1:0]   b_data,
  output logic [COLS-1:0][WORD_BYTES-1:0]  b_par,
  output logic [COLS-1:0]                  b_valid
);

  // column schedules, column c one cycle behind column c-1
  logic [COLS-1:0]       valid;
  logic [COLS-1:0]       sel;
  logic [COLS-1:0][2:0]  jp;
  logic [COLS-1:0][3:0]  k;
  logic [COLS-1:0]       half;
  logic [COLS-1:0]       safe;
  logic [COLS-1:0]       rerun;
  logic [COLS-2:0][1:0]  quarter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[COLS-2:0], step_ctl[CTL_VALID]};
    end
  end

  always_ff @(posedge clk) begin
    sel <= {sel[COLS-2:0], step_ctl[CTL_SEL]};
    jp <= {jp[COLS-2:0], step_ctl[CTL_JP_LO +: 3]};
    k <= {k[COLS-2:0], step_k};
    half <= {half[COLS-2:0], step_half};
    safe <= {safe[COLS-2:0], step_safe};
    rerun <= {rerun[COLS-2:0], step_rerun};
    quarter <= {quarter[COLS-3:0], step_quarter};
  end

  // Decide which SRAM column each schedule reads, and whether its word is
  // taken from the column to the west instead. In a safe pass columns 0
  // and 2 read quarters h and 2+h for their twins, and in a rerun column 0
  // reads the quarter for all four.
  logic [COLS-1:0]      reads;
  logic [COLS-1:0][1:0] target;
  logic [COLS-1:1]      chained;

  always_comb begin
    for (int c = 0; c < COLS; c++) begin
      target[c] = 2'(c);
      reads[c] = valid[c];
      if (safe[c]) begin
        reads[c] = valid[c] && (c == 0 || c == 2);
      end else if (rerun[c]) begin
        reads[c] = valid[c] && c == 0;
      end
    end
    for (int c = 1; c < COLS; c++) begin
      chained[c] = (safe[c] && c % 2 == 1) || rerun[c];
    end
    if (safe[0] || rerun[0]) begin
      target[0] = quarter[0];
    end
    if (safe[2]) begin
      target[2] = {1'b1, quarter[2][0]};
    end
  end

  // Drive the SRAM ports. Two schedules never read one SRAM in the same
  // cycle, because a pass of one half never overlaps the reads of the pass
  // before it, so the address is taken from the schedule that reads.
  always_comb begin
    for (int m = 0; m < 2*COLS; m++) begin
      sram_ce[m] = 1'b0;
      sram_addr[m] = '0;
      for (int c = COLS-1; c >= 0; c--) begin
        if (reads[c] && int'(target[c]) == m / 2 && int'(half[c]) == m % 2) begin
          sram_ce[m] = 1'b1;
          sram_addr[m] = {jp[c], sel[c], k[c]};
        end
      end
    end
  end

  // read stage
  logic [COLS-1:0]      read_done;
  logic [COLS-1:0]      read_valid;
  logic [COLS-1:1]      read_chained;
  logic [COLS-1:0]      read_half;
  logic [1:0]           read_target0;
  logic                 read_target2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= '0;
      read_valid <= '0;
    end else begin
      read_done <= reads;
      read_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    read_chained <= chained;
    read_half <= half;
    read_target0 <= target[0];
    read_target2 <= target[2][0];
  end

  // Capture the read data. Column 0 can take any SRAM and column 2 either
  // of columns 2 and 3, the others only their own.
  logic [COLS-1:0][WORD_BITS-1:0] read_data;
  logic [COLS-1:0][WORD_BITS-1:0] word;
  logic [COLS-1:0]                word_fresh;
  logic [COLS-1:0]                word_valid;
  logic [COLS-1:1]                word_chained;

  assign read_data[0] = sram_rdata[{read_target0, read_half[0]}];
  assign read_data[1] = sram_rdata[{2'd1, read_half[1]}];
  assign read_data[2] = sram_rdata[{1'b1, read_target2, read_half[2]}];
  assign read_data[3] = sram_rdata[{2'd3, read_half[3]}];

  // Clear the words in reset, as in the row feeders, so that the output
  // parity is defined before the first read.
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLS; c++) begin
      if (!rst_n) begin
        word[c] <= '0;
      end else if (read_done[c]) begin
        word[c] <= read_data[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_fresh <= '0;
      word_valid <= '0;
    end else begin
      word_fresh <= read_done;
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_chained <= read_chained;
  end

  // Output registers. A chained column copies its west neighbour one cycle
  // later, which is exactly its own schedule, so columns 1 to 3 double as
  // the delay words of a rerun. The output takes the cleared word in reset.
  always_ff @(posedge clk) begin
    if (word_fresh[0] || !rst_n) begin
      b_data[0] <= word[0];
      b_par[0] <= word_parity(word[0]);
    end
  end

  for (genvar c = 1; c < COLS; c++) begin : g_chain
    always_ff @(posedge clk) begin
      if (word_valid[c] && word_chained[c]) begin
        b_data[c] <= b_data[c-1];
        b_par[c] <= b_par[c-1];
      end else if (word_fresh[c] || !rst_n) begin
        b_data[c] <= word[c];
        b_par[c] <= word_parity(word[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= '0;
    end else begin
      b_valid <= word_valid;
    end
  end

endmodule
