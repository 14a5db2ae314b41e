// Register clock divider

module ktc_clock_div (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic axil_clk,
  output logic axil_phase
);

  logic phase;
  logic divided;
  logic selected;

  // Run the phase flop one cycle ahead of the divider. After reset both are
  // low, so the first rising edge of the divided clock comes two edges after
  // release and phase is already high in the cycle before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Leave the divider without a reset of its own. A reset that arrives while
  // phase is high still lets that rising edge happen, so every cycle with
  // phase high ends in an axil_clk edge, and the divider is low one edge later.
  always_ff @(posedge clk) begin
    divided <= phase;
  end

  assign axil_phase = phase;

  // bypass the divider in test mode
  AO22x1_ASAP7_75t_R u_axil_mux (
    .A1 (divided),
    .A2 (~test_mode),
    .B1 (clk),
    .B2 (test_mode),
    .Y  (selected)
  );

  // Keep a buffer after the mux because the generated clock is defined on
  // its output pin, not on the divider flop.
  BUFx4_ASAP7_75t_R u_axil_buf (
    .A (selected),
    .Y (axil_clk)
  );

endmodule
