// Keflavik-TC partition top

module ktc_top
  import ktc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ld_valid,
  output logic                 ld_ready,
  input  logic [WORD_BITS-1:0] ld_data,
  input  logic                 ld_last,
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [WORD_BITS-1:0] res_data,
  output logic                 res_last,
  input  logic                 axil_rst_n,
  output logic                 axil_phase,
  input  logic                 axil_awvalid,
  output logic                 axil_awready,
  input  logic [11:0]          axil_awaddr,
  input  logic                 axil_wvalid,
  output logic                 axil_wready,
  input  logic [31:0]          axil_wdata,
  input  logic [3:0]           axil_wstrb,
  output logic                 axil_bvalid,
  input  logic                 axil_bready,
  output logic [1:0]           axil_bresp,
  input  logic                 axil_arvalid,
  output logic                 axil_arready,
  input  logic [11:0]          axil_araddr,
  output logic                 axil_rvalid,
  input  logic                 axil_rready,
  output logic [31:0]          axil_rdata,
  output logic [1:0]           axil_rresp,
  output logic                 irq,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [SCAN_TOP-1:0]  scan_in,
  output logic [SCAN_TOP-1:0]  scan_out
);

  // Pipeline settings. The step stream crosses the die from the sequencer
  // in the east to the feeders in the north-west corner, and the loader's
  // write bus from the south to the A SRAMs in the west and the B SRAMs in
  // the north.
  localparam int STEP_STAGES = 1;
  localparam int WRITE_STAGES = 2;

  // Cycles from a step leaving the sequencer to its arrival at tile (0,0):
  // the transport stages, the feeder step register, the SRAM read, the read
  // register and the output register.
  localparam int FEED_LATENCY = STEP_STAGES + 4;

  // Cycles from the last step of a pair at a tile's west inputs to its
  // first result on the tile's chain output when the slot is free. It must
  // follow the tile's pipeline, and write-back asserts that no result falls
  // outside its window.
  localparam int TILE_LATENCY = 10;

  // Cycles from a pass start to the first result of its first pair at the
  // aligned chain outputs in write-back: step 30 of the pair, the feed, the
  // tile, three chain hops and up to four registers in write-back.
  localparam int ARRIVAL = 30 + FEED_LATENCY + TILE_LATENCY + 7;

  // Resets and clocks
  logic core_rst_n;
  logic axil_clk;
  logic axil_sync_rst_n;
  logic port_sync_rst_n;

  ktc_reset_sync u_core_reset_sync (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  ktc_clock_div u_clock_div (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .axil_clk(axil_clk),
    .axil_phase(axil_phase)
  );

  ktc_reset_sync u_axil_reset_sync (
    .clk(axil_clk),
    .arst_n(axil_rst_n),
    .test_mode(test_mode),
    .rst_n(axil_sync_rst_n)
  );

  // Quiet the AXI4-Lite handshakes and irq during either reset. A core reset
  // stops axil_clk, so only an asynchronous assertion reaches them then.
  ktc_reset_sync u_port_reset_sync (
    .clk(axil_clk),
    .arst_n(rst_n & axil_rst_n),
    .test_mode(test_mode),
    .rst_n(port_sync_rst_n)
  );

  // Retime the core reset for the feeders and write-back, which lie far
  // from the synchronizer and hold most of its loads.
  logic [ROWS-1:0] feed_rst_n;
  logic            network_rst_n;
  logic            writeback_rst_n;

  always_ff @(posedge clk) begin
    feed_rst_n <= {ROWS{core_rst_n}};
    network_rst_n <= core_rst_n;
    writeback_rst_n <= core_rst_n;
  end

  // hold the load port for four cycles after the core reset
  logic [2:0] release_count;
  logic       core_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      release_count <= '0;
      core_ready <= 1'b0;
    end else begin
      release_count <= release_count + 3'(!core_ready);
      core_ready <= core_ready | (release_count == 3'd3);
    end
  end

  // Register block
  logic [1:0]       ctrl_format;
  logic             ctrl_safe;
  logic [TILES-1:0] inject_tiles;
  logic [1:0]       inject_kind;
  logic [7:0]       inject_bit;
  logic             inject_once;
  logic [31:0]      status;
  logic             evt_done;
  logic [18:0]      evt_last_product;
  logic             evt_mismatch;
  logic             evt_transient;
  logic             evt_corrected;
  logic             evt_uncorrectable;
  logic             evt_link;
  logic             evt_load_error;
  logic [TILES-1:0] evt_fault_tiles;
  logic [TILES-1:0] evt_link_tiles;
  logic             evt_inject_used;

  ktc_regs u_regs (
    .axil_clk(axil_clk),
    .axil_rst_n(axil_sync_rst_n),
    .port_rst_n(port_sync_rst_n),
    .clk(clk),
    .axil_phase(axil_phase),
    .awvalid(axil_awvalid),
    .awready(axil_awready),
    .awaddr(axil_awaddr),
    .wvalid(axil_wvalid),
    .wready(axil_wready),
    .wdata(axil_wdata),
    .wstrb(axil_wstrb),
    .bvalid(axil_bvalid),
    .bready(axil_bready),
    .bresp(axil_bresp),
    .arvalid(axil_arvalid),
    .arready(axil_arready),
    .araddr(axil_araddr),
    .rvalid(axil_rvalid),
    .rready(axil_rready),
    .rdata(axil_rdata),
    .rresp(axil_rresp),
    .irq(irq),
    .ctrl_format(ctrl_format),
    .ctrl_safe(ctrl_safe),
    .inject_tiles(inject_tiles),
    .inject_kind(inject_kind),
    .inject_bit(inject_bit),
    .inject_once(inject_once),
    .status(status),
    .evt_done(evt_done),
    .evt_last_product(evt_last_product),
    .evt_mismatch(evt_mismatch),
    .evt_transient(evt_transient),
    .evt_corrected(evt_corrected),
    .evt_uncorrectable(evt_uncorrectable),
    .evt_link(evt_link),
    .evt_load_error(evt_load_error),
    .evt_fault_tiles(evt_fault_tiles),
    .evt_link_tiles(evt_link_tiles),
    .evt_inject_used(evt_inject_used)
  );

  // Loader
  logic [1:0]           half_take;
  logic [1:0]           half_release;
  logic [1:0]           half_full;
  logic [1:0][1:0]      half_state;
  logic [1:0][1:0]      half_format;
  logic [1:0]           half_safe;
  logic                 fill_half;
  logic                 write_valid;
  logic                 write_b;
  logic [1:0]           write_index;
  logic                 write_half;
  logic [7:0]           write_addr;
  logic [WORD_BITS-1:0] write_data;

  ktc_loader #(
    .WRITE_STAGES(WRITE_STAGES)
  ) u_loader (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(core_ready),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_data(ld_data),
    .ld_last(ld_last),
    .ctrl_format(ctrl_format),
    .ctrl_safe(ctrl_safe),
    .half_take(half_take),
    .half_release(half_release),
    .half_full(half_full),
    .half_state(half_state),
    .half_format(half_format),
    .half_safe(half_safe),
    .fill_half(fill_half),
    .evt_load_error(evt_load_error),
    .write_valid(write_valid),
    .write_b(write_b),
    .write_index(write_index),
    .write_half(write_half),
    .write_addr(write_addr),
    .write_data(write_data)
  );

  // Sequencer
  logic [CTL_BITS-1:0]        step_ctl;
  logic [3:0]                 step_k;
  logic                       step_half;
  logic                       step_safe;
  logic                       step_rerun;
  logic [1:0]                 step_quarter;
  logic                       pass_start;
  logic                       pass_done;
  logic                       pass_done_slot;
  logic                       pass_done_faulty;
  logic                       mismatch_slot;
  logic                       mismatch_half;
  logic                       drain_start;
  logic                       drain_slot;
  logic [18:0]                drain_info;
  logic                       drain_done;
  logic                       drain_active;
  logic [TILES-1:0]           tile_clk_en;
  logic [ROWS+COLS-2:0]       result_tag;
  logic [1:0][25:0]           inject_setting;

  ktc_sequencer #(
    .FEED_LATENCY(FEED_LATENCY),
    .CLOCK_TAIL(ARRIVAL + 8),
    .RESULT_SWITCH(TILE_LATENCY + 14)
  ) u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .half_full(half_full),
    .half_format(half_format),
    .half_safe(half_safe),
    .half_take(half_take),
    .half_release(half_release),
    .inject_tiles(inject_tiles),
    .inject_kind(inject_kind),
    .inject_bit(inject_bit),
    .inject_once(inject_once),
    .evt_inject_used(evt_inject_used),
    .step_ctl(step_ctl),
    .step_k(step_k),
    .step_half(step_half),
    .step_safe(step_safe),
    .step_rerun(step_rerun),
    .step_quarter(step_quarter),
    .pass_start(pass_start),
    .pass_done(pass_done),
    .pass_done_slot(pass_done_slot),
    .pass_done_faulty(pass_done_faulty),
    .mismatch_found(evt_mismatch),
    .mismatch_slot(mismatch_slot),
    .mismatch_half(mismatch_half),
    .drain_start(drain_start),
    .drain_slot(drain_slot),
    .drain_info(drain_info),
    .drain_done(drain_done),
    .drain_active(drain_active),
    .evt_link(evt_link),
    .tile_clk_en(tile_clk_en),
    .result_tag(result_tag),
    .inject_setting(inject_setting)
  );

  // Copy the injection settings next to the array. A slot is written at a
  // pass start, four cycles before the injection registers first read it,
  // and the other slot is left alone, so the copy changes no decision.
  logic [1:0][25:0] inject_copy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      inject_copy <= '0;
    end else begin
      inject_copy <= inject_setting;
    end
  end

  assign status = {14'd0, drain_active, fill_half,
                   3'd0, half_safe[1], half_format[1], half_state[1],
                   3'd0, half_safe[0], half_format[0], half_state[0]};

  // step stream transport to the feeders
  logic [STEP_STAGES-1:0][CTL_BITS-1:0] transport_ctl;
  logic [STEP_STAGES-1:0][3:0]          transport_k;
  logic [STEP_STAGES-1:0]               transport_half;
  logic [STEP_STAGES-1:0]               transport_safe;
  logic [STEP_STAGES-1:0]               transport_rerun;
  logic [STEP_STAGES-1:0][1:0]          transport_quarter;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      transport_ctl <= '0;
    end else begin
      transport_ctl[0] <= step_ctl;
      for (int n = 1; n < STEP_STAGES; n++) begin
        transport_ctl[n] <= transport_ctl[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    transport_k[0] <= step_k;
    transport_half[0] <= step_half;
    transport_safe[0] <= step_safe;
    transport_rerun[0] <= step_rerun;
    transport_quarter[0] <= step_quarter;
    for (int n = 1; n < STEP_STAGES; n++) begin
      transport_k[n] <= transport_k[n-1];
      transport_half[n] <= transport_half[n-1];
      transport_safe[n] <= transport_safe[n-1];
      transport_rerun[n] <= transport_rerun[n-1];
      transport_quarter[n] <= transport_quarter[n-1];
    end
  end

  // Array wiring: tile (r,c) takes A from a_*[r][c] and drives a_*[r][c+1],
  // takes B and the result chain from row r and drives row r+1.
  logic [ROWS-1:0][COLS:0][WORD_BITS-1:0]    a_data;
  logic [ROWS-1:0][COLS:0][WORD_BYTES-1:0]   a_par;
  logic [ROWS-1:0][COLS:0][CTL_BITS-1:0]     a_ctl;
  logic [ROWS-1:0][COLS:0][1:0]              a_ctl_par;
  logic [ROWS:0][COLS-1:0][WORD_BITS-1:0]    b_data;
  logic [ROWS:0][COLS-1:0][WORD_BYTES-1:0]   b_par;
  logic [ROWS:0][COLS-1:0]                   b_valid;
  logic [ROWS:0][COLS-1:0]                   acc_valid;
  logic [ROWS:0][COLS-1:0][31:0]             acc_data;
  logic [ROWS:0][COLS-1:0][TAG_BITS-1:0]     acc_tag;
  logic [ROWS:0][COLS-1:0][ACC_PAR_BITS-1:0] acc_par;
  logic [ROWS-1:0][COLS:0][SCAN_TILE-1:0]    scan_chain;

  // empty slots into the top of each result chain
  assign acc_valid[0] = '0;
  assign acc_data[0] = '0;
  assign acc_tag[0] = '0;
  assign acc_par[0] = '0;

  logic [TILES-1:0] link_fault;

  // A SRAMs, row feeders and tiles
  logic [ROWS-1:0][CTL_BITS-1:0] a_ctl_next;
  logic [ROWS-1:0][CTL_BITS-1:0] row_ctl;
  logic [ROWS-1:0][3:0]          row_k;
  logic [ROWS-1:0]               row_half;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [CTL_BITS-1:0]  feed_ctl;
    logic [3:0]           feed_k;
    logic                 feed_half;
    logic [1:0]           read_ce;
    logic [7:0]           read_addr;
    logic [1:0]           write_ce;
    logic [WORD_BITS-1:0] rdata0;
    logic [WORD_BITS-1:0] rdata1;

    if (r == 0) begin : g_first
      assign feed_ctl = transport_ctl[STEP_STAGES-1];
      assign feed_k = transport_k[STEP_STAGES-1];
      assign feed_half = transport_half[STEP_STAGES-1];
    end else begin : g_next
      assign feed_ctl = row_ctl[r-1];
      assign feed_k = row_k[r-1];
      assign feed_half = row_half[r-1];
    end

    ktc_a_feeder u_a_feeder (
      .clk(clk),
      .rst_n(feed_rst_n[r]),
      .step_ctl(feed_ctl),
      .step_k(feed_k),
      .step_half(feed_half),
      .next_ctl(row_ctl[r]),
      .next_k(row_k[r]),
      .next_half(row_half[r]),
      .sram_ce(read_ce),
      .sram_addr(read_addr),
      .sram_rdata0(rdata0),
      .sram_rdata1(rdata1),
      .a_data(a_data[r][0]),
      .a_par(a_par[r][0]),
      .a_ctl(a_ctl[r][0]),
      .a_ctl_par(a_ctl_par[r][0]),
      .a_ctl_next(a_ctl_next[r])
    );

    // The loader only writes an empty half and the feeder only reads a half
    // in use, so the two never meet on one SRAM.
    assign write_ce[0] = write_valid && !write_b && write_index == 2'(r) && !write_half;
    assign write_ce[1] = write_valid && !write_b && write_index == 2'(r) && write_half;

    ktc_sram u_sram_a0 (
      .clk(clk),
      .ce(write_ce[0] | read_ce[0]),
      .we(write_ce[0]),
      .addr(write_ce[0] ? write_addr : read_addr),
      .wdata(write_data),
      .rdata(rdata0)
    );

    ktc_sram u_sram_a1 (
      .clk(clk),
      .ce(write_ce[1] | read_ce[1]),
      .we(write_ce[1]),
      .addr(write_ce[1] ? write_addr : read_addr),
      .wdata(write_data),
      .rdata(rdata1)
    );

    // Tiles of the row. Each tile has its clock enable and reset retimed by
    // a register beside it, and the enable is held on during a core reset
    // so that the tile's synchronous reset takes effect.
    assign scan_chain[r][0] = scan_in[SCAN_TILE*r +: SCAN_TILE];
    assign scan_out[SCAN_TILE*r +: SCAN_TILE] = scan_chain[r][COLS];

    for (genvar c = 0; c < COLS; c++) begin : g_col
      localparam int T = COLS * r + c;
      logic        tile_clk_en_q;
      logic        tile_clk_en_d;
      logic        tile_rst_n_q;
      logic        link_fault_q;
      logic [CTL_BITS-1:0] step_ctl_next;
      logic [25:0] step_setting;
      logic [25:0] result_setting;
      logic        flip;
      logic        affect_result;
      logic [1:0]  inject_kind_q;
      logic [7:0]  inject_bit_q;

      always_ff @(posedge clk) begin
        tile_clk_en_q <= !core_rst_n || tile_clk_en[T];
        tile_rst_n_q <= core_rst_n;
      end

      // Count a link fault only in a cycle that follows a clock edge of the
      // tile, since a gated tile holds its last output.
      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          tile_clk_en_d <= 1'b0;
          link_fault_q <= 1'b0;
        end else begin
          tile_clk_en_d <= tile_clk_en_q;
          link_fault_q <= link_fault[T] && tile_clk_en_d;
        end
      end

      assign evt_link_tiles[T] = link_fault_q;

      // Injection for the tile, decided a cycle ahead and registered beside
      // it. An A-word flip follows the step that reaches the west inputs in
      // the next cycle, so that it covers exactly the steps of its pass.
      // That step is at the west inputs of the tile to the west now, because
      // a tile is clocked only in the cycle after its west neighbour. Result
      // flips and drops follow the result-side pass tag, which switches
      // between the results of two passes and comes a cycle early.
      if (c == 0) begin : g_first
        assign step_ctl_next = a_ctl_next[r];
      end else begin : g_next
        assign step_ctl_next = a_ctl[r][c-1];
      end

      assign step_setting = inject_copy[step_ctl_next[CTL_TAG]];
      assign result_setting = inject_copy[result_tag[r+c]];
      assign flip = step_ctl_next[CTL_VALID] && step_setting[17:16] == INJ_A_WORD && step_setting[T];
      assign affect_result = result_setting[T] && (result_setting[17:16] == INJ_RESULT || result_setting[17:16] == INJ_DROP);

      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          inject_kind_q <= INJ_OFF;
          inject_bit_q <= '0;
        end else begin
          inject_kind_q <= flip ? INJ_A_WORD : affect_result ? result_setting[17:16] : INJ_OFF;
          inject_bit_q <= flip ? step_setting[25:18] : result_setting[25:18];
        end
      end

      ktc_tile u_tile (
        .clk(clk),
        .rst_n(tile_rst_n_q),
        .scan_en(scan_en),
        .scan_in(scan_chain[r][c]),
        .scan_out(scan_chain[r][c+1]),
        .tile_clk_en(tile_clk_en_q),
        .tile_row(2'(r)),
        .tile_inject_kind(inject_kind_q),
        .tile_inject_bit(inject_bit_q),
        .tile_link_fault(link_fault[T]),
        .a_in_data(a_data[r][c]),
        .a_in_par(a_par[r][c]),
        .a_in_ctl(a_ctl[r][c]),
        .a_in_ctl_par(a_ctl_par[r][c]),
        .a_out_data(a_data[r][c+1]),
        .a_out_par(a_par[r][c+1]),
        .a_out_ctl(a_ctl[r][c+1]),
        .a_out_ctl_par(a_ctl_par[r][c+1]),
        .b_in_data(b_data[r][c]),
        .b_in_par(b_par[r][c]),
        .b_in_valid(b_valid[r][c]),
        .b_out_data(b_data[r+1][c]),
        .b_out_par(b_par[r+1][c]),
        .b_out_valid(b_valid[r+1][c]),
        .acc_in_valid(acc_valid[r][c]),
        .acc_in_data(acc_data[r][c]),
        .acc_in_tag(acc_tag[r][c]),
        .acc_in_par(acc_par[r][c]),
        .acc_out_valid(acc_valid[r+1][c]),
        .acc_out_data(acc_data[r+1][c]),
        .acc_out_tag(acc_tag[r+1][c]),
        .acc_out_par(acc_par[r+1][c])
      );
    end
  end

  // B SRAMs and column feeders
  logic [2*COLS-1:0]                b_read_ce;
  logic [2*COLS-1:0][7:0]           b_read_addr;
  logic [2*COLS-1:0][WORD_BITS-1:0] b_rdata;

  for (genvar c = 0; c < COLS; c++) begin : g_col
    logic [1:0] write_ce;

    assign write_ce[0] = write_valid && write_b && write_index == 2'(c) && !write_half;
    assign write_ce[1] = write_valid && write_b && write_index == 2'(c) && write_half;

    ktc_sram u_sram_b0 (
      .clk(clk),
      .ce(write_ce[0] | b_read_ce[2*c]),
      .we(write_ce[0]),
      .addr(write_ce[0] ? write_addr : b_read_addr[2*c]),
      .wdata(write_data),
      .rdata(b_rdata[2*c])
    );

    ktc_sram u_sram_b1 (
      .clk(clk),
      .ce(write_ce[1] | b_read_ce[2*c+1]),
      .we(write_ce[1]),
      .addr(write_ce[1] ? write_addr : b_read_addr[2*c+1]),
      .wdata(write_data),
      .rdata(b_rdata[2*c+1])
    );
  end

  ktc_b_network u_b_network (
    .clk(clk),
    .rst_n(network_rst_n),
    .step_ctl(transport_ctl[STEP_STAGES-1]),
    .step_k(transport_k[STEP_STAGES-1]),
    .step_half(transport_half[STEP_STAGES-1]),
    .step_safe(transport_safe[STEP_STAGES-1]),
    .step_rerun(transport_rerun[STEP_STAGES-1]),
    .step_quarter(transport_quarter[STEP_STAGES-1]),
    .sram_ce(b_read_ce),
    .sram_addr(b_read_addr),
    .sram_rdata(b_rdata),
    .b_data(b_data[0]),
    .b_par(b_par[0]),
    .b_valid(b_valid[0])
  );

  // Write-back and result SRAMs
  logic                            result_write_slot;
  logic [1:0]                      result_write_enable;
  logic [1:0][7:0]                 result_write_addr;
  logic [1:0][WORD_BITS-1:0]       result_write_data;
  logic                            result_read_slot;
  logic [1:0]                      result_read_enable;
  logic [7:0]                      result_read_addr;
  logic [3:0][WORD_BITS-1:0]       result_rdata;

  ktc_writeback #(
    .ARRIVAL(ARRIVAL)
  ) u_writeback (
    .clk(clk),
    .rst_n(writeback_rst_n),
    .chain_valid(acc_valid[ROWS]),
    .chain_data(acc_data[ROWS]),
    .chain_tag(acc_tag[ROWS]),
    .pass_start(pass_start),
    .pass_slot(step_half),
    .pass_safe(step_safe),
    .pass_rerun(step_rerun),
    .pass_quarter(step_quarter),
    .pass_tag(step_ctl[CTL_TAG]),
    .write_slot(result_write_slot),
    .write_enable(result_write_enable),
    .write_addr(result_write_addr),
    .write_data(result_write_data),
    .pass_done(pass_done),
    .pass_done_slot(pass_done_slot),
    .pass_done_faulty(pass_done_faulty),
    .mismatch_found(evt_mismatch),
    .mismatch_slot(mismatch_slot),
    .mismatch_half(mismatch_half),
    .evt_transient(evt_transient),
    .evt_corrected(evt_corrected),
    .evt_uncorrectable(evt_uncorrectable),
    .evt_fault_tiles(evt_fault_tiles)
  );

  // A buffer is written only by a product in flight and read only once it
  // is complete, so write-back and drain never share one.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [1:0] write_ce;
    logic [1:0] read_ce;

    assign write_ce = result_write_slot == b ? result_write_enable : 2'b00;
    assign read_ce = result_read_slot == b ? result_read_enable : 2'b00;

    ktc_sram u_sram_result0 (
      .clk(clk),
      .ce(write_ce[0] | read_ce[0]),
      .we(write_ce[0]),
      .addr(write_ce[0] ? result_write_addr[0] : result_read_addr),
      .wdata(result_write_data[0]),
      .rdata(result_rdata[2*b])
    );

    ktc_sram u_sram_result1 (
      .clk(clk),
      .ce(write_ce[1] | read_ce[1]),
      .we(write_ce[1]),
      .addr(write_ce[1] ? result_write_addr[1] : result_read_addr),
      .wdata(result_write_data[1]),
      .rdata(result_rdata[2*b+1])
    );
  end

  // Drain
  ktc_drain u_drain (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(drain_start),
    .start_slot(drain_slot),
    .start_info(drain_info),
    .done(drain_done),
    .read_slot(result_read_slot),
    .read_enable(result_read_enable),
    .read_addr(result_read_addr),
    .read_data(result_rdata),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .evt_done(evt_done),
    .evt_last_product(evt_last_product)
  );

  // The top's own chains 16 to 19 are stitched after placement.
  assign scan_out[SCAN_TOP-1:SCAN_TILE*ROWS] = '0;

endmodule
