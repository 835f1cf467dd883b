// =============================================================================
// sse_top_tb.sv : self-checking testbench of the search engine top
// =============================================================================
`timescale 1ns / 1ps

module sse_top_tb;

  // ===========================================================================
  // Register map
  // ===========================================================================
  localparam logic [11:0] ID_ADDR          = 12'h000;
  localparam logic [11:0] CONTROL_ADDR     = 12'h004;
  localparam logic [11:0] COMMIT_ADDR      = 12'h008;
  localparam logic [11:0] STATUS_ADDR      = 12'h00C;
  localparam logic [11:0] THRESHOLD_ADDR   = 12'h018;
  localparam logic [11:0] COMBINED_ADDR    = 12'h01C;
  localparam logic [11:0] GRANT_ADDR       = 12'h020;
  localparam logic [11:0] REQUEST_ADDR     = 12'h024;
  localparam logic [31:0] ID_VALUE         = 32'h5353_4501;
  localparam int          SOURCE_COUNT     = 16;

  // Shadow registers below the sources, with their field widths
  localparam logic [11:0] SHADOW_ADDR  [5] = '{12'h004, 12'h010, 12'h014, 12'h018, 12'h01C};
  localparam logic [31:0] SHADOW_WIDTH [5] = '{32'h3, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFFFF, 32'h3_FFFF};

  localparam int          SAMPLE_DEPTH     = 16384;
  localparam int          REPORT_DEPTH     = 1024;
  localparam int          CHECK_DEPTH      = 256;
  localparam int          CONFIG_DEPTH     = 256;
  localparam int          SAMPLE_SPACING   = 32;
  localparam int          EARLY_GAP        = 9;
  localparam int          APB_TIMEOUT      = 400;
  localparam int          CONFIG_SETTLE    = 400;
  localparam int          DRAIN_CYCLES     = 2048;
  localparam int          REPORT_TIMEOUT   = 40000;
  localparam int          STALL_CYCLES     = 8192;
  localparam int          LAG_LIMIT        = 16;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  real  core_period_ns = 1.01725;
  logic core_clk       = 1'b0;
  logic apb_clk        = 1'b0;
  logic core_rst_n     = 1'b0;
  logic apb_rst_n      = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  always #5.0 apb_clk = ~apb_clk;

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic         fe_valid     = 1'b0;
  logic [127:0] fe_data      = '0;
  logic         frame_pulse  = 1'b0;
  logic         cand_valid;
  logic [63:0]  cand_data;
  logic         cand_ready   = 1'b1;
  logic         apb_psel     = 1'b0;
  logic         apb_penable  = 1'b0;
  logic         apb_pwrite   = 1'b0;
  logic [11:0]  apb_paddr    = '0;
  logic [31:0]  apb_pwdata   = '0;
  logic [3:0]   apb_pstrb    = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [35:0]  scan_out;

  sse_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .fe_valid    (fe_valid),
    .fe_data     (fe_data),
    .frame_pulse (frame_pulse),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data),
    .cand_ready  (cand_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (36'd0),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Case data
  // ===========================================================================
  // Sample line: [128] frame pulse ahead of the sample, [127:0] fe_data
  // Check line: [75:64] address, [63:32] expected value, [31:0] mask
  logic [131:0] samples [SAMPLE_DEPTH];
  logic [63:0]  reports [REPORT_DEPTH];
  logic [75:0]  checks  [CHECK_DEPTH];
  logic [43:0]  configs [CONFIG_DEPTH];
  logic [31:0]  info    [16];

  string test_name;
  int    sample_count;
  int    report_count;
  int    check_count;
  int    config_count;
  int    event_sample;
  int    release_sample;
  int    apb_event_sample;
  int    first_reports;
  int    first_configs;

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/top/", name};
    foreach (info[n]) info[n] = '0;
    $readmemh({base, ".info.hex"}, info);
    $readmemh({base, ".samples.hex"}, samples);
    $readmemh({base, ".reports.hex"}, reports);
    $readmemh({base, ".checks.hex"}, checks);
    $readmemh({base, ".config.hex"}, configs);
    sample_count     = int'(info[0]);
    report_count     = int'(info[1]);
    check_count      = int'(info[2]);
    config_count     = int'(info[3]);
    event_sample     = int'(info[4]);
    release_sample   = int'(info[5]);
    apb_event_sample = int'(info[6]);
    first_reports    = int'(info[7]);
    first_configs    = info[8] != 0 ? int'(info[8]) : config_count;
    if (sample_count == 0 || sample_count > SAMPLE_DEPTH)
      fail($sformatf("case %s has no usable samples (%0d)", name, sample_count));
    $display("case %s: %0d samples, %0d reports, %0d checks", name, sample_count, report_count, check_count);
  endtask

  // ===========================================================================
  // Errors and verdict
  // ===========================================================================
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0t ps: %s", $time, message);
  endfunction

  task automatic finish_run();
    $display("FIGURE max_lag_samples %0d", max_lag);
    if (errors == 0)
      $display("run %s: all checks passed", test_name);
    else
      $display("run %s: %0d errors", test_name, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Overall limit, set per case from its length
  realtime deadline = 2.0e6;

  initial begin
    forever begin
      #10000;
      if ($realtime > deadline) begin
        fail("watchdog expired");
        finish_run();
      end
    end
  end

  // ===========================================================================
  // Sample stream
  // ===========================================================================
  // fe_valid goes out every SAMPLE_SPACING cycles while the stream runs. A
  // frame pulse flagged on a sample is given half a spacing ahead of it.
  int stream_next   = 0;
  int stream_end    = 0;
  bit stream_paused = 1'b0;
  int stream_gap    = SAMPLE_SPACING;
  int jump_target   = 0;
  int jump_count    = 0;
  int jump_done     = 0;
  int early_count   = 0;
  int early_done    = 0;

  always @(posedge core_clk) begin
    fe_valid    <= 1'b0;
    frame_pulse <= 1'b0;
    stream_gap  <= stream_gap + 1;
    if (jump_done != jump_count) begin
      stream_next <= jump_target;
      jump_done   <= jump_count;
    end else if (stream_next < stream_end && !stream_paused) begin
      if (stream_gap >= SAMPLE_SPACING - 1) begin
        fe_valid    <= 1'b1;
        fe_data     <= samples[stream_next][127:0];
        stream_next <= stream_next + 1;
        stream_gap  <= 0;
      end else if (stream_gap == SAMPLE_SPACING / 2 - 1 && samples[stream_next][128]) begin
        frame_pulse <= 1'b1;
      end else if (stream_gap == EARLY_GAP && early_done != early_count) begin
        fe_valid   <= 1'b1;
        fe_data    <= {4{32'h7FFF_8000}};
        early_done <= early_done + 1;
      end
    end
  end

  task automatic stream_to(input int last);
    stream_end = last;
    wait (stream_next >= last);
    repeat (SAMPLE_SPACING) @(posedge core_clk);
  endtask

  // ===========================================================================
  // Candidate reports
  // ===========================================================================
  int raster_queue [2][$];
  int reports_seen   = 0;
  int max_lag        = 0;
  bit monitor_on     = 1'b0;
  bit quiet          = 1'b0;
  bit held_valid     = 1'b0;
  logic [63:0] held_data;

  function automatic logic [63:0] report_mask(input logic [63:0] value);
    // The lag of a window end depends on timing, so it is left out
    if (value[63:62] == 2'b10)
      return ~(64'hFFFF << 29);
    return '1;
  endfunction

  function automatic string describe(input logic [63:0] value);
    if (value[63:62] == 2'b01)
      return $sformatf("candidate r%0d src %0d ref %0d offset %0d metric %0d sfn %0d",
                       value[61], value[60:57], value[56:55], value[54:38], value[37:20], value[19:10]);
    if (value[63:62] == 2'b10)
      return $sformatf("window end r%0d src %0d id %0d overrun %b count %0d lag %0d sfn %0d",
                       value[61], value[60:57], value[56:53], value[52:49], value[48:45], value[44:29],
                       value[28:19]);
    return $sformatf("unknown report %016h", value);
  endfunction

  task automatic arm_reports(input int first, input int last);
    raster_queue[0].delete();
    raster_queue[1].delete();
    for (int n = first; n < last; n++)
      raster_queue[reports[n][61]].push_back(n);
    reports_seen = 0;
  endtask

  function automatic void take_report(input logic [63:0] value);
    int          index;
    logic [63:0] expected;
    logic [63:0] mask;

    reports_seen++;
    if (raster_queue[value[61]].size() == 0) begin
      fail($sformatf("unexpected report: %s", describe(value)));
      return;
    end
    index    = raster_queue[value[61]].pop_front();
    expected = reports[index];
    mask     = report_mask(expected);
    if ((value & mask) != (expected & mask))
      fail($sformatf("report %0d: got %s, expected %s", index, describe(value), describe(expected)));
    if (value[63:62] == 2'b10) begin
      $display("window end r%0d id %0d after sample %0d, lag %0d", value[61], value[56:53], stream_next,
               value[44:29]);
      if (int'(value[44:29]) > max_lag)
        max_lag = int'(value[44:29]);
      if (int'(value[44:29]) > LAG_LIMIT)
        fail($sformatf("window end r%0d id %0d: lag %0d is above %0d samples", value[61], value[56:53],
                       value[44:29], LAG_LIMIT));
    end
  endfunction

  always @(posedge core_clk) begin
    if (quiet && cand_valid)
      fail("cand_valid high during the core reset");
    if (monitor_on && core_rst_n) begin
      if (held_valid && !cand_valid)
        fail("cand_valid fell before cand_ready");
      if (held_valid && cand_valid && cand_data != held_data)
        fail("cand_data changed while waiting for cand_ready");
      if (cand_valid && cand_ready)
        take_report(cand_data);
      held_valid <= cand_valid && !cand_ready;
      held_data  <= cand_data;
    end else begin
      held_valid <= 1'b0;
    end
  end

  function automatic int reports_left();
    return raster_queue[0].size() + raster_queue[1].size();
  endfunction

  task automatic wait_reports();
    int idle;
    idle = 0;
    while (reports_left() > 0 && idle < REPORT_TIMEOUT) begin
      @(posedge core_clk);
      idle++;
    end
    if (reports_left() > 0)
      fail($sformatf("%0d expected reports never came", reports_left()));

    // Anything after this is an extra report
    repeat (DRAIN_CYCLES) @(posedge core_clk);
  endtask

  // Backpressure pattern on cand_ready
  bit ready_random = 1'b0;
  bit ready_hold   = 1'b0;

  always @(posedge core_clk) begin
    if (ready_hold)
      cand_ready <= 1'b0;
    else if (ready_random)
      cand_ready <= ($urandom_range(3) != 0);
    else
      cand_ready <= 1'b1;
  end

  // ===========================================================================
  // APB master
  // ===========================================================================
  // Outputs of the design are sampled on the clock edge and inputs are
  // driven a little after it, because a task's nonblocking assignment is
  // not deferred here and would race the design's flops.
  task automatic apb_edge();
    @(posedge apb_clk);
    #1.0;
  endtask

  task automatic core_edge();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
  endtask

  task automatic apb_setup(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe);
    apb_edge();
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = write ? strobe : 4'h0;
  endtask

  task automatic apb_start(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe);
    apb_setup(write, address, data, strobe);
    apb_edge();
    apb_penable = 1'b1;
  endtask

  task automatic apb_finish(output logic [31:0] data, output bit error);
    int cycles;
    cycles = 0;
    do begin
      @(posedge apb_clk);
      cycles++;
    end while (!apb_pready && cycles < APB_TIMEOUT);
    if (!apb_pready)
      fail($sformatf("APB access to %03h never completed", apb_paddr));
    data  = apb_prdata;
    error = apb_pslverr;
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data_in,
                            input logic [3:0] strobe, output logic [31:0] data_out, output bit error);
    apb_start(write, address, data_in, strobe);
    apb_finish(data_out, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_access(1'b1, address, data, 4'hF, unused, error);
    if (error)
      fail($sformatf("write %03h = %08h ended with pslverr", address, data));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, 4'h0, data, error);
    if (error)
      fail($sformatf("read %03h ended with pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("read %03h = %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit          error;
    apb_access(write, address, write ? 32'h1 : 32'h0, 4'hF, data, error);
    if (!error)
      fail($sformatf("%s %03h during core reset ended without pslverr", write ? "write" : "read", address));
  endtask

  task automatic commit();
    apb_write(COMMIT_ADDR, 32'h1);
  endtask

  // ===========================================================================
  // Common steps
  // ===========================================================================
  task automatic reset_both();
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    repeat (8) @(posedge apb_clk);
    apb_edge();
    apb_rst_n = 1'b1;
    core_edge();
    core_rst_n = 1'b1;
    repeat (8) @(posedge apb_clk);
  endtask

  task automatic write_config(input int first, input int last);
    for (int n = first; n < last; n++)
      apb_write(configs[n][43:32], configs[n][31:0]);
  endtask

  task automatic configure();
    write_config(0, first_configs);
    commit();
    repeat (CONFIG_SETTLE) @(posedge core_clk);
  endtask

  // Early beats are counted in the upper half of STATUS
  task automatic run_checks();
    logic [31:0] expected;
    for (int n = 0; n < check_count; n++) begin
      expected = checks[n][63:32];
      if (checks[n][75:64] == STATUS_ADDR)
        expected[31:16] = 16'(early_done);
      apb_expect(checks[n][75:64], expected, checks[n][31:0]);
    end
  endtask

  task automatic set_deadline();
    deadline = $realtime + (real'(sample_count) * SAMPLE_SPACING + 8.0 * DRAIN_CYCLES + REPORT_TIMEOUT)
               * core_period_ns * 1.5 + 200000.0;
  endtask

  task automatic start_monitor();
    arm_reports(0, report_count);
    monitor_on = 1'b1;
  endtask

  // Plain case: configure, stream, compare, read back
  task automatic run_case(input string name);
    load_case(name);
    set_deadline();
    reset_both();
    start_monitor();
    configure();
    stream_to(sample_count);
    wait_reports();
    run_checks();
  endtask

  task automatic read_counters(output logic [31:0] grants, output logic [31:0] requests);
    apb_read(GRANT_ADDR, grants);
    apb_read(REQUEST_ADDR, requests);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  // Every window end must show a lag of at most LAG_LIMIT samples. An
  // offset's lag is at least twice its dispatch's distance behind the next
  // write word, less 513, so no searched offset in any run is dispatched more
  // than 264 words behind the writer, and an aborted one shows in the overrun
  // bits, which are compared exactly. The scheduler refuses a third window on
  // a raster while two are unreported, and a slice frees a window's context
  // before the combiner reports it, so no dispatch ever waits for a context.
  // Stale dispatches, and refusals on an engine's last word, are therefore
  // tested in the slice bench only.
  task automatic run_workload();
    logic [31:0] grants;
    logic [31:0] requests;
    real         percent;

    // Engines wait for data in real time, so nearly every request is granted
    run_case("workload");
    read_counters(grants, requests);
    if (requests < grants || requests - grants > grants / 8 || requests == 0)
      fail($sformatf("REQUEST_COUNT %0d against GRANT_COUNT %0d", requests, grants));
    percent = requests == 0 ? 0.0 : 100.0 * real'(grants) / real'(requests);
    $display("grants %0d, requests %0d", grants, requests);
    $display("FIGURE grant_pct %0.2f", percent);
  endtask

  task automatic run_backpressure();
    load_case("stall");
    set_deadline();
    reset_both();
    start_monitor();
    configure();

    // Hold cand_ready low over the reports of every window. Three beats come
    // too early on the way and must be ignored.
    fork
      stream_to(sample_count);
      begin
        for (int n = 1; n <= 3; n++) begin
          wait (stream_next >= n * sample_count / 4);
          early_count++;
        end
      end
      begin
        wait (stream_next >= event_sample);
        ready_hold = 1'b1;
        wait (stream_next >= release_sample);
        if (reports_seen != 0)
          fail($sformatf("%0d reports passed while cand_ready was low", reports_seen));
        repeat (STALL_CYCLES) @(posedge core_clk);
        if (!cand_valid)
          fail("no report waiting at the end of the stall");
        ready_hold = 1'b0;
      end
    join
    wait_reports();
    run_checks();
  endtask

  // cand_ready is held low from the start until the writers have run 320
  // words past the last offset of a held window. By then the FIFO is full,
  // the combiner has stopped, raster 0's slices hold two windows and both
  // rasters have refused occasions. The reports of every window must come
  // out intact.
  task automatic run_backlog();
    load_case("backlog");
    set_deadline();
    reset_both();
    start_monitor();
    ready_hold = 1'b1;
    configure();
    fork
      stream_to(sample_count);
      begin
        wait (stream_next >= release_sample);
        if (reports_seen != 0)
          fail($sformatf("%0d reports passed while cand_ready was low", reports_seen));
        if (!cand_valid)
          fail("no report waiting at the release");
        ready_hold = 1'b0;
      end
    join
    wait_reports();
    run_checks();
  endtask

  // APB reset in mid-traffic while a commit is in flight
  task automatic apb_reset_during_commit(input realtime delay);
    logic [31:0] data;
    bit          error;
    logic [11:0] address;
    logic [31:0] value;

    // The reset lands in the setup or access phase of the commit
    apb_setup(1'b1, COMMIT_ADDR, 32'h1, 4'hF);
    if (delay >= 10.0) begin
      apb_edge();
      apb_penable = 1'b1;
      #(delay - 10.0);
    end else begin
      #(delay);
    end
    apb_rst_n   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (6) begin
      @(posedge apb_clk);
      if (apb_pready)
        fail("apb_pready high during the APB reset");
    end

    // Release, with a sample and an access in the first cycle after it
    stream_paused = 1'b1;
    wait (stream_gap >= SAMPLE_SPACING);
    core_edge();
    stream_paused = 1'b0;
    core_edge();
    apb_rst_n = 1'b1;
    if (!fe_valid)
      fail("bench did not place a sample in the first cycle after the APB reset");
    address = configs[0][43:32];
    value   = configs[0][31:0];
    apb_access(1'b1, address, value, 4'hF, data, error);
    if (error)
      fail("write in the first cycle after the APB reset ended with pslverr");

    // Every other shadow is back at zero
    apb_expect(ID_ADDR, ID_VALUE, '1);
    apb_expect(address, value, '1);
    for (int n = 1; n < first_configs; n++)
      if (configs[n][43:32] != address)
        apb_expect(configs[n][43:32], 32'h0, '1);
    write_config(0, first_configs);
  endtask

  // Core reset in mid-traffic while a commit waits for its acknowledge
  task automatic core_reset_during_commit();
    logic [31:0] data;
    bit          error;
    logic [31:0] control;

    apb_read(CONTROL_ADDR, control);
    if (!cand_valid)
      fail("no report was waiting when the core reset came");

    // The reset lands in the setup phase, ahead of any acknowledge
    apb_setup(1'b1, COMMIT_ADDR, 32'h1, 4'hF);
    #2.3;
    core_rst_n = 1'b0;
    apb_edge();
    apb_penable = 1'b1;
    apb_finish(data, error);
    if (!error)
      fail("commit that met a core reset ended without pslverr");
    quiet = 1'b1;

    // Inside the reset: shadow accesses work, core accesses fail
    apb_expect(CONTROL_ADDR, control, '1);
    apb_expect_error(1'b0, STATUS_ADDR);
    apb_expect_error(1'b0, GRANT_ADDR);
    wait (stream_next >= stream_end);
    repeat (40) @(posedge core_clk);

    // Release with a sample in the first cycle, which the core must drop
    stream_paused = 1'b1;
    jump_target   = release_sample;
    jump_count++;
    stream_end    = release_sample + 1;
    core_edge();
    stream_paused = 1'b0;
    core_edge();
    core_rst_n = 1'b1;
    quiet      = 1'b0;
    ready_hold = 1'b0;
    if (!fe_valid)
      fail("bench did not place a sample in the first cycle after the core reset");
    arm_reports(first_reports, report_count);

    // Core read in the first APB cycle after the release: refused or correct
    apb_access(1'b0, STATUS_ADDR, '0, 4'h0, data, error);
    if (!error && data != 32'h0)
      fail($sformatf("STATUS right after the core reset reads %08h", data));

    // Shadows were kept; the second part then brings its own settings
    for (int n = 0; n < first_configs; n++)
      apb_expect(configs[n][43:32], configs[n][31:0], '1);
    write_config(first_configs, config_count);
    commit();
    repeat (CONFIG_SETTLE) @(posedge core_clk);
  endtask

  task automatic run_resets();
    realtime delays [4] = '{0.4, 3.1, 12.4, 17.7};

    load_case("resets");
    set_deadline();
    reset_both();
    check_registers();
    arm_reports(0, first_reports);
    monitor_on = 1'b1;
    configure();

    // APB resets with the search running on both rasters
    stream_end = event_sample + 8;
    for (int n = 0; n < 4; n++) begin
      wait (stream_next >= apb_event_sample + 40 * n);
      apb_reset_during_commit(delays[n]);
    end
    commit();

    // Raster 1 reports stay in the queue once raster 0 is through
    while (reports_left() != 0 && stream_next < event_sample)
      @(posedge core_clk);
    if (reports_left() != 0)
      fail($sformatf("%0d reports ahead of the core reset never came", reports_left()));
    ready_hold = 1'b1;
    wait (stream_next >= event_sample);
    core_reset_during_commit();

    stream_to(sample_count);
    wait_reports();
    run_checks();
  endtask

  // Raster 0 is disabled while window 1 is open and enabled again eleven
  // ticks later. Window 1 must be reported in full in between.
  task automatic run_disabled_window();
    load_case("disabled_window");
    set_deadline();
    reset_both();
    start_monitor();
    configure();
    stream_end = sample_count;

    wait (stream_next >= event_sample);
    write_config(first_configs, first_configs + 1);
    commit();

    wait (stream_next >= release_sample);
    if (reports_left() != 0)
      fail($sformatf("%0d reports were still missing when raster 0 was enabled again", reports_left()));
    write_config(first_configs + 1, config_count);
    commit();

    stream_to(sample_count);
    wait_reports();
    run_checks();
  endtask

  // Each STATUS read starts with five spacing errors counted. The core reset
  // falls 0 to 60 core cycles after the setup phase and rises 20 to 40 cycles
  // later. The read must end with pslverr or with that snapshot.
  task automatic run_status_reset();
    logic [31:0] snapshot;
    logic [31:0] data;
    bit          error;
    int          refused;
    int          answered;

    load_case("status_reset");
    set_deadline();
    reset_both();
    start_monitor();
    configure();
    snapshot = 32'h0005_0000;
    refused  = 0;
    answered = 0;
    stream_end = sample_count;

    for (int fall = 0; fall <= 60; fall++) begin
      // The samples are zeros, so the stream starts over for each read
      jump_target = 0;
      jump_count++;
      repeat (2 * SAMPLE_SPACING) @(posedge core_clk);
      early_count += 5;
      wait (early_done == early_count);
      apb_expect(STATUS_ADDR, snapshot, '1);

      apb_setup(1'b0, STATUS_ADDR, '0, 4'h0);
      fork
        begin
          #(fall * core_period_ns);
          core_rst_n = 1'b0;
          #((20 + fall * 8 % 21) * core_period_ns);
          core_rst_n = 1'b1;
        end
        begin
          apb_edge();
          apb_penable = 1'b1;
          apb_finish(data, error);
        end
      join
      if (error)
        refused++;
      else if (data == snapshot)
        answered++;
      else
        fail($sformatf("STATUS read with the core reset %0d cycles after the setup phase ended OKAY with %08h",
                       fall, data));
      repeat (8) @(posedge apb_clk);
    end
    $display("STATUS reads met by a core reset: %0d ended with pslverr, %0d with the snapshot", refused,
             answered);
  endtask

  // Register file: identity, every shadow bit both ways, byte strobes, unmapped addresses
  task automatic check_registers();
    logic [31:0] data;
    bit          error;
    logic [11:0] address;
    logic [31:0] width;

    apb_expect(ID_ADDR, ID_VALUE, '1);
    for (int n = 0; n < 5 + 3 * SOURCE_COUNT; n++) begin
      if (n < 5) begin
        address = SHADOW_ADDR[n];
        width   = SHADOW_WIDTH[n];
      end else begin
        address = 12'h100 + 12'(16 * ((n - 5) / 3) + 4 * ((n - 5) % 3));
        width   = (n - 5) % 3 == 0 ? 32'h1F : 32'hFFFF;
      end
      apb_write(address, 32'h5555_5555);
      apb_expect(address, 32'h5555_5555, width);
      apb_write(address, 32'hAAAA_AAAA);
      apb_expect(address, 32'hAAAA_AAAA, width);
    end

    apb_write(THRESHOLD_ADDR, 32'h0000_1234);
    apb_access(1'b1, THRESHOLD_ADDR, 32'h0000_56FF, 4'b0010, data, error);
    apb_expect(THRESHOLD_ADDR, 32'h0000_5634, 32'h0000_FFFF);
    apb_write(12'h7F0, 32'hFFFF_FFFF);
    apb_expect(12'h7F0, 32'h0, '1);
    apb_access(1'b1, ID_ADDR, 32'h0, 4'hF, data, error);
    apb_expect(ID_ADDR, ID_VALUE, '1);
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, core clock period %0.5f ns", test_name, core_period_ns);

    case (test_name)
      "workload":          run_workload();
      "scheduler":         begin ready_random = 1'b1; run_case("scheduler"); end
      "stall":             run_backpressure();
      "resets":            run_resets();
      "backlog":           run_backlog();
      "window_order":      run_case("window_order");
      "disabled_window":   run_disabled_window();
      "status_reset":      run_status_reset();
      "disabled_deferral": run_case("disabled_deferral");
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
