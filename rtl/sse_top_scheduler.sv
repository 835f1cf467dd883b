// =============================================================================
// sse_top_scheduler.sv : SMTC window scheduler for sixteen sources
// =============================================================================

module sse_top_scheduler
  import sse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        stamp_valid,
  input  logic        stamp_tick,
  input  logic [11:0] stamp_unit,
  input  logic [9:0]  stamp_frame,

  input  logic [1:0]  raster_enable,
  input  logic [15:0] source_enable,
  input  logic [15:0] source_raster,
  input  logic [2:0]  source_period [16],
  input  logic [15:0] source_start  [16],
  input  logic [15:0] source_length [16],

  input  logic [1:0]  report_done,

  output logic        busy,
  output logic [1:0]  end_valid,
  output logic [3:0]  end_window    [2],
  output logic [1:0]  start_valid,
  output logic [3:0]  start_window  [2],
  output logic [7:0]  start_mask    [2],
  output logic [1:0]  window_open,

  output logic [3:0]  head_window   [2],
  output logic [3:0]  head_source   [2],
  output logic [9:0]  head_frame    [2],

  output logic [15:0] searched      [16],
  output logic [15:0] deferred      [16]
);

  typedef enum logic [2:0] {
    IDLE,
    POSITION,
    SCAN,
    DRAIN,
    DECIDE,
    SECOND
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Period positions
  // ---------------------------------------------------------------------------
  // Code c >= 1 spans 2^(c-1) frames of 2400 units, so the position is the
  // low frame bits times 2400 plus the unit. Codes 6 and 7 never match.
  logic [11:0] unit;
  logic [9:0]  frame;
  logic [15:0] frame_term [6];
  logic [15:0] position   [6];

  function automatic logic [15:0] times_2400(input logic [3:0] value);
    times_2400 = ({12'd0, value} << 11) + ({12'd0, value} << 8)
               + ({12'd0, value} << 6) + ({12'd0, value} << 5);
  endfunction

  always_ff @(posedge clk) begin
    if (stamp_valid && stamp_tick) begin
      unit          <= stamp_unit;
      frame         <= stamp_frame;
      frame_term[0] <= 16'd0;
      frame_term[1] <= 16'd0;
      frame_term[2] <= times_2400({3'd0, stamp_frame[0]});
      frame_term[3] <= times_2400({2'd0, stamp_frame[1:0]});
      frame_term[4] <= times_2400({1'd0, stamp_frame[2:0]});
      frame_term[5] <= times_2400(stamp_frame[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == POSITION) begin
      position[0] <= (unit >= 12'd1200) ? {4'd0, unit - 12'd1200} : {4'd0, unit};
      for (int c = 1; c < 6; c++) begin
        position[c] <= frame_term[c] + {4'd0, unit};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic [3:0] scan_index;
  logic [1:0] drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      scan_index  <= 4'd0;
      drain_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (stamp_valid && stamp_tick) begin
            state <= POSITION;
          end
        end
        POSITION: begin
          state      <= SCAN;
          scan_index <= 4'd0;
        end
        SCAN: begin
          scan_index <= scan_index + 4'd1;
          if (scan_index == 4'd15) begin
            state       <= DRAIN;
            drain_count <= 2'd0;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd1) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          state <= SECOND;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // ---------------------------------------------------------------------------
  // Scan, stage 1: source read
  // ---------------------------------------------------------------------------
  logic [3:0]  rank [16];
  logic        read_valid;
  logic [3:0]  read_index;
  logic        read_enable;
  logic        read_raster;
  logic [2:0]  read_period;
  logic [15:0] read_start;
  logic [3:0]  read_rank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= (state == SCAN);
    end
  end

  always_ff @(posedge clk) begin
    read_index  <= scan_index;
    read_enable <= source_enable[scan_index];
    read_raster <= source_raster[scan_index];
    read_period <= source_period[scan_index];
    read_start  <= source_start[scan_index];
    read_rank   <= rank[scan_index];
  end

  // ---------------------------------------------------------------------------
  // Scan, stage 2: occasion test
  // ---------------------------------------------------------------------------
  logic       test_occasion;
  logic [3:0] test_index;
  logic       test_raster;
  logic [3:0] test_rank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_occasion <= 1'b0;
    end else begin
      test_occasion <= read_valid && read_enable
                       && (read_period <= 3'd5) && (position[read_period] == read_start);
    end
  end

  always_ff @(posedge clk) begin
    test_index  <= read_index;
    test_raster <= read_raster;
    test_rank   <= read_rank;
  end

  // ---------------------------------------------------------------------------
  // Scan, stage 3: least recently searched per raster
  // ---------------------------------------------------------------------------
  logic [15:0] occasion;
  logic [1:0]  best_valid;
  logic [3:0]  best_index [2];
  logic [3:0]  best_rank  [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occasion   <= 16'd0;
      best_valid <= 2'b00;
    end else if (state == POSITION) begin
      occasion   <= 16'd0;
      best_valid <= 2'b00;
    end else if (test_occasion) begin
      occasion[test_index] <= 1'b1;
      if (!best_valid[test_raster] || test_rank < best_rank[test_raster]) begin
        best_valid[test_raster] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (test_occasion && (!best_valid[test_raster] || test_rank < best_rank[test_raster])) begin
      best_index[test_raster] <= test_index;
      best_rank[test_raster]  <= test_rank;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------
  logic        open      [2];
  logic [15:0] remaining [2];
  logic [3:0]  open_id   [2];
  logic [3:0]  next_id   [2];
  logic [1:0]  queue_count [2];
  logic [17:0] queue_entry [2][2];
  logic [1:0]  ending;
  logic [1:0]  refuse;
  logic [1:0]  win;
  logic [15:0] won;
  logic [2:0]  phase [16];

  // A raster refuses its occasion while it is disabled, while a window is
  // open and does not end at this tick, or while two windows await their
  // report. A refused occasion counts as deferred for its source.
  always_comb begin
    won = 16'd0;
    for (int r = 0; r < 2; r++) begin
      ending[r] = open[r] && (remaining[r] <= 16'd1);
      refuse[r] = !raster_enable[r] || (open[r] && !ending[r]) || (queue_count[r] == 2'd2);
      win[r]    = best_valid[r] && !refuse[r];
      if (win[r]) begin
        won[best_index[r]] = 1'b1;
      end
    end
  end

  // Phase mask
  function automatic logic [7:0] phase_mask(input logic [2:0] pointer);
    logic [15:0] span;
    if (ENGINES >= 8) begin
      phase_mask = 8'hFF;
    end else begin
      span       = {8'd0, 8'((1 << ENGINES) - 1)} << pointer;
      phase_mask = span[7:0] | span[15:8];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Window state and marks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid   <= 2'b00;
      start_valid <= 2'b00;
      for (int r = 0; r < 2; r++) begin
        open[r]        <= 1'b0;
        remaining[r]   <= 16'd0;
        open_id[r]     <= 4'd0;
        next_id[r]     <= 4'd0;
        end_window[r]  <= 4'd0;
        start_window[r] <= 4'd0;
        start_mask[r]  <= 8'd0;
      end
    end else if (stamp_valid) begin
      end_valid   <= 2'b00;
      start_valid <= 2'b00;
    end else if (state == DECIDE) begin
      for (int r = 0; r < 2; r++) begin
        end_valid[r]   <= ending[r];
        end_window[r]  <= open_id[r];
        start_valid[r] <= win[r];
        if (win[r]) begin
          open[r]         <= 1'b1;
          remaining[r]    <= source_length[best_index[r]];
          open_id[r]      <= next_id[r];
          next_id[r]      <= next_id[r] + 4'd1;
          start_window[r] <= next_id[r];
          start_mask[r]   <= phase_mask(phase[best_index[r]]);
        end else if (ending[r]) begin
          open[r] <= 1'b0;
        end else if (open[r]) begin
          remaining[r] <= remaining[r] - 16'd1;
        end
      end
    end
  end

  assign window_open = {open[1], open[0]};

  // ---------------------------------------------------------------------------
  // Windows awaiting their report
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        queue_count[r] <= 2'd0;
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        if ((state == DECIDE) && win[r] && !report_done[r]) begin
          queue_count[r] <= queue_count[r] + 2'd1;
        end else if (!((state == DECIDE) && win[r]) && report_done[r] && (queue_count[r] != 2'd0)) begin
          queue_count[r] <= queue_count[r] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if ((state == DECIDE) && win[r]) begin
        if (queue_count[r] == 2'd0 || (queue_count[r] == 2'd1 && report_done[r])) begin
          queue_entry[r][0] <= {next_id[r], best_index[r], frame};
        end else begin
          queue_entry[r][1] <= {next_id[r], best_index[r], frame};
        end
      end else if (report_done[r]) begin
        queue_entry[r][0] <= queue_entry[r][1];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      head_window[r] = queue_entry[r][0][17:14];
      head_source[r] = queue_entry[r][0][13:10];
      head_frame[r]  = queue_entry[r][0][9:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Source statistics and phase pointers
  // ---------------------------------------------------------------------------
  for (genvar n = 0; n < 16; n++) begin : g_source
    logic source_clk;

    sse_clock_gate u_gate (
      .clk     (clk),
      .enable  (~rst_n | ((state == DECIDE) & occasion[n])),
      .scan_en (scan_en),
      .gclk    (source_clk)
    );

    logic [15:0] searched_count;
    logic [15:0] deferred_count;
    logic [2:0]  pointer;

    always_ff @(posedge source_clk) begin
      if (!rst_n) begin
        searched_count <= 16'd0;
        deferred_count <= 16'd0;
        pointer        <= 3'd0;
      end else if (won[n]) begin
        searched_count <= searched_count + 16'd1;
        pointer        <= pointer + 3'(ENGINES);
      end else begin
        deferred_count <= deferred_count + 16'd1;
      end
    end

    assign searched[n] = searched_count;
    assign deferred[n] = deferred_count;
    assign phase[n]    = pointer;
  end

  // ---------------------------------------------------------------------------
  // Search order
  // ---------------------------------------------------------------------------
  // Two winners of one tick are moved to the top in source order, lower
  // number first, so that the lower one counts as less recently searched.
  logic [3:0] second_index;
  logic       second_valid;
  logic       update_valid;
  logic [3:0] update_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else if (state == DECIDE) begin
      second_valid <= win[0] && win[1];
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      second_index <= (best_index[0] > best_index[1]) ? best_index[0] : best_index[1];
    end
  end

  always_comb begin
    update_valid = 1'b0;
    update_index = 4'd0;
    if (state == DECIDE) begin
      update_valid = |win;
      if (win[0] && win[1]) begin
        update_index = (best_index[0] < best_index[1]) ? best_index[0] : best_index[1];
      end else if (win[1]) begin
        update_index = best_index[1];
      end else begin
        update_index = best_index[0];
      end
    end else if (state == SECOND) begin
      update_valid = second_valid;
      update_index = second_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 16; n++) begin
        rank[n] <= 4'(n);
      end
    end else if (update_valid) begin
      for (int n = 0; n < 16; n++) begin
        if (4'(n) == update_index) begin
          rank[n] <= 4'd15;
        end else if (rank[n] > rank[update_index]) begin
          rank[n] <= rank[n] - 4'd1;
        end
      end
    end
  end

endmodule
