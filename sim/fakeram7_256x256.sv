// Simulation model of the fakeram7_256x256 SRAM macro

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [256];

  // overwrite the addressed word
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // Drive unknown data after every cycle without a read, so a consumer
  // that uses stale read data shows up in a four-state simulation.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
