// Load port driver

`timescale 1ns/1ps

module ktc_load_driver #(
  parameter int WORDS = 65536
) (
  input  logic         clk,
  input  logic         ld_ready,
  output logic         ld_valid,
  output logic [255:0] ld_data,
  output logic         ld_last
);

  // load words of every case read, in file order
  logic [255:0] image [WORDS];

  // settings, written by the bench top
  real skew = 0.1;
  int gap_percent = 0;
  int gap_max = 4;
  bit junk = 0;
  bit abort = 0;

  int edge_count = 0;
  int sent = 0;
  bit busy = 0;
  int first_edge = -1;
  int last_edge = -1;
  logic s_ready;

  initial begin
    ld_valid = 0;
    ld_data = '0;
    ld_last = 0;
  end

  always @(negedge clk) begin
    edge_count = edge_count + 1;
    s_ready = ld_ready;
  end

  task automatic clk_step();
    @(posedge clk);
    #(skew);
  endtask

  // Fill the idle port with junk or zeros
  task automatic rest();
    ld_valid = 0;
    if (junk) begin
      for (int i = 0; i < 8; i++) ld_data[32*i +: 32] = $urandom;
      ld_last = $urandom_range(1, 0);
    end else begin
      ld_last = 0;
    end
  endtask

  // Read a case's load words to image[base] on
  task automatic read_file(input string path, input int base, input int count, output bit ok);
    logic [255:0] marker = {8{32'hDEC0_ADDE}};
    ok = 0;
    if (base + count > WORDS) begin
      $display("ERROR load image full: %s needs %0d words at %0d", path, count, base);
      return;
    end
    image[base + count - 1] = marker;
    if (base + count < WORDS) image[base + count] = marker;
    $readmemh(path, image, base);
    ok = image[base + count - 1] !== marker && (base + count >= WORDS || image[base + count] === marker);
    if (!ok) $display("ERROR %s does not hold exactly %0d words", path, count);
  endtask

  // Show one word without waiting for it to be taken
  task automatic present(input int index, input bit last);
    ld_valid = 1;
    ld_data = image[index];
    ld_last = last;
  endtask

  // Send image[base +: count], ld_last high on word last_at (none when negative)
  task automatic send(input int base, input int count, input int last_at);
    busy = 1;
    sent = 0;
    for (int i = 0; i < count && !abort; i++) begin
      if (gap_percent > 0 && $urandom_range(99, 0) < gap_percent) begin
        rest();
        repeat ($urandom_range(gap_max, 1)) clk_step();
      end
      ld_valid = 1;
      ld_data = image[base + i];
      ld_last = (i == last_at);
      do clk_step(); while (s_ready !== 1'b1 && !abort);
      if (abort) break;
      if (i == 0) first_edge = edge_count;
      last_edge = edge_count;
      sent++;
    end
    if (!abort) rest();
    busy = 0;
  endtask

endmodule
