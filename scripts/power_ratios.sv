// Activity dump of the design under test over one window of a testbench run.
module dcv_power_dump;

  int    from_ns;
  int    to_ns;
  string file;

  initial begin
    if ($value$plusargs("dump_from_ns=%d", from_ns) && $value$plusargs("dump_to_ns=%d", to_ns)
        && $value$plusargs("dump_file=%s", file)) begin
      #(from_ns * 1ns);
      $dumpfile(file);
      $dumpvars;
      #((to_ns - from_ns) * 1ns);
      $display("DUMP %0d %0d", from_ns, int'($realtime));
      $finish;
    end
  end

endmodule

// PIN DUMP OF EACH TILE
// One line at every falling clock edge, from time zero: the tile's inputs,
// then its outputs, in hexadecimal. Every tile input changes only after a
// rising edge, so the falling edge sees the values that the next rising edge
// captures.
module dcv_tile_pin_dump
  import dcv_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic                        scan_en,
  input logic [TILE_SCAN_CHAINS-1:0] scan_in,
  input logic [TILE_SCAN_CHAINS-1:0] scan_out,
  input logic [CTRL_WIDTH-1:0]       ctrl,
  input logic [8*LANES-1:0]          act_data,
  input logic [31:0]                 wgt_data,
  input logic [7:0]                  skip_data,
  input logic [7:0]                  result_data
);

  int    file = 0;
  string folder;
  string path;
  int    tile;

  initial begin
    if ($value$plusargs("pin_dump=%s", folder)) begin
      path = $sformatf("%m");
      tile = -1;
      for (int position = 0; position + 7 < path.len(); position++) begin
        if (tile < 0 && path.substr(position, position + 6) == "g_tile[") begin
          tile = 0;
          for (int digit = position + 7; path[digit] >= "0" && path[digit] <= "9"; digit++)
            tile = tile * 10 + int'(path[digit] - "0");
        end
      end
      if (tile < 0)
        $fatal(1, "PIN DUMP no tile index in %s", path);
      file = $fopen($sformatf("%s/tile%0d.pins", folder, tile), "w");
      if (file == 0)
        $fatal(1, "PIN DUMP cannot write %s/tile%0d.pins", folder, tile);
    end
  end

  always @(negedge clk) begin
    if (file != 0)
      $fwrite(file, "%h %h\n", {rst_n, scan_en, scan_in, ctrl, act_data, wgt_data, skip_data},
              {scan_out, result_data});
  end

  final begin
    if (file != 0)
      $fclose(file);
  end

endmodule

bind dcv_tb dcv_power_dump u_power_dump ();
bind dcv_tile dcv_tile_pin_dump u_pin_dump (.*);
