// Keflavik-TC shared definitions

package ktc_pkg;

  // sizing
  localparam int LANES = 16;
  localparam int ROWS = 4;
  localparam int COLS = 4;
  localparam int TILES = ROWS * COLS;
  localparam int WORD_BITS = 256;
  localparam int WORD_BYTES = WORD_BITS / 8;
  localparam int SCAN_TILE = 4;
  localparam int SCAN_TOP = 20;

  // format codes
  localparam logic [1:0] FMT_BF16 = 2'd0;
  localparam logic [1:0] FMT_E4M3 = 2'd1;
  localparam logic [1:0] FMT_E5M2 = 2'd2;

  // step control carried with every A word
  localparam int CTL_BITS = 14;
  localparam int CTL_VALID = 0;
  localparam int CTL_SEL = 1;
  localparam int CTL_FIRST = 2;
  localparam int CTL_LAST = 3;
  localparam int CTL_FMT_LO = 4;
  localparam int CTL_TAG = 6;
  localparam int CTL_I_LO = 7;
  localparam int CTL_JP_LO = 11;

  // result chain tag
  localparam int TAG_BITS = 12;
  localparam int TAG_J_LO = 0;
  localparam int TAG_I_LO = 4;
  localparam int TAG_ROW_LO = 8;
  localparam int TAG_PASS = 10;
  localparam int TAG_LINK = 11;
  localparam int ACC_PAR_BITS = 6;

  // injection kinds
  localparam logic [1:0] INJ_OFF = 2'd0;
  localparam logic [1:0] INJ_RESULT = 2'd1;
  localparam logic [1:0] INJ_A_WORD = 2'd2;
  localparam logic [1:0] INJ_DROP = 2'd3;

  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;

  // even parity of each byte
  function automatic logic [WORD_BYTES-1:0] word_parity(input logic [WORD_BITS-1:0] data);
    for (int b = 0; b < WORD_BYTES; b++) begin
      word_parity[b] = ^data[8*b +: 8];
    end
  endfunction

  function automatic logic [1:0] ctl_parity(input logic [CTL_BITS-1:0] ctl);
    ctl_parity[0] = ^ctl[7:0];
    ctl_parity[1] = ^ctl[CTL_BITS-1:8];
  endfunction

  function automatic logic [ACC_PAR_BITS-1:0] acc_parity(input logic valid, input logic [31:0] data, input logic [TAG_BITS-1:0] tag);
    for (int b = 0; b < 4; b++) begin
      acc_parity[b] = ^data[8*b +: 8];
    end
    acc_parity[4] = ^tag[7:0];
    acc_parity[5] = ^{valid, tag[TAG_BITS-1:8]};
  endfunction

endpackage
