// =============================================================================
// sse_top_combiner.sv : four-antenna peak combining per window
// =============================================================================

module sse_top_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  peak_valid,
  input  logic [7:0]  peak_last,
  input  logic [15:0] peak_data [8],
  output logic [7:0]  peak_ready,

  input  logic [3:0]  head_window [2],
  input  logic [3:0]  head_source [2],
  input  logic [9:0]  head_frame  [2],
  output logic [1:0]  report_done,

  input  logic [17:0] combined_threshold,

  output logic        report_valid,
  output logic [53:0] report_data,
  input  logic        report_ready,

  output logic [31:0] grant_count,
  output logic [31:0] request_count
);

  typedef enum logic [3:0] {
    IDLE,
    GATHER,
    SETTLE,
    HEAD,
    PAIR,
    CHOOSE,
    SCAN,
    DRAIN,
    SUM,
    TOTAL,
    INSERT,
    FLUSH,
    EMIT,
    FINISH
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Slice selection
  // ---------------------------------------------------------------------------
  // One raster's window is gathered at a time, antenna 0 to 3, so one beat
  // parser serves all eight slices. The other slices hold their records.
  logic       raster;
  logic [1:0] antenna;
  logic       favour;
  logic [2:0] select;
  logic       pin_valid;
  logic       pin_last;
  logic [15:0] pin_data;
  logic       transfer;

  assign select    = {raster, antenna};
  assign pin_valid = peak_valid[select];
  assign pin_last  = peak_last[select];
  assign pin_data  = peak_data[select];
  assign transfer  = pin_valid & peak_ready[select];

  // ---------------------------------------------------------------------------
  // Record framing at the pins
  // ---------------------------------------------------------------------------
  logic       record_start;
  logic       in_summary;
  logic [2:0] beat_next;
  logic [2:0] beat;
  logic       summary_end;

  assign beat        = record_start ? 3'd0 : beat_next;
  assign summary_end = transfer & pin_last & ~record_start & in_summary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_start <= 1'b1;
      in_summary   <= 1'b0;
      beat_next    <= 3'd0;
    end else if (transfer) begin
      record_start <= pin_last;
      beat_next    <= beat + 3'd1;
      if (record_start) begin
        in_summary <= pin_data[15];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------
  logic        parse_valid;
  logic        parse_summary;
  logic [2:0]  parse_beat;
  logic [1:0]  parse_antenna;
  logic [15:0] parse_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_valid <= 1'b0;
    end else begin
      parse_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    parse_summary <= record_start ? pin_data[15] : in_summary;
    parse_beat    <= beat;
    parse_antenna <= antenna;
    parse_data    <= pin_data;
  end

  // ---------------------------------------------------------------------------
  // Peak store
  // ---------------------------------------------------------------------------
  // Entry {reference, offset, metric}. A slice sends its peaks best first, so
  // each antenna's row stays in the order of the tie rules.
  logic [34:0] store     [4][16];
  logic [15:0] remaining [4];
  logic [4:0]  count     [4];
  logic [3:0]  overrun;
  logic [15:0] lag_max;
  logic [1:0]  staging_reference;
  logic [16:0] staging_offset;
  logic [15:0] grant_high;
  logic [15:0] request_high;
  logic        peak_write;
  logic        clear;

  assign peak_write = parse_valid && !parse_summary && (parse_beat == 3'd2)
                      && !count[parse_antenna][4];

  always_ff @(posedge clk) begin
    if (parse_valid && !parse_summary) begin
      if (parse_beat == 3'd0) begin
        staging_reference  <= parse_data[9:8];
        staging_offset[16] <= parse_data[0];
      end
      if (parse_beat == 3'd1) begin
        staging_offset[15:0] <= parse_data;
      end
    end
    if (parse_valid && parse_summary) begin
      if (parse_beat == 3'd3) begin
        grant_high <= parse_data;
      end
      if (parse_beat == 3'd5) begin
        request_high <= parse_data;
      end
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_row
    for (genvar i = 0; i < 16; i++) begin : g_entry
      logic entry_clk;

      sse_clock_gate u_gate (
        .clk     (clk),
        .enable  (peak_write && (parse_antenna == 2'(a)) && (count[a][3:0] == 4'(i))),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      logic [34:0] value;

      always_ff @(posedge entry_clk) begin
        value <= {staging_reference, staging_offset, parse_data};
      end

      assign store[a][i] = value;
    end
  end

  // ---------------------------------------------------------------------------
  // Summary fields
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun       <= 4'd0;
      lag_max       <= 16'd0;
      grant_count   <= 32'd0;
      request_count <= 32'd0;
    end else if (clear) begin
      overrun <= 4'd0;
      lag_max <= 16'd0;
    end else if (parse_valid && parse_summary) begin
      case (parse_beat)
        3'd0: overrun[parse_antenna] <= parse_data[9];
        3'd2: begin
          if (parse_data > lag_max) begin
            lag_max <= parse_data;
          end
        end
        3'd4: grant_count   <= grant_count + {grant_high, parse_data};
        3'd6: request_count <= request_count + {request_high, parse_data};
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Store read ports
  // ---------------------------------------------------------------------------
  logic [3:0]  scan_index;
  logic [3:0]  head_index [4];
  logic [3:0]  port_index [4];
  logic [34:0] port_entry [4];
  logic [3:0]  present;

  function automatic logic [3:0] lowest(input logic [15:0] mask);
    lowest = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i]) begin
        lowest = 4'(i);
      end
    end
  endfunction

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      head_index[a] = lowest(remaining[a]);
      present[a]    = |remaining[a];
      port_index[a] = (state == SCAN) ? scan_index : head_index[a];
      port_entry[a] = store[a][port_index[a]];
    end
  end

  logic [34:0] read_entry   [4];
  logic [3:0]  read_index   [4];
  logic [3:0]  read_present;
  logic        read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= (state == SCAN);
    end
  end

  always_ff @(posedge clk) begin
    read_present <= present;
    for (int a = 0; a < 4; a++) begin
      read_entry[a] <= port_entry[a];
      read_index[a] <= port_index[a];
    end
  end

  // ---------------------------------------------------------------------------
  // Anchor: strongest remaining peak
  // ---------------------------------------------------------------------------
  // Ties between antennas go to the lower antenna, so each compare keeps its
  // left side when metric and offset are equal.
  function automatic logic left_wins(input logic left_present, input logic [34:0] left,
                                     input logic right_present, input logic [34:0] right);
    left_wins = !right_present
                || (left_present && ({left[15:0], ~left[32:16]} >= {right[15:0], ~right[32:16]}));
  endfunction

  logic [1:0]  pair_antenna [2];
  logic [3:0]  pair_index   [2];
  logic [34:0] pair_entry   [2];
  logic [1:0]  pair_present;

  always_ff @(posedge clk) begin
    if (state == PAIR) begin
      for (int p = 0; p < 2; p++) begin
        if (left_wins(read_present[2*p], read_entry[2*p], read_present[2*p+1], read_entry[2*p+1])) begin
          pair_antenna[p] <= 2'(2 * p);
          pair_index[p]   <= read_index[2*p];
          pair_entry[p]   <= read_entry[2*p];
        end else begin
          pair_antenna[p] <= 2'(2 * p + 1);
          pair_index[p]   <= read_index[2*p+1];
          pair_entry[p]   <= read_entry[2*p+1];
        end
        pair_present[p] <= read_present[2*p] | read_present[2*p+1];
      end
    end
  end

  logic [1:0]  anchor_antenna;
  logic [1:0]  anchor_reference;
  logic [16:0] anchor_offset;
  logic [15:0] anchor_metric;
  logic [17:0] anchor_above;
  logic [16:0] anchor_below;
  logic        below_valid;
  logic        choose_left;

  assign choose_left = left_wins(pair_present[0], pair_entry[0], pair_present[1], pair_entry[1]);

  always_ff @(posedge clk) begin
    if (state == CHOOSE) begin
      anchor_antenna   <= choose_left ? pair_antenna[0] : pair_antenna[1];
      anchor_reference <= choose_left ? pair_entry[0][34:33] : pair_entry[1][34:33];
      anchor_offset    <= choose_left ? pair_entry[0][32:16] : pair_entry[1][32:16];
      anchor_metric    <= choose_left ? pair_entry[0][15:0] : pair_entry[1][15:0];
      anchor_above     <= {1'b0, choose_left ? pair_entry[0][32:16] : pair_entry[1][32:16]} + 18'd1;
      anchor_below     <= (choose_left ? pair_entry[0][32:16] : pair_entry[1][32:16]) - 17'd1;
      below_valid      <= (choose_left ? pair_entry[0][32:16] : pair_entry[1][32:16]) != 17'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Match scan
  // ---------------------------------------------------------------------------
  // Rows are scanned best first, so the first match in an antenna's row is the
  // largest metric within one sample of the anchor.
  logic [3:0]  found;
  logic [3:0]  found_index  [4];
  logic [15:0] found_metric [4];
  logic [4:0]  limit;
  logic [3:0]  near;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      near[a] = (read_entry[a][32:16] == anchor_offset)
                || ({1'b0, read_entry[a][32:16]} == anchor_above)
                || (below_valid && (read_entry[a][32:16] == anchor_below));
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHOOSE) begin
      found <= 4'd0;
    end else if (read_valid) begin
      for (int a = 0; a < 4; a++) begin
        if ((2'(a) != anchor_antenna) && !found[a] && remaining[a][read_index[a]]
            && (read_entry[a][34:33] == anchor_reference) && near[a]) begin
          found[a]        <= 1'b1;
          found_index[a]  <= read_index[a];
          found_metric[a] <= read_entry[a][15:0];
        end
      end
    end
  end

  logic [4:0] longest;

  always_comb begin
    longest = count[0];
    for (int a = 1; a < 4; a++) begin
      if (count[a] > longest) begin
        longest = count[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    limit <= longest;
  end

  // ---------------------------------------------------------------------------
  // Combined metric
  // ---------------------------------------------------------------------------
  logic [15:0] part [4];
  logic [16:0] sum_low;
  logic [16:0] sum_high;
  logic [17:0] combined;
  logic        insert_valid;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      if (2'(a) == anchor_antenna) begin
        part[a] = anchor_metric;
      end else if (found[a]) begin
        part[a] = found_metric[a];
      end else begin
        part[a] = 16'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SUM) begin
      sum_low  <= {1'b0, part[0]} + {1'b0, part[1]};
      sum_high <= {1'b0, part[2]} + {1'b0, part[3]};
    end
    if (state == TOTAL) begin
      combined <= {1'b0, sum_low} + {1'b0, sum_high};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= (state == INSERT) && (combined >= combined_threshold);
    end
  end

  // ---------------------------------------------------------------------------
  // Remaining peaks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int a = 0; a < 4; a++) begin
        remaining[a] <= 16'd0;
        count[a]     <= 5'd0;
      end
    end else begin
      if (peak_write) begin
        remaining[parse_antenna][count[parse_antenna][3:0]] <= 1'b1;
        count[parse_antenna] <= count[parse_antenna] + 5'd1;
      end
      if (state == CHOOSE) begin
        remaining[choose_left ? pair_antenna[0] : pair_antenna[1]][choose_left ? pair_index[0] : pair_index[1]] <= 1'b0;
      end
      if (state == SUM) begin
        for (int a = 0; a < 4; a++) begin
          if (found[a]) begin
            remaining[a][found_index[a]] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Best eight
  // ---------------------------------------------------------------------------
  logic [2:0]  emit_index;
  logic [3:0]  sort_count;
  logic [17:0] sort_metric;
  logic [16:0] sort_offset;
  logic [1:0]  sort_reference;

  sse_top_sort u_sort (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (clear),
    .insert_valid     (insert_valid),
    .insert_metric    (combined),
    .insert_offset    (anchor_offset),
    .insert_reference (anchor_reference),
    .read_index       (emit_index),
    .count            (sort_count),
    .read_metric      (sort_metric),
    .read_offset      (sort_offset),
    .read_reference   (sort_reference)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic       emit_done;
  logic [1:0] flush_count;
  logic       load;

  assign load  = (state == EMIT) && (!report_valid || report_ready);
  assign clear = (state == FINISH) && report_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      raster      <= 1'b0;
      antenna     <= 2'd0;
      favour      <= 1'b0;
      peak_ready  <= 8'd0;
      scan_index  <= 4'd0;
      flush_count <= 2'd0;
      emit_index  <= 3'd0;
      emit_done   <= 1'b0;
      report_done <= 2'd0;
    end else begin
      report_done <= 2'd0;
      case (state)
        IDLE: begin
          if (peak_valid[{favour, 2'd0}]) begin
            raster     <= favour;
            antenna    <= 2'd0;
            peak_ready <= 8'd1 << {favour, 2'd0};
            state      <= GATHER;
          end else if (peak_valid[{~favour, 2'd0}]) begin
            raster     <= ~favour;
            antenna    <= 2'd0;
            peak_ready <= 8'd1 << {~favour, 2'd0};
            state      <= GATHER;
          end
        end
        GATHER: begin
          if (summary_end) begin
            if (antenna == 2'd3) begin
              peak_ready <= 8'd0;
              state      <= SETTLE;
            end else begin
              antenna    <= antenna + 2'd1;
              peak_ready <= 8'd1 << {raster, antenna + 2'd1};
            end
          end
        end
        SETTLE: begin
          state <= HEAD;
        end
        HEAD: begin
          flush_count <= 2'd0;
          if (|present) begin
            state <= PAIR;
          end else begin
            state <= FLUSH;
          end
        end
        PAIR: begin
          state <= CHOOSE;
        end
        CHOOSE: begin
          state      <= SCAN;
          scan_index <= 4'd0;
        end
        SCAN: begin
          scan_index <= scan_index + 4'd1;
          if ({1'b0, scan_index} == limit - 5'd1) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          state <= SUM;
        end
        SUM: begin
          state <= TOTAL;
        end
        TOTAL: begin
          state <= INSERT;
        end
        INSERT: begin
          state <= HEAD;
        end
        FLUSH: begin
          flush_count <= flush_count + 2'd1;
          if (flush_count == 2'd2) begin
            state      <= EMIT;
            emit_index <= 3'd0;
            emit_done  <= 1'b0;
          end
        end
        EMIT: begin
          if (load) begin
            if ({1'b0, emit_index} + 4'd1 >= sort_count || emit_done) begin
              emit_done <= 1'b1;
            end else begin
              emit_index <= emit_index + 3'd1;
            end
            if (emit_done || sort_count == 4'd0) begin
              state <= FINISH;
            end
          end
        end
        default: begin
          if (report_ready) begin
            report_done[raster] <= 1'b1;
            favour              <= ~raster;
            state               <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Report register
  // ---------------------------------------------------------------------------
  // Bits [9:0] of every report are zero, so the queue keeps bits [63:10].
  logic        window_end;
  logic [63:0] candidate_word;
  logic [63:0] end_word;

  assign window_end = emit_done || (sort_count == 4'd0);

  assign candidate_word = {2'b01, raster, head_source[raster], sort_reference, sort_offset,
                           sort_metric, head_frame[raster], 10'd0};
  assign end_word       = {2'b10, raster, head_source[raster], head_window[raster], overrun,
                           sort_count, lag_max, head_frame[raster], 19'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else if (load) begin
      report_valid <= 1'b1;
    end else if (report_ready) begin
      report_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      report_data <= window_end ? end_word[63:10] : candidate_word[63:10];
    end
  end

endmodule
