// Row operand feeder

module ktc_a_feeder
  import ktc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [CTL_BITS-1:0]   step_ctl,
  input  logic [3:0]            step_k,
  input  logic                  step_half,
  output logic [CTL_BITS-1:0]   next_ctl,
  output logic [3:0]            next_k,
  output logic                  next_half,
  output logic [1:0]            sram_ce,
  output logic [7:0]            sram_addr,
  input  logic [WORD_BITS-1:0]  sram_rdata0,
  input  logic [WORD_BITS-1:0]  sram_rdata1,
  output logic [WORD_BITS-1:0]  a_data,
  output logic [WORD_BYTES-1:0] a_par,
  output logic [CTL_BITS-1:0]   a_ctl,
  output logic [1:0]            a_ctl_par,
  output logic [CTL_BITS-1:0]   a_ctl_next
);

  logic [CTL_BITS-1:0]  ctl;
  logic [3:0]           k;
  logic                 half;
  logic                 read;
  logic                 read_done;
  logic                 read_half;
  logic                 word_fresh;
  logic [CTL_BITS-1:0]  read_ctl;
  logic [CTL_BITS-1:0]  word_ctl;
  logic [WORD_BITS-1:0] word;

  // take this row's step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl <= '0;
    end else begin
      ctl <= step_ctl;
    end
  end

  always_ff @(posedge clk) begin
    k <= step_k;
    half <= step_half;
  end

  assign next_ctl = ctl;
  assign next_k = k;
  assign next_half = half;

  // Read on the even step only, the odd step reuses the word.
  assign read = ctl[CTL_VALID] & ~ctl[CTL_SEL];
  assign sram_ce = {read & half, read & ~half};
  assign sram_addr = {ctl[CTL_I_LO +: 4], k};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      word_fresh <= 1'b0;
      read_ctl <= '0;
      word_ctl <= '0;
    end else begin
      read_done <= read;
      word_fresh <= read_done;
      read_ctl <= ctl;
      word_ctl <= read_ctl;
    end
  end

  always_ff @(posedge clk) begin
    read_half <= half;
  end

  // Capture the read data. The word is cleared in reset and copied to the
  // output with its parity, so that the tiles find defined data and parity
  // before the first read, also in a four-state simulation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
    end else if (read_done) begin
      word <= read_half ? sram_rdata1 : sram_rdata0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_fresh || !rst_n) begin
      a_data <= word;
      a_par <= word_parity(word);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_ctl <= '0;
      a_ctl_par <= '0;
    end else begin
      a_ctl <= word_ctl;
      a_ctl_par <= ctl_parity(word_ctl);
    end
  end

  // Step control of the next cycle, for the injection registers beside the
  // tiles. It differs from a_ctl only while the core reset, which clears
  // those registers a cycle before this one, is asserted.
  assign a_ctl_next = word_ctl;

endmodule
