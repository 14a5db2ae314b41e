// Result chain and holding buffer

module ktc_result_chain
  import ktc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // local results
  input  logic                    push,
  input  logic [31:0]             push_data,
  input  logic [TAG_BITS-1:0]     push_tag,

  // chain
  input  logic                    acc_in_valid,
  input  logic [31:0]             acc_in_data,
  input  logic [TAG_BITS-1:0]     acc_in_tag,
  input  logic [ACC_PAR_BITS-1:0] acc_in_par,
  output logic                    acc_out_valid,
  output logic [31:0]             acc_out_data,
  output logic [TAG_BITS-1:0]     acc_out_tag,
  output logic [ACC_PAR_BITS-1:0] acc_out_par,
  output logic                    parity_error
);

  localparam int DEPTH = 4;

  // chain input register
  logic                    in_valid_q;
  logic [31:0]             in_data_q;
  logic [TAG_BITS-1:0]     in_tag_q;
  logic [ACC_PAR_BITS-1:0] in_par_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= acc_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= acc_in_data;
    in_tag_q <= acc_in_tag;
    in_par_q <= acc_in_par;
  end

  // check the slot, and flag a failing entry with its parity made again
  logic [TAG_BITS-1:0] passed_tag;

  assign parity_error = acc_parity(in_valid_q, in_data_q, in_tag_q) != in_par_q;
  assign passed_tag = {in_tag_q[TAG_LINK] | parity_error, in_tag_q[TAG_LINK-1:0]};

  // holding buffer
  logic [31:0]         buffer_data_q [DEPTH];
  logic [TAG_BITS-1:0] buffer_tag_q [DEPTH];
  logic [1:0]          write_ptr_q;
  logic [1:0]          read_ptr_q;
  logic [2:0]          count_q;
  logic                pop;

  assign pop = ~in_valid_q & (count_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_data_q[write_ptr_q] <= push_data;
      buffer_tag_q[write_ptr_q] <= push_tag;
    end
  end

  // Results arrive at most two per pair, and the slots ahead of them drain
  // within a few cycles, so a full buffer means a broken schedule.
  always_ff @(posedge clk) begin
    if (rst_n && push && !pop) begin
      assert (count_q != 3'(DEPTH));
    end
  end

  // pass the slot, or insert the oldest result into an empty one
  logic                    out_valid_q;
  logic [31:0]             out_data_q;
  logic [TAG_BITS-1:0]     out_tag_q;
  logic [ACC_PAR_BITS-1:0] out_par_q;
  logic [31:0]             head_data;
  logic [TAG_BITS-1:0]     head_tag;

  assign head_data = buffer_data_q[read_ptr_q];
  assign head_tag = buffer_tag_q[read_ptr_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
      out_tag_q <= '0;
      out_par_q <= '0;
    end else if (in_valid_q) begin
      out_valid_q <= 1'b1;
      out_data_q <= in_data_q;
      out_tag_q <= passed_tag;
      out_par_q <= parity_error ? acc_parity(1'b1, in_data_q, passed_tag) : in_par_q;
    end else if (pop) begin
      out_valid_q <= 1'b1;
      out_data_q <= head_data;
      out_tag_q <= head_tag;
      out_par_q <= acc_parity(1'b1, head_data, head_tag);
    end else begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
      out_tag_q <= '0;
      out_par_q <= '0;
    end
  end

  assign acc_out_valid = out_valid_q;
  assign acc_out_data = out_data_q;
  assign acc_out_tag = out_tag_q;
  assign acc_out_par = out_par_q;

endmodule
