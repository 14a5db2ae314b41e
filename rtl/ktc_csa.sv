// Carry-save adder tree

module ktc_csa #(
  parameter int INPUTS = 8,
  parameter int OUTPUTS = 2,
  parameter int WIDTH = 16
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

  // rows left after a number of 3:2 levels
  function automatic int rows_at(input int level);
    int rows;
    rows = INPUTS;
    for (int l = 0; l < level; l++) begin
      if (rows > OUTPUTS) begin
        rows = rows - rows / 3;
      end
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int count;
    rows = INPUTS;
    count = 0;
    for (int l = 0; l < 64; l++) begin
      if (rows > OUTPUTS) begin
        rows = rows - rows / 3;
        count++;
      end
    end
    return count;
  endfunction

  // first row of each level in the row store
  function automatic int offset(input int level);
    int total;
    total = 0;
    for (int l = 0; l < level; l++) begin
      total += rows_at(l);
    end
    return total;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL = rows_at(LEVELS);
  localparam int TOTAL = offset(LEVELS + 1);

  logic [WIDTH-1:0] rows [TOTAL];

  for (genvar k = 0; k < INPUTS; k++) begin : g_input
    assign rows[k] = rows_in[k];
  end

  // reduce three rows to two per full adder group
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int BASE = offset(l);
    localparam int NEXT = offset(l + 1);
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] carry;

      assign x = rows[BASE + 3 * g];
      assign y = rows[BASE + 3 * g + 1];
      assign z = rows[BASE + 3 * g + 2];
      assign carry = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      assign rows[NEXT + 2 * g] = x ^ y ^ z;
      assign rows[NEXT + 2 * g + 1] = {carry, 1'b0};
    end

    for (genvar k = 0; k < COUNT % 3; k++) begin : g_pass
      assign rows[NEXT + 2 * GROUPS + k] = rows[BASE + 3 * GROUPS + k];
    end
  end

  for (genvar k = 0; k < OUTPUTS; k++) begin : g_output
    if (k < FINAL) begin : g_row
      assign rows_out[k] = rows[offset(LEVELS) + k];
    end else begin : g_zero
      assign rows_out[k] = '0;
    end
  end

endmodule
