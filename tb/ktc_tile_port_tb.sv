// Tile port testbench

`timescale 1ns/1ps

module ktc_tile_port_tb;

  localparam int WORD_BITS = 256;
  localparam int WORD_BYTES = WORD_BITS / 8;
  localparam int CTL_BITS = 14;
  localparam int TAG_BITS = 12;
  localparam int TAG_LINK = 11;
  localparam int SLOT_BITS = 1 + 32 + TAG_BITS + 6;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 4;
  localparam int MAX_LATENCY = 4;
  localparam int WATCHDOG_CYCLES = 20000;

  // injection kinds
  localparam logic [1:0] KIND_OFF = 2'd0;
  localparam logic [1:0] KIND_RESULT = 2'd1;
  localparam logic [1:0] KIND_A_WORD = 2'd2;
  localparam logic [1:0] KIND_DROP = 2'd3;

  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [WORD_BYTES-1:0] word_par_t;

  // chain slot, as the ports list it
  typedef struct packed {
    logic                valid;
    logic [31:0]         data;
    logic [TAG_BITS-1:0] tag;
    logic [5:0]          par;
  } slot_t;

  // inputs of one cycle
  typedef struct {
    word_t               a_data;
    word_par_t           a_par;
    logic [CTL_BITS-1:0] a_ctl;
    logic [1:0]          a_ctl_par;
    word_t               b_data;
    word_par_t           b_par;
    logic                b_valid;
    slot_t               slot;
    logic [1:0]          kind;
    logic [7:0]          bit_index;
  } inputs_t;

  // clock, reset and ports
  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [1:0]          tile_inject_kind = '0;
  logic [7:0]          tile_inject_bit = '0;
  logic                tile_link_fault;
  logic [3:0]          scan_out;
  word_t               a_in_data = '0;
  word_par_t           a_in_par = '0;
  logic [CTL_BITS-1:0] a_in_ctl = '0;
  logic [1:0]          a_in_ctl_par = '0;
  word_t               a_out_data;
  word_par_t           a_out_par;
  logic [CTL_BITS-1:0] a_out_ctl;
  logic [1:0]          a_out_ctl_par;
  word_t               b_in_data = '0;
  word_par_t           b_in_par = '0;
  logic                b_in_valid = 1'b0;
  word_t               b_out_data;
  word_par_t           b_out_par;
  logic                b_out_valid;
  logic                acc_in_valid = 1'b0;
  logic [31:0]         acc_in_data = '0;
  logic [TAG_BITS-1:0] acc_in_tag = '0;
  logic [5:0]          acc_in_par = '0;
  logic                acc_out_valid;
  logic [31:0]         acc_out_data;
  logic [TAG_BITS-1:0] acc_out_tag;
  logic [5:0]          acc_out_par;

  ktc_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          (4'b0),
    .scan_out         (scan_out),
    .tile_clk_en      (1'b1),
    .tile_row         (2'd2),
    .tile_inject_kind (tile_inject_kind),
    .tile_inject_bit  (tile_inject_bit),
    .tile_link_fault  (tile_link_fault),
    .a_in_data        (a_in_data),
    .a_in_par         (a_in_par),
    .a_in_ctl         (a_in_ctl),
    .a_in_ctl_par     (a_in_ctl_par),
    .a_out_data       (a_out_data),
    .a_out_par        (a_out_par),
    .a_out_ctl        (a_out_ctl),
    .a_out_ctl_par    (a_out_ctl_par),
    .b_in_data        (b_in_data),
    .b_in_par         (b_in_par),
    .b_in_valid       (b_in_valid),
    .b_out_data       (b_out_data),
    .b_out_par        (b_out_par),
    .b_out_valid      (b_out_valid),
    .acc_in_valid     (acc_in_valid),
    .acc_in_data      (acc_in_data),
    .acc_in_tag       (acc_in_tag),
    .acc_in_par       (acc_in_par),
    .acc_out_valid    (acc_out_valid),
    .acc_out_data     (acc_out_data),
    .acc_out_tag      (acc_out_tag),
    .acc_out_par      (acc_out_par)
  );

  string test = "all";
  int    seed = 1;
  real   period = 0.9009;
  int    errors = 0;
  int    cycles = 0;

  // bookkeeping since the last reset
  int       step_count = 0;
  bit       checking = 0;
  inputs_t  previous;
  int       held = 0;
  bit       fault_at [int];
  slot_t    slot_at [int];
  int       first_fault = -1;
  int       first_entry = -1;
  int       faults_driven = 0;
  int       faults_seen = 0;
  int       entries_driven = 0;
  int       entries_flagged = 0;
  int       entries_seen = 0;
  int       words_checked = 0;
  int       flips_checked = 0;

  // measured once a run
  int fault_latency = -1;
  int entry_latency = -1;

  // ---------------------------------------------------------------------------------------------
  // verdict

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR at %0t (step %0d): %s", $realtime, step_count, text);
  endfunction

  task automatic finish_bench();
    @(negedge clk);
    #(period / 8);
    if (errors == 0) begin
      $display("%s: no errors after %0d clk cycles", test, cycles);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors after %0d clk cycles", test, errors, cycles);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) cycles <= cycles + 1;

  initial begin
    forever begin
      @(posedge clk);
      if (cycles > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: %s still running after %0d clk cycles", test, WATCHDOG_CYCLES));
        finish_bench();
      end else if (errors >= 40) begin
        $display("too many errors, stopping");
        finish_bench();
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // parity and values

  function automatic word_par_t word_parity(word_t data);
    word_par_t par;
    for (int n = 0; n < WORD_BYTES; n++) par[n] = ^data[8*n +: 8];
    return par;
  endfunction

  function automatic logic [1:0] ctl_parity(logic [CTL_BITS-1:0] ctl);
    return {^ctl[CTL_BITS-1:8], ^ctl[7:0]};
  endfunction

  function automatic logic [5:0] slot_parity(slot_t slot);
    logic [5:0] par;
    for (int n = 0; n < 4; n++) par[n] = ^slot.data[8*n +: 8];
    par[4] = ^slot.tag[7:0];
    par[5] = ^{slot.valid, slot.tag[TAG_BITS-1:8]};
    return par;
  endfunction

  function automatic word_t random_word();
    word_t word;
    for (int n = 0; n < WORD_BITS / 32; n++) word[32*n +: 32] = $urandom;
    return word;
  endfunction

  function automatic slot_t make_slot(logic [31:0] data, logic [TAG_BITS-1:0] tag);
    slot_t slot;
    slot.valid = 1'b1;
    slot.data = data;
    slot.tag = tag;
    slot.par = slot_parity(slot);
    return slot;
  endfunction

  // Flip one bit below the valid bit, so that exactly one parity group fails.
  function automatic slot_t corrupt(slot_t slot, int position);
    return slot_t'(SLOT_BITS'(slot) ^ (SLOT_BITS'(1) << position));
  endfunction

  function automatic bit slot_fails(slot_t slot);
    return slot_parity(slot) != slot.par;
  endfunction

  // An entry that fails comes out flagged, with its parity made again.
  function automatic slot_t passed_slot(slot_t slot);
    slot_t out;
    if (!slot.valid) return '0;
    out = slot;
    if (slot_fails(slot)) out.tag[TAG_LINK] = 1'b1;
    out.par = slot_parity(out);
    return out;
  endfunction

  function automatic bit input_fails(inputs_t in);
    return word_parity(in.a_data) != in.a_par || ctl_parity(in.a_ctl) != in.a_ctl_par ||
           word_parity(in.b_data) != in.b_par || in.b_valid != in.a_ctl[0] || slot_fails(in.slot);
  endfunction

  function automatic string set_bits(word_t word);
    string text = "";
    for (int n = 0; n < WORD_BITS; n++) begin
      if (word[n]) text = {text, $sformatf(" %0d", n)};
    end
    return text == "" ? " none" : text;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // inputs of one cycle

  function automatic inputs_t idle_inputs();
    inputs_t in;
    in.a_data = '0;
    in.a_par = '0;
    in.a_ctl = '0;
    in.a_ctl_par = '0;
    in.b_data = '0;
    in.b_par = '0;
    in.b_valid = 1'b0;
    in.slot = '0;
    in.kind = KIND_OFF;
    in.bit_index = '0;
    return in;
  endfunction

  // Keep the step's valid bit low, since random steps would break the pass schedule.
  function automatic inputs_t random_words();
    inputs_t in = idle_inputs();
    in.a_data = random_word();
    in.a_par = word_parity(in.a_data);
    in.a_ctl = CTL_BITS'($urandom) & ~CTL_BITS'(1);
    in.a_ctl_par = ctl_parity(in.a_ctl);
    in.b_data = random_word();
    in.b_par = word_parity(in.b_data);
    return in;
  endfunction

  // Clear the last bit too, since the documents leave open whether the tile takes this cycle as a step.
  function automatic inputs_t raise_b_valid(inputs_t in);
    logic [1:0] error = in.a_ctl_par ^ ctl_parity(in.a_ctl);
    in.b_valid = 1'b1;
    in.a_ctl[3] = 1'b0;
    in.a_ctl_par = ctl_parity(in.a_ctl) ^ error;
    return in;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // checks at each cycle

  task automatic check_forwarding();
    word_t flip = '0;
    if (previous.kind == KIND_A_WORD) flip[previous.bit_index] = 1'b1;
    if (held > SETTLE_CYCLES) begin
      words_checked++;
      if (flip != '0) flips_checked++;
      if (a_out_data !== (previous.a_data ^ flip)) begin
        fail($sformatf("a_out_data with kind %0d bit %0d: inverted bits%s, expected%s", previous.kind,
                       previous.bit_index, set_bits(a_out_data ^ previous.a_data), set_bits(flip)));
      end
    end
    if (a_out_par !== previous.a_par) begin
      fail($sformatf("a_out_par is %h, input was %h", a_out_par, previous.a_par));
    end
    if (a_out_ctl !== previous.a_ctl || a_out_ctl_par !== previous.a_ctl_par) begin
      fail($sformatf("a_out_ctl %h par %b, input was %h par %b", a_out_ctl, a_out_ctl_par,
                     previous.a_ctl, previous.a_ctl_par));
    end
    if (b_out_data !== previous.b_data || b_out_par !== previous.b_par || b_out_valid !== previous.b_valid) begin
      fail($sformatf("b_out differs from the input one cycle earlier (bits%s, par %h for %h, valid %b for %b)",
                     set_bits(b_out_data ^ previous.b_data), b_out_par, previous.b_par, b_out_valid,
                     previous.b_valid));
    end
  endtask

  task automatic check_link_fault();
    if (tile_link_fault === 1'b1) faults_seen++;
    if (fault_latency < 0) begin
      if (tile_link_fault !== 1'b0 && first_fault < 0) begin
        fail($sformatf("tile_link_fault is %b with no parity failure driven", tile_link_fault));
      end else if (tile_link_fault === 1'b1) begin
        fault_latency = step_count - first_fault;
        $display("[%0d] first tile_link_fault %0d cycles after its input", cycles, fault_latency);
      end else if (first_fault >= 0 && step_count - first_fault >= MAX_LATENCY) begin
        fail($sformatf("no tile_link_fault within %0d cycles of the parity failure", MAX_LATENCY));
        first_fault = -1;
      end
    end else begin
      bit expected = fault_at.exists(step_count - fault_latency) ? fault_at[step_count - fault_latency] : 1'b0;
      if (tile_link_fault !== expected) begin
        fail($sformatf("tile_link_fault is %b, expected %b for the inputs %0d cycles earlier", tile_link_fault,
                       expected, fault_latency));
      end
    end
  endtask

  task automatic check_chain();
    slot_t out = {acc_out_valid, acc_out_data, acc_out_tag, acc_out_par};
    slot_t in;
    slot_t expected;
    if (entry_latency < 0) begin
      if (out === '0) begin
        if (first_entry >= 0 && step_count - first_entry >= MAX_LATENCY) begin
          fail($sformatf("first chain entry not out within %0d cycles", MAX_LATENCY));
          first_entry = -1;
        end
        return;
      end
      if (first_entry < 0) begin
        fail($sformatf("chain slot %h with no entry driven", out));
        return;
      end
      entry_latency = step_count - first_entry;
      $display("[%0d] first chain entry out %0d cycles after its input", cycles, entry_latency);
    end
    in = slot_at.exists(step_count - entry_latency) ? slot_at[step_count - entry_latency] : '0;
    expected = passed_slot(in);
    if (out.valid === 1'b1) entries_seen++;
    if (out !== expected) begin
      fail($sformatf("chain entry in v%b d%h t%h p%b (parity %s): out v%b d%h t%h p%b, expected v%b d%h t%h p%b",
                     in.valid, in.data, in.tag, in.par, slot_fails(in) ? "wrong" : "right", out.valid, out.data,
                     out.tag, out.par, expected.valid, expected.data, expected.tag, expected.par));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // one clock cycle

  // Check the outputs of the last cycle's inputs at the falling edge, then drive the next inputs.
  task automatic step(inputs_t in);
    @(negedge clk);
    if (checking) begin
      check_forwarding();
      check_link_fault();
      check_chain();
    end

    // drive the ports
    a_in_data = in.a_data;
    a_in_par = in.a_par;
    a_in_ctl = in.a_ctl;
    a_in_ctl_par = in.a_ctl_par;
    b_in_data = in.b_data;
    b_in_par = in.b_par;
    b_in_valid = in.b_valid;
    {acc_in_valid, acc_in_data, acc_in_tag, acc_in_par} = in.slot;
    tile_inject_kind = in.kind;
    tile_inject_bit = in.bit_index;

    // record them
    held = in.kind == previous.kind && in.bit_index == previous.bit_index ? held + 1 : 1;
    previous = in;
    fault_at[step_count] = input_fails(in);
    slot_at[step_count] = in.slot;
    if (checking && fault_at[step_count]) begin
      faults_driven++;
      if (first_fault < 0 && fault_latency < 0) first_fault = step_count;
    end
    if (checking && in.slot.valid) begin
      entries_driven++;
      if (slot_fails(in.slot)) entries_flagged++;
      if (first_entry < 0 && entry_latency < 0) first_entry = step_count;
    end
    step_count++;
  endtask

  task automatic idle(int count);
    repeat (count) step(idle_inputs());
  endtask

  // ---------------------------------------------------------------------------------------------
  // reset and end of a test

  task automatic reset_tile();
    checking = 0;
    rst_n = 1'b0;
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    idle(4);
    step_count = 0;
    fault_at.delete();
    slot_at.delete();
    first_fault = -1;
    first_entry = -1;
    faults_driven = 0;
    faults_seen = 0;
    entries_driven = 0;
    entries_flagged = 0;
    entries_seen = 0;
    words_checked = 0;
    flips_checked = 0;
    checking = 1;
    $display("[%0d] reset held %0d cycles and released", cycles, RESET_CYCLES);
  endtask

  // Idle long enough for the last entry and fault to come out, then compare the totals.
  task automatic drain(string name);
    idle(MAX_LATENCY + 2);
    $display("%s: %0d words checked (%0d with a flip), %0d parity failures driven, %0d link faults seen",
             name, words_checked, flips_checked, faults_driven, faults_seen);
    $display("%s: %0d chain entries driven (%0d with wrong parity), %0d out", name, entries_driven,
             entries_flagged, entries_seen);
    if (faults_seen != faults_driven) begin
      fail($sformatf("%s: %0d link fault cycles for %0d cycles with a parity failure", name, faults_seen,
                     faults_driven));
    end
    if (entries_seen != entries_driven) begin
      fail($sformatf("%s: %0d chain entries out of %0d", name, entries_seen, entries_driven));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // tests

  // Forwarding, with parity failures on each input group and a B valid without an A step
  task automatic run_forward();
    inputs_t in;
    reset_tile();

    // clean words
    $display("[%0d] forward: clean words", cycles);
    for (int n = 0; n < 200; n++) step(random_words());

    // one failure in each case
    $display("[%0d] forward: one failure of each kind", cycles);
    for (int kind = 0; kind < 5; kind++) begin
      in = random_words();
      case (kind)
        0: in.a_par ^= word_par_t'(1) << $urandom_range(WORD_BYTES - 1);
        1: in.a_data ^= word_t'(1) << $urandom_range(WORD_BITS - 1);
        2: in.a_ctl_par ^= 2'(1) << $urandom_range(1);
        3: in.b_par ^= word_par_t'(1) << $urandom_range(WORD_BYTES - 1);
        default: in = raise_b_valid(in);
      endcase
      step(in);
      repeat (3) step(random_words());
    end

    // random failures, some on consecutive cycles
    $display("[%0d] forward: random failures", cycles);
    for (int n = 0; n < 400; n++) begin
      in = random_words();
      if ($urandom_range(3) == 0) in.a_par ^= word_par_t'(1) << $urandom_range(WORD_BYTES - 1);
      if ($urandom_range(7) == 0) in.a_data ^= word_t'(1) << $urandom_range(WORD_BITS - 1);
      if ($urandom_range(7) == 0) in.a_ctl_par ^= 2'(1) << $urandom_range(1);
      if ($urandom_range(5) == 0) in.b_par ^= word_par_t'(1) << $urandom_range(WORD_BYTES - 1);
      if ($urandom_range(9) == 0) in = raise_b_valid(in);
      step(in);
    end
    drain("forward");
  endtask

  // A-word injection at every bit, then the other kinds, which leave the A word alone
  task automatic run_inject();
    inputs_t in;
    reset_tile();
    $display("[%0d] inject: kind 2 at each of the %0d bits", cycles, WORD_BITS);
    for (int index = 0; index < WORD_BITS; index++) begin
      repeat (SETTLE_CYCLES + 4) begin
        in = random_words();
        in.kind = KIND_A_WORD;
        in.bit_index = 8'(index);
        step(in);
      end
      if (index % 64 == 63) $display("[%0d] inject: bits up to %0d done", cycles, index);
    end

    for (int pass = 0; pass < 3; pass++) begin
      logic [1:0] kind;
      kind = pass == 0 ? KIND_OFF : pass == 1 ? KIND_RESULT : KIND_DROP;
      $display("[%0d] inject: kind %0d leaves the A word unchanged", cycles, kind);
      for (int n = 0; n < 16; n++) begin
        logic [7:0] index;
        index = 8'($urandom);
        repeat (SETTLE_CYCLES + 4) begin
          in = random_words();
          in.kind = kind;
          in.bit_index = index;
          step(in);
        end
      end
    end
    drain("inject");
  endtask

  // Chain entries with right and wrong parity pass an idle tile in order
  task automatic run_chain();
    logic [31:0] patterns [10] = '{32'h0000_0000, 32'h0101_0101, 32'hFEFE_FEFE, 32'hFFFF_FFFF, 32'h0000_0001,
                                   32'h0000_0100, 32'h0001_0000, 32'h0100_0000, 32'h8080_8080, 32'h7F7F_7F7F};
    inputs_t in;
    slot_t slot;
    reset_tile();

    // Drive each pattern right, then with each parity bit and one data and one tag bit wrong.
    $display("[%0d] chain: directed entries, back to back", cycles);
    foreach (patterns[p]) begin
      slot = make_slot(patterns[p], TAG_BITS'($urandom_range(12'h7FF)));
      in = idle_inputs();
      in.slot = slot;
      step(in);
      for (int position = 0; position < 6; position++) begin
        in.slot = corrupt(slot, position);
        step(in);
      end
      in.slot = corrupt(slot, 18 + $urandom_range(31));
      step(in);
      in.slot = corrupt(slot, 6 + $urandom_range(TAG_BITS - 1));
      step(in);
    end
    idle(3);

    // random entries with gaps, some already flagged above
    $display("[%0d] chain: random entries", cycles);
    for (int n = 0; n < 400; n++) begin
      in = idle_inputs();
      if ($urandom_range(3) != 0) begin
        slot = make_slot($urandom, TAG_BITS'($urandom_range(12'h7FF)));
        if ($urandom_range(7) == 0) slot = make_slot(slot.data, slot.tag | 12'h800);
        if ($urandom_range(2) == 0) slot = corrupt(slot, $urandom_range(SLOT_BITS - 2));
        in.slot = slot;
      end
      step(in);
    end

    // result and drop injection act on the tile's own results only
    for (int pass = 0; pass < 2; pass++) begin
      logic [1:0] kind;
      logic [7:0] index;
      kind = pass == 0 ? KIND_RESULT : KIND_DROP;
      index = 8'($urandom_range(31));
      $display("[%0d] chain: entries pass with injection kind %0d bit %0d", cycles, kind, index);
      for (int n = 0; n < 100; n++) begin
        in = idle_inputs();
        in.kind = kind;
        in.bit_index = index;
        if ($urandom_range(3) != 0) begin
          slot = make_slot($urandom, TAG_BITS'($urandom_range(12'h7FF)));
          if ($urandom_range(2) == 0) slot = corrupt(slot, $urandom_range(SLOT_BITS - 2));
          in.slot = slot;
        end
        step(in);
      end
    end
    drain("chain");
    if (entry_latency < 0) fail("no chain entry came out");
  endtask

  // ---------------------------------------------------------------------------------------------
  // main

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    void'($urandom(seed));
    previous = idle_inputs();
    $display("test %s, seed %0d, clk period %0.4f ns", test, seed, period);
    fork
      forever begin
        #(period / 2) clk = 1'b1;
        #(period - period / 2) clk = 1'b0;
      end
    join_none

    case (test)
      "forward": run_forward();
      "inject": run_inject();
      "chain": run_chain();
      "all": begin
        run_forward();
        run_inject();
        run_chain();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

endmodule
