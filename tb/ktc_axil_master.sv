// AXI4-Lite master

`timescale 1ns/1ps

module ktc_axil_master (
  input  logic        clk,
  input  logic        axil_phase,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // settings, written by the bench top
  real skew = 0.1;
  int jitter = 0;
  bit abort = 0;
  int step_limit = 4000;

  int errors = 0;
  int edge_count = 0;

  // edges of the last transfers
  int aw_edge, w_edge, b_edge, ar_edge, r_edge;
  int bvalid_rise_edge = -1;
  bit write_open = 0;

  // samples from the cycle before each edge
  logic       s_phase, s_awready, s_wready, s_bvalid, s_arready, s_rvalid;
  logic [1:0] s_bresp, s_rresp;
  logic [31:0] s_rdata;

  initial begin
    awvalid = 0;
    awaddr = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    rready = 0;
  end

  always @(negedge clk) begin
    edge_count = edge_count + 1;
    if (bvalid === 1'b1 && s_bvalid !== 1'b1) begin
      bvalid_rise_edge = edge_count - 1;
      if (write_open && !abort && (aw_edge < 0 || w_edge < 0)) begin
        complain($sformatf("BVALID raised at edge %0d before both write channels were accepted", bvalid_rise_edge));
      end
    end
    s_phase = axil_phase;
    s_awready = awready;
    s_wready = wready;
    s_bvalid = bvalid;
    s_bresp = bresp;
    s_arready = arready;
    s_rvalid = rvalid;
    s_rdata = rdata;
    s_rresp = rresp;
  end

  function automatic void complain(string text);
    errors++;
    $display("ERROR axil at %0t: %s", $realtime, text);
  endfunction

  task automatic clk_step();
    @(posedge clk);
    #(skew);
  endtask

  // Wait for the next rising axil_clk edge. It gives up after step_limit clk cycles so that a stopped divider is reported.
  task automatic axil_step();
    int count = 0;
    do begin
      clk_step();
      count++;
      if (count == step_limit) complain($sformatf("no axil_phase for %0d clk cycles", step_limit));
    end while (s_phase !== 1'b1 && !abort && count < step_limit);
  endtask

  function automatic int pick_wait();
    return jitter > 0 ? $urandom_range(jitter, 0) : 0;
  endfunction

  // Drop every request after a reset
  task automatic idle();
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
    write_open = 0;
  endtask

  // Write one register. With aligned set the caller is already at an axil_clk edge.
  task automatic do_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp, output bit done, input bit aligned = 0);
    int aw_wait = pick_wait();
    int w_wait = pick_wait();
    int b_wait = pick_wait();
    logic [1:0] held_resp;
    bit seen = 0;
    int count = 0;

    done = 0;
    resp = 2'bxx;
    aw_edge = -1;
    w_edge = -1;
    if (!aligned) axil_step();
    write_open = 1;
    fork
      begin
        repeat (aw_wait) axil_step();
        awaddr = addr;
        awvalid = 1;
        do axil_step(); while (s_awready !== 1'b1 && !abort);
        if (!abort) aw_edge = edge_count;
        awvalid = 0;
        awaddr = $urandom;
      end
      begin
        repeat (w_wait) axil_step();
        wdata = data;
        wstrb = strb;
        wvalid = 1;
        do axil_step(); while (s_wready !== 1'b1 && !abort);
        if (!abort) w_edge = edge_count;
        wvalid = 0;
        wdata = $urandom;
        wstrb = $urandom;
      end
    join
    if (abort) begin
      idle();
      return;
    end

    // response, with optional back-pressure
    bready = (b_wait == 0);
    while (!abort) begin
      axil_step();
      if (abort) break;
      count++;
      if (s_bvalid === 1'b1) begin
        if (bready) break;
        if (seen && s_bresp !== held_resp) complain("BRESP changed while BVALID waited for BREADY");
        held_resp = s_bresp;
        seen = 1;
        b_wait--;
        if (b_wait <= 0) bready = 1;
      end else if (seen) begin
        complain("BVALID dropped before BREADY");
      end
      if (count > 200) begin
        complain($sformatf("no write response for address 0x%03h", addr));
        break;
      end
    end
    if (!abort && s_bvalid === 1'b1) begin
      resp = s_bresp;
      b_edge = edge_count;
      done = 1;
      if (seen && s_bresp !== held_resp) complain("BRESP changed while BVALID waited for BREADY");
    end
    bready = 0;
    write_open = 0;
    if (abort) idle();
  endtask

  // Read one register
  task automatic do_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      output bit done, input bit aligned = 0);
    int ar_wait = pick_wait();
    int r_wait = pick_wait();
    logic [31:0] held_data;
    logic [1:0] held_resp;
    bit seen = 0;
    int count = 0;

    done = 0;
    data = 'x;
    resp = 2'bxx;
    ar_edge = -1;
    if (!aligned) axil_step();
    repeat (ar_wait) axil_step();
    araddr = addr;
    arvalid = 1;
    do axil_step(); while (s_arready !== 1'b1 && !abort);
    arvalid = 0;
    araddr = $urandom;
    if (abort) begin
      idle();
      return;
    end
    ar_edge = edge_count;

    // data, with optional back-pressure
    rready = (r_wait == 0);
    while (!abort) begin
      axil_step();
      if (abort) break;
      count++;
      if (s_rvalid === 1'b1) begin
        if (rready) break;
        if (seen && (s_rdata !== held_data || s_rresp !== held_resp)) complain("RDATA or RRESP changed while RVALID waited for RREADY");
        held_data = s_rdata;
        held_resp = s_rresp;
        seen = 1;
        r_wait--;
        if (r_wait <= 0) rready = 1;
      end else if (seen) begin
        complain("RVALID dropped before RREADY");
      end
      if (count > 200) begin
        complain($sformatf("no read data for address 0x%03h", addr));
        break;
      end
    end
    if (!abort && s_rvalid === 1'b1) begin
      data = s_rdata;
      resp = s_rresp;
      r_edge = edge_count;
      done = 1;
      if (seen && (s_rdata !== held_data || s_rresp !== held_resp)) complain("RDATA or RRESP changed while RVALID waited for RREADY");
    end
    rready = 0;
    if (abort) idle();
  endtask

  // Each channel pair is served by one process, so that the bench's many calls stay small
  bit write_request = 0;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  bit write_aligned;
  logic [1:0] write_resp;
  bit write_done;

  bit read_request = 0;
  logic [11:0] read_addr;
  bit read_aligned;
  logic [31:0] read_data;
  logic [1:0] read_resp;
  bit read_done;

  initial begin
    forever begin
      wait (write_request);
      do_write(write_addr, write_data, write_strb, write_resp, write_done, write_aligned);
      write_request = 0;
    end
  end

  initial begin
    forever begin
      wait (read_request);
      do_read(read_addr, read_data, read_resp, read_done, read_aligned);
      read_request = 0;
    end
  end

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp, output bit done, input bit aligned = 0);
    wait (!write_request);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_aligned = aligned;
    write_request = 1;
    wait (!write_request);
    resp = write_resp;
    done = write_done;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      output bit done, input bit aligned = 0);
    wait (!read_request);
    read_addr = addr;
    read_aligned = aligned;
    read_request = 1;
    wait (!read_request);
    data = read_data;
    resp = read_resp;
    done = read_done;
  endtask

endmodule
