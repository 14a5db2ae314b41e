// Scan shift testbench of the top netlist

`timescale 1ns/1ps

module ktc_top_scan_tb;

  import ktc_pkg::*;

  localparam int ROW_CHAINS = SCAN_TILE * ROWS;
  localparam int MAX_LENGTH = 16384;
  localparam realtime PERIOD = 5.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [SCAN_TOP-1:0] scan_in = '0;
  wire  [SCAN_TOP-1:0] scan_out;

  // Shift only: test mode bypasses the divider, the resets are held, every other
  // input rests low, and the outputs are left open.
  ktc_top dut (
    .clk(clk), .rst_n(1'b0), .axil_rst_n(1'b0),
    .ld_valid(1'b0), .ld_ready(), .ld_data('0), .ld_last(1'b0),
    .res_valid(), .res_ready(1'b0), .res_data(), .res_last(),
    .axil_phase(),
    .axil_awvalid(1'b0), .axil_awready(), .axil_awaddr('0),
    .axil_wvalid(1'b0), .axil_wready(), .axil_wdata('0), .axil_wstrb('0),
    .axil_bvalid(), .axil_bready(1'b0), .axil_bresp(),
    .axil_arvalid(1'b0), .axil_arready(), .axil_araddr('0),
    .axil_rvalid(), .axil_rready(1'b0), .axil_rdata(), .axil_rresp(),
    .irq(),
    .scan_en(scan_en), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int tile_length [SCAN_TILE];
  int length [SCAN_TOP];
  bit pattern [SCAN_TOP][$];
  int checked [SCAN_TOP];
  int wrong [SCAN_TOP];

  // Each scan flop holds the complement of SI, so a chain of odd length inverts.
  function automatic bit expected(int chain, int edge_count);
    return pattern[chain][edge_count - length[chain]] ^ length[chain][0];
  endfunction

  int longest;
  int cycles;
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // A row chain runs through chain k of every tile of its row.
    for (int k = 0; k < SCAN_TILE; k++) begin
      if (!$value$plusargs($sformatf("tile_length%0d=%%d", k), tile_length[k]) || tile_length[k] < 1) begin
        $fatal(1, "tile chain %0d: give its length with +tile_length%0d=N", k, k);
      end
    end
    for (int chain = 0; chain < SCAN_TOP; chain++) begin
      if (chain < ROW_CHAINS) begin
        length[chain] = COLS * tile_length[chain % SCAN_TILE];
      end else if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "chain %0d: give its length with +length%0d=N", chain, chain);
      end
      if (length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: %0d flops, more than %0d", chain, length[chain], MAX_LENGTH);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      $display("chain %0d: %0d flops", chain, length[chain]);
    end

    // Random bits, led by a run of ones and zeros each so that a stuck bit shows
    cycles = longest + 512;
    for (int chain = 0; chain < SCAN_TOP; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain].push_back(cycle < 32 ? 1'b1 : cycle < 64 ? 1'b0 : 1'($urandom));
      end
    end

    // Drive each bit at the falling edge and read the outputs before the next rising one
    $display("shifting %0d cycles at %.0f MHz", cycles, 1000.0 / PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < SCAN_TOP; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== expected(chain, cycle)) begin
            if (wrong[chain] < 5) begin
              $display("chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle,
                       scan_out[chain], expected(chain, cycle));
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 512 == 511) $display("cycle %0d of %0d", cycle + 1, cycles);
    end

    for (int chain = 0; chain < SCAN_TOP; chain++) begin
      $display("chain %0d: %0d bits checked, %0d wrong", chain, checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] == 0) begin
        $error("chain %0d fails the shift", chain);
      end
    end
    if (wrong.sum() == 0 && checked.sum() > 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
