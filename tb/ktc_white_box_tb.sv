// Keflavik-TC white-box testbench

`timescale 1ns/1ps

// gated clock edges of the tile root gates in idle stretches
package ktc_gate_probe_pkg;
  bit idle = 0;
  int gates = 0;
  int edges = 0;
  int enables = 0;
  string last = "";
endpackage

// Probe bound into every instance of the kit's clock gate cell, which is the root gate of each
// tile. The cell keeps its instance and pin names where the synthesis flattens the design, so the
// probe needs no hierarchical name.
module ktc_gate_probe (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);
  import ktc_gate_probe_pkg::*;

  initial gates++;

  always @(posedge GCLK) begin
    if (idle) begin
      edges++;
      last = $sformatf("%m: ENA %b, SE %b", ENA, SE);
    end
  end

  always @(posedge CLK) begin
    if (idle && ENA !== 1'b0) begin
      enables++;
      last = $sformatf("%m: ENA %b, SE %b", ENA, SE);
    end
  end
endmodule

bind ICGx1_ASAP7_75t_R ktc_gate_probe u_gate_probe (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

module ktc_white_box_tb;
  import ktc_gate_probe_pkg::*;

  ktc_tb tb ();

  initial tb.white_box = 1;

  // With no work queued every tile is gated off, so no root gate may be enabled or pass an edge
  // while the bench holds an idle stretch with scan_en low
  always @(tb.gate_idle) idle = tb.gate_idle;

  initial begin
    int first_edges;
    int first_enables;
    forever begin
      @(posedge tb.gate_idle);
      if (gates != 16) tb.fail($sformatf("%0d tile clock gates probed, expected 16", gates));
      first_edges = edges;
      first_enables = enables;
      @(negedge tb.gate_idle);
      if (edges != first_edges || enables != first_enables)
        tb.fail($sformatf("%0d gated clock edges and %0d enabled cycles with no work queued and scan_en %b, last %s",
                          edges - first_edges, enables - first_enables, tb.scan_en, last));
      else
        $display("[%0d] no tile clock edge in the idle stretch, %0d gates probed", tb.edge_count, gates);
    end
  end

endmodule
