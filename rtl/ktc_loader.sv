// Operand loader

module ktc_loader
  import ktc_pkg::*;
#(
  // register stages of the write bus to the A and B SRAMs, at least 2
  parameter int WRITE_STAGES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,
  input  logic                 ld_valid,
  output logic                 ld_ready,
  input  logic [WORD_BITS-1:0] ld_data,
  input  logic                 ld_last,
  input  logic [1:0]           ctrl_format,
  input  logic                 ctrl_safe,
  input  logic [1:0]           half_take,
  input  logic [1:0]           half_release,
  output logic [1:0]           half_full,
  output logic [1:0][1:0]      half_state,
  output logic [1:0][1:0]      half_format,
  output logic [1:0]           half_safe,
  output logic                 fill_half,
  output logic                 evt_load_error,
  // write bus
  output logic                 write_valid,
  output logic                 write_b,
  output logic [1:0]           write_index,
  output logic                 write_half,
  output logic [7:0]           write_addr,
  output logic [WORD_BITS-1:0] write_data
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] COMPUTING = 2'd3;

  logic [10:0] word;
  logic        accept;
  logic        wrong_last;
  logic        half_end;

  // Port registers: a held word that the loader takes, and a spare that
  // catches the word accepted while the held one waits, so that ld_ready
  // comes from a flop. The CTRL mode is sampled with the port transfer.
  // The data registers load without regard to ld_valid, which then reaches
  // only the three control flops.
  logic                 port_ready;
  logic                 port_accept;
  logic                 advance;
  logic                 held_valid;
  logic [WORD_BITS-1:0] held_data;
  logic                 held_last;
  logic [1:0]           held_format;
  logic                 held_safe;
  logic                 spare_valid;
  logic                 spare_valid_next;
  logic [WORD_BITS-1:0] spare_data;
  logic                 spare_last;
  logic [1:0]           spare_format;
  logic                 spare_safe;

  // Gate ld_ready with the core reset, which asserts without a clock, so that
  // no word is accepted at the edge that clears the loader.
  assign ld_ready = rst_n & port_ready;
  assign port_accept = ld_valid & ld_ready;
  assign accept = held_valid & enable & ~half_state[fill_half][1];
  assign advance = ~held_valid | accept;
  assign spare_valid_next = ~advance & (spare_valid | port_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
      held_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      port_ready <= enable & ~spare_valid_next;
      spare_valid <= spare_valid_next;
      if (advance) begin
        held_valid <= spare_valid | port_accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      held_data <= spare_valid ? spare_data : ld_data;
      held_last <= spare_valid ? spare_last : ld_last;
      held_format <= spare_valid ? spare_format : ctrl_format;
      held_safe <= spare_valid ? spare_safe : ctrl_safe;
    end
    if (port_ready && !advance) begin
      spare_data <= ld_data;
      spare_last <= ld_last;
      spare_format <= ctrl_format;
      spare_safe <= ctrl_safe;
    end
  end

  assign wrong_last = held_last ^ (word == 11'h7FF);
  assign half_end = held_last & (word == 11'h7FF);

  // write bus pipeline
  logic [WRITE_STAGES-1:0]                 stage_valid;
  logic [WRITE_STAGES-1:0]                 stage_end;
  logic [WRITE_STAGES-1:0]                 stage_half;
  logic [WRITE_STAGES-1:0][10:0]           stage_word;
  logic [WRITE_STAGES-1:0][WORD_BITS-1:0]  stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_end <= '0;
    end else begin
      stage_valid[0] <= accept & ~wrong_last;
      stage_end[0] <= accept & half_end;
      for (int n = 1; n < WRITE_STAGES; n++) begin
        stage_valid[n] <= stage_valid[n-1];
        stage_end[n] <= stage_end[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage_half[0] <= fill_half;
      stage_word[0] <= word;
      stage_data[0] <= held_data;
    end
    for (int n = 1; n < WRITE_STAGES; n++) begin
      if (stage_valid[n-1]) begin
        stage_half[n] <= stage_half[n-1];
        stage_word[n] <= stage_word[n-1];
        stage_data[n] <= stage_data[n-1];
      end
    end
  end

  // Word n below 1024 goes to A row n/256, the others to B column (n-1024)/256.
  assign write_valid = stage_valid[WRITE_STAGES-1];
  assign write_b = stage_word[WRITE_STAGES-1][10];
  assign write_index = stage_word[WRITE_STAGES-1][9:8];
  assign write_half = stage_half[WRITE_STAGES-1];
  assign write_addr = stage_word[WRITE_STAGES-1][7:0];
  assign write_data = stage_data[WRITE_STAGES-1];

  // Half states. The port registers add a cycle ahead of the write bus, so a
  // half is marked full as its last word enters the final write stage, which
  // keeps STATUS as prompt as at the port. Its write is then a cycle away,
  // and the feeders read the half three cycles after it is taken at the
  // earliest.
  localparam int FULL_STAGE = WRITE_STAGES - 2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      fill_half <= 1'b0;
      half_state <= {EMPTY, EMPTY};
      evt_load_error <= 1'b0;
    end else begin
      evt_load_error <= accept & wrong_last;
      if (accept) begin
        if (wrong_last) begin
          word <= '0;
        end else begin
          word <= word + 11'd1;
        end
        if (half_end) begin
          fill_half <= ~fill_half;
        end
      end
      for (int h = 0; h < 2; h++) begin
        if (accept && fill_half == 1'(h)) begin
          half_state[h] <= wrong_last ? EMPTY : LOADING;
        end else if (stage_valid[FULL_STAGE] && stage_end[FULL_STAGE] && stage_half[FULL_STAGE] == 1'(h)) begin
          half_state[h] <= FULL;
        end else if (half_take[h]) begin
          half_state[h] <= COMPUTING;
        end else if (half_release[h]) begin
          half_state[h] <= EMPTY;
        end
      end
    end
  end

  // Copy the mode sampled with the first word of a half. STATUS shows it,
  // so it is reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_format <= '0;
      half_safe <= '0;
    end else if (accept && word == 11'd0) begin
      half_format[fill_half] <= held_format;
      half_safe[fill_half] <= held_safe;
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_full[h] = half_state[h] == FULL;
    end
  end

endmodule
