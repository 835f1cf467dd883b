// =============================================================================
// sse_top_input.sv : front-end sample registers and spacing check
// =============================================================================

module sse_top_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fe_valid,
  input  logic [127:0] fe_data,

  output logic         sample_valid,
  output logic [127:0] sample_data,
  output logic [15:0]  spacing_errors
);

  // ---------------------------------------------------------------------------
  // Spacing
  // ---------------------------------------------------------------------------
  logic [4:0] spacing;
  logic       spacing_full;
  logic       accept;
  logic       too_close;

  assign spacing_full = &spacing;
  assign accept       = fe_valid & spacing_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= 5'd31;
    end else if (accept) begin
      spacing <= 5'd0;
    end else if (!spacing_full) begin
      spacing <= spacing + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  // The data register loads only on an accepted fe_valid and then holds the
  // set until the next one, which is what the stream reads 30 cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      too_close    <= 1'b0;
    end else begin
      sample_valid <= accept;
      too_close    <= fe_valid & ~spacing_full;
    end
  end

  logic sample_clk;

  sse_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_data <= fe_data;
  end

  // ---------------------------------------------------------------------------
  // Error count
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing_errors <= 16'd0;
    end else if (too_close && spacing_errors != 16'hFFFF) begin
      spacing_errors <= spacing_errors + 16'd1;
    end
  end

endmodule
