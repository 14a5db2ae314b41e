// AXI4-Lite register block

module ktc_regs (
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        port_rst_n,
  input  logic        clk,
  input  logic        axil_phase,
  input  logic        awvalid,
  output logic        awready,
  input  logic [11:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [11:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        irq,
  output logic [1:0]  ctrl_format,
  output logic        ctrl_safe,
  output logic [15:0] inject_tiles,
  output logic [1:0]  inject_kind,
  output logic [7:0]  inject_bit,
  output logic        inject_once,
  input  logic [31:0] status,
  input  logic        evt_done,
  input  logic [18:0] evt_last_product,
  input  logic        evt_mismatch,
  input  logic        evt_transient,
  input  logic        evt_corrected,
  input  logic        evt_uncorrectable,
  input  logic        evt_link,
  input  logic        evt_load_error,
  input  logic [15:0] evt_fault_tiles,
  input  logic [15:0] evt_link_tiles,
  input  logic        evt_inject_used
);

  localparam logic [31:0] ID_VALUE = 32'h4B54_4301;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // register word indices
  localparam int REG_ID = 0;
  localparam int REG_CTRL = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_IRQ_STATUS = 3;
  localparam int REG_IRQ_ENABLE = 4;
  localparam int REG_FAULT_TILES = 5;
  localparam int REG_LINK_TILES = 6;
  localparam int REG_FAULT_COUNTS = 7;
  localparam int REG_INJECT = 8;
  localparam int REG_PRODUCTS = 9;
  localparam int REG_LAST_PRODUCT = 10;
  localparam int REGISTERS = 11;

  // counted events, in FAULT_COUNTS byte order after DONE
  localparam int COUNT_DONE = 0;
  localparam int COUNT_MISMATCH = 1;
  localparam int COUNT_TRANSIENT = 2;
  localparam int COUNT_CORRECTED = 3;
  localparam int COUNT_UNCORRECTABLE = 4;
  localparam int COUNTED = 5;

  function automatic logic is_mapped(input logic [11:0] address);
    is_mapped = address[1:0] == 2'b00 && address[11:6] == 6'd0 && int'(address[5:2]) < REGISTERS;
  endfunction

  // Event collector in the clk domain

  // axil_clk comes from a flop, so in a zero-delay simulation its edge lands
  // after the clk flops have taken their new values. Everything that the
  // register block samples is therefore written only on the clk edges
  // between two axil_clk edges (axil_phase low). A window holds the events
  // of the axil_phase cycle before such an edge and of the cycle after it.
  //
  // A core reset holds axil_phase low and stops axil_clk but not the
  // collector, so the events raised before it are handed over after the
  // release. A window that no axil_clk edge has taken is kept, and the events
  // of each further low edge are added to it. Only write-back, whose reset
  // comes a cycle late, still raises events then, so the count stays below
  // four.

  logic [COUNTED-1:0]      counted_event;
  logic [COUNTED-1:0]      early_counted;
  logic                    early_link;
  logic                    early_load_error;
  logic                    early_inject_used;
  logic [15:0]             early_fault_tiles;
  logic [15:0]             early_link_tiles;
  logic [18:0]             early_last_product;
  logic [COUNTED-1:0][1:0] window_count;
  logic                    window_link;
  logic                    window_load_error;
  logic                    window_inject_used;
  logic [15:0]             window_fault_tiles;
  logic [15:0]             window_link_tiles;
  logic [18:0]             window_last_product;
  logic [11:0]             status_sample;
  logic                    window_held;

  assign counted_event = {evt_uncorrectable, evt_corrected, evt_transient, evt_mismatch, evt_done};

  // Hold the events of the axil_phase cycle. Clearing during a register
  // block reset drops the events that occur meanwhile.
  always_ff @(posedge clk) begin
    if (!axil_rst_n) begin
      early_counted <= '0;
      early_link <= 1'b0;
      early_load_error <= 1'b0;
      early_inject_used <= 1'b0;
      early_fault_tiles <= '0;
      early_link_tiles <= '0;
    end else if (axil_phase) begin
      early_counted <= counted_event;
      early_link <= evt_link;
      early_load_error <= evt_load_error;
      early_inject_used <= evt_inject_used;
      early_fault_tiles <= evt_fault_tiles;
      early_link_tiles <= evt_link_tiles;
    end
  end

  always_ff @(posedge clk) begin
    if (axil_phase && evt_done) begin
      early_last_product <= evt_last_product;
    end
  end

  // mark a window that waits for its axil_clk edge
  always_ff @(posedge clk) begin
    window_held <= !axil_phase;
  end

  // close the window between two axil_clk edges
  always_ff @(posedge clk) begin
    if (!axil_rst_n) begin
      window_count <= '0;
      window_link <= 1'b0;
      window_load_error <= 1'b0;
      window_inject_used <= 1'b0;
      window_fault_tiles <= '0;
      window_link_tiles <= '0;
    end else if (!axil_phase && window_held) begin
      for (int e = 0; e < COUNTED; e++) begin
        window_count[e] <= window_count[e] + {1'b0, counted_event[e]};
      end
      window_link <= window_link | evt_link;
      window_load_error <= window_load_error | evt_load_error;
      window_inject_used <= window_inject_used | evt_inject_used;
      window_fault_tiles <= window_fault_tiles | evt_fault_tiles;
      window_link_tiles <= window_link_tiles | evt_link_tiles;
    end else if (!axil_phase) begin
      for (int e = 0; e < COUNTED; e++) begin
        window_count[e] <= {1'b0, early_counted[e]} + {1'b0, counted_event[e]};
      end
      window_link <= early_link | evt_link;
      window_load_error <= early_load_error | evt_load_error;
      window_inject_used <= early_inject_used | evt_inject_used;
      window_fault_tiles <= early_fault_tiles | evt_fault_tiles;
      window_link_tiles <= early_link_tiles | evt_link_tiles;
    end
  end

  always_ff @(posedge clk) begin
    if (!axil_phase) begin
      if (evt_done) begin
        window_last_product <= evt_last_product;
      end else if (!window_held) begin
        window_last_product <= early_last_product;
      end
      status_sample <= {status[17:16], status[12:8], status[4:0]};
    end
  end

  // Ready enable after reset. The ready registers add the second cycle.

  logic released;

  always_ff @(posedge axil_clk) begin
    if (!port_rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // Write channels

  logic                 address_ready;
  logic                 address_held;
  logic                 address_held_next;
  logic [11:0]          held_address;
  logic                 data_ready;
  logic                 data_held;
  logic                 data_held_next;
  logic [26:0]          held_data;
  logic [3:0]           held_strobe;
  logic                 response_valid;
  logic                 response_valid_next;
  logic [1:0]           response;
  logic                 address_accept;
  logic                 data_accept;
  logic                 write_fire;
  logic [11:0]          write_address;
  logic [26:0]          write_data;
  logic [3:0]           write_strobe;
  logic [15:0]          write_mask;
  logic [REGISTERS-1:0] write_hit;

  // The readies and valids come from registers. Gate them with the port
  // reset, which asserts without a clock, because a core reset stops axil_clk
  // and would otherwise leave them at their old or unknown values. Accept only
  // on the gated readies, so that no transfer is taken at the axil_clk edges
  // that the port reset still holds after a core reset.
  assign awready = port_rst_n & address_ready;
  assign wready = port_rst_n & data_ready;
  assign bvalid = port_rst_n & response_valid;
  assign bresp = response;

  assign address_accept = awvalid & awready;
  assign data_accept = wvalid & wready;
  assign write_fire = (address_held | address_accept) & (data_held | data_accept);
  assign address_held_next = (address_held | address_accept) & ~write_fire;
  assign data_held_next = (data_held | data_accept) & ~write_fire;
  assign response_valid_next = write_fire | (response_valid & ~bready);

  assign write_address = address_held ? held_address : awaddr;
  assign write_data = data_held ? held_data : wdata[26:0];
  assign write_strobe = data_held ? held_strobe : wstrb;
  assign write_mask = {{8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // decode the register written
  always_comb begin
    write_hit = '0;
    if (write_fire && is_mapped(write_address)) begin
      write_hit[write_address[5:2]] = 1'b1;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!port_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      response_valid <= 1'b0;
      address_ready <= 1'b0;
      data_ready <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      response_valid <= response_valid_next;
      address_ready <= released & ~address_held_next & ~response_valid_next;
      data_ready <= released & ~data_held_next & ~response_valid_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (address_accept) begin
      held_address <= awaddr;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (data_accept) begin
      held_data <= wdata[26:0];
      held_strobe <= wstrb;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      response <= RESP_OKAY;
    end else if (write_fire) begin
      response <= is_mapped(write_address) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Register next state

  logic [5:0]       irq_status;
  logic [5:0]       irq_status_next;
  logic [5:0]       irq_set;
  logic [5:0]       irq_enable;
  logic [5:0]       irq_enable_next;
  logic [15:0]      fault_tiles;
  logic [15:0]      link_tiles;
  logic [3:0][7:0]  fault_counts;
  logic [3:0][7:0]  fault_counts_next;
  logic [3:0][8:0]  fault_counts_sum;
  logic [31:0]      products;
  logic [18:0]      last_product;
  logic             interrupt;

  assign irq_set = {window_load_error,
                    window_link,
                    window_count[COUNT_UNCORRECTABLE] != 2'd0,
                    window_count[COUNT_CORRECTED] != 2'd0,
                    window_count[COUNT_TRANSIENT] != 2'd0,
                    window_count[COUNT_DONE] != 2'd0};

  // let a hardware set win over a clear on the same edge
  assign irq_status_next = (irq_status & ~(write_hit[REG_IRQ_STATUS] ? write_data[5:0] & write_mask[5:0] : 6'd0)) | irq_set;
  assign irq_enable_next = write_hit[REG_IRQ_ENABLE] && write_strobe[0] ? write_data[5:0] : irq_enable;

  // clear written bytes, then add the window's events and saturate
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fault_counts_sum[b] = {1'b0, write_hit[REG_FAULT_COUNTS] && write_strobe[b] ? 8'd0 : fault_counts[b]} + {7'd0, window_count[COUNT_MISMATCH + b]};
      fault_counts_next[b] = fault_counts_sum[b][8] ? 8'hFF : fault_counts_sum[b][7:0];
    end
  end

  // Registers

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      ctrl_format <= 2'd0;
      ctrl_safe <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      fault_tiles <= '0;
      link_tiles <= '0;
      fault_counts <= '0;
      inject_tiles <= '0;
      inject_kind <= 2'd0;
      inject_bit <= '0;
      inject_once <= 1'b0;
      products <= '0;
      last_product <= '0;
    end else begin
      if (write_hit[REG_CTRL] && write_strobe[0]) begin
        if (write_data[1:0] != 2'd3) begin
          ctrl_format <= write_data[1:0];
        end
        ctrl_safe <= write_data[2];
      end

      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;

      fault_tiles <= (fault_tiles & ~(write_hit[REG_FAULT_TILES] ? write_data[15:0] & write_mask[15:0] : 16'd0)) | window_fault_tiles;
      link_tiles <= (link_tiles & ~(write_hit[REG_LINK_TILES] ? write_data[15:0] & write_mask[15:0] : 16'd0)) | window_link_tiles;
      fault_counts <= fault_counts_next;

      if (write_hit[REG_INJECT] && write_strobe[0]) begin
        inject_tiles[7:0] <= write_data[7:0];
      end
      if (write_hit[REG_INJECT] && write_strobe[1]) begin
        inject_tiles[15:8] <= write_data[15:8];
      end
      // A KIND write wins over the clear from a used ONCE injection.
      if (write_hit[REG_INJECT] && write_strobe[2]) begin
        inject_kind <= write_data[17:16];
        inject_bit[5:0] <= write_data[23:18];
      end else if (window_inject_used) begin
        inject_kind <= 2'd0;
      end
      if (write_hit[REG_INJECT] && write_strobe[3]) begin
        inject_bit[7:6] <= write_data[25:24];
        inject_once <= write_data[26];
      end

      products <= products + {30'd0, window_count[COUNT_DONE]};
      if (window_count[COUNT_DONE] != 2'd0) begin
        last_product <= window_last_product;
      end
    end
  end

  // Interrupt, held low with the handshakes
  always_ff @(posedge axil_clk) begin
    if (!port_rst_n) begin
      interrupt <= 1'b0;
    end else begin
      interrupt <= |(irq_status_next & irq_enable_next);
    end
  end

  assign irq = port_rst_n & interrupt;

  // Read channel

  logic        read_ready;
  logic        read_valid;
  logic        read_valid_next;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  logic [31:0] read_value;
  logic        read_accept;

  assign arready = port_rst_n & read_ready;
  assign rvalid = port_rst_n & read_valid;
  assign rdata = read_data;
  assign rresp = read_response;
  assign read_accept = arvalid & arready;
  assign read_valid_next = read_accept | (read_valid & ~rready);

  // select the register read
  always_comb begin
    read_value = '0;
    case (int'(araddr[5:2]))
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value[2:0] = {ctrl_safe, ctrl_format};
      REG_STATUS: read_value = {14'd0, status_sample[11:10], 3'd0, status_sample[9:5], 3'd0, status_sample[4:0]};
      REG_IRQ_STATUS: read_value[5:0] = irq_status;
      REG_IRQ_ENABLE: read_value[5:0] = irq_enable;
      REG_FAULT_TILES: read_value[15:0] = fault_tiles;
      REG_LINK_TILES: read_value[15:0] = link_tiles;
      REG_FAULT_COUNTS: read_value = fault_counts;
      REG_INJECT: read_value[26:0] = {inject_once, inject_bit, inject_kind, inject_tiles};
      REG_PRODUCTS: read_value = products;
      REG_LAST_PRODUCT: read_value[18:0] = last_product;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (!port_rst_n) begin
      read_valid <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      read_valid <= read_valid_next;
      read_ready <= released & ~read_valid_next;
    end
  end

  // capture the read data
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      read_data <= '0;
      read_response <= RESP_OKAY;
    end else if (read_accept) begin
      read_data <= is_mapped(araddr) ? read_value : 32'd0;
      read_response <= is_mapped(araddr) ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
