// Reset from an unknown state

`timescale 1ns/1fs

module ktc_reset_tb;

  // when an output must be known
  typedef enum int {
    FROM_ASSERTION, // from the first clk edge with both resets low
    FROM_BLOCK_EDGE // from the first axil_clk edge after the divider restarts
  } rule_t;

  localparam int OUTPUTS = 13;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int BLOCK_RESET_CYCLES = 8;
  localparam int BLOCK_LAG_CYCLES = 8;
  localparam int CORE_QUIET_EDGES = 3;
  localparam int RELEASE_AXIL_EDGES = 2;
  localparam int DIVIDER_RESTART_EDGES = 6;
  localparam int ACCESS_LIMIT = 64;
  localparam int RUN_CYCLES = 20;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam realtime PERIOD = 0.9009;
  localparam realtime DRIVE = PERIOD / 4;

  // registers
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [31:0] LOAD_ERROR = 32'h20;
  localparam logic [31:0] CTRL_VALUE = 32'h6;
  localparam logic [31:0] CTRL_NEW = 32'h1;
  localparam logic [1:0]  OKAY = 2'b00;

  logic         clk = 1'b1;
  logic         rst_n;
  logic         axil_rst_n;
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
                                  FROM_ASSERTION, FROM_ASSERTION, FROM_ASSERTION, FROM_ASSERTION, FROM_ASSERTION,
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

  // Edge n is the nth rising clk edge, at n periods. Cycle n is the cycle that follows
  // it, sampled at its falling edge, so an edge is judged by the values that it leaves.
  // Cycle 0 is sampled half a period before edge 1.
  int  edge_count = 0;
  int  assertion_edge = -1;
  int  core_release_edge = -1;
  int  block_edge = -1;
  int  errors = 0;
  int  window_errors = 0;

  // The handshake window holds the five AXI4-Lite handshakes and irq low. It opens at
  // every edge with a reset port low and lasts until the port reset is released at the
  // second axil_clk edge after both ports are high again. irq follows its registers from
  // the third such edge and the readies rise at the fourth.
  bit    window_open = 1'b0;
  int    window_start = -1;
  int    window_end = -1;
  int    release_count = 0;
  int    release_count_edge = -1;
  int    core_low_edge = -1;
  int    block_low_edge = -1;
  logic  release_irq = 1'b0;
  string window_reset = "";
  int    window_bad = 0;
  int    bad_count [4:9];
  int    bad_first [4:9];
  logic  bad_value [4:9];

  // ld_ready and res_valid stay low from an edge with rst_n low until the fourth edge after the release
  bit core_window = 1'b0;
  int core_edges = 0;

  // handshakes taken at axil_clk edges, and transfers still owed a response
  int          aw_edge = -1;
  int          w_edge = -1;
  int          b_edge = -1;
  int          ar_edge = -1;
  int          r_edge = -1;
  int          load_edge = -1;
  logic [1:0]  b_resp;
  logic [31:0] r_data;
  logic [1:0]  r_resp;
  bit          address_open = 1'b0;
  bit          data_open = 1'b0;
  int          writes_open = 0;
  int          reads_open = 0;
  bit          stale_write = 1'b0;
  bit          stale_read = 1'b0;

  string sequence_name = "together";
  string rows [$];
  logic  expected_irq = 1'b0;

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

  function automatic string hex(logic [31:0] data);
    return $sformatf("%08h", data);
  endfunction

  function automatic void open_window();
    window_reset = rst_n !== 1'b1 && axil_rst_n !== 1'b1 ? "rst_n and axil_rst_n" : rst_n !== 1'b1 ? "rst_n" : "axil_rst_n";
    window_start = edge_count;
    window_bad = 0;
    for (int n = 4; n <= 9; n++) begin
      bad_count[n] = 0;
      bad_first[n] = -1;
    end
  endfunction

  // report each output that was not low in the window, once
  function automatic void close_window();
    window_open = 1'b0;
    window_end = edge_count;
    $display("[%0d] handshake window of %s closed, the port reset released at the axil_clk edge before", edge_count,
             window_reset);
    for (int n = 4; n <= 9; n++) begin
      if (bad_count[n] > 0)
        $display("ERROR in the window of %s, edges %0d to %0d: %s not low in %0d cycles, first %b in cycle %0d", window_reset,
                 window_start, window_end, name[n], bad_count[n], bad_value[n], bad_first[n]);
    end
  endfunction

  // count edges, follow the handshakes and the reset windows
  always @(posedge clk) begin
    bit axil_edge;
    axil_edge = axil_phase === 1'b1;
    edge_count++;

    if (assertion_edge < 0 && rst_n === 1'b0 && axil_rst_n === 1'b0) begin
      assertion_edge = edge_count;
      $display("[%0d] first edge with both resets low", edge_count);
    end
    if (block_edge < 0 && core_release_edge >= 0 && axil_edge) begin
      block_edge = edge_count;
      $display("[%0d] first axil_clk edge after the core reset", edge_count);
    end

    // take the handshakes of this edge, responses first
    if (ld_valid && ld_ready === 1'b1) load_edge = edge_count;
    if (axil_edge) begin
      if (axil_bready && axil_bvalid === 1'b1) begin
        b_edge = edge_count;
        b_resp = axil_bresp;
        writes_open--;
      end
      if (axil_rready && axil_rvalid === 1'b1) begin
        r_edge = edge_count;
        r_data = axil_rdata;
        r_resp = axil_rresp;
        reads_open--;
      end
      if (axil_awvalid && axil_awready === 1'b1) begin
        aw_edge = edge_count;
        address_open = 1'b1;
      end
      if (axil_wvalid && axil_wready === 1'b1) begin
        w_edge = edge_count;
        data_open = 1'b1;
      end
      if (address_open && data_open) begin
        writes_open++;
        address_open = 1'b0;
        data_open = 1'b0;
      end
      if (axil_arvalid && axil_arready === 1'b1) begin
        ar_edge = edge_count;
        reads_open++;
      end
    end

    // Either reset ends every transfer, so no response is owed after it.
    if (rst_n !== 1'b1) core_low_edge = edge_count;
    if (axil_rst_n !== 1'b1) block_low_edge = edge_count;
    if (rst_n !== 1'b1 || axil_rst_n !== 1'b1) begin
      if (!window_open) open_window();
      window_open = 1'b1;
      release_count = 0;
      address_open = 1'b0;
      data_open = 1'b0;
      writes_open = 0;
      reads_open = 0;
    end else if (axil_edge && release_count < RELEASE_AXIL_EDGES + 2) begin
      release_count++;
      release_count_edge = edge_count;

      // After a core reset the divider restarts first, so the port reset is released
      // at a fixed edge after rst_n.
      if (release_count == RELEASE_AXIL_EDGES && core_low_edge >= block_low_edge && core_low_edge >= window_start &&
          edge_count != core_low_edge + DIVIDER_RESTART_EDGES)
        fail($sformatf("port reset released at edge %0d, %0d edges after rst_n was released, expected %0d", edge_count,
                       edge_count - core_low_edge, DIVIDER_RESTART_EDGES));
      if (window_open && release_count > RELEASE_AXIL_EDGES) close_window();
    end

    if (rst_n !== 1'b1) begin
      core_window = 1'b1;
      core_edges = 0;
    end else if (core_window) begin
      core_edges++;
      if (core_edges > CORE_QUIET_EDGES) core_window = 1'b0;
    end
  end

  // Output n of the table as it is now
  function automatic logic live(int n);
    case (n)
      0: return ld_ready;
      1: return res_valid;
      4: return axil_awready;
      5: return axil_wready;
      6: return axil_arready;
      7: return axil_bvalid;
      8: return axil_rvalid;
      9: return irq;
      default: return 1'bx;
    endcase
  endfunction

  // The handshakes and irq go low at either assertion, and ld_ready and res_valid at the assertion of
  // rst_n, without a clk edge. They are sampled a sixteenth of a cycle after it, before the next edge.
  task automatic check_assertion(input string reset_name, input bit core);
    string low = "";
    #(PERIOD / 16);
    for (int n = core ? 0 : 4; n <= 9; n++) begin
      if (n == 2 || n == 3) continue;
      if (live(n) !== 1'b0) fail($sformatf("%s: %s is %b just after the assertion, required low before the next clk edge",
                                           reset_name, name[n], live(n)));
      else low = {low, " ", name[n]};
    end
    $display("[%0d] %s asserted, low just after:%s", edge_count, reset_name, low);
  endtask

  always @(negedge rst_n) check_assertion("rst_n", 1'b1);
  always @(negedge axil_rst_n) check_assertion("axil_rst_n", 1'b0);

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
    if (core_window) begin
      if (ld_ready === 1'b1) fail("ld_ready high before rst_n has been released for 4 cycles");
      if (res_valid === 1'b1) fail("res_valid high before rst_n has been released for 4 cycles");
    end

    // handshakes and irq known and low through the window
    if (window_open) begin
      for (int n = 4; n <= 9; n++) begin
        if (value[n][0] !== 1'b0) begin
          if (bad_count[n] == 0) begin
            bad_first[n] = cycle;
            bad_value[n] = value[n][0];
          end
          bad_count[n]++;
          window_bad++;
          window_errors++;
        end
      end
    end

    // irq back at the first axil_clk edge after the port reset's release, readies at the second
    if (cycle == release_count_edge && release_count == RELEASE_AXIL_EDGES + 1) begin
      if ({axil_awready, axil_wready, axil_arready} !== 3'b000)
        fail($sformatf("readies %b%b%b at the first axil_clk edge after the port reset's release", axil_awready,
                       axil_wready, axil_arready));
      if (irq !== release_irq)
        fail($sformatf("irq is %b at the first axil_clk edge after the port reset's release, expected %b", irq, release_irq));
    end
    if (cycle == release_count_edge && release_count == RELEASE_AXIL_EDGES + 2 &&
        {axil_awready, axil_wready, axil_arready} !== 3'b111)
      fail($sformatf("readies %b%b%b at the second axil_clk edge after the port reset's release", axil_awready, axil_wready,
                     axil_arready));

    // no response without a transfer that is owed one, reported once a stretch
    if (axil_bvalid === 1'b1 && writes_open <= 0) begin
      if (!stale_write) fail("axil_bvalid high with no write owed a response");
      stale_write = 1'b1;
    end else begin
      stale_write = 1'b0;
    end
    if (axil_rvalid === 1'b1 && reads_open <= 0) begin
      if (!stale_read) fail("axil_rvalid high with no read owed a response");
      stale_read = 1'b1;
    end else begin
      stale_read = 1'b0;
    end
  endtask

  initial begin
    foreach (first_known[n]) begin
      first_known[n] = -1;
      last_unknown[n] = -1;
      late[n] = 0;
    end
    forever begin
      @(negedge clk);
      sample(edge_count);
    end
  end

  initial begin
    #(PERIOD * WATCHDOG_CYCLES);
    fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  // Step to the drive point a quarter cycle after an edge
  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #(DRIVE);
  endtask

  // Hold a valid until an axil_clk edge takes it
  task automatic hold_valid(ref logic valid, ref int taken, input string channel, input string what);
    int start = edge_count;
    valid = 1'b1;
    while (valid) begin
      step();
      if (taken == edge_count) begin
        valid = 1'b0;
      end else if (edge_count - start >= ACCESS_LIMIT) begin
        fail($sformatf("%s: %s not accepted in %0d cycles", what, channel, ACCESS_LIMIT));
        valid = 1'b0;
      end
    end
  endtask

  // Raise a ready until an axil_clk edge takes the response
  task automatic take_response(ref logic ready, ref int taken, input string channel, input string what);
    int start = edge_count;
    ready = 1'b1;
    while (ready) begin
      step();
      if (taken == edge_count) begin
        ready = 1'b0;
      end else if (edge_count - start >= ACCESS_LIMIT) begin
        fail($sformatf("%s: no %s in %0d cycles", what, channel, ACCESS_LIMIT));
        ready = 1'b0;
      end
    end
  endtask

  task automatic write_accept(input logic [11:0] address, input logic [31:0] data, input string what);
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    fork
      hold_valid(axil_awvalid, aw_edge, "AW", what);
      hold_valid(axil_wvalid, w_edge, "W", what);
    join
  endtask

  task automatic write_response(input string what);
    int last = b_edge;
    take_response(axil_bready, b_edge, "write response", what);
    if (b_edge != last && b_resp !== OKAY) fail($sformatf("%s: BRESP %b", what, b_resp));
  endtask

  task automatic read_response(input logic [31:0] expected, input string what);
    int last = r_edge;
    take_response(axil_rready, r_edge, "read data", what);
    if (r_edge != last && (r_resp !== OKAY || r_data !== expected))
      fail($sformatf("%s: RRESP %b, data %s, expected %s", what, r_resp, hex(r_data), hex(expected)));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input string what);
    write_accept(address, data, what);
    write_response(what);
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    axil_araddr = address;
    hold_valid(axil_arvalid, ar_edge, "AR", what);
    read_response(expected, what);
  endtask

  // Wait until a response is held, then one axil_clk cycle more
  task automatic hold_pending(input string what);
    int start = edge_count;
    do step(); while (axil_bvalid !== 1'b1 && axil_rvalid !== 1'b1 && edge_count - start < ACCESS_LIMIT);
    if (axil_bvalid !== 1'b1 && axil_rvalid !== 1'b1) fail($sformatf("%s: no response to hold", what));
    step(2);
  endtask

  // Raise LOAD_ERROR with a one-word half, so that irq goes high
  task automatic raise_irq();
    int start = edge_count;
    while (ld_ready !== 1'b1 && edge_count - start < ACCESS_LIMIT) step();
    ld_valid = 1'b1;
    ld_last = 1'b1;
    do step(); while (load_edge != edge_count && edge_count - start < ACCESS_LIMIT);
    ld_valid = 1'b0;
    ld_last = 1'b0;
    while (irq !== 1'b1 && edge_count - start < ACCESS_LIMIT) step();
    if (irq !== 1'b1) fail($sformatf("irq is %b after a load error with LOAD_ERROR enabled", irq));
    else $display("[%0d] irq high after a load error", edge_count);
  endtask

  // Drop every request at a reset
  task automatic drop_requests();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
  endtask

  // Offer one load word without ld_last as soon as ld_ready rises
  task automatic load_word(input string what);
    int start = edge_count;
    while (ld_ready !== 1'b1 && edge_count - start < ACCESS_LIMIT) step();
    ld_valid = 1'b1;
    do step(); while (load_edge != edge_count && edge_count - start < ACCESS_LIMIT);
    ld_valid = 1'b0;
    if (load_edge != edge_count) fail($sformatf("%s: no load word accepted in %0d cycles", what, ACCESS_LIMIT));
  endtask

  // Present a write and a read of CTRL in the first cycle after the release, and a load
  // word once ld_ready rises, then check that the first accepted ones are handled
  // normally. The half begun by the load word shows the CTRL value in force.
  task automatic first_access(input string reset_name, input int phase, input int assert_edge, input int release_edge,
                              input logic [31:0] ctrl, input logic [31:0] enable, input logic [31:0] status);
    string what = {"first access after ", reset_name};
    int address_edge;
    int data_edge;
    int read_edge;
    int write_edge;
    int word_edge;
    logic [31:0] half_ctrl;
    logic [31:0] half_fields;
    logic [31:0] data;
    int half;

    axil_araddr = CTRL;
    fork
      write_accept(CTRL, CTRL_NEW, what);
      hold_valid(axil_arvalid, ar_edge, "AR", what);
      load_word(what);
    join
    address_edge = aw_edge > release_edge ? aw_edge : -1;
    data_edge = w_edge > release_edge ? w_edge : -1;
    read_edge = ar_edge > release_edge ? ar_edge : -1;
    write_edge = address_edge > data_edge ? address_edge : data_edge;
    word_edge = load_edge;
    if (address_edge == release_edge + 1 || data_edge == release_edge + 1 || read_edge == release_edge + 1)
      fail($sformatf("%s: accepted at edge %0d, in the first cycle after the release", what, release_edge + 1));

    // a read accepted with the write, or before it, returns the value before the write
    fork
      write_response(what);
      read_response(read_edge > write_edge ? CTRL_NEW : ctrl, {what, ", CTRL"});
    join
    read_register(CTRL, CTRL_NEW, {what, ", CTRL written"});
    read_register(IRQ_ENABLE, enable, {what, ", IRQ_ENABLE"});
    read_register(IRQ_STATUS, status, {what, ", IRQ_STATUS"});

    // The new CTRL applies only to a half begun after the edge that raised BVALID.
    half_ctrl = word_edge > write_edge ? CTRL_NEW : ctrl;
    half_fields = {27'd0, half_ctrl[2], half_ctrl[1:0], 2'd1};
    axil_araddr = STATUS;
    hold_valid(axil_arvalid, ar_edge, "AR", {what, ", STATUS"});
    take_response(axil_rready, r_edge, "read data", {what, ", STATUS"});
    data = r_data;
    half = data[16];
    if ((data >> (8 * half) & 32'h1F) !== half_fields)
      fail($sformatf("%s: STATUS %s, half %0d begun at edge %0d should hold state 1 and CTRL %s, written at edge %0d",
                     what, hex(data), half, word_edge, hex(half_ctrl), write_edge));

    rows.push_back($sformatf("%s %s %s %s %s %s %s %s %s %s", pad(reset_name, 24),
                             pad(phase < 0 ? "-" : $sformatf("%0d", phase), 6), pad(cycle_text(assert_edge), 9),
                             pad(cycle_text(release_edge), 9),
                             pad(window_end > release_edge ? cycle_text(window_end) : "open", 7),
                             pad(cycle_text(address_edge), 5), pad(cycle_text(data_edge), 5), pad(cycle_text(read_edge), 5),
                             pad(cycle_text(word_edge), 5), window_bad == 0 ? "low" : $sformatf("%0d not low", window_bad)));
  endtask

  // Power-up: both resets low from time 0 for 16 clk cycles, the register block's
  // released lag cycles later
  task automatic power_on(input int lag);
    int release_edge;
    step(CORE_RESET_CYCLES);
    core_release_edge = edge_count;
    rst_n = 1'b1;
    release_edge = edge_count;
    if (lag > 0) begin
      $display("[%0d] rst_n released", edge_count);
      step(lag);
      release_edge = edge_count;
    end
    axil_rst_n = 1'b1;
    $display("[%0d] %s released", edge_count, lag > 0 ? "axil_rst_n" : "rst_n and axil_rst_n");
    first_access(lag > 0 ? "power-up, staggered" : "power-up", -1, assertion_edge, release_edge, 32'd0, 32'd0, 32'd0);
  endtask

  // One reset alone, asserted in a cycle whose axil_phase is given, with a transfer
  // left open in it or not
  task automatic reset_alone(input bit core, input string transfer, input bit phase);
    string reset_name = {core ? "rst_n" : "axil_rst_n", transfer == "" ? "" : transfer == "address" ? " in a lone AW" :
                         {" in a ", transfer}};
    int assert_edge;
    int release_edge;

    // normal operation, with irq high and the last transfer as asked
    write_register(IRQ_ENABLE, LOAD_ERROR, "IRQ_ENABLE before the reset");
    raise_irq();
    if (transfer == "write") begin
      read_register(IRQ_STATUS, LOAD_ERROR, "IRQ_STATUS before the reset");
      write_accept(CTRL, CTRL_VALUE, "write left open");
      hold_pending("write left open");
    end else if (transfer == "address") begin
      read_register(IRQ_STATUS, LOAD_ERROR, "IRQ_STATUS before the reset");
      write_register(CTRL, CTRL_VALUE, "CTRL before the reset");
      axil_awaddr = CTRL;
      hold_valid(axil_awvalid, aw_edge, "AW", "write address left open");
      step(4);
    end else if (transfer == "read") begin
      write_register(CTRL, CTRL_VALUE, "CTRL before the reset");
      axil_araddr = IRQ_STATUS;
      hold_valid(axil_arvalid, ar_edge, "AR", "read left open");
      hold_pending("read left open");
    end else begin
      write_register(CTRL, CTRL_VALUE, "CTRL before the reset");
      read_register(IRQ_STATUS, LOAD_ERROR, "IRQ_STATUS before the reset");
    end

    // assert in a cycle with the given axil_phase, hold for the minimum, release
    while (axil_phase !== phase) step();
    drop_requests();
    if (core) begin
      if (ld_ready !== 1'b1) fail($sformatf("%s: ld_ready is %b before the assertion, expected high", reset_name, ld_ready));
      ld_valid = 1'b1;
      rst_n = 1'b0;
    end else begin
      axil_rst_n = 1'b0;
    end
    assert_edge = edge_count + 1;
    $display("[%0d] %s asserted after this edge, axil_phase %0d, irq %b, bvalid %b, rvalid %b, ld_valid %b", edge_count,
             reset_name, phase, irq, axil_bvalid, axil_rvalid, ld_valid);

    // withdraw the load word offered across the assertion once that edge has passed
    step();
    ld_valid = 1'b0;
    if (load_edge == assert_edge) fail($sformatf("%s: a load word taken at edge %0d, the first after the assertion", reset_name,
                                                 assert_edge));
    step((core ? CORE_RESET_CYCLES : BLOCK_RESET_CYCLES) - 1);
    release_edge = edge_count;
    release_irq = core;
    if (core) rst_n = 1'b1;
    else axil_rst_n = 1'b1;
    $display("[%0d] %s released after this edge", edge_count, core ? "rst_n" : "axil_rst_n");

    // The register contents follow axil_rst_n alone, and an open write changed its
    // register only if both channels had been accepted.
    if (core) first_access(reset_name, phase, assert_edge, release_edge, CTRL_VALUE, LOAD_ERROR, LOAD_ERROR);
    else first_access(reset_name, phase, assert_edge, release_edge, 32'd0, 32'd0, 32'd0);
    expected_irq = core;
    step(4);
    if (irq !== expected_irq) fail($sformatf("irq is %b after %s, expected %b", irq, reset_name, expected_irq));
  endtask

  // The idle ports after reset: load and register ports ready, nothing pending.
  task automatic check_idle();
    if (ld_ready !== 1'b1) fail($sformatf("ld_ready is %b after reset", ld_ready));
    if (res_valid !== 1'b0 || res_last !== 1'b0) fail($sformatf("res_valid %b res_last %b after reset", res_valid, res_last));
    if ({axil_awready, axil_wready, axil_arready} !== 3'b111)
      fail($sformatf("AXI4-Lite readies %b%b%b after reset", axil_awready, axil_wready, axil_arready));
    if ({axil_bvalid, axil_rvalid, axil_bresp, axil_rresp} !== 6'b0)
      fail($sformatf("AXI4-Lite responses bvalid %b rvalid %b bresp %b rresp %b after reset", axil_bvalid, axil_rvalid,
                     axil_bresp, axil_rresp));
    if (irq !== expected_irq) fail($sformatf("irq is %b at the end, expected %b", irq, expected_irq));
  endtask

  initial begin
    bit core;
    string transfer;

    // Drive both resets from X to low at time 0, after a zero delay so that every
    // asynchronous reset already waits for its edge. A declaration value would give no
    // edge, and the synchronizers on the stopped axil_clk would stay unknown, which a
    // held reset never allows in silicon.
    #0;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    void'($value$plusargs("sequence=%s", sequence_name));
    case (sequence_name)
      "together", "staggered": ;
      "core", "block": transfer = "";
      "core_write", "block_write": transfer = "write";
      "core_read", "block_read": transfer = "read";
      default: $fatal(1, "unknown +sequence=%s", sequence_name);
    endcase
    core = sequence_name.substr(0, 3) == "core";
    $display("reset sequence %s, clk period %.4f ns, every output unknown at the start", sequence_name, PERIOD);

    power_on(sequence_name == "staggered" ? BLOCK_LAG_CYCLES : 0);
    if (sequence_name != "together" && sequence_name != "staggered") begin
      reset_alone(core, transfer, 1'b0);
      reset_alone(core, transfer, 1'b1);
      if (transfer == "write") reset_alone(core, "address", 1'b0);
    end

    step(RUN_CYCLES);
    @(negedge clk);
    #(PERIOD / 8);
    finish_run();
  end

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
    if (window_open) begin
      fail($sformatf("the window of %s from edge %0d is still open at the end", window_reset, window_start));
      close_window();
    end
    check_idle();

    $display("cycles: both resets low from %0d, rst_n released after %0d, first axil_clk edge %0d, end %0d",
             assertion_edge, core_release_edge, block_edge, edge_count);
    $display("%s %s %s %s %s %s %s %s %s", pad("reset", 24), pad("phase", 6), pad("low from", 9), pad("low to", 9),
             pad("closed", 7), pad("AW", 5), pad("W", 5), pad("AR", 5), pad("load", 5), "window");
    foreach (rows[n]) $display("%s", rows[n]);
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

    if (errors == 0 && late.sum() == 0 && window_errors == 0) begin
      $display("%s: every control output known in time, handshakes and irq low through every reset", sequence_name);
      $display("RESET FOUR-STATE PASS");
    end else begin
      $error("%s: %0d unknown samples past their deadline, %0d window samples not low, %0d errors in all", sequence_name,
             late.sum(), window_errors, errors);
      $display("RESET FOUR-STATE FAIL");
    end
    $finish;
  endtask

endmodule
