// Result drain

module ktc_drain
  import ktc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic                      start_slot,
  input  logic [18:0]               start_info,
  output logic                      done,
  // result SRAM reads, part x of buffer read_slot
  output logic                      read_slot,
  output logic [1:0]                read_enable,
  output logic [7:0]                read_addr,
  input  logic [3:0][WORD_BITS-1:0] read_data,
  // result port
  output logic                      res_valid,
  input  logic                      res_ready,
  output logic [WORD_BITS-1:0]      res_data,
  output logic                      res_last,
  // register block
  output logic                      evt_done,
  output logic [18:0]               evt_last_product
);

  localparam int DEPTH = 3;

  logic [9:0]  word;
  logic        read_issue;
  logic        read_done;
  logic        read_part;
  logic        read_last;

  // FIFO of DEPTH words, entry 0 drives the port
  logic [DEPTH-1:0]                fifo_valid;
  logic [DEPTH-1:0][WORD_BITS-1:0] fifo_data;
  logic [DEPTH-1:0]                fifo_last;
  logic [2:0]                      fifo_count;
  logic                            pop;
  logic [DEPTH-1:0]                kept;
  logic [DEPTH-1:0]                fill;

  // Read while the FIFO has room for every word in flight. The data comes
  // in the cycle after the read, so with one word in the FIFO and one in
  // flight this still reads every cycle.
  always_comb begin
    fifo_count = '0;
    for (int n = 0; n < DEPTH; n++) begin
      fifo_count = fifo_count + {2'd0, fifo_valid[n]};
    end
  end

  assign read_issue = !word[9] && fifo_count + {2'd0, read_done} < 3'(DEPTH);
  assign read_enable = {read_issue & word[8], read_issue & ~word[8]};
  assign read_addr = word[7:0];

  // word 512 marks an idle drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= 10'h200;
      read_done <= 1'b0;
    end else begin
      read_done <= read_issue;
      if (start) begin
        word <= '0;
      end else if (read_issue) begin
        word <= word + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_slot <= start_slot;
      evt_last_product <= start_info;
    end
    if (read_issue) begin
      read_part <= word[8];
      read_last <= word == 10'd511;
    end
  end

  // FIFO: shift towards entry 0 on a transfer, put the read word into the
  // first free entry
  assign pop = res_valid & res_ready;

  always_comb begin
    for (int n = 0; n < DEPTH; n++) begin
      if (pop) begin
        kept[n] = n + 1 < DEPTH && fifo_valid[(n + 1) % DEPTH];
      end else begin
        kept[n] = fifo_valid[n];
      end
    end
    fill[0] = read_done && !kept[0];
    for (int n = 1; n < DEPTH; n++) begin
      fill[n] = read_done && !kept[n] && kept[n-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_valid <= '0;
    end else begin
      fifo_valid <= kept | fill;
    end
  end

  // Entry 0 drives the port, so it is reset, and only filled entries move
  // into it.
  always_ff @(posedge clk) begin
    for (int n = 0; n < DEPTH; n++) begin
      if (n == 0 && !rst_n) begin
        fifo_data[n] <= '0;
        fifo_last[n] <= 1'b0;
      end else if (fill[n]) begin
        fifo_data[n] <= read_data[{read_slot, read_part}];
        fifo_last[n] <= read_last;
      end else if (pop && kept[n]) begin
        fifo_data[n] <= fifo_data[(n + 1) % DEPTH];
        fifo_last[n] <= fifo_last[(n + 1) % DEPTH];
      end
    end
  end

  // Gate res_valid with the core reset, which asserts without a clock, so that
  // no word is handed out at the edge that clears the drain.
  assign res_valid = rst_n & fifo_valid[0];
  assign res_data = fifo_data[0];
  assign res_last = fifo_last[0];

  // product drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= pop & fifo_last[0];
    end
  end

  assign evt_done = done;

endmodule
