// =============================================================================
// sse_normalizer_divider.sv : restoring divider for one reference metric
// =============================================================================

module sse_normalizer_divider
  import sse_pkg::*;
(
  input  logic                   clk,

  input  logic                   load,
  input  logic                   run,
  input  logic [31:0]            energy,
  input  logic [POWER_BITS-1:0]  power,
  input  logic                   power_zero,

  output logic [METRIC_BITS-1:0] metric
);

  // ---------------------------------------------------------------------------
  // Remainder and quotient
  // ---------------------------------------------------------------------------
  // The dividend is energy * 4096, and its low bits enter from the top of the
  // quotient register. The first of the 17 quotient bits has weight 65536, so
  // it marks a metric that saturates.
  logic [26:0]           remainder;
  logic [16:0]           quotient;
  logic [27:0]           trial;
  logic [28:0]           difference;
  logic                  fits;

  assign trial      = {remainder, quotient[16]};
  assign difference = {1'b0, trial} - {4'b0, power};
  assign fits       = !difference[28];

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= energy[31:5];
      quotient  <= {energy[4:0], 12'b0};
    end else if (run) begin
      remainder <= fits ? difference[26:0] : trial[26:0];
      quotient  <= {quotient[15:0], fits};
    end
  end

  // ---------------------------------------------------------------------------
  // Metric
  // ---------------------------------------------------------------------------
  always_comb begin
    if (power_zero) begin
      metric = '0;
    end else if (quotient[16]) begin
      metric = '1;
    end else begin
      metric = quotient[15:0];
    end
  end

endmodule
