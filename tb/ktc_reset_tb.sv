// Reset from an unknown state

`timescale 1ns/1fs

module ktc_reset_tb;

  // when an output must be known
  typedef enum int {
    FROM_ASSERTION, // from the first clk edge with both resets low
    FROM_BLOCK_EDGE // from the first axil_clk edge after the divider restarts
  } rule_t;

  localparam int OUTPUTS = 13;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int BLOCK_LAG_CYCLES = 10;
  localparam int RUN_CYCLES = 50;
  localparam realtime PERIOD = 0.9009;

  // clock and idle inputs, with the resets unknown until asserted
  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         axil_rst_n = 1'bx;
  logic         ld_valid = 1'b0;
  logic [255:0] ld_data = '0;
  logic         ld_last = 1'b0;
  logic         res_ready = 1'b0;
  logic         axil_awvalid = 1'b0;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bready = 1'b0;
  logic         axil_arvalid = 1'b0;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;

  wire          ld_ready, res_valid, res_last, axil_phase;
  wire  [255:0] res_data;
  wire          axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, irq;
  wire  [1:0]   axil_bresp, axil_rresp;
  wire  [31:0]  axil_rdata;
  wire  [19:0]  scan_out;

  ktc_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ld_valid     (ld_valid),
    .ld_ready     (ld_ready),
    .ld_data      (ld_data),
    .ld_last      (ld_last),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_last     (res_last),
    .axil_rst_n   (axil_rst_n),
    .axil_phase   (axil_phase),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .irq          (irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // output table
  string       name [OUTPUTS] = '{"ld_ready", "res_valid", "res_last", "axil_phase", "axil_awready", "axil_wready",
                                  "axil_arready", "axil_bvalid", "axil_rvalid", "irq", "axil_bresp", "axil_rresp",
                                  "scan_out"};
  rule_t       rule [OUTPUTS] = '{FROM_ASSERTION, FROM_ASSERTION, FROM_ASSERTION, FROM_ASSERTION, FROM_ASSERTION,
                                  FROM_ASSERTION, FROM_ASSERTION, FROM_ASSERTION, FROM_ASSERTION, FROM_BLOCK_EDGE,
                                  FROM_BLOCK_EDGE, FROM_BLOCK_EDGE, FROM_BLOCK_EDGE};
  logic [31:0] value [OUTPUTS];
  int          first_known [OUTPUTS];
  int          last_unknown [OUTPUTS];
  int          late [OUTPUTS];

  // data outputs, reported only
  int first_known_res_data = -1;
  int last_unknown_res_data = -1;
  int first_known_rdata = -1;
  int last_unknown_rdata = -1;

  // Edge n is the nth rising clk edge. Cycle n is the cycle that follows it, sampled
  // at its falling edge, and cycle 0 is sampled just before edge 1.
  int  edge_count = 0;
  int  assertion_edge = -1;
  int  core_release_edge = -1;
  int  block_release_edge = -1;
  int  block_edge = -1;
  int  block_edges_since_release = 0;
  int  errors = 0;
  bit  sample_phase = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR in cycle %0d: %s", edge_count, text);
  endfunction

  function automatic int deadline(rule_t which);
    case (which)
      FROM_ASSERTION: return assertion_edge;
      FROM_BLOCK_EDGE: return block_edge;
      default: return -1;
    endcase
  endfunction

  // count edges, and the axil_clk edges that the phase output announces
  always @(posedge clk) begin
    edge_count++;
    if (assertion_edge < 0 && rst_n === 1'b0 && axil_rst_n === 1'b0) begin
      assertion_edge = edge_count;
      $display("[%0d] first edge with both resets low", edge_count);
    end
    if (core_release_edge >= 0 && sample_phase) begin
      if (block_release_edge >= 0) block_edges_since_release++;
      if (block_edge < 0) begin
        block_edge = edge_count;
        $display("[%0d] first axil_clk edge after the core reset", edge_count);
      end
    end
  end

  // take every output once a cycle and judge it
  task automatic sample(int cycle);
    value[0] = 32'(ld_ready);
    value[1] = 32'(res_valid);
    value[2] = 32'(res_last);
    value[3] = 32'(axil_phase);
    value[4] = 32'(axil_awready);
    value[5] = 32'(axil_wready);
    value[6] = 32'(axil_arready);
    value[7] = 32'(axil_bvalid);
    value[8] = 32'(axil_rvalid);
    value[9] = 32'(irq);
    value[10] = 32'(axil_bresp);
    value[11] = 32'(axil_rresp);
    value[12] = 32'(scan_out);
    sample_phase = axil_phase === 1'b1;

    for (int n = 0; n < OUTPUTS; n++) begin
      int due = deadline(rule[n]);
      if ($isunknown(value[n])) begin
        last_unknown[n] = cycle;
        if (due >= 0 && cycle >= due) begin
          late[n]++;
          if (late[n] <= 3) $display("ERROR in cycle %0d: %s is %0b, required known from cycle %0d", cycle, name[n], value[n], due);
        end
      end else if (first_known[n] < 0) begin
        first_known[n] = cycle;
      end
    end

    if ($isunknown(res_data)) last_unknown_res_data = cycle;
    else if (first_known_res_data < 0) first_known_res_data = cycle;
    if ($isunknown(axil_rdata)) last_unknown_rdata = cycle;
    else if (first_known_rdata < 0) first_known_rdata = cycle;

    // The load and result ports rest low until rst_n has been released for 4 cycles, so
    // no transfer can happen on the first 4 edges after the release.
    if (assertion_edge >= 0 && cycle >= assertion_edge && (core_release_edge < 0 || cycle <= core_release_edge + 3)) begin
      if (ld_ready === 1'b1) fail("ld_ready high before rst_n has been released for 4 cycles");
      if (res_valid === 1'b1) fail("res_valid high before rst_n has been released for 4 cycles");
    end

    // The AXI4-Lite handshakes rest low until the block reset has seen two axil_clk edges.
    if (assertion_edge >= 0 && cycle >= assertion_edge && block_edges_since_release <= 2) begin
      if (|{axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} === 1'b1)
        fail($sformatf("AXI4-Lite ready or valid high during the reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
    end
  endtask

  initial begin
    foreach (first_known[n]) begin
      first_known[n] = -1;
      last_unknown[n] = -1;
      late[n] = 0;
    end
    #(PERIOD * 0.45);
    sample(0);
    forever begin
      @(negedge clk);
      sample(edge_count);
    end
  end

  // Release the resets together, as at power-up, or the register block 10 cycles after
  // the core so that its reset also meets its own minimum length while the core runs.
  string sequence_name = "together";

  initial begin
    void'($value$plusargs("sequence=%s", sequence_name));
    if (sequence_name != "together" && sequence_name != "staggered") $fatal(1, "unknown +sequence=%s", sequence_name);
    $display("reset sequence %s, clk period %.4f ns, every output unknown at the start", sequence_name, PERIOD);

    // assert both resets before the first edge
    #(PERIOD / 4);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;

    // hold for the core minimum and more, then release a quarter cycle after an edge
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4);
    core_release_edge = edge_count;
    rst_n = 1'b1;
    if (sequence_name == "staggered") begin
      $display("[%0d] rst_n released", edge_count);
      repeat (BLOCK_LAG_CYCLES) @(posedge clk);
      #(PERIOD / 4);
    end
    block_release_edge = edge_count;
    axil_rst_n = 1'b1;
    $display("[%0d] %s released", edge_count, sequence_name == "staggered" ? "axil_rst_n" : "rst_n and axil_rst_n");

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #(PERIOD / 8);
    finish_run();
  end

  // The idle ports after reset: load and register ports ready, nothing pending.
  task automatic check_idle();
    if (ld_ready !== 1'b1) fail($sformatf("ld_ready is %b after reset", ld_ready));
    if (res_valid !== 1'b0 || res_last !== 1'b0) fail($sformatf("res_valid %b res_last %b after reset", res_valid, res_last));
    if ({axil_awready, axil_wready, axil_arready} !== 3'b111)
      fail($sformatf("AXI4-Lite readies %b%b%b after reset", axil_awready, axil_wready, axil_arready));
    if ({axil_bvalid, axil_rvalid, axil_bresp, axil_rresp} !== 6'b0)
      fail($sformatf("AXI4-Lite responses bvalid %b rvalid %b bresp %b rresp %b after reset", axil_bvalid, axil_rvalid,
                     axil_bresp, axil_rresp));
    if (irq !== 1'b0) fail($sformatf("irq is %b after reset", irq));
  endtask

  function automatic string cycle_text(int cycle);
    return cycle < 0 ? "-" : $sformatf("%0d", cycle);
  endfunction

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic void row(string output_name, string kind, string required, string known, string unknown,
                              string verdict);
    $display("%s %s %s %s %s %s", pad(output_name, 14), pad(kind, 8), pad(required, 9), pad(known, 12), pad(unknown, 13),
             verdict);
  endfunction

  task automatic finish_run();
    if (assertion_edge < 0) fail("no edge saw both resets low");
    if (block_edge < 0) fail("axil_phase announced no axil_clk edge after the core reset");
    check_idle();

    $display("cycles: both resets low from %0d, rst_n released after %0d, axil_rst_n after %0d, first axil_clk edge %0d, end %0d",
             assertion_edge, core_release_edge, block_release_edge, block_edge, edge_count);
    row("output", "kind", "required", "first known", "last unknown", "verdict");
    for (int n = 0; n < OUTPUTS; n++) begin
      string verdict = "ok";
      if (first_known[n] < 0) begin
        verdict = "NEVER KNOWN";
        late[n]++;
      end else if (late[n] > 0) begin
        verdict = $sformatf("LATE, unknown in %0d judged cycles", late[n]);
      end
      row(name[n], "control", cycle_text(deadline(rule[n])), cycle_text(first_known[n]), cycle_text(last_unknown[n]), verdict);
    end
    row("res_data", "data", "-", cycle_text(first_known_res_data), cycle_text(last_unknown_res_data), "reported");
    row("axil_rdata", "data", "-", cycle_text(first_known_rdata), cycle_text(last_unknown_rdata), "reported");

    if (errors == 0 && late.sum() == 0) begin
      $display("%s: every control output known in time", sequence_name);
      $display("RESET FOUR-STATE PASS");
    end else begin
      $error("%s: %0d unknown samples past their deadline, %0d other errors", sequence_name, late.sum(), errors);
      $display("RESET FOUR-STATE FAIL");
    end
    $finish;
  endtask

endmodule
