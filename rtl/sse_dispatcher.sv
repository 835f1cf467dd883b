// =============================================================================
// sse_dispatcher.sv : window queue and offset dispatch to engines
// =============================================================================

module sse_dispatcher
  import sse_pkg::*;
#(
  parameter int QUEUE = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     mark_valid,
  input  logic                     mark_end,
  input  logic [WINDOW_BITS-1:0]   mark_window,
  input  logic [MASK_BITS-1:0]     mark_mask,
  input  logic [COUNT_BITS:0]      mark_boundary,
  input  logic [METRIC_BITS-1:0]   threshold,

  input  logic [COUNT_BITS-1:0]    written_words,
  input  logic [ENGINES-1:0]       engine_free,
  input  logic [ENGINES-1:0]       engine_gen,
  input  logic [1:0]               slot_free,

  output logic                     dispatch_valid,
  output logic [ENGINE_BITS-1:0]   dispatch_engine,
  output logic [COUNT_BITS-1:0]    dispatch_word,
  output logic                     dispatch_odd,
  output logic                     dispatch_gen,
  output logic                     dispatch_slot,
  output logic [COUNT_BITS-1:0]    dispatch_offset,
  output logic [RELATIVE_BITS-1:0] dispatch_relative,

  output logic                     window_open,
  output logic                     window_open_slot,
  output logic [WINDOW_BITS-1:0]   window_open_id,
  output logic [METRIC_BITS-1:0]   window_open_threshold,
  output logic                     window_issue,
  output logic                     window_issue_slot,
  output logic                     window_last,
  output logic                     window_last_slot
);

  localparam int QUEUE_BITS = (QUEUE > 2) ? 2 : 1;

  // ---------------------------------------------------------------------------
  // Window queue
  // ---------------------------------------------------------------------------
  // A window waits here from its start mark until its last offset is issued.
  // The newest entry is the open window while it has no end. A start mark that
  // finds the queue full ends the open window but is itself dropped.
  logic [WINDOW_BITS-1:0]  queue_id        [QUEUE];
  logic [MASK_BITS-1:0]    queue_mask      [QUEUE];
  logic [COUNT_BITS:0]     queue_first     [QUEUE];
  logic [COUNT_BITS:0]     queue_end       [QUEUE];
  logic                    queue_ended     [QUEUE];
  logic [METRIC_BITS-1:0]  queue_threshold [QUEUE];

  logic [QUEUE_BITS-1:0]   head;
  logic [QUEUE_BITS-1:0]   tail;
  logic [QUEUE_BITS:0]     count;
  logic [QUEUE_BITS-1:0]   newest;
  logic                    window_pending;
  logic                    push;
  logic                    close_newest;
  logic                    pop;

  assign newest         = tail - 1'b1;
  assign window_pending = (count != '0) & !queue_ended[newest];
  assign close_newest   = mark_valid & window_pending;
  assign push           = mark_valid & !mark_end & (count != (QUEUE_BITS+1)'(QUEUE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == QUEUE_BITS'(QUEUE - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == QUEUE_BITS'(QUEUE - 1)) ? '0 : head + 1'b1;
      end
      count <= count + (QUEUE_BITS+1)'(push) - (QUEUE_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUE; q++) begin
        queue_ended[q] <= 1'b0;
      end
    end else begin
      if (close_newest) begin
        queue_ended[newest] <= 1'b1;
      end
      if (push) begin
        queue_ended[tail] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_newest) begin
      queue_end[newest] <= mark_boundary;
    end
    if (push) begin
      queue_id[tail]        <= mark_window;
      queue_mask[tail]      <= mark_mask;
      queue_first[tail]     <= mark_boundary;
      queue_threshold[tail] <= threshold;
    end
  end

  // ---------------------------------------------------------------------------
  // Head window
  // ---------------------------------------------------------------------------
  // Offsets are held with one bit more than the word counter, so that the word
  // of offset t is t[20:1] and keeps step with the writer's word numbers.
  logic                     active;
  logic                     slot;
  logic [COUNT_BITS:0]      offset;
  logic [RELATIVE_BITS-1:0] relative;
  logic [COUNT_BITS:0]      past_end;
  logic [COUNT_BITS-1:0]    words_ahead;
  logic                     finished;
  logic                     offset_ready;
  logic                     skip;
  logic                     issue;
  logic                     open;
  logic [ENGINE_BITS-1:0]   pointer;

  assign past_end     = offset - queue_end[head];
  assign finished     = active & queue_ended[head] & !past_end[COUNT_BITS];
  assign words_ahead  = written_words - offset[COUNT_BITS:1] - COUNT_BITS'(256) - COUNT_BITS'(offset[0]);
  assign offset_ready = active & !finished & !words_ahead[COUNT_BITS-1];
  assign open         = (count != '0) & !active & (|slot_free);
  assign pop          = finished;

  if (ENGINES >= 8) begin : g_all_phases
    assign skip = 1'b0;
  end else begin : g_phase_mask
    assign skip = offset_ready & !queue_mask[head][relative[2:0]];
  end

  assign issue = offset_ready & !skip & engine_free[pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      slot    <= 1'b0;
      pointer <= '0;
    end else begin
      if (open) begin
        active <= 1'b1;
        slot   <= !slot_free[0];
      end
      if (finished) begin
        active <= 1'b0;
      end
      if (issue) begin
        pointer <= (pointer == ENGINE_BITS'(ENGINES - 1)) ? '0 : pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      offset   <= queue_first[head];
      relative <= '0;
    end else if (issue | skip) begin
      offset   <= offset + 1'b1;
      relative <= relative + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
    end else begin
      dispatch_valid <= issue;
    end
  end

  // One register holds the issued offset, and the word, its parity and the
  // tracker's offset are all cut from it.
  logic [COUNT_BITS:0] dispatch_position;

  always_ff @(posedge clk) begin
    if (issue) begin
      dispatch_engine   <= pointer;
      dispatch_position <= offset;
      dispatch_gen      <= !engine_gen[pointer];
      dispatch_slot     <= slot;
      dispatch_relative <= relative;
    end
  end

  assign dispatch_word   = dispatch_position[COUNT_BITS:1];
  assign dispatch_odd    = dispatch_position[0];
  assign dispatch_offset = dispatch_position[COUNT_BITS-1:0];

  // ---------------------------------------------------------------------------
  // Window bookkeeping to the tracker
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open  <= 1'b0;
      window_last  <= 1'b0;
    end else begin
      window_open  <= open;
      window_last  <= finished;
    end
  end

  assign window_issue      = dispatch_valid;
  assign window_issue_slot = dispatch_slot;

  always_ff @(posedge clk) begin
    if (open) begin
      window_open_slot      <= !slot_free[0];
      window_open_id        <= queue_id[head];
      window_open_threshold <= queue_threshold[head];
    end
    if (finished) begin
      window_last_slot <= slot;
    end
  end

endmodule
