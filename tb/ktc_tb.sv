// Keflavik-TC testbench

`timescale 1ns/1ps

module ktc_tb;

  // register map
  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CTRL         = 12'h004;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] FAULT_TILES  = 12'h014;
  localparam logic [11:0] LINK_TILES   = 12'h018;
  localparam logic [11:0] FAULT_COUNTS = 12'h01C;
  localparam logic [11:0] INJECT       = 12'h020;
  localparam logic [11:0] PRODUCTS     = 12'h024;
  localparam logic [11:0] LAST_PRODUCT = 12'h028;
  localparam logic [11:0] REGISTERS [11] = '{ID, CTRL, STATUS, IRQ_STATUS, IRQ_ENABLE, FAULT_TILES, LINK_TILES,
                                             FAULT_COUNTS, INJECT, PRODUCTS, LAST_PRODUCT};
  localparam logic [31:0] ID_VALUE = 32'h4B54_4301;

  // interrupt causes
  localparam logic [5:0] DONE = 6'h01;
  localparam logic [5:0] TRANSIENT = 6'h02;
  localparam logic [5:0] LINK = 6'h10;
  localparam logic [5:0] LOAD_ERROR = 6'h20;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // STATUS bits that are defined for empty halves too
  localparam logic [31:0] STATUS_STATES = 32'h0003_0303;

  localparam int LOAD_WORDS = 2048;
  localparam int RESULT_WORDS = 512;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;

  // clock, resets and ports
  logic         clk = 0;
  logic         rst_n = 1;
  logic         axil_rst_n = 1;
  logic         ld_valid, ld_ready, ld_last;
  logic [255:0] ld_data;
  logic         res_valid, res_ready, res_last;
  logic [255:0] res_data;
  logic         axil_phase;
  logic         axil_awvalid, axil_awready, axil_wvalid, axil_wready, axil_bvalid, axil_bready;
  logic         axil_arvalid, axil_arready, axil_rvalid, axil_rready;
  logic [11:0]  axil_awaddr, axil_araddr;
  logic [31:0]  axil_wdata, axil_rdata;
  logic [3:0]   axil_wstrb;
  logic [1:0]   axil_bresp, axil_rresp;
  logic         irq;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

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

  ktc_axil_master master (
    .clk        (clk),
    .axil_phase (axil_phase),
    .awvalid    (axil_awvalid),
    .awready    (axil_awready),
    .awaddr     (axil_awaddr),
    .wvalid     (axil_wvalid),
    .wready     (axil_wready),
    .wdata      (axil_wdata),
    .wstrb      (axil_wstrb),
    .bvalid     (axil_bvalid),
    .bready     (axil_bready),
    .bresp      (axil_bresp),
    .arvalid    (axil_arvalid),
    .arready    (axil_arready),
    .araddr     (axil_araddr),
    .rvalid     (axil_rvalid),
    .rready     (axil_rready),
    .rdata      (axil_rdata),
    .rresp      (axil_rresp)
  );

  ktc_load_driver loader (
    .clk      (clk),
    .ld_ready (ld_ready),
    .ld_valid (ld_valid),
    .ld_data  (ld_data),
    .ld_last  (ld_last)
  );

  ktc_result_monitor monitor (
    .clk       (clk),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_last  (res_last),
    .res_ready (res_ready)
  );

  // run settings
  string test = "workload";
  int    seed = 1;
  int    idle_cycles = 0;
  real   period = 0.9009;
  real   skew;

  int errors = 0;
  int edge_count = 0;
  int watchdog_edges = 200000;
  bit finishing = 0;

  // bookkeeping
  int core_products = 0;
  int products_base = 0;
  logic [31:0] ctrl_value = 0;

  // samples from the cycle before each edge
  logic s_ld_ready, s_res_valid, s_phase, s_irq;
  logic s_awready, s_wready, s_arready, s_bvalid, s_rvalid;

  always @(negedge clk) begin
    edge_count = edge_count + 1;
    s_ld_ready = ld_ready;
    s_res_valid = res_valid;
    s_phase = axil_phase;
    s_irq = irq;
    s_awready = axil_awready;
    s_wready = axil_wready;
    s_arready = axil_arready;
    s_bvalid = axil_bvalid;
    s_rvalid = axil_rvalid;
  end

  // ---------------------------------------------------------------------------------------------
  // verdict

  function automatic int all_errors();
    return errors + master.errors + monitor.errors;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR at %0t (edge %0d): %s", $realtime, edge_count, text);
  endfunction

  // Print the verdict away from any clock edge, so that no check runs after it
  task automatic finish_bench();
    finishing = 1;
    @(negedge clk);
    #(period / 8);
    if (all_errors() == 0) begin
      $display("%s: no errors after %0d clk cycles", test, edge_count);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors (bench %0d, AXI4-Lite %0d, results %0d) after %0d clk cycles", test, all_errors(),
               errors, master.errors, monitor.errors, edge_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (!finishing && (all_errors() >= 40 || edge_count > watchdog_edges)) begin
        if (edge_count > watchdog_edges) fail($sformatf("watchdog: %s still running after %0d clk cycles", test, watchdog_edges));
        else $display("too many errors, stopping");
        finish_bench();
      end
    end
  end

  // AXI4-Lite inputs change only after the clk edges that axil_phase marks, as the
  // multicycle paths of the mission constraints on these ports assume
  logic [64:0] axil_inputs_before = '0;
  logic axil_phase_before = 0;

  always @(negedge clk) begin
    logic [64:0] axil_inputs;
    axil_inputs = {axil_awvalid, axil_awaddr, axil_wvalid, axil_wdata, axil_wstrb, axil_bready, axil_arvalid,
                   axil_araddr, axil_rready};
    if (rst_n === 1'b1 && axil_rst_n === 1'b1 && axil_inputs !== axil_inputs_before && axil_phase_before !== 1'b1)
      fail("an AXI4-Lite input changed after a clk edge that axil_phase did not mark");
    axil_inputs_before = axil_inputs;
    axil_phase_before = axil_phase;
  end

  // ---------------------------------------------------------------------------------------------
  // reset and handshake rules at the ports

  int core_low = 0;
  int core_high = 1000;
  int axil_released = 1000;
  bit both_pending = 0;
  int both_edges = 0;
  bit axil_window = 0;
  logic prev_phase = 0;

  always @(posedge clk) begin
    // core reset: ports quiet from the first edge after assertion until 4 cycles after release
    if (rst_n === 1'b0) begin
      if (core_low >= 1) begin
        if (s_ld_ready !== 1'b0) fail("ld_ready high during rst_n");
        if (s_res_valid !== 1'b0) fail("res_valid high during rst_n");
        if (s_phase !== 1'b0) fail("axil_phase high during rst_n");
      end
      core_low++;
      core_high = 0;
    end else begin
      core_high++;
      if (core_low >= 1 && core_high <= 4) begin
        if (s_ld_ready !== 1'b0) fail($sformatf("ld_ready high %0d cycles after rst_n was released", core_high));
        if (s_res_valid !== 1'b0) fail($sformatf("res_valid high %0d cycles after rst_n was released", core_high));
      end
      if (core_high > 10 && s_phase === prev_phase) fail("axil_phase does not alternate");
      if (core_high > 4) core_low = 0;
    end
    prev_phase = s_phase;

    // register block reset: no handshake until it has been released for 2 axil_clk cycles
    if (axil_window) begin
      if (s_awready !== 1'b0 || s_wready !== 1'b0 || s_arready !== 1'b0)
        fail("an AXI4-Lite ready is high while the register block is in reset");
      if (s_bvalid !== 1'b0 || s_rvalid !== 1'b0)
        fail("BVALID or RVALID is high while the register block is in reset");
    end
    if (rst_n === 1'b0 && axil_rst_n === 1'b0) begin
      both_pending = 1;
      both_edges = 0;
    end
    if (rst_n === 1'b1 && s_phase === 1'b1) begin
      bit in_reset;
      if (axil_rst_n === 1'b0) begin
        axil_released = 0;
        in_reset = 1;
      end else begin
        axil_released++;
        in_reset = axil_released <= 1;
      end
      if (both_pending) begin
        both_edges++;
        if (both_edges <= 2) in_reset = 1;
        else both_pending = 0;
      end
      axil_window = in_reset;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // small steps

  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(skew);
    end
  endtask

  // Step to the drive point of an axil_clk edge
  task automatic axil_align();
    int count = 0;
    do begin
      step();
      count++;
    end while (s_phase !== 1'b1 && count < 100);
    if (count >= 100) fail("axil_phase stays low");
  endtask

  function automatic logic [31:0] byte_mask(logic [3:0] strb);
    for (int b = 0; b < 4; b++) byte_mask[8*b +: 8] = {8{strb[b]}};
  endfunction

  function automatic string hex(logic [31:0] value);
    return $sformatf("%08h", value);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // register access

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input logic [1:0] want = OKAY);
    logic [1:0] resp;
    bit done;
    master.write(addr, data, strb, resp, done);
    if (!done) fail($sformatf("write of %s to 0x%03h did not complete", hex(data), addr));
    else if (resp !== want) fail($sformatf("write to 0x%03h: BRESP %b, expected %b", addr, resp, want));
    if (addr == CTRL && want == OKAY && strb[0]) ctrl_value = {29'b0, data[2], data[1:0] == 2'd3 ? ctrl_value[1:0] : data[1:0]};
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] want = OKAY);
    logic [1:0] resp;
    bit done;
    master.read(addr, data, resp, done);
    if (!done) fail($sformatf("read of 0x%03h did not complete", addr));
    else if (resp !== want) fail($sformatf("read of 0x%03h: RRESP %b, expected %b", addr, resp, want));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string what,
                            input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%03h reads %s, expected %s (mask %s)", what, addr, hex(data), hex(value), hex(mask)));
  endtask

  // STATUS follows the core, so it is checked only when the core is idle. The format fields of an empty
  // half are compared only before the first product, where the reset value 0 defines them.
  task automatic expect_reset_values(input string what, input bit idle = 1, input bit fresh = 0);
    foreach (REGISTERS[i]) begin
      if (REGISTERS[i] == STATUS) begin
        if (idle) reg_expect(STATUS, (core_products % 2) << 16, {what, ", STATUS"}, fresh ? '1 : STATUS_STATES);
      end else begin
        reg_expect(REGISTERS[i], REGISTERS[i] == ID ? ID_VALUE : 32'h0, what);
      end
    end
  endtask

  // The interrupt is a registered copy of the enabled causes
  task automatic expect_irq(input logic [5:0] status, input logic [5:0] enable, input string what);
    step(6);
    if (s_irq !== |(status & enable))
      fail($sformatf("%s: irq is %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", what, s_irq, status, enable));
  endtask

  // ---------------------------------------------------------------------------------------------
  // test cases

  localparam int CASES = 8;
  localparam int INFO_LINES = 256;
  localparam int CASE_PRODUCTS = 64;

  string case_names [CASES];
  int case_products [CASES];
  int case_load_base [CASES];
  int case_result_base [CASES];
  int case_info_base [CASES];
  int case_count = 0;
  int load_fill = 0;
  int result_fill = 0;
  int info_fill = 0;
  logic [255:0] info [INFO_LINES];

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Read tests/cases/NAME; the case's index, or -1 when it can't be read
  task automatic read_case(input string name, output int index);
    string folder = {"tests/cases/", name, "/"};
    logic [255:0] lines [CASE_PRODUCTS];
    logic [255:0] marker = {8{32'hDEC0_ADDE}};
    int count;
    bit ok;

    index = -1;
    foreach (case_names[i]) if (i < case_count && case_names[i] == name) index = i;
    if (index >= 0) return;
    foreach (lines[i]) lines[i] = marker;
    if (!file_exists({folder, "product.hex"}) || !file_exists({folder, "load.hex"}) || !file_exists({folder, "result.hex"})) begin
      fail($sformatf("test case %s is missing or incomplete in %s", name, folder));
      return;
    end
    $readmemh({folder, "product.hex"}, lines);
    count = lines[0][239:224];
    if (count < 1 || count > CASE_PRODUCTS || info_fill + count > INFO_LINES || case_count == CASES) begin
      fail($sformatf("case %s: %0d products can't be taken", name, count));
      return;
    end
    if (lines[count - 1] === marker || (count < CASE_PRODUCTS && lines[count] !== marker)) begin
      fail($sformatf("case %s: product.hex does not hold %0d lines", name, count));
      return;
    end
    loader.read_file({folder, "load.hex"}, load_fill, count * LOAD_WORDS, ok);
    if (!ok) begin
      fail($sformatf("case %s: load.hex can't be taken", name));
      return;
    end
    monitor.read_file({folder, "result.hex"}, result_fill, count * RESULT_WORDS, ok);
    if (!ok) begin
      fail($sformatf("case %s: result.hex can't be taken", name));
      return;
    end
    index = case_count;
    case_names[index] = name;
    case_products[index] = count;
    case_load_base[index] = load_fill;
    case_result_base[index] = result_fill;
    case_info_base[index] = info_fill;
    for (int p = 0; p < count; p++) info[info_fill + p] = lines[p];
    load_fill += count * LOAD_WORDS;
    result_fill += count * RESULT_WORDS;
    info_fill += count;
    case_count++;
    $display("case %s: %0d products", name, count);
  endtask

  function automatic logic [31:0] field(int c, int p, int f);
    return info[case_info_base[c] + p][32*f +: 32];
  endfunction

  function automatic bit is_safe(int c, int p);
    logic [31:0] ctrl = field(c, p, 0);
    return ctrl[2];
  endfunction

  // Link fault of a product: [1:0] kind (1 B word, 2 result chain), [3:2] and [5:4] row and column
  // of the tile whose input link it is, [13:6] passes of the product, [14] last output pair only
  function automatic logic [15:0] link_of(int c, int p);
    logic [31:0] last = field(c, p, 7);
    return last[31:16];
  endfunction

  // A product that needs no fault handling: no injection and nothing expected but DONE
  function automatic bit is_clean(int c, int p);
    return field(c, p, 1) == 0 && field(c, p, 2) == 0 && field(c, p, 3) == 0 && field(c, p, 4) == 0 &&
           field(c, p, 5) == 32'(DONE) && field(c, p, 6) == 32'(is_safe(c, p)) && link_of(c, p) == 0;
  endfunction

  // First clean product of case c with the given CTRL value, or -1
  function automatic int find_product(int c, logic [31:0] ctrl);
    for (int p = 0; p < case_products[c]; p++) if (field(c, p, 0) == ctrl && is_clean(c, p)) return p;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // products

  function automatic int load_base(int c, int p);
    return case_load_base[c] + p * LOAD_WORDS;
  endfunction

  task automatic wait_loaded();
    while (loader.busy) step();
  endtask

  // Queue the expected results and load the product; the caller has set CTRL
  task automatic queue_and_send(input int c, input int p, input logic [15:0] nan_tiles,
                                input logic [15:0] flip_tiles = '0, input int flip_bit = 0);
    monitor.expect_product(case_names[c], p, case_result_base[c] + p * RESULT_WORDS, nan_tiles, flip_tiles, flip_bit);
    core_products++;
    loader.send(load_base(c, p), LOAD_WORDS, LOAD_WORDS - 1);
  endtask

  task automatic send_product(input int c, input int p, input logic [15:0] nan_tiles = '0,
                              input logic [15:0] flip_tiles = '0, input int flip_bit = 0);
    wait_loaded();
    queue_and_send(c, p, nan_tiles, flip_tiles, flip_bit);
  endtask

  // Start loading and return at once; loader.busy is set before the return
  task automatic send_product_background(input int c, input int p, input logic [15:0] nan_tiles = '0);
    wait_loaded();
    loader.busy = 1;
    loader.sent = 0;
    fork
      queue_and_send(c, p, nan_tiles);
    join_none
  endtask

  task automatic wait_drained(input int total, input string what);
    int start = edge_count;
    while (monitor.products_done < total) begin
      step();
      if (edge_count - start > 60000) begin
        fail($sformatf("%s: %0d of %0d products drained", what, monitor.products_done, total));
        return;
      end
    end
  endtask

  // Poll STATUS until half h reaches a state
  task automatic wait_half_state(input int h, input logic [1:0] state, input string what);
    logic [31:0] status;
    int start = edge_count;
    do begin
      reg_read(STATUS, status);
      if (edge_count - start > 40000) begin
        fail($sformatf("%s: half %0d never reached state %0d (STATUS %s)", what, h, state, hex(status)));
        return;
      end
    end while (status[8*h +: 2] !== state);
  endtask

  // Check the STATUS fields of half h against a CTRL value, when the half holds a product
  task automatic expect_half(input int h, input logic [31:0] ctrl, input string what);
    logic [31:0] status;
    reg_read(STATUS, status);
    if (status[8*h +: 2] != 2'd0 && status[8*h + 2 +: 3] !== {ctrl[2], ctrl[1:0]})
      fail($sformatf("%s: STATUS %s, half %0d should hold format %0d safe %0d", what, hex(status), h, ctrl[1:0], ctrl[2]));
  endtask

  // ---------------------------------------------------------------------------------------------
  // white-box requests

  // The white-box bench (tb/ktc_white_box_tb.sv) sets white_box and probes the tile clock gates in
  // the idle stretches, and the link bench (tb/ktc_link_tb.sv), which holds it, sets link_bench and
  // forces the armed links. This bench alone never reaches inside the design.
  bit white_box = 0;
  bit link_bench = 0;
  bit gate_idle = 0;
  bit link_armed = 0;
  int link_kind = 0;
  int link_row = 0;
  int link_column = 0;
  int link_bit = 0;
  logic [7:0] link_passes = 0;
  bit link_last_pair = 0;
  int link_forced = 0;

  // Invert one bit on the link of a product's fault in the given passes, counted from now on
  task automatic arm_link(input logic [15:0] link, input logic [7:0] passes, input string what);
    if (!link_bench) begin
      fail($sformatf("%s: a link fault needs the link bench", what));
      return;
    end
    link_kind = link[1:0];
    link_row = link[3:2];
    link_column = link[5:4];
    link_passes = passes;
    link_last_pair = link[14];
    link_bit = link_kind == 1 ? $urandom_range(255, 0) : $urandom_range(31, 0);
    link_forced = 0;
    link_armed = 1;
    $display("[%0d] %s: bit %0d of the %s into tile (%0d,%0d) inverted in passes %08b%s", edge_count, what,
             link_bit, string'(link_kind == 1 ? "B link" : "result chain"), link_row, link_column, passes,
             string'(link_last_pair ? ", last output pair only" : ""));
  endtask

  // Each pass carries 4,096 B words and 256 results of each tile above a chain link, two of them
  // in the last pair
  task automatic disarm_link(input logic [15:0] link, input logic [7:0] passes, input string what);
    int each = link[1:0] == 1 ? (link[14] ? 32 : 4096) : (link[14] ? 2 : 256) * int'(link[3:2]);
    link_armed = 0;
    step(2);
    if (link_forced != each * $countones(passes))
      fail($sformatf("%s: the link fault inverted %0d words or entries, expected %0d", what, link_forced,
                     each * $countones(passes)));
  endtask

  // Find a product of the links case by its fault; -1 if there is none
  function automatic int find_link(int c, int kind, bit safe, bit last_pair);
    for (int p = 0; p < case_products[c]; p++) begin
      logic [15:0] link = link_of(c, p);
      if (link[1:0] == 2'(kind) && is_safe(c, p) == safe && link[14] == last_pair) return p;
    end
    return -1;
  endfunction

  // Load one product alone, wait for its drain, then check and clear the fault registers
  task automatic product_alone(input int c, input int p);
    logic [31:0] f [8];
    logic [5:0] enable = $urandom;
    logic [5:0] status;
    logic [31:0] mask;
    logic [3:0] strb;
    logic [15:0] link = link_of(c, p);
    int number = core_products;
    int total = monitor.products_done + 1;
    string what = $sformatf("case %s product %0d", case_names[c], p);

    for (int i = 0; i < 8; i++) f[i] = field(c, p, i);
    reg_write(CTRL, f[0]);
    reg_write(INJECT, f[1]);
    reg_write(IRQ_ENABLE, {26'b0, enable});
    if (link != 0) arm_link(link, link[13:6], what);
    send_product(c, p);
    wait_drained(total, what);
    if (link != 0) disarm_link(link, link[13:6], what);
    step(16);

    reg_expect(FAULT_TILES, f[2], {what, ", FAULT_TILES"});
    reg_expect(LINK_TILES, f[3], {what, ", LINK_TILES"});
    reg_expect(FAULT_COUNTS, f[4], {what, ", FAULT_COUNTS"});
    reg_expect(IRQ_STATUS, f[5], {what, ", IRQ_STATUS"});
    reg_expect(LAST_PRODUCT, {13'b0, f[6][2:0], 16'(number)}, {what, ", LAST_PRODUCT"});
    reg_expect(PRODUCTS, monitor.products_done - products_base, {what, ", PRODUCTS"});
    reg_expect(STATUS, (core_products % 2) << 16, {what, ", STATUS after the drain"}, STATUS_STATES);
    if (f[1][26] && f[1][17:16] != 0) reg_expect(INJECT, f[1] & 32'h07FC_FFFF, {what, ", INJECT after a single injection"});
    else reg_expect(INJECT, f[1] & 32'h07FF_FFFF, {what, ", INJECT"});
    expect_irq(f[5][5:0], enable, what);

    // clear part of each W1C register through random strobes, then the rest
    status = f[5][5:0];
    if (status != 0) begin
      mask = $urandom;
      strb = $urandom;
      reg_write(IRQ_STATUS, mask, strb);
      mask = mask & byte_mask(strb);
      status = status & ~mask[5:0];
      reg_expect(IRQ_STATUS, {26'b0, status}, {what, ", IRQ_STATUS after a partial clear"});
      expect_irq(status, enable, {what, ", partial clear"});
    end
    if (f[2] != 0) begin
      mask = $urandom;
      strb = $urandom;
      reg_write(FAULT_TILES, mask, strb);
      mask = mask & byte_mask(strb);
      reg_expect(FAULT_TILES, f[2] & ~mask, {what, ", FAULT_TILES after a partial clear"});
    end
    if (f[3] != 0) begin
      mask = $urandom;
      strb = $urandom;
      reg_write(LINK_TILES, mask, strb);
      mask = mask & byte_mask(strb);
      reg_expect(LINK_TILES, f[3] & ~mask, {what, ", LINK_TILES after a partial clear"});
    end
    reg_write(IRQ_STATUS, '1);
    reg_write(FAULT_TILES, '1);
    reg_write(LINK_TILES, '1);
    reg_write(FAULT_COUNTS, $urandom);
    reg_write(INJECT, 0);
    reg_expect(IRQ_STATUS, 0, {what, ", IRQ_STATUS cleared"});
    reg_expect(FAULT_TILES, 0, {what, ", FAULT_TILES cleared"});
    reg_expect(LINK_TILES, 0, {what, ", LINK_TILES cleared"});
    reg_expect(FAULT_COUNTS, 0, {what, ", FAULT_COUNTS cleared"});
    expect_irq(0, enable, {what, ", cleared"});
    $display("[%0d] %s checked: IRQ_STATUS %02h FAULT_TILES %04h LINK_TILES %04h FAULT_COUNTS %08h flags %0d",
             edge_count, what, f[5], f[2], f[3], f[4], f[6]);
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets

  // Assert a reset between clock edges, in the first half of the cycle
  task automatic assert_between_edges(input bit core, input bit block);
    #(period * (0.05 + 0.25 * $urandom_range(100, 0) / 100.0));
    if (core) begin
      rst_n = 0;
      loader.abort = 1;
      monitor.flush();
      core_products = 0;
    end
    if (block) begin
      axil_rst_n = 0;
      master.abort = 1;
    end
  endtask

  // Hold for the minimum length and release at a drive point
  task automatic release_after(input int cycles, input bit core, input bit block);
    step(cycles + 1);
    if (core) begin
      rst_n = 1;
      loader.abort = 0;
    end
    if (block) begin
      axil_rst_n = 1;
      master.abort = 0;
      master.idle();
    end
  endtask

  task automatic bring_up();
    // Hold the assertions off until the first reset has reached every register. From a two-state
    // start the retimed resets keep their start value at the first clock edge.
    $assertoff(0, dut);
    #(skew);
    rst_n = 0;
    axil_rst_n = 0;
    step(20);
    $asserton(0, dut);
    rst_n = 1;
    axil_rst_n = 1;
    axil_align();
    step(8);
    monitor.enable = 1;
    expect_reset_values("after power-up", 1, 1);
  endtask

  // ---------------------------------------------------------------------------------------------
  // runs

  // Products back to back; the figures are the steady-state spacings of their last words
  task automatic run_workload();
    int c;
    int n;
    int normal [$];
    int safe [$];
    int gemm = -1;
    int safe_gemm = -1;
    logic [5:0] expected = 0;
    logic [31:0] flags;
    read_case("workload", c);
    if (c < 0) return;
    n = case_products[c];
    if (white_box) probe_idle_gates();
    for (int p = 0; p < n; p++) begin
      if (field(c, p, 0) !== ctrl_value) reg_write(CTRL, field(c, p, 0));
      send_product(c, p);
      expected |= field(c, p, 5);
      $display("[%0d] workload product %0d loaded", edge_count, p);
    end
    wait_drained(n, "workload");
    for (int p = 1; p < n; p++) begin
      int gap = monitor.last_edges[p] - monitor.last_edges[p - 1];
      $display("workload product %0d: last word %0d clk cycles after the previous one", p, gap);
      if (is_safe(c, p) == is_safe(c, p - 1)) begin
        if (is_safe(c, p)) safe.push_back(gap);
        else normal.push_back(gap);
      end
    end
    if (normal.size() < 2 || safe.size() < 2) begin
      fail("workload: too few products of a mode in a row to reach a steady state");
    end else begin
      gemm = normal[normal.size() - 1];
      safe_gemm = safe[safe.size() - 1];
      if (normal[normal.size() - 2] != gemm) $display("note: normal spacing not yet steady (%0d, %0d)", normal[normal.size() - 2], gemm);
      if (safe[safe.size() - 2] != safe_gemm) $display("note: safe spacing not yet steady (%0d, %0d)", safe[safe.size() - 2], safe_gemm);
    end
    $display("FIGURE lanes 16");
    $display("FIGURE gemm_cycles %0d", gemm);
    $display("FIGURE safe_gemm_cycles %0d", safe_gemm);
    if (gemm != 4096) fail($sformatf("gemm_cycles is %0d, expected 4096", gemm));
    if (safe_gemm != 8192) fail($sformatf("safe_gemm_cycles is %0d, expected 8192", safe_gemm));
    step(16);
    reg_expect(IRQ_STATUS, {26'b0, expected}, "workload, IRQ_STATUS");
    reg_expect(PRODUCTS, n, "workload, PRODUCTS");
    flags = field(c, n - 1, 6);
    reg_expect(LAST_PRODUCT, {13'b0, flags[2:0], 16'(n - 1)}, "workload, LAST_PRODUCT");
    if (white_box) probe_idle_gates();
  endtask

  // Idle stretch with no work queued, in which the white-box bench requires every tile's root clock
  // gate to stay closed
  task automatic probe_idle_gates();
    $display("[%0d] idle stretch for the tile clock gates, scan_en %b", edge_count, scan_en);
    gate_idle = 1;
    step(256);
    gate_idle = 0;
    step(1);
  endtask

  // Every product of a case alone, with its registers
  task automatic run_alone(input string name);
    int c;
    read_case(name, c);
    if (c < 0) return;
    watchdog_edges = 40000 + case_products[c] * 40000;
    loader.gap_percent = 4;
    loader.junk = 1;
    monitor.ready_percent = 85;
    for (int p = 0; p < case_products[c]; p++) product_alone(c, p);
  endtask

  // ---------------------------------------------------------------------------------------------
  // register block

  // Value after a write to a read-write register
  function automatic logic [31:0] merge(logic [11:0] addr, logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] mask = byte_mask(strb);
    logic [31:0] value = (old & ~mask) | (data & mask);
    case (addr)
      CTRL: begin
        value &= 32'h7;
        if (strb[0] && data[1:0] == 2'd3) value[1:0] = old[1:0];
      end
      IRQ_ENABLE: value &= 32'h3F;
      INJECT: value &= 32'h07FF_FFFF;
      default: value = old;
    endcase
    return value;
  endfunction

  function automatic int register_index(logic [11:0] addr);
    foreach (REGISTERS[i]) if (REGISTERS[i] == addr) return i;
    return -1;
  endfunction

  task automatic run_registers();
    logic [31:0] model [11];
    logic [11:0] writable [3] = '{CTRL, IRQ_ENABLE, INJECT};
    logic [11:0] fixed [4] = '{ID, STATUS, PRODUCTS, LAST_PRODUCT};
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    int c;
    int p;
    int same = 0;
    int earlier = 0;
    int later = 0;

    read_case("workload", c);
    if (c < 0) return;
    p = find_product(c, 0);
    if (p < 0) begin
      fail("workload has no clean BF16 product in normal mode");
      return;
    end
    foreach (model[i]) model[i] = REGISTERS[i] == ID ? ID_VALUE : 0;

    // read-write registers, with random strobes
    for (int i = 0; i < 30; i++) begin
      logic [11:0] addr = writable[$urandom_range(2, 0)];
      logic [31:0] value = $urandom;
      logic [3:0] strb = i < 8 ? 4'hF : 4'($urandom);
      if (i == 1) begin
        addr = CTRL;
        value = 32'h7;
      end
      reg_write(addr, value, strb);
      model[register_index(addr)] = merge(addr, model[register_index(addr)], value, strb);
      reg_expect(addr, model[register_index(addr)], $sformatf("write of %s with WSTRB %b", hex(value), strb));
    end

    // read-only and clearing registers ignore writes
    foreach (fixed[i]) begin
      reg_write(fixed[i], $urandom);
      reg_expect(fixed[i], model[register_index(fixed[i])], "read-only register after a write", fixed[i] == STATUS ? STATUS_STATES : '1);
    end
    reg_write(IRQ_STATUS, '1);
    reg_write(FAULT_TILES, '1);
    reg_write(LINK_TILES, '1);
    reg_write(FAULT_COUNTS, '1);
    foreach (REGISTERS[i]) reg_expect(REGISTERS[i], model[i], "after writes to read-only and W1C registers", i == 2 ? STATUS_STATES : '1);

    // unaligned and unmapped addresses
    for (int i = 0; i < 24; i++) begin
      logic [11:0] addr;
      case (i % 3)
        0: addr = 12'(4 * $urandom_range(10, 0) + $urandom_range(3, 1));
        1: addr = 12'(4 * $urandom_range(1023, 11));
        default: addr = i == 2 ? 12'h02C : i == 5 ? 12'hFFC : 12'($urandom_range(4095, 44));
      endcase
      reg_read(addr, data, SLVERR);
      if (data !== 0) fail($sformatf("read of unmapped address 0x%03h returned %s", addr, hex(data)));
      reg_write(addr, '1, 4'($urandom), SLVERR);
    end
    foreach (REGISTERS[i]) reg_expect(REGISTERS[i], model[i], "after accesses to unmapped addresses", i == 2 ? STATUS_STATES : '1);
    $display("[%0d] register map, strobes and SLVERR checked", edge_count);

    // random order of the write channels and back-pressure on the responses
    master.jitter = 3;
    for (int i = 0; i < 30; i++) begin
      logic [11:0] addr = $urandom_range(1, 0) ? writable[$urandom_range(2, 0)] : REGISTERS[$urandom_range(10, 0)];
      if (addr == CTRL || addr == IRQ_ENABLE || addr == INJECT) begin
        logic [31:0] value = $urandom;
        logic [3:0] strb = 4'($urandom);
        reg_write(addr, value, strb);
        model[register_index(addr)] = merge(addr, model[register_index(addr)], value, strb);
      end else begin
        reg_expect(addr, model[register_index(addr)], "read with random handshakes", addr == STATUS ? STATUS_STATES : '1);
      end
    end

    // a read and a write of one register: the read returns the value before the write when both meet on one edge
    master.jitter = 1;
    for (int i = 0; i < 24; i++) begin
      logic [31:0] old = model[register_index(IRQ_ENABLE)];
      logic [31:0] value = old ^ 32'(1 << (i % 6));
      int write_edge;
      fork
        reg_write(IRQ_ENABLE, value);
        reg_read(IRQ_ENABLE, data);
      join
      write_edge = master.aw_edge > master.w_edge ? master.aw_edge : master.w_edge;
      if (master.ar_edge == write_edge) same++;
      else if (master.ar_edge < write_edge) earlier++;
      else later++;
      if (data !== (master.ar_edge <= write_edge ? old : value))
        fail($sformatf("read accepted at edge %0d, write at edge %0d: read %s, old %s, new %s",
                       master.ar_edge, write_edge, hex(data), hex(old), hex(value)));
      model[register_index(IRQ_ENABLE)] = value;
    end
    $display("[%0d] read beside write: %0d on one edge, %0d before, %0d after", edge_count, same, earlier, later);
    master.jitter = 0;
    reg_write(INJECT, 0);
    reg_write(CTRL, 0);
    reg_write(IRQ_ENABLE, 0);

    // W1C and the interrupt: DONE from a product, LOAD_ERROR from a short stream
    send_product(c, p);
    wait_drained(monitor.products_done + 1, "registers, first product");
    loader.send(load_base(c, p), 3, 2);
    step(16);
    reg_expect(IRQ_STATUS, DONE | LOAD_ERROR, "DONE and LOAD_ERROR");
    expect_irq(DONE | LOAD_ERROR, 0, "no cause enabled");
    reg_write(IRQ_ENABLE, LOAD_ERROR);
    expect_irq(DONE | LOAD_ERROR, LOAD_ERROR, "LOAD_ERROR enabled");
    reg_write(IRQ_STATUS, '1, 4'h0);
    reg_expect(IRQ_STATUS, DONE | LOAD_ERROR, "W1C without strobes");
    reg_write(IRQ_STATUS, LOAD_ERROR);
    reg_expect(IRQ_STATUS, DONE, "W1C of LOAD_ERROR");
    expect_irq(DONE, LOAD_ERROR, "LOAD_ERROR cleared");
    reg_write(IRQ_ENABLE, 6'h3F);
    expect_irq(DONE, 6'h3F, "DONE enabled");
    reg_write(IRQ_STATUS, '1, 4'b1110);
    reg_expect(IRQ_STATUS, DONE, "W1C with byte 0 not strobed");
    reg_write(IRQ_STATUS, 32'hFFFF_FF01, 4'b0001);
    reg_expect(IRQ_STATUS, 0, "W1C of DONE");
    expect_irq(0, 6'h3F, "all causes cleared");
    reg_expect(PRODUCTS, 1, "PRODUCTS after one product");
    reg_expect(LAST_PRODUCT, 0, "LAST_PRODUCT after the first product");
    reg_expect(STATUS, 32'h0001_0000, "STATUS after a discarded half", STATUS_STATES);

    // LINK_TILES: an A word inverted after its parity, so the tiles east of it see link faults
    begin
      int row = $urandom_range(3, 0);
      int column = $urandom_range(2, 0);
      logic [7:0] position = $urandom;
      logic [15:0] east = 0;
      logic [31:0] inject = {6'b0, position, 2'd2, 16'(1 << (4 * row + column))};
      for (int e = column + 1; e < 4; e++) east[4 * row + e] = 1;
      reg_write(INJECT, inject);
      reg_write(IRQ_ENABLE, LINK);
      send_product(c, p, east);
      wait_drained(monitor.products_done + 1, "registers, link fault product");
      step(16);
      reg_expect(LINK_TILES, east, $sformatf("A word bit %0d inverted at tile (%0d,%0d)", position, row, column));
      reg_expect(FAULT_TILES, 0, "FAULT_TILES after a link fault in normal mode");
      reg_expect(FAULT_COUNTS, 0, "FAULT_COUNTS after a link fault in normal mode");
      reg_expect(IRQ_STATUS, DONE | LINK, "IRQ_STATUS after a link fault in normal mode");
      reg_expect(LAST_PRODUCT, 32'h0004_0001, "LAST_PRODUCT of a faulty product");
      reg_expect(INJECT, inject, "INJECT without ONCE");
      expect_irq(DONE | LINK, LINK, "LINK enabled");
      reg_write(LINK_TILES, '1, 4'b1100);
      reg_expect(LINK_TILES, east, "LINK_TILES W1C without strobes on its bytes");
      reg_write(LINK_TILES, {16'b0, east & 16'h0F0F});
      reg_expect(LINK_TILES, east & 16'hF0F0, "LINK_TILES partial W1C");
      reg_write(LINK_TILES, '1);
      reg_write(IRQ_STATUS, LINK);
      expect_irq(DONE, LINK, "LINK cleared");
      reg_write(IRQ_STATUS, '1);
      reg_write(INJECT, 0);
      foreach (REGISTERS[i]) begin
        if (REGISTERS[i] inside {IRQ_STATUS, FAULT_TILES, LINK_TILES, FAULT_COUNTS, INJECT})
          reg_expect(REGISTERS[i], 0, "fault registers cleared");
      end
    end
    $display("[%0d] W1C, interrupt and link faults checked", edge_count);
  endtask

  // ---------------------------------------------------------------------------------------------
  // protocol

  // Malformed streams into the free half while the other half computes, and INJECT written during that pass
  task automatic protocol_malformed(input int w, input int first, input int second);
    int positions [4];
    int h = core_products % 2;
    int tile = $urandom_range(15, 0);
    logic [4:0] position = $urandom;
    logic [31:0] inject = {5'b0, 1'b1, 3'b0, position, 2'd1, 16'(1 << tile)};
    logic [31:0] data;
    int number;
    positions[0] = $urandom_range(1022, 1);
    positions[1] = $urandom_range(2046, 1024);
    positions[2] = 0;
    positions[3] = -1;
    reg_write(CTRL, 0);
    send_product(w, first);
    wait_half_state(h, 2'd3, "first product");
    reg_write(INJECT, inject);
    foreach (positions[i]) begin
      int last = positions[i];
      loader.send(load_base(w, second), last < 0 ? LOAD_WORDS : last + 1, last);
      step(12);
      reg_read(IRQ_STATUS, data);
      if (!data[5]) fail($sformatf("LOAD_ERROR not set after ld_last on word %0d", last));
      reg_read(STATUS, data);
      if (data[8*(1-h) +: 2] != 0 || data[16] != 1'(1-h))
        fail($sformatf("STATUS %s after ld_last on word %0d: half %0d should be empty and next", hex(data), last, 1 - h));
      reg_write(IRQ_STATUS, LOAD_ERROR);
      reg_expect(IRQ_STATUS, 0, "LOAD_ERROR cleared", LOAD_ERROR);
    end

    // the single result injection acts on the next pass start, which is the next product's
    number = core_products;
    send_product(w, second, '0, 16'(1 << tile), position);
    wait_drained(monitor.products_done + monitor.pending(), "malformed streams");
    step(16);
    reg_expect(LAST_PRODUCT, number, "LAST_PRODUCT after discarded halves");
    reg_expect(STATUS, (core_products % 2) << 16, "STATUS after discarded halves", STATUS_STATES);
    reg_expect(IRQ_STATUS, DONE, "IRQ_STATUS after a result injection in normal mode");
    reg_expect(FAULT_COUNTS, 0, "FAULT_COUNTS after a result injection in normal mode");
    reg_expect(INJECT, inject & 32'h07FC_FFFF, "INJECT after its single use");
    reg_write(INJECT, 0);
    reg_write(IRQ_STATUS, '1);
    $display("[%0d] malformed load streams and INJECT during a pass checked (tile %0d, bit %0d)", edge_count, tile, position);
  endtask

  // STATUS while a product loads, computes and waits for its drain
  task automatic protocol_status(input int f, input int p, input int w, input int q);
    int h = core_products % 2;
    int total = monitor.products_done + 2;
    logic [31:0] ctrl = field(f, p, 0);
    logic [4:0] half = {ctrl[2:0], 2'b01};
    logic [31:0] data;
    loader.gap_percent = 0;
    reg_write(CTRL, ctrl);
    monitor.expect_product(case_names[f], p, case_result_base[f] + p * RESULT_WORDS);
    core_products++;
    loader.send(load_base(f, p), 700, -1);
    reg_read(STATUS, data);
    if (data[8*h +: 5] !== half || data[8*(1-h) +: 2] !== 0 || data[17:16] !== 2'(h))
      fail($sformatf("STATUS %s while half %0d loads with CTRL %s", hex(data), h, hex(ctrl)));
    reg_write(CTRL, 0);
    loader.send(load_base(f, p) + 700, LOAD_WORDS - 700, LOAD_WORDS - 701);
    wait_half_state(h, 2'd3, "STATUS product");
    half[1:0] = 2'd3;
    reg_read(STATUS, data);
    if (data[8*h +: 5] !== half || data[16] !== 1'(1-h))
      fail($sformatf("STATUS %s while half %0d computes with CTRL %s", hex(data), h, hex(ctrl)));
    send_product(w, q);
    reg_read(STATUS, data);
    if (data[8*h +: 5] !== half || data[8*(1-h) +: 5] !== 5'b00010 || data[16] !== 1'(h))
      fail($sformatf("STATUS %s with half %0d computing and half %0d full", hex(data), h, 1 - h));
    monitor.hold = 1;
    wait_half_state(h, 2'd0, "STATUS product written");
    step(8);
    reg_read(STATUS, data);
    if (data[17] !== 1'b1 || data[8*(1-h) +: 5] !== 5'b00011)
      fail($sformatf("STATUS %s with the drain held and half %0d computing", hex(data), 1 - h));
    monitor.hold = 0;
    wait_drained(total, "STATUS products");
    step(16);
    reg_expect(STATUS, (core_products % 2) << 16, "STATUS when idle again", STATUS_STATES);
    reg_write(IRQ_STATUS, '1);
    $display("[%0d] STATUS fields checked", edge_count);
  endtask

  // CTRL written in each phase of a product. A write during loading must not touch the half being
  // loaded, and the one after loading gives the next product its format.
  task automatic protocol_ctrl_phases(input int cases [$], input int products [$]);
    int count = cases.size();
    int first = $urandom_range(11, 0);
    int start = monitor.products_done;
    loader.gap_percent = 15;
    loader.gap_max = 5;
    loader.junk = 1;
    monitor.ready_percent = 60;
    reg_write(CTRL, field(cases[0], products[0], 0));
    for (int k = 0; k < count; k++) begin
      int h = core_products % 2;
      logic [31:0] ctrl = field(cases[k], products[k], 0);
      send_product_background(cases[k], products[k]);
      if (k + 1 < count) begin
        int later = 4 + (first + k) % 3;

        // two writes during loading, two loading phases apart
        for (int loading = (first + k) % 2; loading < 4; loading += 2) begin
          logic [31:0] other;
          do other = {29'b0, 1'($urandom), 2'($urandom_range(2, 0))}; while (other == ctrl);
          case (loading)
            0: while (loader.sent < 1) step();
            1: begin
              int target = $urandom_range(1023, 2);
              while (loader.sent < target) step();
            end
            2: begin
              int target = $urandom_range(2040, 1024);
              while (loader.sent < target) step();
            end
            default: while (loader.sent < 2044 && loader.busy) step();
          endcase
          reg_write(CTRL, other);
          expect_half(h, ctrl, $sformatf("CTRL written in loading phase %0d of product %0d", loading, k));
        end
        wait_loaded();
        case (later)
          4: ;
          5: wait_half_state(h, 2'd3, "CTRL phases");
          default: while (monitor.products_done < start + k || (monitor.products_done == start + k && monitor.word == 0)) step();
        endcase
        reg_write(CTRL, field(cases[k + 1], products[k + 1], 0));
        expect_half(h, ctrl, $sformatf("CTRL written in phase %0d of product %0d", later, k));
      end
      wait_loaded();
    end
    wait_drained(start + count, "CTRL phases");
    loader.gap_percent = 0;
    monitor.ready_percent = 100;
    $display("[%0d] CTRL written in every phase of %0d products", edge_count, count);
  endtask

  // The first word of a half against the edge that raises BVALID of a CTRL write
  task automatic protocol_ctrl_edge(input int w, input int p);
    int earlier = 0;
    int later = 0;
    int boundary = 0;
    loader.gap_percent = 0;
    for (int i = 0; i < 10; i++) begin
      logic [31:0] old = i % 2 ? 32'h6 : 32'h1;
      logic [31:0] value = i % 2 ? 32'h1 : 32'h6;
      logic [31:0] expected;
      logic [31:0] data;
      int h = core_products % 2;
      reg_write(CTRL, old);
      fork
        reg_write(CTRL, value);
        begin
          step(i);
          loader.send(load_base(w, p), 4, -1);
        end
      join
      expected = loader.first_edge > master.bvalid_rise_edge ? value : old;
      if (loader.first_edge > master.bvalid_rise_edge) later++;
      else earlier++;
      if (loader.first_edge == master.bvalid_rise_edge + 1 || loader.first_edge == master.bvalid_rise_edge) boundary++;
      reg_read(STATUS, data);
      if (data[8*h +: 5] !== {expected[2:0], 2'b01})
        fail($sformatf("first word at edge %0d, BVALID raised at edge %0d: STATUS %s, half %0d should hold CTRL %s",
                       loader.first_edge, master.bvalid_rise_edge, hex(data), h, hex(expected)));
      loader.send(load_base(w, p) + 4, 1, 0);
      step(8);
      reg_write(IRQ_STATUS, LOAD_ERROR);
    end
    reg_write(CTRL, 0);
    reg_expect(IRQ_STATUS, 0, "after the CTRL edge tests");
    $display("[%0d] CTRL against the first word: %0d before BVALID, %0d after, %0d next to it", edge_count, earlier, later, boundary);
  endtask

  task automatic run_protocol();
    int w;
    int f;
    int normal [$];
    int other [$];
    int cases [$];
    int products [$];
    read_case("workload", w);
    read_case("formats", f);
    if (w < 0 || f < 0) return;
    watchdog_edges = 200000;
    for (int p = 0; p < case_products[w]; p++) if (is_clean(w, p) && field(w, p, 0) == 0) normal.push_back(p);
    for (int p = 0; p < case_products[f]; p++) if (is_clean(f, p) && field(f, p, 0) != 0) other.push_back(p);
    if (normal.size() < 2 || other.size() < 1) begin
      fail("protocol needs two clean BF16 workload products and a clean FP8 formats product");
      return;
    end

    // formats products with a workload product after each, so that consecutive formats differ
    for (int p = 0; p < case_products[f]; p++) begin
      if (!is_clean(f, p)) continue;
      if (cases.size() > 0 && field(f, p, 0) == field(cases[cases.size() - 1], products[products.size() - 1], 0)) continue;
      cases.push_back(f);
      products.push_back(p);
      if (cases.size() == 1) begin
        cases.push_back(w);
        products.push_back(normal[0]);
      end
    end

    loader.junk = 1;
    loader.gap_percent = 10;
    monitor.ready_percent = 70;
    protocol_malformed(w, normal[0], normal[1]);
    protocol_status(f, other[other.size() - 1], w, normal[0]);
    protocol_ctrl_edge(w, normal[0]);
    protocol_ctrl_phases(cases, products);
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets

  // The register block reset in each cycle of a write and of a read
  task automatic resets_axil_transfer();
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 8; offset++) begin
        logic [31:0] data;
        logic [1:0] resp;
        bit done;
        bit aligned;
        reg_write(CTRL, 32'h5);
        reg_write(IRQ_ENABLE, 32'h2A);
        reg_write(INJECT, 32'h0400_1234);
        fork
          if (kind == 0) master.write(IRQ_ENABLE, 32'h15, 4'hF, resp, done);
          else master.read(CTRL, data, resp, done);
          begin
            step(offset);
            assert_between_edges(0, 1);
          end
        join
        release_after(AXIL_RESET_CYCLES, 0, 1);
        ctrl_value = 0;
        products_base = monitor.products_done;

        // a request in the first cycle after the release, when that edge is an axil_clk edge
        aligned = s_phase === 1'b1;
        master.read(ID, data, resp, done, aligned);
        if (!done || resp !== OKAY || data !== ID_VALUE)
          fail($sformatf("first read after a register block reset: done %b, RRESP %b, data %s", done, resp, hex(data)));
        reg_expect(CTRL, 0, "CTRL after a register block reset");
        reg_expect(IRQ_ENABLE, 0, "IRQ_ENABLE after a register block reset");
        reg_expect(INJECT, 0, "INJECT after a register block reset");
      end
    end
    $display("[%0d] register block reset in each cycle of a transfer checked", edge_count);
  endtask

  // The register block reset while the core drains: the drain goes on and its events are lost
  task automatic resets_axil_traffic(input int w, input int p0, input int p1);
    int h = core_products % 2;
    int start;
    logic [31:0] data;
    reg_write(CTRL, 0);
    monitor.hold = 1;
    send_product_background(w, p0);
    while (loader.sent < 1) step();
    reg_write(CTRL, 32'h4);
    wait_loaded();
    expect_half(h, 0, "CTRL written while loading");
    start = edge_count;
    while (s_res_valid !== 1'b1 && edge_count - start < 20000) step();
    assert_between_edges(0, 1);
    monitor.hold = 0;
    wait_drained(monitor.products_done + 1, "drain during a register block reset");
    step(8);
    axil_rst_n = 1;
    master.abort = 0;
    ctrl_value = 0;
    products_base = monitor.products_done;
    step(8);
    expect_reset_values("after a register block reset with a drain in it");

    // loading that starts later takes the reset CTRL value
    h = core_products % 2;
    send_product_background(w, p1);
    while (loader.sent < 100) step();
    expect_half(h, 0, "loading after a register block reset");
    wait_loaded();
    wait_drained(monitor.products_done + 1, "product after a register block reset");
    step(16);
    reg_expect(LAST_PRODUCT, core_products - 1, "LAST_PRODUCT after a register block reset");
    reg_expect(PRODUCTS, 1, "PRODUCTS after a register block reset");
    reg_expect(IRQ_STATUS, DONE, "IRQ_STATUS after a register block reset");
    $display("[%0d] register block reset during a drain checked", edge_count);
  endtask

  // The core reset during loading, with a read waiting across it
  task automatic resets_core_loading(input int w, input int p, input int q);
    logic [31:0] enable = $urandom_range(63, 1);
    logic [31:0] inject = $urandom & 32'h07FC_FFFF;
    logic [31:0] status;
    logic [31:0] products;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    int words = $urandom_range(2040, 1);
    reg_write(IRQ_ENABLE, enable);
    reg_write(INJECT, inject);
    reg_write(CTRL, 0);
    reg_read(IRQ_STATUS, status);
    reg_read(PRODUCTS, products);
    loader.gap_percent = 10;
    send_product_background(w, p);
    while (loader.sent < words) step();
    fork
      master.read(IRQ_ENABLE, data, resp, done);
      begin
        wait (axil_arvalid === 1'b1);
        assert_between_edges(1, 0);
        release_after(CORE_RESET_CYCLES, 1, 0);
        loader.gap_percent = 0;
        loader.present(load_base(w, q), 0);
        send_product(w, q);
      end
    join
    if (!done || resp !== OKAY || data !== enable)
      fail($sformatf("read across rst_n: done %b, RRESP %b, data %s, expected %s", done, resp, hex(data), hex(enable)));
    wait_drained(monitor.products_done + 1, "product after rst_n during loading");
    step(16);
    reg_expect(IRQ_ENABLE, enable, "IRQ_ENABLE kept across rst_n");
    reg_expect(INJECT, inject, "INJECT kept across rst_n");
    reg_expect(CTRL, 0, "CTRL kept across rst_n");
    reg_expect(IRQ_STATUS, status | DONE, "IRQ_STATUS kept across rst_n");
    reg_expect(PRODUCTS, products + 1, "PRODUCTS kept across rst_n");
    reg_expect(LAST_PRODUCT, 0, "LAST_PRODUCT numbering restarted by rst_n");
    $display("[%0d] rst_n after %0d words of a product checked", edge_count, words);
  endtask

  // The core reset in the middle of a pass, then in the middle of the next product's drain
  task automatic resets_core_computing(input int w, input int p, input int q);
    int total = monitor.products_done;
    int start;
    monitor.ready_percent = 50;
    send_product(w, p);
    step($urandom_range(4000, 20));
    assert_between_edges(1, 0);
    release_after(CORE_RESET_CYCLES, 1, 0);
    loader.present(load_base(w, q), 0);
    send_product(w, q);
    $display("[%0d] rst_n during a pass done", edge_count);
    start = edge_count;
    while (monitor.word < 1 && edge_count - start < 20000) step();
    step($urandom_range(400, 0));
    assert_between_edges(1, 0);
    release_after(CORE_RESET_CYCLES, 1, 0);
    loader.present(load_base(w, p), 0);
    send_product(w, p);
    wait_drained(total + 1, "product after rst_n");
    step(16);
    reg_expect(LAST_PRODUCT, 0, "LAST_PRODUCT after rst_n");
    reg_expect(STATUS, 32'h0001_0000, "STATUS after rst_n and one product", STATUS_STATES);
    monitor.ready_percent = 100;
    $display("[%0d] rst_n during a drain checked", edge_count);
  endtask

  // The core reset in each cycle of a write. The port reset ends the write: once its address and
  // data have both been accepted the register has changed and no response comes, a write with one
  // channel accepted is dropped without effect, and a write with neither accepted is still offered
  // and completes after the reset.
  task automatic resets_core_transfer();
    int outcomes [3] = '{0, 0, 0};
    for (int offset = 0; offset < 14; offset++) begin
      logic [31:0] value = 32'(offset + 1) | 32'h20;
      logic [31:0] old;
      logic [1:0] resp;
      bit done;
      int accepted;
      reg_read(IRQ_ENABLE, old);

      // channels accepted on one edge first, then on random edges
      master.jitter = offset < 6 ? 0 : 3;
      fork
        master.write(IRQ_ENABLE, value, 4'hF, resp, done);
        begin
          step(offset < 6 ? offset : 2 * (offset - 6));
          assert_between_edges(1, 0);
          accepted = int'(master.aw_edge >= 0) + int'(master.w_edge >= 0);

          // drop a write that the reset has ended, as no response will come
          if (accepted > 0) master.abort = 1;
          release_after(CORE_RESET_CYCLES, 1, 0);
          master.abort = 0;
        end
      join
      if (accepted == 0 && (!done || resp !== OKAY))
        fail($sformatf("write offered across rst_n: done %b, BRESP %b", done, resp));
      reg_expect(IRQ_ENABLE, accepted == 1 ? old : value, $sformatf("write with %0d channels accepted at rst_n", accepted));
      outcomes[accepted]++;
    end
    master.jitter = 0;
    $display("[%0d] rst_n in each cycle of a write checked: %0d offered on, %0d with one channel and %0d with both accepted",
             edge_count, outcomes[0], outcomes[1], outcomes[2]);
  endtask

  // Both resets together while loading and writing
  task automatic resets_both(input int w, input int p, input int q);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    reg_write(IRQ_ENABLE, 32'h3F);
    reg_write(INJECT, 32'h0123_4567 & 32'h07FC_FFFF);
    reg_write(CTRL, 0);
    send_product_background(w, p);
    while (loader.sent < 300) step();
    fork
      master.write(IRQ_ENABLE, 32'h11, 4'hF, resp, done);
      begin
        step($urandom_range(3, 0));
        assert_between_edges(1, 1);
      end
    join
    release_after(CORE_RESET_CYCLES, 1, 1);
    ctrl_value = 0;
    products_base = monitor.products_done;
    loader.present(load_base(w, q), 0);
    send_product_background(w, q);
    master.read(ID, data, resp, done);
    if (!done || resp !== OKAY || data !== ID_VALUE)
      fail($sformatf("first read after both resets: done %b, RRESP %b, data %s", done, resp, hex(data)));
    expect_reset_values("after both resets", 0);
    wait_drained(monitor.products_done + 1, "product after both resets");
    step(16);
    reg_expect(LAST_PRODUCT, 0, "LAST_PRODUCT after both resets");
    reg_expect(PRODUCTS, 1, "PRODUCTS after both resets");
    $display("[%0d] both resets together checked", edge_count);
  endtask

  task automatic run_resets();
    int w;
    int normal [$];
    read_case("workload", w);
    if (w < 0) return;
    watchdog_edges = 300000;
    for (int p = 0; p < case_products[w]; p++) if (is_clean(w, p) && field(w, p, 0) == 0) normal.push_back(p);
    if (normal.size() < 2) begin
      fail("workload lacks two clean BF16 products in normal mode");
      return;
    end
    loader.junk = 1;
    resets_axil_transfer();
    resets_axil_traffic(w, normal[0], normal[1]);
    resets_core_loading(w, normal[1], normal[0]);
    resets_core_computing(w, normal[0], normal[1]);
    resets_core_transfer();
    resets_both(w, normal[1], normal[0]);
  endtask

  // ---------------------------------------------------------------------------------------------
  // injection changed between passes

  localparam logic [5:0] CORRECTED = 6'h04;
  localparam logic [5:0] UNCORRECTABLE = 6'h08;
  localparam logic [1:0] KIND_RESULT = 2'd1;
  localparam logic [1:0] KIND_A_WORD = 2'd2;
  localparam logic [1:0] KIND_DROP = 2'd3;

  function automatic logic [31:0] inject_value(logic [15:0] tiles, logic [1:0] kind, logic [7:0] position,
                                               bit once = 0);
    return {5'b0, once, position, kind, tiles};
  endfunction

  // Clear the fault registers after a product and check that they read 0
  task automatic clear_faults(input string what);
    reg_write(IRQ_STATUS, '1);
    reg_write(FAULT_TILES, '1);
    reg_write(LINK_TILES, '1);
    reg_write(FAULT_COUNTS, 0);
    reg_write(INJECT, 0);
    foreach (REGISTERS[i]) begin
      if (REGISTERS[i] inside {IRQ_STATUS, FAULT_TILES, LINK_TILES, FAULT_COUNTS, INJECT})
        reg_expect(REGISTERS[i], 0, {what, ", fault registers cleared"});
    end
  endtask

  // A result flip in tile (3,1) makes half 0 of a safe product mismatch. A single injection written
  // during that pass then acts on the first quarter of the rerun only, and the vote of that quarter
  // must decide the outcome of the half.
  task automatic inject_rerun_first(input int c, input int p, input logic [15:0] tiles,
                                    input logic [15:0] nan_tiles, input logic [31:0] counts,
                                    input logic [5:0] cause, input logic [15:0] odd, input bit faulty);
    int h = core_products % 2;
    int number = core_products;
    logic [31:0] twin = inject_value(16'h2000, KIND_RESULT, 8'd11);
    logic [31:0] once = inject_value(tiles, KIND_RESULT, 8'd27, 1);
    string what = $sformatf("rerun with tiles %04h flipped in its first quarter", tiles);

    reg_write(CTRL, field(c, p, 0));
    reg_write(INJECT, twin);
    send_product(c, p, nan_tiles);
    wait_half_state(h, 2'd3, what);
    reg_write(INJECT, once);
    wait_drained(monitor.products_done + 1, what);
    step(16);

    reg_expect(FAULT_COUNTS, counts, {what, ", FAULT_COUNTS"});
    reg_expect(IRQ_STATUS, DONE | cause, {what, ", IRQ_STATUS"});
    reg_expect(FAULT_TILES, odd, {what, ", FAULT_TILES"});
    reg_expect(LINK_TILES, 0, {what, ", LINK_TILES"});
    reg_expect(LAST_PRODUCT, {13'b0, faulty, 2'b11, 16'(number)}, {what, ", LAST_PRODUCT"});
    reg_expect(INJECT, once & 32'h07FC_FFFF, {what, ", INJECT after its single use"});
    clear_faults(what);
    $display("[%0d] %s checked: FAULT_COUNTS %08h FAULT_TILES %04h", edge_count, what, counts, odd);
  endtask

  // A-word flips at one bit in at most one tile of each row, so that every tile east of a flipping
  // tile reports the link fault and writes its outputs as NaN
  task automatic inject_a_word(input int c, input int p, input logic [15:0] tiles, input logic [7:0] position);
    int number = core_products;
    logic [15:0] east = 0;
    logic [31:0] inject = inject_value(tiles, KIND_A_WORD, position);
    string what = $sformatf("A word bit %0d flipped in tiles %04h", position, tiles);
    for (int r = 0; r < 4; r++) begin
      if ($countones(tiles[4 * r +: 4]) > 1) fail($sformatf("%s: more than one tile in row %0d", what, r));
      for (int column = 0; column < 4; column++) begin
        if (tiles[4 * r + column]) for (int e = column + 1; e < 4; e++) east[4 * r + e] = 1;
      end
    end
    reg_write(CTRL, field(c, p, 0));
    reg_write(INJECT, inject);
    send_product(c, p, east);
    wait_drained(monitor.products_done + 1, what);
    step(16);
    reg_expect(LINK_TILES, east, {what, ", LINK_TILES"});
    reg_expect(FAULT_TILES, 0, {what, ", FAULT_TILES"});
    reg_expect(FAULT_COUNTS, 0, {what, ", FAULT_COUNTS"});
    reg_expect(IRQ_STATUS, DONE | LINK, {what, ", IRQ_STATUS"});
    reg_expect(LAST_PRODUCT, {13'b0, 3'b100, 16'(number)}, {what, ", LAST_PRODUCT"});
    reg_expect(INJECT, inject, {what, ", INJECT"});
    clear_faults(what);
    $display("[%0d] %s checked: LINK_TILES %04h", edge_count, what, east);
  endtask

  task automatic run_inject_passes();
    int w;
    int safe [$];
    int normal [$];
    read_case("workload", w);
    if (w < 0) return;
    for (int p = 0; p < case_products[w]; p++) begin
      if (is_clean(w, p) && field(w, p, 0) == 32'h4) safe.push_back(p);
      if (is_clean(w, p) && field(w, p, 0) == 32'h0) normal.push_back(p);
    end
    if (safe.size() < 2 || normal.size() < 2) begin
      fail("workload lacks two clean safe and two clean normal products");
      return;
    end
    watchdog_edges = 120000;
    loader.junk = 1;
    monitor.ready_percent = 80;

    // both tiles of a row pair flipped: no majority in the first quarter only
    inject_rerun_first(w, safe[0], 16'h5000, 16'h1000, 32'h0100_0001, UNCORRECTABLE, 16'h0000, 1);

    // one tile flipped: it is odd in the first quarter only
    inject_rerun_first(w, safe[1], 16'h1000, 16'h0000, 32'h0001_0001, CORRECTED, 16'h1000, 0);

    // lane 15 of column 2, then lane 5 of the diagonal
    inject_a_word(w, normal[0], 16'h4444, 8'd253);
    inject_a_word(w, normal[1], 16'h8421, 8'd83);
  endtask

  // ---------------------------------------------------------------------------------------------
  // load port buffer

  // Fill both halves with products p and q, so that the half that the loader fills next is busy
  task automatic buffer_block(input int c, input int p, input int q, input string what);
    int h = core_products % 2;
    logic [31:0] data;
    send_product(c, p);
    send_product(c, q);
    wait_loaded();
    wait_half_state(1 - h, 2'd2, what);
    reg_read(STATUS, data);
    if (data[8*h +: 2] !== 2'd3 || data[16] !== 1'(h))
      fail($sformatf("%s: STATUS %s, half %0d should compute and be next", what, hex(data), h));
  endtask

  // ld_last on a word that the port buffer holds while both halves are busy. With ld_last on the
  // second word held, the half is discarded as soon as the loader takes it. With ld_last on the first,
  // the second is word 0 of the same half and the product after it loads.
  task automatic load_buffer(input int c, input int p, input int q, input int r);
    int h;
    int start;
    logic [31:0] data;
    string what;

    reg_write(CTRL, 0);
    reg_write(IRQ_STATUS, '1);
    loader.gap_percent = 0;
    what = "ld_last on the second buffered word";
    buffer_block(c, p, q, what);
    h = core_products % 2;
    loader.send(load_base(c, r), 2, 1);
    step(2);
    if (s_ld_ready !== 1'b0) fail($sformatf("%s: ld_ready high with two words buffered", what));
    reg_read(STATUS, data);
    if (data[8*h +: 2] !== 2'd3) fail($sformatf("%s: STATUS %s, half %0d should still compute", what, hex(data), h));
    reg_expect(IRQ_STATUS, 0, {what, ", before the half is released"});

    // the buffered words reach the loader once half h is released
    start = edge_count;
    while (monitor.products_done < core_products - 1 && edge_count - start < 20000) step();
    step(16);
    reg_expect(IRQ_STATUS, DONE | LOAD_ERROR, {what, ", IRQ_STATUS"});
    reg_read(STATUS, data);
    if (data[8*h +: 2] !== 2'd0 || data[16] !== 1'(h))
      fail($sformatf("%s: STATUS %s, half %0d should be empty and next", what, hex(data), h));
    reg_write(IRQ_STATUS, '1);
    send_product(c, r);
    $display("[%0d] %s checked", edge_count, what);

    what = "ld_last on the first buffered word";
    wait_loaded();
    wait_half_state(1 - h, 2'd3, what);
    wait_half_state(h, 2'd2, what);
    loader.send(load_base(c, q), 1, 0);
    fork
      send_product(c, q);
      begin
        step(4);
        if (s_ld_ready !== 1'b0) fail($sformatf("%s: ld_ready high with two words buffered", what));
        reg_expect(IRQ_STATUS, 0, {what, ", before the half is released"});
      end
    join
    wait_drained(monitor.products_done + monitor.pending(), what);
    step(16);
    reg_expect(IRQ_STATUS, DONE | LOAD_ERROR, {what, ", IRQ_STATUS"});
    reg_expect(STATUS, (core_products % 2) << 16, {what, ", STATUS when idle"}, STATUS_STATES);
    reg_expect(PRODUCTS, monitor.products_done - products_base, {what, ", PRODUCTS"});
    reg_write(IRQ_STATUS, '1);
    $display("[%0d] %s checked", edge_count, what);
  endtask

  task automatic run_load_buffer();
    int w;
    int normal [$];
    read_case("workload", w);
    if (w < 0) return;
    for (int p = 0; p < case_products[w]; p++) if (is_clean(w, p) && field(w, p, 0) == 32'h0) normal.push_back(p);
    if (normal.size() < 3) begin
      fail("workload lacks three clean normal products");
      return;
    end
    watchdog_edges = 80000;
    load_buffer(w, normal[0], normal[1], normal[2]);
  endtask

  // ---------------------------------------------------------------------------------------------
  // FP8 infinities placed into a finite product

  localparam logic [31:0] FP32_POS_INF = 32'h7F80_0000;
  localparam logic [31:0] FP32_NEG_INF = 32'hFF80_0000;
  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;

  // Output of a row whose only special product is an E5M2 infinity of the given sign times B value b
  function automatic logic [31:0] e5m2_infinity_output(logic sign, logic [7:0] b);
    if (b[6:2] == 5'd0 || (b[6:2] == 5'h1F && b[1:0] != 2'd0)) return FP32_NAN;
    return (sign ^ b[7]) ? FP32_NEG_INF : FP32_POS_INF;
  endfunction

  // Copy clean E5M2 product p of case c, put one infinity into an A word of each of the rows given,
  // and run it with the expected outputs of those rows worked out from the B words
  task automatic e5m2_infinities(input int c, input int p, input int rows [$], input int chunks [$],
                                 input int values [$], input logic [7:0] codes [$]);
    int load_at = load_fill;
    int result_at = result_fill;
    int number = core_products;
    string what = $sformatf("case %s product %0d with E5M2 infinities", case_names[c], p);

    if (load_at + LOAD_WORDS > $size(loader.image) || result_at + RESULT_WORDS > $size(monitor.image)) begin
      fail({what, ": no room in the load or result image"});
      return;
    end
    for (int n = 0; n < LOAD_WORDS; n++) loader.image[load_at + n] = loader.image[load_base(c, p) + n];
    for (int n = 0; n < RESULT_WORDS; n++)
      monitor.image[result_at + n] = monitor.image[case_result_base[c] + p * RESULT_WORDS + n];
    load_fill += LOAD_WORDS;
    result_fill += RESULT_WORDS;

    foreach (rows[n]) begin
      int g = rows[n];
      int k = chunks[n];
      int v = values[n];
      int r = g / 16;
      int i = g % 16;
      loader.image[load_at + 16 * g + k][8 * v +: 8] = codes[n];
      for (int j = 0; j < 64; j++) begin
        logic [7:0] b = loader.image[load_at + 1024 + 16 * j + k][8 * v +: 8];
        int w = 128 * (j / 16) + 8 * i + (j % 16) / 2;
        int e = 2 * r + j % 2;
        if (monitor.image[result_at + w][32 * e + 23 +: 8] == 8'hFF)
          fail($sformatf("%s: output (%0d,%0d) is not finite in the base product", what, g, j));
        monitor.image[result_at + w][32 * e +: 32] = e5m2_infinity_output(codes[n][7], b);
      end
    end

    reg_write(CTRL, 32'h2);
    monitor.expect_product({case_names[c], " with infinities"}, p, result_at);
    core_products++;
    wait_loaded();
    loader.send(load_at, LOAD_WORDS, LOAD_WORDS - 1);
    wait_drained(monitor.products_done + 1, what);
    step(16);
    reg_expect(IRQ_STATUS, DONE, {what, ", IRQ_STATUS"});
    reg_expect(LAST_PRODUCT, 32'(number), {what, ", LAST_PRODUCT"});
    reg_write(IRQ_STATUS, '1);
    $display("[%0d] %s checked", edge_count, what);
  endtask

  task automatic run_infinities();
    int d;
    int p = -1;
    read_case("directed", d);
    if (d < 0) return;
    p = find_product(d, 32'h2);
    if (p < 0) begin
      fail("directed has no clean E5M2 product");
      return;
    end
    watchdog_edges = 40000;
    loader.gap_percent = 5;
    loader.junk = 1;
    monitor.ready_percent = 90;

    // both values of lane 0 and the low value of lane 15, in tile rows 0 and 1
    e5m2_infinities(d, p, '{0, 1, 2, 17}, '{0, 5, 9, 12}, '{1, 1, 0, 30}, '{8'h7C, 8'hFC, 8'hFC, 8'h7C});
  endtask

  // ---------------------------------------------------------------------------------------------
  // link faults between two tiles of a column, forced by the link bench

  // A normal product with the fault in its pass, a safe one with the fault in one of its passes,
  // then a clean product
  task automatic run_links(input int kind);
    int c;
    int normal;
    int safe;
    int clean;
    read_case("links", c);
    if (c < 0) return;
    normal = find_link(c, kind, 0, 0);
    safe = find_link(c, kind, 1, 0);
    clean = find_product(c, 0);
    if (normal < 0 || safe < 0 || clean < 0) begin
      fail($sformatf("links lacks a normal and a safe product with link kind %0d, or a clean one", kind));
      return;
    end
    watchdog_edges = 90000;
    loader.gap_percent = 4;
    loader.junk = 1;
    monitor.ready_percent = 85;
    product_alone(c, normal);
    product_alone(c, safe);
    product_alone(c, clean);
    probe_idle_gates();
  endtask

  // Check the fault registers once a product of a sequence has drained, then clear them
  task automatic expect_faults(input int c, input int p, input int number, input string what);
    logic [31:0] flags = field(c, p, 6);
    reg_expect(FAULT_TILES, field(c, p, 2), {what, ", FAULT_TILES"});
    reg_expect(LINK_TILES, field(c, p, 3), {what, ", LINK_TILES"});
    reg_expect(FAULT_COUNTS, field(c, p, 4), {what, ", FAULT_COUNTS"});
    reg_expect(IRQ_STATUS, field(c, p, 5), {what, ", IRQ_STATUS"});
    reg_expect(LAST_PRODUCT, {13'b0, flags[2:0], 16'(number)}, {what, ", LAST_PRODUCT"});
    clear_faults(what);
    $display("[%0d] %s checked: IRQ_STATUS %02h LINK_TILES %04h FAULT_COUNTS %08h flags %0d", edge_count, what,
             field(c, p, 5), field(c, p, 3), field(c, p, 4), flags);
  endtask

  // A normal product whose last output pair is faulty on a result chain link, a safe product whose
  // second pass ends in a faulty last pair, and a clean product, loaded back to back. The safe
  // product's mismatch is found while the clean product computes, so its rerun follows that pass.
  task automatic run_late_pair();
    string what = "late pair";
    logic [31:0] data;
    logic [15:0] link;
    logic [15:0] safe_link;
    logic [7:0] passes;
    int c;
    int normal;
    int safe;
    int clean;
    int start;
    int number;
    int found;
    read_case("links", c);
    if (c < 0) return;
    normal = find_link(c, 2, 0, 1);
    safe = find_link(c, 2, 1, 1);
    clean = find_product(c, 0);
    if (normal < 0 || safe < 0 || clean < 0) begin
      fail("links lacks a normal and a safe product faulty in the last pair, or a clean one");
      return;
    end
    link = link_of(c, normal);
    safe_link = link_of(c, safe);
    if (safe_link[5:0] != link[5:0]) begin
      fail("the late-pair products of links have their faults on different links");
      return;
    end

    // passes counted from the normal product, which takes one
    passes = link[13:6] | {safe_link[12:6], 1'b0};
    watchdog_edges = 60000;
    loader.gap_percent = 0;
    loader.junk = 1;
    monitor.ready_percent = 100;
    start = monitor.products_done;
    number = core_products;
    reg_write(CTRL, field(c, normal, 0));
    arm_link(link, passes, what);
    send_product(c, normal);
    reg_write(CTRL, field(c, safe, 0));
    send_product(c, safe);
    reg_write(CTRL, field(c, clean, 0));
    send_product(c, clean);
    $display("[%0d] %s: three products loaded back to back", edge_count, what);
    wait_drained(start + 1, what);
    expect_faults(c, normal, number, "late pair, normal product");

    // the mismatch of the safe product's last pair comes while the clean product computes
    found = edge_count;
    do reg_read(FAULT_COUNTS, data); while (data[7:0] == 0 && edge_count - found < 20000);
    if (data[7:0] == 0) fail($sformatf("%s: no mismatch counted for the safe product", what));
    found = edge_count;
    reg_read(STATUS, data);
    $display("[%0d] %s: mismatch counted, STATUS %s", found, what, hex(data));
    if (data[8 * (number % 2) +: 2] !== 2'd3)
      fail($sformatf("%s: the safe product's late mismatch is counted with STATUS %s, where half %0d should compute the next product",
                     what, hex(data), number % 2));

    wait_drained(start + 2, what);
    monitor.hold = 1;
    expect_faults(c, safe, number + 1, "late pair, safe product");
    monitor.hold = 0;
    wait_drained(start + 3, what);
    disarm_link(link, passes, what);
    step(16);
    expect_faults(c, clean, number + 2, "late pair, clean product after it");
    reg_expect(PRODUCTS, monitor.products_done - products_base, {what, ", PRODUCTS"});
    probe_idle_gates();
  endtask

  // ---------------------------------------------------------------------------------------------
  // edge cases: the ports at a core reset, events across it, odd tiles of an uncorrectable half

  localparam int READY_RISE_EDGES = 7;

  realtime rise_time = 0;
  always @(posedge clk) rise_time = $realtime;

  // ports seen around the last assertion of rst_n
  logic ld_ready_at_assertion, res_valid_at_assertion;
  bit   load_taken, result_taken;

  // Assert rst_n a fraction of a cycle after the last clk edge, from a drive point. The ports are
  // sampled just after the assertion and again just before the next edge, where the router and
  // the chip would take a transfer. Returns at the drive point after that edge.
  task automatic core_reset_at(input real fraction);
    #(rise_time + period * fraction - $realtime);
    rst_n = 0;
    loader.abort = 1;
    monitor.flush();
    core_products = 0;
    #(period / 32);
    ld_ready_at_assertion = ld_ready;
    res_valid_at_assertion = res_valid;
    #(rise_time + period * 15 / 16 - $realtime);
    load_taken = ld_valid === 1'b1 && ld_ready !== 1'b0;
    result_taken = res_ready === 1'b1 && res_valid !== 1'b0;
    step();
  endtask

  // Three drops in row r leave one clean result there, so no output of that row has a majority in
  // either rerun half. One drop in row r2 makes tile (r2,c2) odd in every vote of its row.
  task automatic edge_odd_tile(input int c, input int p);
    int r = $urandom_range(3, 0);
    int r2 = (r + $urandom_range(3, 1)) % 4;
    int c2 = $urandom_range(3, 0);
    logic [15:0] odd = 16'(1 << (4 * r2 + c2));
    logic [31:0] inject = inject_value((16'h7 << (4 * r)) | odd, KIND_DROP, 8'd0);
    int number = core_products;
    string what = $sformatf("tiles (%0d,0..2) and (%0d,%0d) dropped in a safe product", r, r2, c2);

    $display("[%0d] %s: loading", edge_count, what);
    reg_write(CTRL, 32'h4);
    reg_write(INJECT, inject);
    send_product(c, p, 16'hF << (4 * r));
    wait_drained(monitor.products_done + 1, what);
    step(16);
    reg_expect(FAULT_COUNTS, 32'h0200_0002, {what, ", FAULT_COUNTS"});
    reg_expect(IRQ_STATUS, DONE | UNCORRECTABLE, {what, ", IRQ_STATUS"});
    reg_expect(FAULT_TILES, odd, {what, ", FAULT_TILES"});
    reg_expect(LINK_TILES, 0, {what, ", LINK_TILES"});
    reg_expect(LAST_PRODUCT, {13'b0, 3'b111, 16'(number)}, {what, ", LAST_PRODUCT"});
    reg_expect(INJECT, inject, {what, ", INJECT"});
    clear_faults(what);
    $display("[%0d] %s checked: FAULT_TILES %04h", edge_count, what, odd);
  endtask

  // Count the edges after the release until ld_ready rises, from the drive point after the
  // release; returns at the drive point after that edge
  task automatic ready_rise(input string what);
    int edges = 0;
    while (ld_ready !== 1'b1 && edges < 40) begin
      step();
      edges++;
    end
    if (edges != READY_RISE_EDGES)
      fail($sformatf("%s: ld_ready rises at edge %0d after the release of rst_n, expected edge %0d", what, edges,
                     READY_RISE_EDGES));
    else $display("[%0d] %s: ld_ready rises at edge %0d after the release", edge_count, what, edges);
  endtask

  // A load word offered to the ready port when rst_n falls, then halves ended by ld_last on word 2
  // with rst_n asserted 1 to 4 edges after the edge that takes that word
  task automatic edge_load_port(input int c, input int p);
    logic [31:0] products;
    string what = "rst_n with a load word offered";

    reg_write(IRQ_STATUS, '1);
    reg_read(PRODUCTS, products);
    wait_loaded();
    if (ld_ready !== 1'b1) fail($sformatf("%s: ld_ready is %b before the assertion", what, ld_ready));
    loader.present(load_base(c, p), 0);
    core_reset_at(0.6);
    if (ld_ready_at_assertion !== 1'b0) fail($sformatf("%s: ld_ready is %b just after rst_n fell", what, ld_ready_at_assertion));
    if (load_taken) fail($sformatf("%s: a load word is taken at the first edge after rst_n fell", what));
    $display("[%0d] %s: ld_ready %b after the assertion, word taken at the next edge %b", edge_count, what,
             ld_ready_at_assertion, load_taken);
    release_after(CORE_RESET_CYCLES, 1, 0);
    ready_rise(what);

    for (int k = 1; k <= 4; k++) begin
      string step_what = $sformatf("rst_n after edge t+%0d, t taking a load error word", k);
      loader.send(load_base(c, p), 3, 2);
      step(k);
      core_reset_at(k % 2 ? 0.3 : 0.7);
      release_after(CORE_RESET_CYCLES, 1, 0);
      if (k == 4) ready_rise(step_what);
      step(16);
      reg_expect(IRQ_STATUS, LOAD_ERROR, {step_what, ", IRQ_STATUS"});
      reg_expect(PRODUCTS, products, {step_what, ", PRODUCTS"});
      reg_write(IRQ_STATUS, '1);
      $display("[%0d] %s checked", edge_count, step_what);
    end
  endtask

  // rst_n asserted while the result port drains with res_ready high
  task automatic edge_result_port(input int c, input int p);
    int start;
    string what = "rst_n during a drain";

    reg_write(CTRL, 0);
    send_product(c, p);
    start = edge_count;
    while (monitor.word < 100 && edge_count - start < 20000) step();
    if (res_valid !== 1'b1 || res_ready !== 1'b1)
      fail($sformatf("%s: res_valid %b res_ready %b before the assertion", what, res_valid, res_ready));
    core_reset_at(0.4);
    if (res_valid_at_assertion !== 1'b0)
      fail($sformatf("%s: res_valid is %b just after rst_n fell", what, res_valid_at_assertion));
    if (result_taken) fail($sformatf("%s: a result word is handed out at the first edge after rst_n fell", what));
    $display("[%0d] %s: res_valid %b after the assertion, word handed out at the next edge %b", edge_count, what,
             res_valid_at_assertion, result_taken);
    release_after(CORE_RESET_CYCLES, 1, 0);
    step(16);
    if (res_valid !== 1'b0) fail($sformatf("%s: res_valid is %b after the release with nothing to drain", what, res_valid));
  endtask

  // rst_n asserted k edges after the edge that takes a product's last word. Odd k run a product with
  // one tile dropped, so that LAST_PRODUCT differs from the product before.
  task automatic edge_drained_product(input int c, input int p, input int k);
    bit faulty = k % 2;
    int tile = $urandom_range(15, 0);
    logic [15:0] nan_tiles = faulty ? 16'(1 << tile) : 16'h0;
    logic [31:0] last = faulty ? 32'h0004_0000 : 32'h0;
    logic [5:0] causes = faulty ? DONE | LINK : DONE;
    logic [31:0] products;
    logic [31:0] previous;
    int total = monitor.products_done + 1;
    int start;
    int t;
    string what = $sformatf("rst_n after edge t+%0d, t taking the last result word", k);

    reg_write(CTRL, 0);
    reg_write(IRQ_ENABLE, DONE);
    reg_write(INJECT, faulty ? inject_value(nan_tiles, KIND_DROP, 8'd0) : 32'h0);
    reg_write(IRQ_STATUS, '1);
    reg_expect(IRQ_STATUS, 0, {what, ", IRQ_STATUS before"});
    reg_read(PRODUCTS, products);
    reg_read(LAST_PRODUCT, previous);
    if (previous === last) fail($sformatf("%s: LAST_PRODUCT already reads %s before the product", what, hex(last)));
    send_product(c, p, nan_tiles);

    // stop at the drive point after the edge of res_last
    start = edge_count;
    while (monitor.word < 500 && edge_count - start < 20000) step();
    wait (monitor.products_done == total);
    t = monitor.last_edges[monitor.last_edges.size() - 1];
    #(period / 16);
    step(k);
    if (edge_count != t + k) fail($sformatf("%s: reached edge %0d, %0d after the last word", what, edge_count, edge_count - t));
    core_reset_at(k % 2 ? 0.7 : 0.3);
    release_after(CORE_RESET_CYCLES, 1, 0);
    step(16);
    reg_expect(PRODUCTS, products + 1, {what, ", PRODUCTS"});
    reg_expect(IRQ_STATUS, causes, {what, ", IRQ_STATUS"});
    reg_expect(LAST_PRODUCT, last, {what, ", LAST_PRODUCT"});
    expect_irq(causes, DONE, what);
    reg_write(INJECT, 0);
    $display("[%0d] %s checked against PRODUCTS %0d, LAST_PRODUCT %s", edge_count, what, products + 1, hex(last));
  endtask

  task automatic run_edge_cases();
    int w;
    int safe = -1;
    int normal = -1;
    read_case("workload", w);
    if (w < 0) return;
    safe = find_product(w, 32'h4);
    normal = find_product(w, 32'h0);
    if (safe < 0 || normal < 0) begin
      fail("workload lacks a clean safe and a clean normal BF16 product");
      return;
    end
    watchdog_edges = 100000;
    loader.junk = 1;
    loader.gap_percent = 0;
    monitor.ready_percent = 100;
    edge_odd_tile(w, safe);
    edge_load_port(w, normal);
    edge_result_port(w, normal);
    for (int k = 0; k < 3; k++) edge_drained_product(w, normal, k);
  endtask

  // ---------------------------------------------------------------------------------------------
  // main

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($urandom(seed));
    skew = period / 8;
    master.skew = skew;
    loader.skew = skew;
    monitor.skew = skew;
    monitor.seed = seed + 7;
    monitor.seeded = 1;
    $display("test %s, seed %0d, clk period %0.4f ns", test, seed, period);
    fork
      forever begin
        #(period / 2) clk = 1;
        #(period - period / 2) clk = 0;
      end
    join_none

    bring_up();
    // stay idle with the clock running, for the power check
    if (idle_cycles > 0) begin
      $display("[%0d] idle for %0d clk cycles", edge_count, idle_cycles);
      step(idle_cycles);
    end
    case (test)
      "workload": run_workload();
      "formats", "faults_permanent", "faults_mixed", "directed": run_alone(test);
      "registers": run_registers();
      "protocol": run_protocol();
      "resets": run_resets();
      "inject_passes": run_inject_passes();
      "load_buffer": run_load_buffer();
      "infinities": run_infinities();
      "link_b": run_links(1);
      "link_chain": run_links(2);
      "late_pair": run_late_pair();
      "edge_cases": run_edge_cases();
      default: fail($sformatf("unknown test %s", test));
    endcase
    step(32);
    if (monitor.pending() != 0) fail($sformatf("%0d products never drained", monitor.pending()));
    finish_bench();
  end

endmodule
