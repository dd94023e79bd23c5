// Gate-level run of the final tile netlist, driven from one tile's pin dump of an RTL run.
module dcv_tile_power;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        scan_en;
  logic        scan_head;                     // chain 0 input; chain 1 follows chain 0 as in the top
  logic [1:0]  scan_out;
  logic [12:0] ctrl;
  logic [255:0] act_data;
  logic [31:0] wgt_data;
  logic [7:0]  skip_data;
  logic [7:0]  result_data;

  dcv_tile u_tile (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     ({scan_out[0], scan_head}),
    .scan_out    (scan_out),
    .ctrl        (ctrl),
    .act_data    (act_data),
    .wgt_data    (wgt_data),
    .skip_data   (skip_data),
    .result_data (result_data)
  );

  // STIMULUS AND CHECK
  // Each line holds the inputs that the RTL tile saw at a falling edge and the
  // outputs it gave there. Outputs are compared from the first falling edge
  // after the tile's reset has risen; scan_out is not compared, because the
  // RTL holds it at zero until the chains are stitched in layout.
  string        pins;
  string        saif;
  int           file;
  int           from_ns;
  int           to_ns;
  real          period_ns;
  logic [312:0] inputs;
  logic [9:0]   outputs;
  logic [1:0]   unused_scan;
  bit           was_reset = 1'b0;
  bit           checking = 1'b0;
  longint       checked = 0;

  initial begin
    if (!$value$plusargs("pins=%s", pins) || !$value$plusargs("to_ns=%d", to_ns))
      $fatal(1, "TILE ERROR +pins and +to_ns are required");
    file = $fopen(pins, "r");
    if (file == 0)
      $fatal(1, "TILE ERROR cannot read %s", pins);

    while ($realtime < to_ns) begin
      @(negedge clk);
      if ($fscanf(file, "%h %h\n", inputs, outputs) != 2) begin
        $display("TILE ERROR %s ends at %.1f ns, before %0d ns", pins, $realtime, to_ns);
        $finish;
      end
      if (checking && result_data !== outputs[7:0]) begin
        $display("TILE MISMATCH at %.1f ns: result_data %h, RTL %h", $realtime, result_data, outputs[7:0]);
        $finish;
      end
      checked += checking;
      {rst_n, scan_en, unused_scan, ctrl, act_data, wgt_data, skip_data} = inputs;
      scan_head = unused_scan[0];
      was_reset |= !rst_n;
      checking |= was_reset && rst_n;
    end
    $display("TILE PASS %0d cycles compared, to %0d ns", checked, int'($realtime));
    $finish;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ACTIVITY WINDOW
  initial begin
    if ($value$plusargs("saif=%s", saif) && $value$plusargs("from_ns=%d", from_ns)) begin
      #(from_ns * 1ns);
      $dumpfile(saif);
      $dumpvars;
    end
  end

endmodule
