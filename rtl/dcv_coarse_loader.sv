// Coarse stream loader for the weight set and the coarse strip buffer, with their macro ports.
module dcv_coarse_loader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stream_rst_n,     // raw port reset, clears coarse_tready at its first edge

  // COARSE STREAM
  input  logic [63:0]      coarse_tdata,
  input  logic             coarse_tvalid,
  input  logic             coarse_tuser,
  output logic             coarse_tready,

  // JOB
  input  logic             job_busy,
  input  logic             job_begin,
  input  logic             job_pending,
  input  logic             job_active,
  input  logic             weights_allowed,
  input  logic [1:0]       job_strips,
  input  logic [5:0]       job_height,
  input  logic [5:0]       job_depth,
  input  logic             act_strip_done,
  output logic             weights_quiet,
  output logic             coarse_strip_stored,

  // COMPUTE READS
  input  logic             act_read,
  input  logic             act_pair,
  input  logic [7:0]       act_address,
  input  logic             weight_read,
  input  logic [7:0]       weight_address,

  // MACRO PORTS
  // Coarse macro m = 2 * pair + half, weight macro q holds tiles 4q to 4q+3
  output logic [3:0]       coarse_enable,
  output logic [3:0]       coarse_write_enable,
  output logic [3:0][7:0]  coarse_address,
  output logic [3:0]       weight_enable,
  output logic [3:0]       weight_write_enable,
  output logic [3:0][7:0]  weight_address_out,
  output logic [127:0]     write_data
);

  localparam logic [10:0] LAST_WEIGHT_BEAT = 11'd1727;

  logic reset;

  assign reset = !rst_n;

  // HANDSHAKE
  logic ready_q;
  logic write_valid;
  logic accept;
  logic weight_accept;
  logic data_accept;
  logic odd_beat;

  assign coarse_tready = ready_q;
  assign accept = coarse_tvalid && coarse_tready;
  assign weight_accept = accept && coarse_tuser;
  assign data_accept = accept && !coarse_tuser;

  // STRIP GEOMETRY
  logic last_x;
  logic last_y;
  logic last_z;
  logic final_strip;
  logic strip_pair;
  logic strip_end;

  dcv_strip_walker u_walker (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .size_strips (job_strips),
    .size_height (job_height),
    .size_depth  (job_depth),
    .restart     (job_begin),
    .advance     (strip_end),
    .last_x      (last_x),
    .last_y      (last_y),
    .last_z      (last_z),
    .final_strip (final_strip),
    .parity      (strip_pair)
  );

  // WALK
  // Data beats walk column by column, the rows inside the volume, four beats each.
  logic        walk_clk;
  logic [10:0] weight_beat;
  logic [10:0] weight_beat_next;
  logic        weight_set_open;           // a weight set is partly received after this cycle
  logic [4:0]  column;
  logic [1:0]  row;
  logic [1:0]  beat;
  logic        last_row;
  logic        last_column;

  assign last_row = row == {!last_z, !last_y};
  assign last_column = column == (last_x ? 5'd15 : 5'd16);
  assign strip_end = data_accept && beat == 2'd3 && last_row && last_column;
  assign odd_beat = coarse_tuser ? weight_beat[0] : beat[0];

  // Both compares come from the counter flops, so the stream input only drives the last mux.
  always_comb begin
    weight_beat_next = weight_beat;
    weight_set_open = weight_beat != 11'd0;
    if (weight_accept) begin
      weight_beat_next = weight_beat == LAST_WEIGHT_BEAT ? 11'd0 : weight_beat + 11'd1;
      weight_set_open = weight_beat != LAST_WEIGHT_BEAT;
    end
  end

  dcv_clock_gate u_cg_walk (
    .clk         (clk),
    .enable      (reset || job_begin || accept),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (reset) begin
      weight_beat <= '0;
    end else begin
      weight_beat <= weight_beat_next;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (reset || job_begin) begin
      column <= '0;
      row <= '0;
      beat <= '0;
    end else if (data_accept) begin
      beat <= beat + 2'd1;
      if (beat == 2'd3) begin
        if (last_row) begin
          row <= '0;
          column <= last_column ? 5'd0 : column + 5'd1;
        end else if (!last_y && !row[0]) begin
          row <= {row[1], 1'b1};
        end else begin
          row <= 2'b10;
        end
      end
    end
  end

  // FLOW CONTROL
  // tready is a flop, so the kind of the next beat is taken from a beat held on the port, else
  // from the stream order: the rest of a weight set, then the job's coarse data. Between the two
  // it waits a cycle for the beat to show its kind. A started job stays pending until the beat at
  // the head of the stream shows whether a weight set comes first.
  logic       flow_clk;
  logic [1:0] ahead;
  logic [1:0] ahead_next;
  logic       data_done;
  logic       data_done_next;
  logic       beat_held;
  logic       weight_ok_next;
  logic       data_ok_next;
  logic       data_expected_next;
  logic       ready_next;

  assign ahead_next = ahead + {1'b0, strip_end} - {1'b0, act_strip_done};
  assign data_done_next = !job_begin && (data_done || (strip_end && final_strip));
  assign beat_held = coarse_tvalid && !accept;
  assign weight_ok_next = weights_allowed;
  assign data_expected_next = job_active && !data_done_next;
  assign data_ok_next = data_expected_next && ahead_next != 2'd2;

  always_comb begin
    if (beat_held)
      ready_next = coarse_tuser ? weight_ok_next : data_ok_next;
    else if (weight_set_open)
      ready_next = weight_ok_next;
    else if (data_expected_next)
      ready_next = data_ok_next;
    else
      ready_next = 1'b0;
  end

  dcv_clock_gate u_cg_flow (
    .clk         (clk),
    .enable      (reset || job_busy || coarse_tvalid || ready_q || write_valid),
    .test_enable (scan_en),
    .gated_clk   (flow_clk)
  );

  always_ff @(posedge flow_clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      ahead <= '0;
      data_done <= 1'b0;
      weights_quiet <= 1'b0;
      coarse_strip_stored <= 1'b0;
    end else begin
      ready_q <= ready_next;
      ahead <= job_begin ? 2'd0 : ahead_next;
      data_done <= data_done_next;
      weights_quiet <= job_pending && !weight_set_open && coarse_tvalid && !coarse_tuser;
      coarse_strip_stored <= strip_end;
    end

    // The port reset clears the handshake flop at its first edge, two cycles
    // before the core reset arrives, so that no transfer is taken once rst_n is sampled low.
    if (!stream_rst_n) begin
      ready_q <= 1'b0;
    end
  end

  // BEAT PACKING
  // The even beat waits in the holding register, the odd beat completes a 128-bit word that is
  // written in the next cycle.
  logic        hold_clk;
  logic        write_clk;
  logic [63:0] hold;
  logic        write_weight;
  logic [1:0]  write_macro;
  logic [7:0]  write_address;

  dcv_clock_gate u_cg_hold (
    .clk         (clk),
    .enable      (reset || (accept && !odd_beat)),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= coarse_tdata;
  end

  dcv_clock_gate u_cg_write (
    .clk         (clk),
    .enable      (reset || accept || write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset)
      write_valid <= 1'b0;
    else
      write_valid <= accept && odd_beat;
  end

  always_ff @(posedge write_clk) begin
    if (accept && odd_beat) begin
      write_weight <= coarse_tuser;
      write_data <= {coarse_tdata, hold};
      if (coarse_tuser) begin
        write_macro <= weight_beat[2:1];
        write_address <= weight_beat[10:3];
      end else begin
        write_macro <= {strip_pair, beat[1]};
        write_address <= {1'b0, row, column};
      end
    end
  end

  // MACRO PORTS
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      coarse_write_enable[macro] = write_valid && !write_weight && write_macro == 2'(macro);
      coarse_enable[macro] = coarse_write_enable[macro] || (act_read && act_pair == macro[1]);
      coarse_address[macro] = coarse_write_enable[macro] ? write_address : act_address;
      weight_write_enable[macro] = write_valid && write_weight && write_macro == 2'(macro);
      weight_enable[macro] = weight_write_enable[macro] || weight_read;
      weight_address_out[macro] = weight_write_enable[macro] ? write_address : weight_address;
    end
  end

  // CHECKS
  property coarse_port_single;
    @(posedge clk) disable iff (reset || !stream_rst_n)
      write_valid && !write_weight |-> !(act_read && act_pair == write_macro[1]);
  endproperty

  property weight_port_single;
    @(posedge clk) disable iff (reset || !stream_rst_n)
      write_valid && write_weight |-> !weight_read;
  endproperty

  property loader_ahead_bound;
    @(posedge clk) disable iff (reset || !stream_rst_n)
      ahead != 2'd3;
  endproperty

  assert property (coarse_port_single);
  assert property (weight_port_single);
  assert property (loader_ahead_bound);

endmodule
