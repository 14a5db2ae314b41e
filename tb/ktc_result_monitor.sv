// Result port monitor

`timescale 1ns/1ps

module ktc_result_monitor #(
  parameter int WORDS = 16384
) (
  input  logic         clk,
  input  logic         res_valid,
  input  logic [255:0] res_data,
  input  logic         res_last,
  output logic         res_ready
);

  localparam logic [31:0] QNAN = 32'h7FC0_0000;

  // expected words of every case read, in file order
  logic [255:0] image [WORDS];

  // settings, written by the bench top
  real skew = 0.1;
  int ready_percent = 100;
  bit hold = 0;
  bit enable = 0;
  int max_messages = 12;
  int seed = 0;
  bit seeded = 0;

  // products still to come, in drain order
  int queue_base[$];
  int queue_product[$];
  string queue_case[$];
  logic [15:0] queue_nan_tiles[$];
  logic [15:0] queue_flip_tiles[$];
  int queue_flip_bit[$];

  int errors = 0;
  int edge_count = 0;
  int word = 0;
  int products_done = 0;
  int words_done = 0;
  int last_edges[$];

  logic         s_valid, s_last;
  logic [255:0] s_data;
  bit           stalled = 0;
  bit           flushed = 0;
  logic [255:0] stalled_data;
  logic         stalled_last;

  initial res_ready = 0;

  always @(negedge clk) begin
    edge_count = edge_count + 1;
    s_valid = res_valid;
    s_data = res_data;
    s_last = res_last;
  end

  function automatic void complain(string text);
    errors++;
    if (errors <= max_messages) $display("ERROR result at %0t (edge %0d): %s", $realtime, edge_count, text);
  endfunction

  // Read a case's expected words to image[base] on
  task automatic read_file(input string path, input int base, input int count, output bit ok);
    logic [255:0] marker = {8{32'hDEC0_ADDE}};
    ok = 0;
    if (base + count > WORDS) begin
      $display("ERROR result image full: %s needs %0d words at %0d", path, count, base);
      return;
    end
    image[base + count - 1] = marker;
    if (base + count < WORDS) image[base + count] = marker;
    $readmemh(path, image, base);
    ok = image[base + count - 1] !== marker && (base + count >= WORDS || image[base + count] === marker);
    if (!ok) $display("ERROR %s does not hold exactly %0d words", path, count);
  endtask

  // Queue one product of normal mode. Outputs of the tiles in nan_tiles are expected as quiet NaN, and
  // outputs of the tiles in flip_tiles with bit flip_bit inverted.
  function automatic void expect_product(string name, int product, int base, logic [15:0] nan_tiles = '0,
                                         logic [15:0] flip_tiles = '0, int flip_bit = 0);
    queue_case.push_back(name);
    queue_product.push_back(product);
    queue_base.push_back(base);
    queue_nan_tiles.push_back(nan_tiles);
    queue_flip_tiles.push_back(flip_tiles);
    queue_flip_bit.push_back(flip_bit);
  endfunction

  // Forget the products in flight after a core reset. The first edge after the assertion is not
  // checked, because the sample before it may have been taken before the assertion.
  function automatic void flush();
    queue_case.delete();
    queue_product.delete();
    queue_base.delete();
    queue_nan_tiles.delete();
    queue_flip_tiles.delete();
    queue_flip_bit.delete();
    word = 0;
    stalled = 0;
    flushed = 1;
  endfunction

  function automatic int pending();
    return queue_base.size();
  endfunction

  function automatic logic [255:0] expected_word(int base, int index, logic [15:0] nan_tiles,
                                                 logic [15:0] flip_tiles, int flip_bit);
    logic [255:0] value = image[base + index];
    int quarter = index / 128;
    for (int r = 0; r < 4; r++) begin
      if (flip_tiles[4*r + quarter]) begin
        value[64*r + flip_bit] = !value[64*r + flip_bit];
        value[64*r + 32 + flip_bit] = !value[64*r + 32 + flip_bit];
      end
      if (nan_tiles[4*r + quarter]) value[64*r +: 64] = {QNAN, QNAN};
    end
    return value;
  endfunction

  task automatic check_word();
    logic [255:0] expected;
    if (queue_base.size() == 0) begin
      complain($sformatf("unexpected result word %h", s_data));
      return;
    end
    expected = expected_word(queue_base[0], word, queue_nan_tiles[0], queue_flip_tiles[0], queue_flip_bit[0]);
    if (s_data !== expected) begin
      for (int e = 0; e < 8; e++) begin
        if (s_data[32*e +: 32] !== expected[32*e +: 32]) begin
          complain($sformatf("case %s product %0d word %0d element %0d (output %0d,%0d): expected %08h got %08h",
                             queue_case[0], queue_product[0], word, e, 16*(e/2) + (word/8)%16,
                             16*(word/128) + 2*(word%8) + e%2, expected[32*e +: 32], s_data[32*e +: 32]));
          break;
        end
      end
    end
    if (s_last !== (word == 511)) begin
      complain($sformatf("case %s product %0d word %0d: res_last is %b", queue_case[0], queue_product[0], word, s_last));
    end
    words_done++;
    if (word == 511) begin
      word = 0;
      products_done++;
      last_edges.push_back(edge_count);
      void'(queue_case.pop_front());
      void'(queue_product.pop_front());
      void'(queue_base.pop_front());
      void'(queue_nan_tiles.pop_front());
      void'(queue_flip_tiles.pop_front());
      void'(queue_flip_bit.pop_front());
    end else begin
      word++;
    end
  endtask

  // Check and steer the port once a cycle
  initial begin
    wait (seeded);
    void'($urandom(seed));
    forever begin
      @(posedge clk);
      #(skew);
      if (flushed) begin
        flushed = 0;
        stalled = 0;
      end else if (enable) begin
        if (stalled) begin
          if (s_valid !== 1'b1) complain("res_valid dropped before the transfer");
          else if (s_data !== stalled_data || s_last !== stalled_last) complain("res_data or res_last changed under back-pressure");
        end
        stalled = 0;
        if (s_valid === 1'b1 && res_ready) begin
          check_word();
        end else if (s_valid === 1'b1) begin
          stalled = 1;
          stalled_data = s_data;
          stalled_last = s_last;
        end
      end
      res_ready = !hold && (ready_percent >= 100 || $urandom_range(99, 0) < ready_percent);
    end
  end

endmodule
