// =============================================================================
// sse_top_queue.sv : candidate report queue and output register
// =============================================================================

module sse_top_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [53:0] push_data,
  output logic        push_ready,

  output logic        cand_valid,
  output logic [63:0] cand_data,
  input  logic        cand_ready
);

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  logic [53:0] entry [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  fill;
  logic        push;
  logic        pop;

  assign push_ready = ~fill[4];
  assign push       = push_valid & push_ready;
  assign pop        = (fill != 5'd0) & (~cand_valid | cand_ready);

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic entry_clk;

    sse_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && (write_pointer == 4'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [53:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      fill          <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (push && !pop) begin
        fill <= fill + 5'd1;
      end else if (pop && !push) begin
        fill <= fill - 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (pop) begin
      cand_valid <= 1'b1;
    end else if (cand_ready) begin
      cand_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      cand_data[63:10] <= entry[read_pointer];
    end
  end

  assign cand_data[9:0] = 10'd0;

endmodule
