// Product alignment

module ktc_align #(
  parameter int SIG_BITS = 16
) (
  input  logic                clk,
  input  logic                enable,
  input  logic [SIG_BITS-1:0] significand,
  input  logic [8:0]          exponent,
  input  logic                sign,
  input  logic                live,
  input  logic [8:0]          emax,
  output logic [26:0]         aligned_q
);

  logic [8:0]  distance;
  logic [25:0] window;
  logic [25:0] shifted;
  logic [25:0] magnitude;
  logic        negative;

  // shift into the 26-bit window below 2^emax
  assign distance = emax - exponent;
  assign window = {significand, {(26 - SIG_BITS){1'b0}}};
  assign shifted = window >> distance[4:0];
  assign magnitude = (live && distance[8:5] == 4'd0) ? shifted : '0;

  // Negative products are stored inverted. The tree adds the missing ones
  // from a count of negative products, which keeps an incrementer out of
  // this stage.
  assign negative = sign & live;

  always_ff @(posedge clk) begin
    if (enable) begin
      aligned_q <= {negative, magnitude ^ {26{negative}}};
    end
  end

endmodule
