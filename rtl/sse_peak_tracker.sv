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
  localparam int PENDING_BITS = 8;

  // ---------------------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------------------
  // A result stays here for three cycles while its references are handed to
  // the insert stage one at a time. An aborted result leaves after one.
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

  assign result_done = result_full & (result_aborted | (result_step == 2'd2));
  assign in_ready    = !result_full | result_done;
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
      end else if (result_full) begin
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
  // Insert stage
  // ---------------------------------------------------------------------------
  logic [METRIC_BITS-1:0]      context_threshold [2];
  logic [METRIC_BITS-1:0]      step_metric;
  logic                        insert_active;
  logic                        insert_candidate;
  logic                        insert_final;
  logic                        insert_slot;
  logic [METRIC_BITS-1:0]      insert_metric;
  logic [RELATIVE_BITS-1:0]    insert_relative;
  logic [1:0]                  insert_reference;
  logic [KEY_BITS-1:0]         insert_key;

  always_comb begin
    case (result_step)
      2'd0:    step_metric = result_metric0;
      2'd1:    step_metric = result_metric1;
      default: step_metric = result_metric2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_active <= 1'b0;
    end else begin
      insert_active <= result_full;
    end
  end

  always_ff @(posedge clk) begin
    insert_candidate <= !result_aborted & (step_metric >= context_threshold[result_slot]);
    insert_final     <= result_done;
    insert_slot      <= result_slot;
    insert_metric    <= step_metric;
    insert_relative  <= result_relative;
    insert_reference <= result_step;
  end

  // The larger key is the better candidate
  assign insert_key = {insert_metric, ~insert_relative, ~insert_reference};

  // ---------------------------------------------------------------------------
  // Sender
  // ---------------------------------------------------------------------------
  logic       send_active;
  logic       send_slot;
  logic [1:0] busy;
  logic [1:0] closed;
  logic [1:0] head_valid;
  logic       record_take;
  logic [1:0] pop;
  logic [1:0] release_slot;

  assign record_valid    = send_active;
  assign record_summary  = !head_valid[send_slot];
  assign record_take     = record_valid & record_ready;
  assign pop[0]          = record_take & !send_slot & head_valid[0];
  assign pop[1]          = record_take & send_slot & head_valid[1];
  assign release_slot[0] = record_take & !send_slot & !head_valid[0];
  assign release_slot[1] = record_take & send_slot & !head_valid[1];
  assign slot_free       = ~busy;

  // Only two contexts exist, so a context that closes while the other is
  // being sent simply waits, and windows leave in the order they close.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_active <= 1'b0;
      send_slot   <= 1'b0;
    end else begin
      if (!send_active & (|closed)) begin
        send_active <= 1'b1;
        send_slot   <= !closed[0];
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
  logic [METRIC_BITS-1:0]      head_metric      [2];
  logic [RELATIVE_BITS-1:0]    head_relative    [2];
  logic [1:0]                  head_reference   [2];

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic                      open;
    logic                      issue;
    logic                      last;
    logic                      complete;
    logic                      update;
    logic                      insert;
    logic                      last_seen;
    logic [PENDING_BITS-1:0]   pending;
    logic                      open_clk;
    logic                      summary_clk;
    logic [WINDOW_BITS-1:0]    window_id;
    logic [METRIC_BITS-1:0]    window_threshold;
    logic                      overrun;
    logic [RELATIVE_BITS-1:0]  searched;
    logic [LAG_BITS-1:0]       lag;
    logic [31:0]               grants;
    logic [31:0]               requests;

    assign open     = window_open & (window_open_slot == 1'(c));
    assign issue    = window_issue & (window_issue_slot == 1'(c));
    assign last     = window_last & (window_last_slot == 1'(c));
    assign complete = insert_active & insert_final & (insert_slot == 1'(c));
    assign update   = result_done & (result_slot == 1'(c));
    assign insert   = insert_active & insert_candidate & (insert_slot == 1'(c));

    // Window state
    // An offset stays pending until its result has left the insert stage, so
    // a closed window has no candidate left on its way to the queue.
    assign closed[c] = busy[c] & last_seen & (pending == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[c]   <= 1'b0;
        last_seen <= 1'b0;
        pending   <= '0;
      end else begin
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
          pending <= pending + PENDING_BITS'(issue) - PENDING_BITS'(complete);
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
      .enable  (open | update),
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
    // Entries are kept best first with the empty ones at the end. Every entry
    // compares itself with the new key, and the entries from the insertion
    // point on move down by one. A pop moves the whole queue up.
    logic [DEPTH-1:0]         entry_valid;
    logic [DEPTH-1:0]         better;
    logic [METRIC_BITS-1:0]   entry_metric    [DEPTH];
    logic [RELATIVE_BITS-1:0] entry_relative  [DEPTH];
    logic [1:0]               entry_reference [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic                     entry_clk;
      logic [KEY_BITS-1:0]      entry_key;
      logic                     shift_in;
      logic                     take;
      logic                     load;
      logic                     above_valid;
      logic [METRIC_BITS-1:0]   above_metric;
      logic [RELATIVE_BITS-1:0] above_relative;
      logic [1:0]               above_reference;
      logic                     below_valid;
      logic [METRIC_BITS-1:0]   metric;
      logic [RELATIVE_BITS-1:0] relative;
      logic [1:0]               reference;

      assign entry_key = {metric, ~relative, ~reference};
      assign better[i] = !entry_valid[i] | (insert_key > entry_key);
      assign take      = insert & better[i];

      // Neighbours
      if (i == 0) begin : g_head
        assign shift_in        = 1'b0;
        assign above_valid     = 1'b1;
        assign above_metric    = insert_metric;
        assign above_relative  = insert_relative;
        assign above_reference = insert_reference;
      end else begin : g_above
        assign shift_in        = better[i-1];
        assign above_valid     = entry_valid[i-1];
        assign above_metric    = entry_metric[i-1];
        assign above_relative  = entry_relative[i-1];
        assign above_reference = entry_reference[i-1];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_valid[i] <= 1'b0;
        end else if (pop[c]) begin
          entry_valid[i] <= below_valid;
        end else if (take) begin
          entry_valid[i] <= shift_in ? above_valid : 1'b1;
        end
      end

      sse_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      // The last entry only empties on a pop, so its data is never loaded then.
      if (i == DEPTH - 1) begin : g_tail
        assign load        = take;
        assign below_valid = 1'b0;

        always_ff @(posedge entry_clk) begin
          if (shift_in) begin
            metric    <= above_metric;
            relative  <= above_relative;
            reference <= above_reference;
          end else begin
            metric    <= insert_metric;
            relative  <= insert_relative;
            reference <= insert_reference;
          end
        end
      end else begin : g_body
        assign load        = pop[c] | take;
        assign below_valid = entry_valid[i+1];

        always_ff @(posedge entry_clk) begin
          if (pop[c]) begin
            metric    <= entry_metric[i+1];
            relative  <= entry_relative[i+1];
            reference <= entry_reference[i+1];
          end else if (shift_in) begin
            metric    <= above_metric;
            relative  <= above_relative;
            reference <= above_reference;
          end else begin
            metric    <= insert_metric;
            relative  <= insert_relative;
            reference <= insert_reference;
          end
        end
      end

      assign entry_metric[i]    = metric;
      assign entry_relative[i]  = relative;
      assign entry_reference[i] = reference;
    end

    assign head_valid[c]     = entry_valid[0];
    assign head_metric[c]    = entry_metric[0];
    assign head_relative[c]  = entry_relative[0];
    assign head_reference[c] = entry_reference[0];
  end

  // ---------------------------------------------------------------------------
  // Record fields
  // ---------------------------------------------------------------------------
  assign record_window    = context_id[send_slot];
  assign record_reference = head_reference[send_slot];
  assign record_overrun   = context_overrun[send_slot];
  assign record_count     = record_summary ? context_searched[send_slot] : head_relative[send_slot];
  assign record_value     = record_summary ? context_lag[send_slot] : head_metric[send_slot];
  assign record_grants    = context_grants[send_slot];
  assign record_requests  = context_requests[send_slot];

endmodule
