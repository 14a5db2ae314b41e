// Scan shift testbench of the tile netlist

`timescale 1ns/1ps

module ktc_tile_scan_tb;

  localparam int CHAINS = 4;
  localparam int MAX_LENGTH = 4096;
  localparam realtime PERIOD = 5.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift only: every other input rests low, and the outputs are left open.
  ktc_tile dut (
    .clk(clk), .rst_n(1'b0), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .tile_clk_en(1'b0), .tile_row('0), .tile_inject_kind('0), .tile_inject_bit('0), .tile_link_fault(),
    .a_in_data('0), .a_in_par('0), .a_in_ctl('0), .a_in_ctl_par('0),
    .a_out_data(), .a_out_par(), .a_out_ctl(), .a_out_ctl_par(),
    .b_in_data('0), .b_in_par('0), .b_in_valid(1'b0), .b_out_data(), .b_out_par(), .b_out_valid(),
    .acc_in_valid(1'b0), .acc_in_data('0), .acc_in_tag('0), .acc_in_par('0),
    .acc_out_valid(), .acc_out_data(), .acc_out_tag(), .acc_out_par()
  );

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];

  // Each scan flop holds the complement of SI, so a chain of odd length inverts.
  function automatic bit expected(int chain, int edge_count);
    return pattern[chain][edge_count - length[chain]] ^ length[chain][0];
  endfunction

  initial begin
    int longest = 0;
    int cycles;
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: give its length with +length%0d=N", chain, chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      $display("chain %0d: %0d flops", chain, length[chain]);
    end

    // Random bits, led by a run of ones and zeros each so that a stuck bit shows
    cycles = longest + 512;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain].push_back(cycle < 32 ? 1'b1 : cycle < 64 ? 1'b0 : 1'($urandom));
      end
    end

    // Drive each bit at the falling edge and read the outputs before the next rising one
    $display("shifting %0d cycles at %.0f MHz", cycles, 1000.0 / PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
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
      if (cycle % 256 == 255) $display("cycle %0d of %0d", cycle + 1, cycles);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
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
