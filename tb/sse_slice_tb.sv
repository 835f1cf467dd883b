// =============================================================================
// sse_slice_tb.sv : self-checking testbench of the search slice
// =============================================================================

module sse_slice_tb;
  import sse_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Commands, checks and sizes
  // ---------------------------------------------------------------------------
  localparam logic [3:0] OP_END     = 4'h0;
  localparam logic [3:0] OP_PAIR    = 4'h1;
  localparam logic [3:0] OP_MARK    = 4'h2;
  localparam logic [3:0] OP_CFG     = 4'h3;
  localparam logic [3:0] OP_GAP     = 4'h4;
  localparam logic [3:0] OP_IDLE    = 4'h5;
  localparam logic [3:0] OP_RESET   = 4'h6;
  localparam logic [3:0] OP_READY   = 4'h7;
  localparam logic [3:0] OP_SYNC    = 4'h8;
  localparam logic [3:0] OP_HALF    = 4'h9;
  localparam logic [3:0] OP_ENGINES = 4'hC;
  localparam logic [3:0] OP_FLAGS   = 4'hD;
  localparam logic [3:0] OP_BUDGET  = 4'hE;

  localparam logic [3:0] FIELD_PEAK          = 4'd0;
  localparam logic [3:0] FIELD_LAG           = 4'd1;
  localparam logic [3:0] FIELD_GRANTS_HIGH   = 4'd2;
  localparam logic [3:0] FIELD_GRANTS_LOW    = 4'd3;
  localparam logic [3:0] FIELD_REQUESTS_HIGH = 4'd4;
  localparam logic [3:0] FIELD_REQUESTS_LOW  = 4'd5;
  localparam logic [3:0] FIELD_HEAD          = 4'd6;
  localparam logic [3:0] FIELD_SEARCHED      = 4'd7;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_SPARSE = 3;

  localparam int FLAG_LAG_LIMIT = 1;
  localparam int FLAG_FIGURES   = 2;

  localparam int STIM_DEPTH     = 32768;
  localparam int EXPECT_DEPTH   = 2048;
  localparam int RESET_CYCLES   = 8;
  localparam int DRAIN_CYCLES   = 3000;
  localparam int LAG_LIMIT      = 16;
  localparam int MAX_ERRORS     = 10;
  localparam int DEFAULT_BUDGET = 2000000;
  localparam int EVEN_WORDS     = 256;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_ctrl = 1'b0;
  logic [15:0] smp_data = '0;
  logic        cfg_we = 1'b0;
  logic [2:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        peak_valid;
  logic        peak_last;
  logic [15:0] peak_data;
  logic        peak_ready;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  sse_slice dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_valid  (smp_valid),
    .smp_ctrl   (smp_ctrl),
    .smp_data   (smp_data),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .peak_valid (peak_valid),
    .peak_last  (peak_last),
    .peak_data  (peak_data),
    .peak_ready (peak_ready),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------
  real period_ns = 1.01725;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  logic [35:0] stim [STIM_DEPTH];
  logic [47:0] expected [EXPECT_DEPTH];
  string       test_name;
  string       case_folder;
  int          expected_count = 0;
  int          flags = 0;
  int          budget = DEFAULT_BUDGET;
  int          errors = 0;
  int unsigned cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // The caller stops here, so nothing runs on in the last time step
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
    forever @(posedge core_clk);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases/slice";
    end
    stim[0] = '1;
    expected[0] = '1;
    $readmemh({case_folder, "/", test_name, ".stim.hex"}, stim);
    $readmemh({case_folder, "/", test_name, ".expect.hex"}, expected);
    expected_count = int'(expected[0]);
    if (stim[0][35:32] != OP_ENGINES || expected_count >= EXPECT_DEPTH) begin
      $display("ERROR: case files of %s missing or unreadable", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Record checker
  // ---------------------------------------------------------------------------
  // Every beat is compared with the cycle model's, in value and in the cycle
  // of its transfer. The grant order at the banks and the normalizer's order
  // over the engines decide the request counts, the lag and the time of every
  // record, so a change to either fails here. An inverted clock at a clock
  // gate of the tracker moves an update of its registers half a cycle
  // earlier, which no output sees without delays.
  int          position = 0;
  int          late_reported = -1;
  int          windows_seen = 0;
  logic [31:0] grants = '0;
  logic [31:0] requests = '0;
  logic [15:0] lag = '0;
  logic [16:0] searched = '0;
  logic        overrun = 1'b0;
  longint      total_grants = 0;
  longint      total_requests = 0;
  int          max_lag = 0;
  logic        checking = 1'b0;
  logic [1:0]  reset_history = '0;
  logic        held = 1'b0;
  logic        held_last = 1'b0;
  logic [15:0] held_data = '0;

  function automatic int unsigned expected_cycle(input int beat);
    return int'(expected[beat + 1][47:24]);
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    reset_history <= {reset_history[0], !core_rst_n};

    if (checking) begin

      // Reset reaches the output within two cycles
      if (reset_history == 2'b11 && peak_valid) begin
        fail("peak_valid asserted during reset");
      end

      // A beat still offered after a refusal is the same beat
      if (held && peak_valid && (peak_last != held_last || peak_data != held_data)) begin
        fail($sformatf("beat %04h replaced by %04h before peak_ready", held_data, peak_data));
      end
      held <= peak_valid && !peak_ready && core_rst_n;
      held_last <= peak_last;
      held_data <= peak_data;

      if (peak_valid && peak_ready) begin
        check_beat();
      end
      else if (position < expected_count && cycle >= expected_cycle(position) && late_reported != position) begin
        late_reported = position;
        fail($sformatf("beat %0d not taken in cycle %0d", position, expected_cycle(position)));
      end
    end
  end

  task automatic check_beat();
    logic [3:0]  field;
    logic        last;
    logic [15:0] data;

    if (position >= expected_count) begin
      fail($sformatf("unexpected beat %04h after %0d expected beats", peak_data, expected_count));
      return;
    end
    field = expected[position + 1][23:20];
    last = expected[position + 1][16];
    data = expected[position + 1][15:0];

    if (cycle != expected_cycle(position) && late_reported != position) begin
      fail($sformatf("beat %0d taken in cycle %0d, expected in cycle %0d", position, cycle, expected_cycle(position)));
    end
    if (peak_last != last) begin
      fail($sformatf("beat %0d: peak_last %0b, expected %0b", position, peak_last, last));
    end
    if (peak_data != data) begin
      fail($sformatf("beat %0d: %04h, expected %04h", position, peak_data, data));
    end

    case (field)
      FIELD_PEAK: ;
      FIELD_HEAD: begin
        overrun = peak_data[9];
        searched[16] = peak_data[0];
      end
      FIELD_SEARCHED:      searched[15:0] = peak_data;
      FIELD_LAG:           lag = peak_data;
      FIELD_GRANTS_HIGH:   grants[31:16] = peak_data;
      FIELD_GRANTS_LOW:    grants[15:0] = peak_data;
      FIELD_REQUESTS_HIGH: requests[31:16] = peak_data;
      FIELD_REQUESTS_LOW: begin
        requests[15:0] = peak_data;
        check_summary();
      end
      default: begin
        fail($sformatf("bad field code %0h in the expect file", field));
      end
    endcase
    position = position + 1;
  endtask

  // Bounds that hold whatever the grant order, checked besides the model
  task automatic check_summary();
    windows_seen++;
    if (requests < grants) begin
      fail($sformatf("window %0d: %0d requests, fewer than %0d grants", windows_seen, requests, grants));
    end
    if (grants < EVEN_WORDS * searched) begin
      fail($sformatf("window %0d: %0d grants for %0d offsets searched", windows_seen, grants, searched));
    end
    if ((flags & FLAG_LAG_LIMIT) != 0 && int'(lag) > LAG_LIMIT) begin
      fail($sformatf("window %0d: lag %0d samples over %0d", windows_seen, lag, LAG_LIMIT));
    end
    if (!overrun && int'(lag) > max_lag) begin
      max_lag = int'(lag);
    end
    total_grants += longint'(grants);
    total_requests += longint'(requests);
    overrun = 1'b0;
    lag = '0;
  endtask

  // ---------------------------------------------------------------------------
  // peak_ready patterns
  // ---------------------------------------------------------------------------
  int          ready_mode = READY_HIGH;
  logic [31:0] ready_noise = 32'h1F2E_3D4C;
  logic        ready_pattern = 1'b1;

  always @(posedge core_clk) begin
    ready_noise <= {ready_noise[30:0], ready_noise[31] ^ ready_noise[21] ^ ready_noise[1] ^ ready_noise[0]};
    case (ready_mode)
      READY_LOW:    ready_pattern <= 1'b0;
      READY_RANDOM: ready_pattern <= ready_noise[3:2] != 2'b00;
      READY_SPARSE: ready_pattern <= ready_noise[7:5] == 3'b000;
      default:      ready_pattern <= 1'b1;
    endcase
  end

  // No beat is taken while the slice is in reset
  assign peak_ready = ready_pattern && core_rst_n;

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  int          now = 0;
  int          gap = 32;
  int          last_pair = 0;
  logic        pair_sent = 1'b0;
  logic [31:0] idle_noise = 32'hACE1_0F0F;

  // The driver moves on the falling edge, so that every input change lies
  // half a cycle from the edge that samples it and no simulator can order
  // the two otherwise. Inputs that are not valid carry noise, to show that
  // the valids gate them.
  task automatic tick();
    @(negedge core_clk);
    now++;
    idle_noise = {idle_noise[30:0], idle_noise[31] ^ idle_noise[21] ^ idle_noise[1] ^ idle_noise[0]};
    smp_valid <= 1'b0;
    smp_ctrl <= idle_noise[20];
    smp_data <= idle_noise[15:0];
    cfg_we <= 1'b0;
    cfg_addr <= idle_noise[30:28];
    cfg_wdata <= idle_noise[27:12];
  endtask

  task automatic drive_beat(input logic ctrl, input logic [15:0] data);
    smp_valid <= 1'b1;
    smp_ctrl <= ctrl;
    smp_data <= data;
  endtask

  initial begin : driver
    int          index;
    logic [3:0]  op;
    logic [31:0] arg;

    repeat (RESET_CYCLES) tick();
    core_rst_n <= 1'b1;
    checking <= 1'b1;

    index = 0;
    forever begin
      if (index >= STIM_DEPTH) begin
        fail("stimulus without an end");
        finish_run();
      end
      op = stim[index][35:32];
      arg = stim[index][31:0];
      index++;

      case (op)
        OP_ENGINES: begin
          if (int'(arg) != ENGINES) begin
            fail($sformatf("cases were generated for %0d engines, the package has %0d", arg, ENGINES));
            finish_run();
          end
        end
        OP_FLAGS: begin
          flags = int'(arg);
        end
        OP_BUDGET: begin
          budget = int'(arg);
        end
        OP_GAP: begin
          gap = int'(arg);
        end
        OP_READY: begin
          ready_mode = int'(arg);
        end
        OP_PAIR: begin
          while (pair_sent && now - last_pair < gap) begin
            tick();
          end
          last_pair = now;
          pair_sent = 1'b1;
          drive_beat(1'b0, arg[31:16]);
          tick();
          drive_beat(1'b0, arg[15:0]);
          tick();
        end
        OP_HALF: begin
          drive_beat(1'b0, arg[31:16]);
          tick();
        end
        OP_MARK: begin
          drive_beat(1'b1, arg[15:0]);
          tick();
        end

        // Bit 31 puts the write in the same cycle as the next command
        OP_CFG: begin
          cfg_we <= 1'b1;
          cfg_addr <= arg[18:16];
          cfg_wdata <= arg[15:0];
          if (!arg[31]) begin
            tick();
          end
        end
        OP_IDLE: begin
          repeat (int'(arg)) tick();
        end

        // The next command drives its inputs in the first cycle out of reset
        OP_RESET: begin
          core_rst_n <= 1'b0;
          repeat (int'(arg)) tick();
          core_rst_n <= 1'b1;
          pair_sent = 1'b0;
        end
        OP_SYNC: begin
          while (position < int'(arg)) begin
            tick();
          end
        end
        OP_END: begin
          while (position < expected_count) begin
            tick();
          end
          repeat (DRAIN_CYCLES) tick();
          if (windows_seen == 0) begin
            fail("no window summary received");
          end
          if ((flags & FLAG_FIGURES) != 0) begin
            if (total_requests == 0) begin
              fail("no requests counted");
            end
            else begin
              $display("FIGURE max_lag_samples %0d", max_lag);
              $display("FIGURE grant_pct %0.2f", 100.0 * real'(total_grants) / real'(total_requests));
            end
          end
          $display("run %s: %0d windows, %0d beats, %0d cycles", test_name, windows_seen, position, cycle);
          finish_run();
        end
        default: begin
          fail($sformatf("bad command %09h at line %0d", stim[index - 1], index - 1));
          finish_run();
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  always @(posedge core_clk) begin
    if (cycle > budget) begin
      $display("ERROR: watchdog after %0d cycles, %0d of %0d beats received", cycle, position, expected_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
