// =============================================================================
// sse_peak_tracker.sv : window contexts, candidate queues and summaries
// =============================================================================

module sse_peak_tracker
  import sse_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [METRIC_BITS-1:0]       threshold,
  input  logic                         window_open,
  input  logic                         window_open_slot,
  input  logic [WINDOW_BITS-1:0]       window_open_id,
  input  logic                         window_issue,
  input  logic                         window_issue_slot,
  input  logic                         window_last,
  input  logic                         window_last_slot,
  output logic [1:0]                   slot_free,

  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic                         in_slot,
  input  logic [RELATIVE_BITS-1:0]     in_relative,
  input  logic                         in_aborted,
  input  logic [2:0][METRIC_BITS-1:0]  in_metric,
  input  logic [LAG_BITS-1:0]          in_lag,
  input  logic [STAT_BITS-1:0]         in_grants,
  input  logic [STAT_BITS-1:0]         in_requests,

  output logic                         record_valid,
  input  logic                         record_ready,
  output logic                         record_summary,
  output logic [WINDOW_BITS-1:0]       record_window,
  output logic [1:0]                   record_reference,
  output logic                         record_overrun,
  output logic [RELATIVE_BITS-1:0]     record_count,
  output logic [15:0]                  record_value,
  output logic [31:0]                  record_grants,
  output logic [31:0]                  record_requests
);

  localparam int KEY_BITS     = METRIC_BITS + RELATIVE_BITS + 2;
  localparam int TURN_BITS    = $clog2(DEPTH);
  localparam int PENDING_BITS = 8;

  // ---------------------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------------------
  // in_ready comes from a flop alone, so a result leaves an idle cycle behind
  // it and the queue compare stays off the normalizer's handshake.
  logic                        result_full;
  logic [1:0]                  result_step;
  logic                        result_done;
  logic                        result_take;
  logic                        result_clk;
  logic                        result_slot;
  logic [RELATIVE_BITS-1:0]    result_relative;
  logic                        result_aborted;
  logic [METRIC_BITS-1:0]      result_metric0;
  logic [METRIC_BITS-1:0]      result_metric1;
  logic [METRIC_BITS-1:0]      result_metric2;
  logic [LAG_BITS-1:0]         result_lag;
  logic [STAT_BITS-1:0]        result_grants;
  logic [STAT_BITS-1:0]        result_requests;
  logic                        step_done;

  assign result_done = result_full & (result_aborted | ((result_step == 2'd2) & step_done));
  assign in_ready    = !result_full;
  assign result_take = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_full <= 1'b0;
      result_step <= 2'd0;
    end else begin
      if (result_take) begin
        result_full <= 1'b1;
      end else if (result_done) begin
        result_full <= 1'b0;
      end
      if (result_done) begin
        result_step <= 2'd0;
      end else if (result_full & step_done) begin
        result_step <= result_step + 2'd1;
      end
    end
  end

  sse_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (result_take),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_slot     <= in_slot;
    result_relative <= in_relative;
    result_aborted  <= in_aborted;
    result_metric0  <= in_metric[0];
    result_metric1  <= in_metric[1];
    result_metric2  <= in_metric[2];
    result_lag      <= in_lag;
    result_grants   <= in_grants;
    result_requests <= in_requests;
  end

  // ---------------------------------------------------------------------------
  // Candidate selection
  // ---------------------------------------------------------------------------
  // A candidate that cannot beat the last entry of a full queue would be
  // dropped by the pass, so it is skipped in one cycle instead of sixteen.
  logic [METRIC_BITS-1:0]      context_threshold [2];
  logic                        tail_valid        [2];
  logic [KEY_BITS-1:0]         tail_key          [2];
  logic [METRIC_BITS-1:0]      step_metric;
  logic [KEY_BITS-1:0]         step_key;
  logic                        step_candidate;
  logic                        passing;
  logic                        pass_start;
  logic                        pass_end;
  logic                        pass_slot;
  logic [TURN_BITS-1:0]       pass_count;

  always_comb begin
    case (result_step)
      2'd0:    step_metric = result_metric0;
      2'd1:    step_metric = result_metric1;
      default: step_metric = result_metric2;
    endcase
  end

  // The larger key is the better candidate
  assign step_key       = {step_metric, ~result_relative, ~result_step};
  assign step_candidate = !result_aborted
                        & (step_metric >= context_threshold[result_slot])
                        & (!tail_valid[result_slot] | (step_key > tail_key[result_slot]));
  assign pass_start     = result_full & !passing & step_candidate;
  assign pass_end       = passing & (pass_count == TURN_BITS'(DEPTH - 1));
  assign step_done      = passing ? pass_end : !step_candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passing    <= 1'b0;
      pass_count <= '0;
    end else begin
      if (pass_start) begin
        passing <= 1'b1;
      end else if (pass_end) begin
        passing <= 1'b0;
      end
      if (pass_end) begin
        pass_count <= '0;
      end else if (passing) begin
        pass_count <= pass_count + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Insertion pass
  // ---------------------------------------------------------------------------
  // The queue turns once through the head while the carry register holds the
  // weaker of the new candidate and the entries seen so far. The stronger of
  // carry and head enters at the tail, so the queue comes round sorted and the
  // weakest of the seventeen is left in the carry and dropped.
  logic                        head_valid        [2];
  logic [KEY_BITS-1:0]         head_key          [2];
  logic                        carry_valid;
  logic [KEY_BITS-1:0]         carry_key;
  logic                        pass_head_valid;
  logic [KEY_BITS-1:0]         pass_head_key;
  logic                        carry_wins;
  logic                        fill_valid;
  logic [KEY_BITS-1:0]         fill_key;

  assign pass_head_valid = head_valid[pass_slot];
  assign pass_head_key   = head_key[pass_slot];
  assign carry_wins      = carry_valid & (!pass_head_valid | (carry_key > pass_head_key));
  assign fill_valid      = carry_wins | pass_head_valid;
  assign fill_key        = carry_wins ? carry_key : pass_head_key;

  // Between passes the carry follows the step key, which keeps the candidate
  // compare out of the carry's load path.
  always_ff @(posedge clk) begin
    if (!passing) begin
      pass_slot   <= result_slot;
      carry_valid <= 1'b1;
      carry_key   <= step_key;
    end else if (carry_wins) begin
      carry_valid <= pass_head_valid;
      carry_key   <= pass_head_key;
    end
  end

  // ---------------------------------------------------------------------------
  // Sender
  // ---------------------------------------------------------------------------
  logic       send_active;
  logic       send_slot;
  logic [1:0] busy;
  logic [1:0] closed;
  logic       older;
  logic [1:0] sendable;
  logic       send_head_valid;
  logic       record_take;
  logic [1:0] pop;
  logic [1:0] release_slot;

  assign send_head_valid = head_valid[send_slot];
  assign record_valid    = send_active;
  assign record_summary  = !send_head_valid;
  assign record_take     = record_valid & record_ready;
  assign pop[0]          = record_take & !send_slot & send_head_valid;
  assign pop[1]          = record_take & send_slot & send_head_valid;
  assign release_slot[0] = record_take & !send_slot & !send_head_valid;
  assign release_slot[1] = record_take & send_slot & !send_head_valid;
  assign slot_free       = ~busy;

  // Windows leave in the order they opened. older names the context that
  // opened first while both are busy, and a closed window waits while the
  // other context is busy and older, so one that closes early waits.
  assign sendable[0] = closed[0] & !(busy[1] & older);
  assign sendable[1] = closed[1] & !(busy[0] & !older);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= 1'b0;
    end else if (window_open) begin
      older <= (busy[!window_open_slot] & !release_slot[!window_open_slot]) ? !window_open_slot : window_open_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_active <= 1'b0;
      send_slot   <= 1'b0;
    end else begin
      if (!send_active & (|sendable)) begin
        send_active <= 1'b1;
        send_slot   <= !sendable[0];
      end else if (|release_slot) begin
        send_active <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window contexts
  // ---------------------------------------------------------------------------
  logic [WINDOW_BITS-1:0]      context_id       [2];
  logic                        context_overrun  [2];
  logic [RELATIVE_BITS-1:0]    context_searched [2];
  logic [LAG_BITS-1:0]         context_lag      [2];
  logic [31:0]                 context_grants   [2];
  logic [31:0]                 context_requests [2];

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic                      open;
    logic                      issue;
    logic                      last;
    logic                      complete;
    logic                      retire;
    logic                      turn;
    logic                      last_seen;
    logic [PENDING_BITS-1:0]   pending;
    logic                      open_clk;
    logic                      summary_clk;
    logic                      queue_clk;
    logic [WINDOW_BITS-1:0]    window_id;
    logic [METRIC_BITS-1:0]    window_threshold;
    logic                      overrun;
    logic [RELATIVE_BITS-1:0]  searched;
    logic [LAG_BITS-1:0]       lag;
    logic [31:0]               grants;
    logic [31:0]               requests;
    logic [DEPTH-1:0]          entry_valid;
    logic [KEY_BITS-1:0]       entry_key [DEPTH];

    assign open     = window_open & (window_open_slot == 1'(c));
    assign issue    = window_issue & (window_issue_slot == 1'(c));
    assign last     = window_last & (window_last_slot == 1'(c));
    assign complete = result_done & (result_slot == 1'(c));
    assign turn     = pop[c] | (passing & (pass_slot == 1'(c)));

    // Window state
    // An offset stays pending until a cycle after its result has finished its
    // passes, so a closed window has no candidate left on its way to the queue.
    assign closed[c] = busy[c] & last_seen & (pending == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[c]   <= 1'b0;
        last_seen <= 1'b0;
        pending   <= '0;
        retire    <= 1'b0;
      end else begin
        retire <= complete;
        if (open) begin
          busy[c] <= 1'b1;
        end else if (release_slot[c]) begin
          busy[c] <= 1'b0;
        end
        if (open) begin
          last_seen <= last;
        end else if (last) begin
          last_seen <= 1'b1;
        end
        if (open) begin
          pending <= PENDING_BITS'(issue);
        end else begin
          pending <= pending + PENDING_BITS'(issue) - PENDING_BITS'(retire);
        end
      end
    end

    // Window settings
    sse_clock_gate u_open_gate (
      .clk     (clk),
      .enable  (open),
      .scan_en (scan_en),
      .gclk    (open_clk)
    );

    always_ff @(posedge open_clk) begin
      window_id        <= window_open_id;
      window_threshold <= threshold;
    end

    assign context_id[c]        = window_id;
    assign context_threshold[c] = window_threshold;

    // Summary counts
    sse_clock_gate u_summary_gate (
      .clk     (clk),
      .enable  (open | complete),
      .scan_en (scan_en),
      .gclk    (summary_clk)
    );

    always_ff @(posedge summary_clk) begin
      if (open) begin
        overrun  <= 1'b0;
        searched <= '0;
        lag      <= '0;
        grants   <= '0;
        requests <= '0;
      end else begin
        overrun  <= overrun | result_aborted;
        searched <= searched + RELATIVE_BITS'(!result_aborted);
        if (!result_aborted & (result_lag > lag)) begin
          lag <= result_lag;
        end
        grants   <= grants + 32'(result_grants);
        requests <= requests + 32'(result_requests);
      end
    end

    assign context_overrun[c]  = overrun;
    assign context_searched[c] = searched;
    assign context_lag[c]      = lag;
    assign context_grants[c]   = grants;
    assign context_requests[c] = requests;

    // Candidate queue
    // Entries move one place towards the head on every turn, during a pass
    // and on a pop. A pop enters an empty entry at the tail.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= '0;
      end else if (turn) begin
        entry_valid <= {fill_valid & !pop[c], entry_valid[DEPTH-1:1]};
      end
    end

    sse_clock_gate u_queue_gate (
      .clk     (clk),
      .enable  (turn),
      .scan_en (scan_en),
      .gclk    (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        entry_key[i] <= entry_key[i+1];
      end
      entry_key[DEPTH-1] <= fill_key;
    end

    assign head_valid[c] = entry_valid[0];
    assign head_key[c]   = entry_key[0];
    assign tail_valid[c] = entry_valid[DEPTH-1];
    assign tail_key[c]   = entry_key[DEPTH-1];
  end

  // ---------------------------------------------------------------------------
  // Record fields
  // ---------------------------------------------------------------------------
  logic [KEY_BITS-1:0] send_key;

  assign send_key         = head_key[send_slot];
  assign record_window    = context_id[send_slot];
  assign record_reference = ~send_key[1:0];
  assign record_overrun   = context_overrun[send_slot];
  assign record_count     = record_summary ? context_searched[send_slot] : ~send_key[RELATIVE_BITS+1:2];
  assign record_value     = record_summary ? context_lag[send_slot] : send_key[KEY_BITS-1:RELATIVE_BITS+2];
  assign record_grants    = context_grants[send_slot];
  assign record_requests  = context_requests[send_slot];

endmodule
