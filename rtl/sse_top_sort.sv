// =============================================================================
// sse_top_sort.sv : eight best combined candidates of a window
// =============================================================================

module sse_top_sort (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clear,
  input  logic        insert_valid,
  input  logic [17:0] insert_metric,
  input  logic [16:0] insert_offset,
  input  logic [1:0]  insert_reference,

  input  logic [2:0]  read_index,
  output logic [3:0]  count,
  output logic [17:0] read_metric,
  output logic [16:0] read_offset,
  output logic [1:0]  read_reference
);

  // ---------------------------------------------------------------------------
  // Entries, best first
  // ---------------------------------------------------------------------------
  // A larger key is a better candidate: higher metric, then smaller offset,
  // then lower reference.
  logic [7:0]  valid;
  logic [36:0] key [8];

  // ---------------------------------------------------------------------------
  // Stage 1: compare
  // ---------------------------------------------------------------------------
  logic        shift_valid;
  logic [36:0] shift_key;
  logic [7:0]  ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= insert_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    shift_key <= {insert_metric, ~insert_offset, ~insert_reference};
    for (int j = 0; j < 8; j++) begin
      ahead[j] <= valid[j] && (key[j] >= {insert_metric, ~insert_offset, ~insert_reference});
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: shift in
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= 8'd0;
    end else if (shift_valid) begin
      if (!ahead[0]) begin
        valid[0] <= 1'b1;
      end
      for (int j = 1; j < 8; j++) begin
        if (!ahead[j]) begin
          valid[j] <= ahead[j-1] | valid[j-1];
        end
      end
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_slot
    logic slot_clk;

    sse_clock_gate u_gate (
      .clk     (clk),
      .enable  (shift_valid && !ahead[j]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [36:0] value;

    if (j == 0) begin : g_first
      always_ff @(posedge slot_clk) begin
        value <= shift_key;
      end
    end else begin : g_next
      always_ff @(posedge slot_clk) begin
        value <= ahead[j-1] ? shift_key : key[j-1];
      end
    end

    assign key[j] = value;
  end

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------
  always_comb begin
    count = 4'd0;
    for (int j = 0; j < 8; j++) begin
      count = count + {3'd0, valid[j]};
    end
  end

  assign read_metric    = key[read_index][36:19];
  assign read_offset    = ~key[read_index][18:2];
  assign read_reference = ~key[read_index][1:0];

endmodule
