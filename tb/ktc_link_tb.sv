// Keflavik-TC link fault testbench

`timescale 1ns/1ps

module ktc_link_tb;

  ktc_white_box_tb white_box ();

  initial white_box.tb.link_bench = 1;

  // Links into the tiles of rows 1 to 3. While a link is armed, the selected bit of the B word from
  // the tile to the north, or of the result chain entry, is inverted on the steps or entries of the
  // selected passes, counted from the arming by the pass tag. The bit is read after each release,
  // and the inverted word is forced until the next clock edge has taken it. The top's wire into the
  // tile port is forced, because the simulator forces no input port, and a forced output port
  // would keep its value after the release.
  for (genvar r = 1; r < 4; r++) begin : g_link_row
    for (genvar c = 0; c < 4; c++) begin : g_link_col
      logic [255:0] word;
      logic [31:0]  entry;
      logic [13:0]  ctl;
      logic [11:0]  tag;
      logic         pass_tag;
      int           pass;
      bit           hit;

      initial begin
        forever begin
          wait (white_box.tb.link_armed && white_box.tb.link_row == r && white_box.tb.link_column == c);
          pass = -1;
          while (white_box.tb.link_armed) begin
            @(negedge white_box.tb.clk);
            hit = 0;

            // count the passes on the step control or the chain tag
            if (white_box.tb.link_kind == 1) begin
              ctl = white_box.tb.dut.g_row[r].g_col[c].u_tile.a_in_ctl;
              if (ctl[0] === 1'b1) begin
                if (pass < 0 || ctl[6] !== pass_tag) begin
                  pass++;
                  pass_tag = ctl[6];
                end
                hit = pass < 8 && white_box.tb.link_passes[pass]
                      && (!white_box.tb.link_last_pair || (ctl[10:7] == 4'd15 && ctl[13:11] == 3'd7));
              end
            end else begin
              tag = white_box.tb.dut.g_row[r].g_col[c].u_tile.acc_in_tag;
              if (white_box.tb.dut.g_row[r].g_col[c].u_tile.acc_in_valid === 1'b1) begin
                if (pass < 0 || tag[10] !== pass_tag) begin
                  pass++;
                  pass_tag = tag[10];
                end
                hit = pass < 8 && white_box.tb.link_passes[pass]
                      && (!white_box.tb.link_last_pair || (tag[7:4] == 4'd15 && tag[3:1] == 3'd7));
              end
            end

            // invert the bit until the tile has taken it
            if (hit) begin
              white_box.tb.link_forced++;
              if (white_box.tb.link_kind == 1) begin
                word = white_box.tb.dut.g_row[r].g_col[c].u_tile.b_in_data;
                word[white_box.tb.link_bit] = !word[white_box.tb.link_bit];
                force white_box.tb.dut.b_data[r][c] = word;
              end else begin
                entry = white_box.tb.dut.g_row[r].g_col[c].u_tile.acc_in_data;
                entry[white_box.tb.link_bit] = !entry[white_box.tb.link_bit];
                force white_box.tb.dut.acc_data[r][c] = entry;
              end
              @(posedge white_box.tb.clk);
              #(white_box.tb.skew);
              release white_box.tb.dut.b_data[r][c];
              release white_box.tb.dut.acc_data[r][c];
            end
          end
        end
      end
    end
  end

endmodule
