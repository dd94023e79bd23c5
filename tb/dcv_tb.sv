module dcv_tb;

  // ADDRESS MAP
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SIZE = 12'h008;
  localparam logic [11:0] MASK = 12'h00C;
  localparam logic [11:0] QUANT = 12'h040;
  localparam logic [31:0] SIZE_FIELDS = 32'h003F_3F03;
  localparam logic [31:0] MASK_FIELDS = 32'h0000_FFFF;
  localparam logic [31:0] QUANT_FIELDS = 32'h001F_FFFF;

  // LIMITS
  localparam int WEIGHT_BEATS = 1728;
  localparam int STRIP_BEATS = 256;
  localparam int STRIP_CYCLES = 432;
  localparam int SUSTAINED_LIMIT = 28672;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int DRAIN_LEAD = 280;           // lands rst_n in the 16-cycle final drain
  localparam int SPLIT_WEIGHT_BEATS = 501;   // beats taken before a word's odd beat is held back
  localparam int SPLIT_VOXEL_BEATS = 37;
  localparam int IMAGE_DEPTH = 16384;
  localparam int MAX_JOBS = 8;
  localparam int REPORT_LIMIT = 100;
  localparam int ACCESS_DONE = 0;            // reg_master status codes
  localparam int ACCESS_ABORTED = 1;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic streams_on = 1'b0;                   // sources and sink run, otherwise they are flushed
  logic judge = 1'b0;
  int   cycle = 0;

  // PORTS
  logic [63:0] coarse_tdata;
  logic        coarse_tvalid;
  logic        coarse_tready;
  logic        coarse_tlast;
  logic        coarse_tuser;
  logic [63:0] skip_tdata;
  logic        skip_tvalid;
  logic        skip_tready;
  logic        skip_tlast;
  logic        skip_tuser;                   // not a port of the design
  logic [63:0] fine_tdata;
  logic        fine_tvalid;
  logic        fine_tready;
  logic        fine_tlast;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  dcv dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .coarse_tdata  (coarse_tdata),
    .coarse_tvalid (coarse_tvalid),
    .coarse_tready (coarse_tready),
    .coarse_tlast  (coarse_tlast),
    .coarse_tuser  (coarse_tuser),
    .skip_tdata    (skip_tdata),
    .skip_tvalid   (skip_tvalid),
    .skip_tready   (skip_tready),
    .skip_tlast    (skip_tlast),
    .fine_tdata    (fine_tdata),
    .fine_tvalid   (fine_tvalid),
    .fine_tready   (fine_tready),
    .fine_tlast    (fine_tlast),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  axis_source coarse_source (
    .clk    (clk),
    .enable (streams_on),
    .cycle  (cycle),
    .tdata  (coarse_tdata),
    .tvalid (coarse_tvalid),
    .tready (coarse_tready),
    .tlast  (coarse_tlast),
    .tuser  (coarse_tuser)
  );

  axis_source skip_source (
    .clk    (clk),
    .enable (streams_on),
    .cycle  (cycle),
    .tdata  (skip_tdata),
    .tvalid (skip_tvalid),
    .tready (skip_tready),
    .tlast  (skip_tlast),
    .tuser  (skip_tuser)
  );

  axis_sink fine_sink (
    .clk    (clk),
    .enable (streams_on),
    .cycle  (cycle),
    .tdata  (fine_tdata),
    .tvalid (fine_tvalid),
    .tready (fine_tready),
    .tlast  (fine_tlast)
  );

  reg_master master (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .judge     (judge),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // RUN STATE
  string       test = "";
  string       cases = "tests/cases/vectors";
  string       case_name = "";
  int          seed = 1;
  real         period_ns = 1.0;
  real         cfg_offset_ns = 0.0;
  int          watchdog_cycles = 200000;
  int          passed = 0;
  int          failed = 0;
  int          reports = 0;
  logic        finished = 1'b0;
  int          reset_checks = 0;
  int          fine_valid_cycles = 0;
  int unsigned random_state = 1;
  realtime     reset_end_time = 0.0;
  int          cfg_reset_cycle = 0;          // last cfg_clk cycle before the design samples cfg_rst_n low

  int          job_count = 0;
  int          coarse_beats[MAX_JOBS];
  int          skip_beats[MAX_JOBS];
  int          fine_beats[MAX_JOBS];
  logic [31:0] job_config[MAX_JOBS][19];     // SIZE, MASK, QUANT 0 to 15, weight set flag
  logic [65:0] image[IMAGE_DEPTH];

  always @(posedge clk)
    cycle <= cycle + 1;

  // REPORTING

  task automatic check(input bit ok, input string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      reports++;
      if (reports <= REPORT_LIMIT)
        $display("BENCH MISMATCH %s (cycle %0d, %0t)", message, cycle, $realtime);
    end
  endtask

  task automatic finish_run();
    int total_passed;
    int total_failed;

    if (finished)
      return;
    finished = 1'b1;
    total_passed = passed + fine_sink.passed + master.passed + reset_checks;
    total_failed = failed + fine_sink.failed + master.failed;
    total_passed += fine_sink.column_edge_checks + fine_sink.row_edge_checks + fine_sink.plane_edge_checks
                    + fine_sink.mask_checks - fine_sink.edge_failures - fine_sink.mask_failures;
    total_failed += fine_sink.edge_failures + fine_sink.mask_failures;
    $display("%s: %0d fine beats checked, %0d acknowledges, cfg_clk offset %.3f ns, %0d cycles",
             test, fine_sink.received, master.ack_rises, cfg_offset_ns, cycle);
    if (reports > REPORT_LIMIT || fine_sink.reports > REPORT_LIMIT || master.reports > REPORT_LIMIT)
      $display("Mismatch messages stop after %0d from each checker", REPORT_LIMIT);
    $display("%0d passed, %0d failed", total_passed, total_failed);
    if (total_failed == 0 && total_passed > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // The caller is held here, because $finish takes effect only at the end of the time step
  task automatic abort_run(input string message);
    check(1'b0, message);
    finish_run();
    forever @(negedge clk);
  endtask

  always @(posedge clk) begin
    if (cycle == watchdog_cycles)
      abort_run($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog_cycles));
  end

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // OUTPUTS DURING RESET
  // Checked from the first edge that samples rst_n low to the edge that first samples it high.

  logic reset_sampled = 1'b1;

  always @(posedge clk) begin
    if (!reset_sampled) begin
      reset_checks++;
      if (coarse_tready || skip_tready || fine_tvalid) begin
        reset_checks--;
        check(1'b0, $sformatf("during rst_n: coarse_tready %0b skip_tready %0b fine_tvalid %0b",
                              coarse_tready, skip_tready, fine_tvalid));
      end
    end
    reset_sampled <= rst_n;
    if (streams_on && fine_tvalid)
      fine_valid_cycles++;
  end

  // WEIGHT BEATS DURING A JOB
  // While job_voxels is set, no weight beat may be taken between the running job's first and last
  // voxel beat. Counted at the port, so that a beat taken in the cycle of a check is counted once.

  int voxels_taken = 0;
  int job_voxels_from = 0;
  int job_voxels = 0;

  always @(posedge clk) begin
    if (coarse_tvalid && coarse_tready) begin
      if (!coarse_tuser)
        voxels_taken++;
      else if (job_voxels > 0)
        check(voxels_taken <= job_voxels_from || voxels_taken >= job_voxels_from + job_voxels,
              $sformatf("weight beat taken with %0d of the job's %0d voxel beats taken",
                        voxels_taken - job_voxels_from, job_voxels));
    end
  end

  task automatic watch_job(input int job);
    job_voxels_from = voxels_taken;
    job_voxels = coarse_beats[job];
  endtask

  // RESETS
  // Driven on the falling edge, as every input the main thread drives.

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    streams_on = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    streams_on = 1'b1;
    reset_end_time = $realtime;
  endtask

  task automatic cfg_reset();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_reset_cycle = master.cycle;
    repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // Both start within one clk cycle, at their minimum lengths
  task automatic both_resets();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    fork
      core_reset();
      begin
        repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // REGISTER ACCESS

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int          status;

    master.access(1'b1, addr, data, unused, status);
    check(status == ACCESS_DONE, $sformatf("write of %08h to %03h ended with status %0d", data, addr, status));
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    int status;

    master.access(1'b0, addr, 32'h0, data, status);
    check(status == ACCESS_DONE, $sformatf("read of %03h ended with status %0d", addr, status));
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;

    read_register(addr, data);
    check(data == value, $sformatf("register %03h reads %08h, expected %08h", addr, data, value));
  endtask

  task automatic expect_status(input logic busy, input int strips);
    expect_register(STATUS, {1'b0, 15'(strips), 15'h0, busy});
  endtask

  task automatic wait_idle(input int limit);
    logic [31:0] data;
    int          start;

    start = cycle;
    do begin
      read_register(STATUS, data);
      if (cycle - start > limit)
        abort_run($sformatf("BUSY still 1 after %0d cycles", limit));
    end while (data[0]);
  endtask

  task automatic start_job();
    write_register(CONTROL, 32'h1);
  endtask

  // TEST VECTORS

  task automatic require_file(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0)
      abort_run($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  function automatic string job_file(input int job, input string kind);
    return $sformatf("%s/%s/job%0d_%s.hex", cases, case_name, job, kind);
  endfunction

  task automatic load_stream(input string path, input int count);
    require_file(path);
    if (count <= 0 || count > IMAGE_DEPTH)
      abort_run($sformatf("%s: %0d beats do not fit the bench", path, count));
    for (int index = 0; index < IMAGE_DEPTH; index++)
      image[index] = {2'b10, 64'h0};
    $readmemh(path, image, 0, count - 1);
    for (int index = 0; index < count; index++)
      if (image[index][65])
        abort_run($sformatf("%s ends after %0d of %0d beats", path, index, count));
  endtask

  task automatic read_case(input string name);
    logic [31:0] counts[1 + 3 * MAX_JOBS];
    logic [31:0] words[20];
    string       path;

    case_name = name;
    path = $sformatf("%s/%s/jobs.hex", cases, name);
    require_file(path);
    foreach (counts[index])
      counts[index] = '1;
    $readmemh(path, counts);
    job_count = int'(counts[0]);
    if (job_count < 1 || job_count > MAX_JOBS)
      abort_run($sformatf("%s gives %0d jobs", path, job_count));
    for (int job = 0; job < job_count; job++) begin
      coarse_beats[job] = int'(counts[1 + 3 * job]);
      skip_beats[job] = int'(counts[2 + 3 * job]);
      fine_beats[job] = int'(counts[3 + 3 * job]);
      if (counts[3 + 3 * job] == '1)
        abort_run($sformatf("%s ends before job %0d", path, job));

      path = job_file(job, "config");
      require_file(path);
      foreach (words[index])
        words[index] = '1;
      $readmemh(path, words);
      if (words[18] == '1 || words[19] != '1)
        abort_run($sformatf("%s does not hold 19 words", path));
      for (int index = 0; index < 19; index++)
        job_config[job][index] = words[index];
      if (fine_beats[job] != STRIP_BEATS * job_strips(job))
        abort_run($sformatf("%s job %0d: %0d fine beats for %0d strips", name, job, fine_beats[job], job_strips(job)));
    end
  endtask

  function automatic int job_width(input int job);
    return 16 * (int'(job_config[job][0][1:0]) + 1);
  endfunction

  function automatic int job_height(input int job);
    return int'(job_config[job][0][13:8]) + 1;
  endfunction

  function automatic int job_depth(input int job);
    return int'(job_config[job][0][21:16]) + 1;
  endfunction

  function automatic int job_strips(input int job);
    return job_width(job) / 16 * job_height(job) * job_depth(job);
  endfunction

  function automatic bit job_has_weights(input int job);
    return job_config[job][18][0];
  endfunction

  // Coarse beats of all strips before the given one
  function automatic int coarse_offset(input int job, input int strip);
    int total;
    int index;
    int columns;
    int rows;

    total = 0;
    index = 0;
    for (int z = 0; z < job_depth(job); z++)
      for (int y = 0; y < job_height(job); y++)
        for (int x = 0; x < job_width(job) / 16; x++) begin
          if (index == strip)
            return total;
          columns = (16 * x + 16 < job_width(job)) ? 17 : 16;
          rows = (y + 1 < job_height(job) ? 2 : 1) * (z + 1 < job_depth(job) ? 2 : 1);
          total += 4 * columns * rows;
          index++;
        end
    return total;
  endfunction

  task automatic program_job(input int job);
    write_register(SIZE, job_config[job][0]);
    write_register(MASK, job_config[job][1]);
    for (int channel = 0; channel < 16; channel++)
      write_register(QUANT + 12'(4 * channel), job_config[job][2 + channel]);
  endtask

  task automatic queue_weights(input int job, input int first, input int last);
    load_stream(job_file(job, "weights"), WEIGHT_BEATS);
    for (int index = first; index < last; index++)
      coarse_source.push(image[index][64:0], 1'b1);
  endtask

  task automatic queue_coarse(input int job);
    load_stream(job_file(job, "coarse"), coarse_beats[job]);
    for (int index = 0; index < coarse_beats[job]; index++)
      coarse_source.push(image[index][64:0], 1'b0);
  endtask

  task automatic queue_skip(input int job);
    load_stream(job_file(job, "skip"), skip_beats[job]);
    for (int index = 0; index < skip_beats[job]; index++)
      skip_source.push(image[index][64:0], 1'b0);
  endtask

  task automatic queue_fine(input int job);
    load_stream(job_file(job, "fine"), fine_beats[job]);
    fine_sink.expect_job(job, job_width(job), job_height(job), job_depth(job), job_config[job][1][15:0],
                         fine_beats[job]);
    for (int index = 0; index < fine_beats[job]; index++)
      fine_sink.push(image[index][64:0]);
  endtask

  task automatic queue_job(input int job);
    if (job_has_weights(job))
      queue_weights(job, 0, WEIGHT_BEATS);
    queue_coarse(job);
    queue_skip(job);
    queue_fine(job);
  endtask

  task automatic wait_weights(input int target, input int limit);
    int start;

    start = cycle;
    while (coarse_source.weights_accepted < target) begin
      if (cycle - start > limit)
        abort_run($sformatf("%0d of %0d weight beats accepted after %0d cycles",
                            coarse_source.weights_accepted, target, limit));
      @(posedge clk);
    end
  endtask

  task automatic wait_jobs(input int target, input int limit);
    int start;

    start = cycle;
    while (fine_sink.jobs_done < target) begin
      if (cycle - start > limit)
        abort_run($sformatf("%s: %0d of %0d jobs complete after %0d cycles, %0d fine beats received",
                            case_name, fine_sink.jobs_done, target, limit, fine_sink.received));
      @(posedge clk);
    end
  endtask

  // Returns once the job's first coarse voxel beat has been taken, that is once it runs
  task automatic wait_running(input int voxels_before, input int limit);
    int start;

    start = cycle;
    while (coarse_source.voxels_accepted <= voxels_before) begin
      if (cycle - start > limit)
        abort_run($sformatf("no coarse voxel beat accepted %0d cycles after START", limit));
      @(posedge clk);
    end
  endtask

  function automatic int job_limit(input int job);
    return 4 * STRIP_CYCLES * job_strips(job) + 4 * WEIGHT_BEATS + 4000;
  endfunction

  // Setup, weights first, then START and the whole job with its checks
  task automatic run_job(input int job);
    prepare_job(job);
    start_job();
    finish_job(job);
  endtask

  // Registers, streams and the weight set of a job, up to START
  task automatic prepare_job(input int job);
    int voxels;
    int skips;

    program_job(job);
    voxels = coarse_source.voxels_accepted;
    skips = skip_source.accepted;
    if (job_has_weights(job))
      queue_weights(job, 0, WEIGHT_BEATS);
    queue_coarse(job);
    queue_skip(job);
    queue_fine(job);
    wait_weights(coarse_source.weights_accepted + (job_has_weights(job) ? WEIGHT_BEATS : 0), 4 * WEIGHT_BEATS + 2000);
    wait_cycles(20);
    check(coarse_source.voxels_accepted == voxels && skip_source.accepted == skips,
          $sformatf("%s job %0d: coarse voxel or skip beats accepted before START", case_name, job));
  endtask

  task automatic finish_job(input int job);
    wait_jobs(fine_sink.jobs_done + 1, job_limit(job));
    expect_status(1'b0, job_strips(job));
  endtask

  // WORKLOAD AND WIDE RUNS

  task automatic run_sustained(input string name);
    int cycles;
    realtime from_time;

    read_case(name);
    watchdog_cycles = 45000;
    program_job(0);
    queue_job(0);
    wait_weights(WEIGHT_BEATS, 4 * WEIGHT_BEATS);
    wait_cycles(20);
    check(coarse_source.voxels_accepted == 0 && skip_source.accepted == 0,
          "coarse voxel or skip beats accepted before START");
    coarse_source.clear_marks();
    start_job();
    wait_running(0, 2000);
    from_time = $realtime;
    wait_jobs(1, SUSTAINED_LIMIT + 4000);
    cycles = fine_sink.last_accept_cycle - coarse_source.first_voxel_cycle;
    if (name == "workload") begin
      $display("FIGURE sustained_cycles %0d", cycles);
      $display("FIGURE workload_from_ns %0d", int'(from_time));
      $display("FIGURE workload_to_ns %0d", int'($realtime));
    end else begin
      $display("%s: %0d cycles from the first coarse voxel beat to the last fine beat", name, cycles);
    end
    check(cycles <= SUSTAINED_LIMIT, $sformatf("%s job takes %0d cycles, limit %0d", name, cycles, SUSTAINED_LIMIT));
    expect_status(1'b0, job_strips(0));
  endtask

  // EDGE RUN

  task automatic run_edge();
    int column_beats;

    read_case("edge");
    watchdog_cycles = 20000;
    column_beats = 0;
    for (int job = 0; job < job_count; job++) begin
      run_job(job);
      column_beats += 8 * job_height(job) * job_depth(job);
    end
    $display("edge: %0d beats in the last fine column, %0d in the last rows, %0d in the last planes",
             fine_sink.column_edge_checks, fine_sink.row_edge_checks, fine_sink.plane_edge_checks);
    check(fine_sink.column_edge_checks == column_beats, "last fine column (X = 2W-1) not checked in every job");
    check(fine_sink.row_edge_checks > 0 && fine_sink.plane_edge_checks > 0, "last fine rows or planes not seen");
    check(fine_sink.edge_failures == 0, "fine voxels at the volume edge differ");
  endtask

  // STALL RUN

  task automatic run_stall();
    int base;
    int hold_start;
    int coarse_held;
    int skip_held;
    int gap_strip;
    int short_gap_strip;
    int hold_strips;

    read_case("stall");
    watchdog_cycles = 40000;
    gap_strip = 2;
    short_gap_strip = 5;
    hold_strips = 6;
    program_job(0);
    queue_weights(0, 0, WEIGHT_BEATS);
    wait_weights(WEIGHT_BEATS, 4 * WEIGHT_BEATS);

    // Coarse gaps at a window boundary and between the two strips of a window
    base = coarse_source.next_index();
    coarse_source.add_gap(base + coarse_offset(0, gap_strip), 2000);
    coarse_source.add_gap(base + coarse_offset(0, short_gap_strip), 50);
    coarse_source.clear_marks();
    queue_coarse(0);
    queue_fine(0);
    skip_source.stall_percent = 25;
    start_job();

    // Skip stream arrives late
    wait_running(0, 2000);
    wait_cycles(600);
    check(skip_source.accepted == 0 && fine_sink.received == 0, "skip beat or fine beat seen before the skip stream");
    queue_skip(0);

    // Output held until two strips wait
    while (fine_sink.strip_cycles.size() < hold_strips) begin
      if (cycle > watchdog_cycles - 100)
        abort_run("stall job stopped before the output hold");
      @(posedge clk);
    end
    fine_sink.hold = 1'b1;
    hold_start = cycle;
    wait_cycles(2000);
    coarse_held = coarse_source.accepted;
    skip_held = skip_source.accepted;
    check(coarse_source.beats.size() != 0, "coarse stream drained before the output hold could hold it");
    wait_cycles(500);
    check(coarse_source.accepted == coarse_held && skip_source.accepted == skip_held,
          $sformatf("input streams still accepted beats %0d cycles into the fine_tready hold", cycle - hold_start));
    fine_sink.hold = 1'b0;

    wait_jobs(1, job_limit(0));
    expect_status(1'b0, job_strips(0));

    // Window boundary gap
    check(coarse_source.gap_starts.size() == 2 && coarse_source.gap_ends.size() == 2, "coarse gaps not applied");
    if (coarse_source.gap_ends.size() == 2) begin
      $display("stall: 2000-cycle coarse gap from cycle %0d to %0d, strip %0d output complete at cycle %0d",
               coarse_source.gap_starts[0], coarse_source.gap_ends[0], gap_strip - 1,
               fine_sink.strip_cycles[gap_strip - 1]);
      check(coarse_source.gap_ends[0] - coarse_source.gap_starts[0] >= 2000, "coarse gap shorter than 2000 cycles");
      check(fine_sink.strip_cycles[gap_strip - 1] < coarse_source.gap_ends[0],
            $sformatf("strip %0d output not complete by the end of the coarse gap", gap_strip - 1));
    end
  endtask

  // LAYER CHANGE RUN

  task automatic run_layers();
    int job_end;

    read_case("layers");
    watchdog_cycles = 45000;
    program_job(0);
    queue_weights(0, 0, WEIGHT_BEATS);
    wait_weights(WEIGHT_BEATS, 4 * WEIGHT_BEATS);
    queue_coarse(0);
    queue_skip(0);
    queue_fine(0);
    queue_weights(1, 0, WEIGHT_BEATS);
    queue_coarse(1);
    queue_skip(1);
    queue_fine(1);
    coarse_source.clear_marks();
    watch_job(0);
    start_job();
    wait_running(0, 2000);
    program_job(1);

    wait_jobs(1, job_limit(0));
    job_end = fine_sink.last_accept_cycle;
    wait_idle(4 * WEIGHT_BEATS);
    watch_job(1);
    start_job();
    wait_jobs(2, job_limit(1));
    expect_status(1'b0, job_strips(1));

    check(coarse_source.first_weight_cycle >= 0, "second weight set not accepted");
    $display("layers: weight set accepted from cycle %0d to %0d, %0d cycles for %0d beats",
             coarse_source.first_weight_cycle, coarse_source.last_weight_cycle,
             coarse_source.last_weight_cycle - coarse_source.first_weight_cycle + 1, WEIGHT_BEATS);
    $display("layers: layer change cost %0d cycles, from the last fine beat of job 0 to the last weight beat",
             coarse_source.last_weight_cycle - job_end);

    // START ahead of the weight set
    // The order of the integration notes: START, then the weight set and the voxels behind it,
    // offered from the acknowledge on and 150 cycles after it. Then once more after rst_n, which
    // leaves the weight memory undefined.
    for (int round = 0; round < 3; round++) begin
      if (round == 2) begin
        job_voxels = 0;
        core_reset();
      end
      program_job(round % 2);
      watch_job(round % 2);
      start_job();
      wait_cycles(round == 1 ? 150 : 0);
      queue_job(round % 2);
      wait_jobs(fine_sink.jobs_done + 1, job_limit(round % 2));
      expect_status(1'b0, job_strips(round % 2));
    end
    $display("layers: %0d jobs with START ahead of their weight sets", 3);
  endtask

  // MASK RUN

  task automatic run_mask();
    int voxels;

    read_case("mask");
    watchdog_cycles = 20000;
    check(job_config[1][1] == 32'h0000_FF00, "second mask job does not mask channels 8 to 15");
    run_job(0);

    // Half-masked job, timed for power like the workload job
    prepare_job(1);
    voxels = coarse_source.voxels_accepted;
    start_job();
    wait_running(voxels, 2000);
    $display("FIGURE mask_from_ns %0d", int'($realtime));
    finish_job(1);
    $display("FIGURE mask_to_ns %0d", int'($realtime));

    for (int job = 2; job < job_count; job++)
      run_job(job);
    $display("mask: %0d masked channel values checked", fine_sink.mask_checks);
    check(fine_sink.mask_checks == 8 * fine_beats[1] / 2, "masked channels not checked in every voxel");
    check(fine_sink.mask_failures == 0, "masked channels not zero");
  endtask

  // IDLE RUN

  task automatic run_idle();
    read_case("workload");
    watchdog_cycles = 15000;
    program_job(0);
    $display("FIGURE idle_from_ns %0d", int'($realtime));
    for (int window = 0; window < 5; window++) begin
      wait_cycles(2000 - 60);
      expect_status(1'b0, 0);
    end
    $display("FIGURE idle_to_ns %0d", int'($realtime));
    check(fine_valid_cycles == 0, $sformatf("fine_tvalid high for %0d cycles with no job", fine_valid_cycles));
  endtask

  // One STATUS read during a job, STRIPS against the strips the sink has taken
  task automatic read_strips(input int job, inout int last_strips, inout int values, inout int reads);
    logic [31:0] data;
    int          sent_before;
    int          sent_after;
    int          strips;

    sent_before = fine_sink.strip_cycles.size();
    read_register(STATUS, data);
    sent_after = fine_sink.strip_cycles.size();
    strips = int'(data[30:16]);
    reads++;
    if (sent_after < job_strips(job))
      check(data[0] == 1'b1, "BUSY reads 0 during the job");
    check(strips >= sent_before && strips <= sent_after,
          $sformatf("STRIPS reads %0d with %0d to %0d strips sent", strips, sent_before, sent_after));
    check(strips >= last_strips, "STRIPS decreased during the job");
    check(data[31] == 1'b0 && data[15:1] == '0, $sformatf("STATUS has unlisted bits set: %08h", data));
    if (strips > last_strips)
      values++;
    last_strips = strips;
  endtask

  // REGISTER RUN

  task automatic run_regs();
    logic [11:0] addresses[18];
    logic [31:0] fields[18];
    logic [31:0] value;
    logic [31:0] data;
    logic [11:0] unmapped[$];
    int          strips_seen;
    int          reads;
    int          last_strips;
    int          rises;

    read_case("mask");
    watchdog_cycles = 40000;
    addresses[0] = SIZE;
    fields[0] = SIZE_FIELDS;
    addresses[1] = MASK;
    fields[1] = MASK_FIELDS;
    for (int channel = 0; channel < 16; channel++) begin
      addresses[2 + channel] = QUANT + 12'(4 * channel);
      fields[2 + channel] = QUANT_FIELDS;
    end

    // Reset values
    expect_register(CONTROL, 32'h0);
    expect_register(STATUS, 32'h0);
    for (int index = 0; index < 18; index++)
      expect_register(addresses[index], 32'h0);

    // Patterns, each register with its own value
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 18; index++) begin
        value = (round == 0) ? 32'hFFFF_FFFF : 32'hA5C3_5A3C ^ (32'(index) * 32'h0913_2B47);
        write_register(addresses[index], round == 2 ? ~value : value);
      end
      for (int index = 0; index < 18; index++) begin
        value = (round == 0) ? 32'hFFFF_FFFF : 32'hA5C3_5A3C ^ (32'(index) * 32'h0913_2B47);
        expect_register(addresses[index], (round == 2 ? ~value : value) & fields[index]);
      end
    end

    // Read-only and write-only registers
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h0);
    write_register(CONTROL, 32'hFFFF_FFFE);
    expect_register(CONTROL, 32'h0);
    expect_register(STATUS, 32'h0);

    // Unmapped and misaligned addresses
    unmapped = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h007, 12'h009, 12'h00A, 12'h00B, 12'h00E, 12'h010,
                 12'h014, 12'h020, 12'h03C, 12'h041, 12'h042, 12'h07F, 12'h080, 12'h0C0, 12'h100, 12'h400,
                 12'h800, 12'h804, 12'h808, 12'h80C, 12'h840, 12'h87C, 12'hFFC, 12'hFFF};
    foreach (unmapped[index])
      if (unmapped[index][11:2] != 10'h0)
        write_register(unmapped[index], 32'h0000_0000);
    foreach (unmapped[index])
      if (unmapped[index][11:2] == 10'h0 || unmapped[index] == 12'h800)
        write_register(unmapped[index], 32'h0000_0001);
    for (int index = 0; index < 18; index++)
      expect_register(addresses[index], ~(32'hA5C3_5A3C ^ (32'(index) * 32'h0913_2B47)) & fields[index]);
    expect_register(STATUS, 32'h0);
    foreach (unmapped[index])
      expect_register(unmapped[index], 32'h0);

    // Job with STATUS reads and register writes
    program_job(0);
    queue_job(0);
    wait_weights(WEIGHT_BEATS, 4 * WEIGHT_BEATS);
    start_job();
    strips_seen = 0;
    reads = 0;
    last_strips = -1;
    while (fine_sink.strip_cycles.size() < 2)
      read_strips(0, last_strips, strips_seen, reads);

    // The output is held so that the writes land while the job runs
    fine_sink.hold = 1'b1;
    rises = master.ack_rises;
    start_job();
    write_register(SIZE, SIZE_FIELDS);
    write_register(MASK, job_config[1][1]);
    for (int channel = 0; channel < 16; channel++)
      write_register(QUANT + 12'(4 * channel), job_config[1][2 + channel]);
    check(master.ack_rises == rises + 19, "register writes during the job not acknowledged once each");
    check(fine_sink.jobs_done == 0, "job ended before the register writes");
    fine_sink.hold = 1'b0;
    while (fine_sink.jobs_done == 0)
      read_strips(0, last_strips, strips_seen, reads);
    $display("regs: %0d STATUS reads during the job, %0d STRIPS values", reads, strips_seen);
    check(strips_seen >= job_strips(0), "STRIPS did not rise through the job");
    wait_cycles(1000);
    expect_status(1'b0, job_strips(0));
    check(fine_sink.received == fine_beats[0], "fine beats after the job: START while BUSY was not ignored");
    expect_register(SIZE, SIZE_FIELDS);

    // START while the weight set is half received
    write_register(SIZE, job_config[1][0]);
    queue_weights(1, 0, WEIGHT_BEATS / 2);
    wait_weights(WEIGHT_BEATS + WEIGHT_BEATS / 2, 4 * WEIGHT_BEATS);
    wait_cycles(100);
    start_job();
    read_register(STATUS, data);
    check(data[0] == 1'b1, "BUSY reads 0 after START with a weight set half received");
    wait_cycles(500);
    check(fine_sink.received == fine_beats[0], "fine beats before the weight set ended");
    queue_weights(1, WEIGHT_BEATS / 2, WEIGHT_BEATS);
    queue_coarse(1);
    queue_skip(1);
    queue_fine(1);
    wait_jobs(2, job_limit(1));
    expect_status(1'b0, job_strips(1));
  endtask

  // CORE RESET RUN

  task automatic run_reset_core();
    logic [31:0] pattern;
    logic [31:0] data;
    int          status;
    int          rises;
    int          received;
    int          cleared;
    int          kept;
    int          span;
    int          voxels;
    int          base;
    int          weights;
    int          last_strip_end;

    read_case("reset");
    watchdog_cycles = 70000;

    // Reset in mid-traffic
    program_job(0);
    queue_job(0);
    wait_weights(WEIGHT_BEATS, 4 * WEIGHT_BEATS);
    start_job();
    while (fine_sink.job_beat < 3 * fine_beats[0] / 4) begin
      if (cycle > watchdog_cycles - 100)
        abort_run("job 0 stopped before the reset");
      @(posedge clk);
    end
    core_reset();
    received = fine_sink.received;
    expect_status(1'b0, 0);
    expect_register(SIZE, 32'h0);
    expect_register(MASK, 32'h0);
    expect_register(QUANT, 32'h0);
    expect_register(QUANT + 12'h03C, 32'h0);
    wait_cycles(200);
    check(fine_sink.received == received, "fine beats after rst_n");

    // Job after the reset, weights resent
    run_job(1);

    // rst_n from each cfg_clk cycle of a transfer
    read_register(STATUS, data);
    span = master.transfer_cycles + 2;
    cleared = 0;
    kept = 0;
    for (int offset = 0; offset < span; offset++) begin
      pattern = {10'h0, 6'(offset + 1), 2'h0, 6'(offset + 2), 6'h0, 2'(offset)};
      if (offset % 2 == 1)
        write_register(MASK, 32'h0000_C3A5 ^ 32'(offset));
      rises = master.ack_rises;
      fork
        if (offset % 2 == 0)
          master.access(1'b1, SIZE, pattern, data, status);
        else
          master.access(1'b0, MASK, 32'h0, data, status);
        begin
          wait (reg_req);
          repeat (offset) @(posedge cfg_clk);
          core_reset();
        end
      join
      check(status == ACCESS_DONE, $sformatf("transfer with rst_n from cfg cycle %0d not acknowledged", offset));
      repeat (20) @(posedge cfg_clk);
      check(master.ack_rises == rises + 1,
            $sformatf("transfer with rst_n from cfg cycle %0d acknowledged %0d times", offset, master.ack_rises - rises));
      if (offset % 2 == 0) begin
        read_register(SIZE, data);
        check(data == 32'h0 || data == pattern,
              $sformatf("SIZE reads %08h after a write of %08h across rst_n", data, pattern));
      end else begin
        check(data == 32'h0 || data == (32'h0000_C3A5 ^ 32'(offset)),
              $sformatf("MASK read across rst_n returns %08h", data));
      end
      if (data == 32'h0)
        cleared++;
      else
        kept++;
    end
    $display("reset_core: rst_n from cfg cycles 0 to %0d of a transfer, %0d writes or reads cleared by it, %0d performed after it",
             span - 1, cleared, kept);

    // reg_req held high across rst_n after the acknowledge
    for (int offset = 0; offset < 3; offset++) begin
      pattern = 32'h0012_3401 + 32'(offset);
      rises = master.ack_rises;
      master.acked = 1'b0;
      master.hold_after_ack = 40;
      fork
        master.access(1'b1, SIZE, pattern, data, status);
        begin
          wait (master.acked);
          repeat (offset) @(posedge cfg_clk);
          core_reset();
        end
      join
      master.hold_after_ack = 0;
      repeat (20) @(posedge cfg_clk);
      check(status == ACCESS_DONE && master.ack_rises == rises + 1,
            $sformatf("held request across rst_n acknowledged %0d times", master.ack_rises - rises));
      expect_register(SIZE, 32'h0);
    end

    // Access in the first cfg_clk cycle after rst_n
    for (int delay = 0; delay < 5; delay++) begin
      wait_cycles(delay);
      core_reset();
      pattern = {10'h0, 6'h05, 2'h0, 6'(6 + delay), 6'h0, 2'(delay)};
      write_register(SIZE, pattern);
      expect_register(SIZE, pattern);
    end

    // Request raised while rst_n is low
    pattern = 32'h000A_0B02;
    fork
      core_reset();
      begin
        wait_cycles(8);
        master.access(1'b1, SIZE, pattern, data, status);
      end
    join
    check(status == ACCESS_DONE, "write raised during rst_n not acknowledged");
    check(master.ack_time > reset_end_time, "write raised during rst_n acknowledged before rst_n ended");
    expect_register(SIZE, pattern);

    // Reset while the first strip is computed
    program_job(2);
    voxels = coarse_source.voxels_accepted;
    queue_job(2);
    wait_weights(coarse_source.weights_accepted + WEIGHT_BEATS, 4 * WEIGHT_BEATS);
    start_job();
    wait_running(voxels, 2000);
    wait_cycles(STRIP_CYCLES / 2);
    received = fine_sink.received;
    core_reset();
    wait_cycles(200);
    check(fine_sink.received == received, "fine beats after rst_n");

    // Same job in full, timed from its first coarse voxel beat to its last fine beat
    prepare_job(2);
    coarse_source.clear_marks();
    start_job();
    finish_job(2);
    last_strip_end = fine_sink.strip_cycles[$] - coarse_source.first_voxel_cycle;

    // Reset in the final drain
    // The same job again, with rst_n asserted DRAIN_LEAD cycles before its last fine beat would
    // have been sent. The tiles are then draining the last strip, and the fan-out and the result
    // path hold live control words and results.
    program_job(2);
    voxels = coarse_source.voxels_accepted;
    queue_job(2);
    wait_weights(coarse_source.weights_accepted + WEIGHT_BEATS, 4 * WEIGHT_BEATS);
    coarse_source.clear_marks();
    start_job();
    wait_running(voxels, 2000);
    wait_cycles(last_strip_end - DRAIN_LEAD - (cycle - coarse_source.first_voxel_cycle));
    received = fine_sink.received;
    core_reset();
    wait_cycles(200);
    check(fine_sink.received == received, "fine beats after rst_n in the final drain");
    expect_status(1'b0, 0);
    run_job(1);

    // Reset between the two beats of a weight word
    // A gap holds back the odd beat while rst_n is asserted, so the block holds a partly received word.
    base = coarse_source.next_index();
    coarse_source.add_gap(base + SPLIT_WEIGHT_BEATS, 400);
    weights = coarse_source.weights_accepted;
    queue_weights(0, 0, WEIGHT_BEATS);
    wait_weights(weights + SPLIT_WEIGHT_BEATS, 4 * WEIGHT_BEATS);
    wait_cycles(20);
    check(coarse_source.weights_accepted == weights + SPLIT_WEIGHT_BEATS,
          "weight stream not held between the beats of a word");
    core_reset();

    // Reset between the two beats of a voxel word
    program_job(0);
    voxels = coarse_source.voxels_accepted;
    base = coarse_source.next_index();
    coarse_source.add_gap(base + WEIGHT_BEATS + SPLIT_VOXEL_BEATS, 400);
    queue_weights(0, 0, WEIGHT_BEATS);
    queue_coarse(0);
    queue_skip(0);
    wait_weights(coarse_source.weights_accepted + WEIGHT_BEATS, 4 * WEIGHT_BEATS);
    start_job();
    wait_running(voxels + SPLIT_VOXEL_BEATS - 1, 2000);
    wait_cycles(20);
    check(coarse_source.voxels_accepted == voxels + SPLIT_VOXEL_BEATS,
          "coarse stream not held between the beats of a voxel word");
    received = fine_sink.received;
    core_reset();
    wait_cycles(200);
    check(fine_sink.received == received, "fine beats after rst_n with a word half received");

    // Both streams from a fresh word after the reset
    run_job(0);
  endtask

  // REGISTER PORT RESET RUN

  task automatic run_reset_cfg();
    logic [31:0] data;
    logic [31:0] pattern;
    int          status;
    int          aborted;
    int          span;

    read_case("stall");
    watchdog_cycles = 25000;
    program_job(0);
    queue_job(0);
    wait_weights(WEIGHT_BEATS, 4 * WEIGHT_BEATS);
    start_job();
    wait_running(0, 2000);

    read_register(STATUS, data);
    span = master.transfer_cycles + 2;
    aborted = 0;
    for (int offset = 0; offset < span; offset++) begin
      fork
        if (offset % 2 == 0)
          master.access(1'b1, QUANT + 12'(4 * (offset % 16)), job_config[0][2 + offset % 16], data, status);
        else
          master.access(1'b0, SIZE, 32'h0, data, status);
        begin
          wait (reg_req);
          repeat (offset) @(posedge cfg_clk);
          cfg_reset();
        end
      join
      if (status == ACCESS_ABORTED)
        aborted++;
      else
        check(status == ACCESS_DONE && master.ack_cycle <= cfg_reset_cycle,
              $sformatf("transfer with cfg_rst_n from cfg cycle %0d acknowledged after the reset", offset));

      // First cfg_clk cycle after the reset
      pattern = 32'h0000_5A00 + 32'(offset);
      write_register(MASK, pattern);
      expect_register(MASK, pattern);
      expect_register(SIZE, job_config[0][0]);
    end
    $display("reset_cfg: cfg_rst_n from cfg cycles 0 to %0d of a transfer, %0d transfers cut by it", span - 1, aborted);
    check(aborted > 0 && aborted < span, "cfg_rst_n did not sweep the whole transfer");
    check(fine_sink.jobs_done == 0, "job ended before the cfg_rst_n sequence did");

    wait_jobs(1, job_limit(0));
    expect_status(1'b0, job_strips(0));
    for (int channel = 0; channel < 16; channel++)
      expect_register(QUANT + 12'(4 * channel), job_config[0][2 + channel]);
  endtask

  // BOTH RESETS RUN

  task automatic run_reset_both();
    logic [31:0] data;
    int          status;
    int          delay;
    int          offset;
    int          interrupted[2];
    int          complete[2];

    read_case("reset");
    watchdog_cycles = 40000;
    interrupted = '{0, 2};
    complete = '{1, 0};
    for (int round = 0; round < 2; round++) begin
      program_job(interrupted[round]);
      queue_job(interrupted[round]);
      wait_weights(coarse_source.weights_accepted + WEIGHT_BEATS, 4 * WEIGHT_BEATS);
      start_job();
      delay = int'(draw() % (STRIP_CYCLES * job_strips(interrupted[round]) + 400));
      offset = int'(draw() % 14);
      $display("reset_both: round %0d, transfer %0d cycles after START, resets from its cfg cycle %0d",
               round, delay, offset);
      wait_cycles(delay);
      fork
        master.access(1'b1, MASK, 32'h0000_3C3C, data, status);
        begin
          wait (reg_req);
          repeat (offset) @(posedge cfg_clk);
          both_resets();
        end
      join
      check(status == ACCESS_DONE || status == ACCESS_ABORTED, $sformatf("transfer ended with status %0d", status));

      write_register(SIZE, 32'h0001_0203);
      expect_register(SIZE, 32'h0001_0203);
      expect_register(QUANT, 32'h0);
      expect_status(1'b0, 0);
      wait_cycles(100);
      check(fine_sink.expected.size() == 0, "bench queues not flushed by the reset");
      run_job(complete[round]);
    end
  endtask

  // RANDOM RUN

  task automatic run_random();
    int voxels;
    int weights[MAX_JOBS];                   // weight beats queued up to and including each job

    read_case("random");
    watchdog_cycles = 60000;
    for (int job = 0; job < job_count; job++) begin
      queue_job(job);
      weights[job] = (job > 0 ? weights[job - 1] : 0) + (job_has_weights(job) ? WEIGHT_BEATS : 0);
    end
    program_job(0);
    for (int job = 0; job < job_count; job++) begin
      coarse_source.stall_percent = draw() % 40;
      skip_source.stall_percent = draw() % 40;
      fine_sink.stall_percent = draw() % 40;
      $display("random: job %0d %0dx%0dx%0d, stalls coarse %0d%%, skip %0d%%, fine %0d%%", job,
               job_width(job), job_height(job), job_depth(job), coarse_source.stall_percent,
               skip_source.stall_percent, fine_sink.stall_percent);
      if (job > 0)
        wait_idle(job_limit(job - 1));
      voxels = coarse_source.voxels_accepted;
      if (draw() % 2 == 0)
        wait_weights(weights[job], 6 * WEIGHT_BEATS);
      start_job();
      wait_running(voxels, 6 * WEIGHT_BEATS);
      if (job + 1 < job_count)
        program_job(job + 1);
    end
    wait_jobs(job_count, job_limit(job_count - 1));
    expect_status(1'b0, job_strips(job_count - 1));
  endtask

  // MAIN

  initial begin
    int index;

    if (!$value$plusargs("test=%s", test))
      test = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/vectors";
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0100_0193);
    coarse_source.seed(draw());
    skip_source.seed(draw());
    fine_sink.seed(draw());

    // cfg_clk phase, an odd number of picoseconds that differs per run
    index = 0;
    for (int character = 0; character < test.len(); character++)
      index = index * 31 + int'(test[character]);
    cfg_offset_ns = real'(1 + 2 * (((index & 32'h7FFF_FFFF) + 613 * seed) % 2500)) / 1000.0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(cfg_offset_ns);
        forever #(2.5) cfg_clk = ~cfg_clk;
      end
    join_none

    // Power-on reset
    fork
      begin
        repeat (40) @(negedge clk);
        rst_n = 1'b1;
        streams_on = 1'b1;
      end
      begin
        repeat (10) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        judge = 1'b1;
      end
    join
    repeat (4) @(negedge cfg_clk);

    case (test)
      "workload":   run_sustained("workload");
      "wide":       run_sustained("wide");
      "edge":       run_edge();
      "stall":      run_stall();
      "layers":     run_layers();
      "reset_core": run_reset_core();
      "reset_cfg":  run_reset_cfg();
      "reset_both": run_reset_both();
      "mask":       run_mask();
      "idle":       run_idle();
      "regs":       run_regs();
      "random":     run_random();
      default:      abort_run($sformatf("unknown test '%s'", test));
    endcase
    finish_run();
  end

endmodule
