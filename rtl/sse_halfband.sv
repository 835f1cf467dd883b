// =============================================================================
// sse_halfband.sv : 11-tap halfband filter, decimation by two
// =============================================================================

module sse_halfband
  import sse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          mixed_valid,
  input  logic signed [SAMPLE_BITS-1:0] mixed_i,
  input  logic signed [SAMPLE_BITS-1:0] mixed_q,

  output logic                          decimated_valid,
  output logic signed [SAMPLE_BITS-1:0] decimated_i,
  output logic signed [SAMPLE_BITS-1:0] decimated_q
);

  // Channel 0 is I and channel 1 is Q throughout.

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------
  // Taps reset to zero, which stands for the samples before reset.
  logic signed [SAMPLE_BITS-1:0] taps [2][11];
  logic                          input_odd;
  logic                          filter_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 11; k++) begin
          taps[c][k] <= '0;
        end
      end
    end else if (mixed_valid) begin
      taps[0][0] <= mixed_i;
      taps[1][0] <= mixed_q;
      for (int c = 0; c < 2; c++) begin
        for (int k = 1; k < 11; k++) begin
          taps[c][k] <= taps[c][k-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_odd    <= 1'b0;
      filter_start <= 1'b0;
    end else begin
      filter_start <= mixed_valid & input_odd;
      if (mixed_valid) begin
        input_odd <= !input_odd;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Symmetric pairs
  // ---------------------------------------------------------------------------
  logic                 pairs_valid;
  logic signed [16:0]   outer [2];
  logic signed [16:0]   middle [2];
  logic signed [16:0]   inner [2];
  logic signed [16:0]   centre [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_valid <= 1'b0;
    end else begin
      pairs_valid <= filter_start;
    end
  end

  always_ff @(posedge clk) begin
    if (filter_start) begin
      for (int c = 0; c < 2; c++) begin
        outer[c]  <= 17'(taps[c][0]) + 17'(taps[c][10]);
        middle[c] <= 17'(taps[c][2]) + 17'(taps[c][8]);
        inner[c]  <= 17'(taps[c][4]) + 17'(taps[c][6]);
        centre[c] <= 17'(taps[c][5]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficients 3, -25, 150 and 256 by shift and add
  // ---------------------------------------------------------------------------
  logic                 scaled_valid;
  logic signed [25:0]   outer_scaled [2];
  logic signed [25:0]   middle_scaled [2];
  logic signed [25:0]   inner_scaled [2];
  logic signed [25:0]   centre_scaled [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= pairs_valid;
    end
  end

  // The rounding constant 256 rides on the centre term.
  always_ff @(posedge clk) begin
    if (pairs_valid) begin
      for (int c = 0; c < 2; c++) begin
        outer_scaled[c]  <= (26'(outer[c]) <<< 1) + 26'(outer[c]);
        middle_scaled[c] <= (26'(middle[c]) <<< 4) + (26'(middle[c]) <<< 3) + 26'(middle[c]);
        inner_scaled[c]  <= (26'(inner[c]) <<< 7) + (26'(inner[c]) <<< 4) + (26'(inner[c]) <<< 2) + (26'(inner[c]) <<< 1);
        centre_scaled[c] <= (26'(centre[c]) <<< 8) + 26'sd256;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulation
  // ---------------------------------------------------------------------------
  logic                 partial_valid;
  logic signed [25:0]   edge_sum [2];
  logic signed [25:0]   core_sum [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      for (int c = 0; c < 2; c++) begin
        edge_sum[c] <= outer_scaled[c] - middle_scaled[c];
        core_sum[c] <= inner_scaled[c] + centre_scaled[c];
      end
    end
  end

  logic                 total_valid;
  logic signed [25:0]   total [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      for (int c = 0; c < 2; c++) begin
        total[c] <= edge_sum[c] + core_sum[c];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scale and saturate
  // ---------------------------------------------------------------------------
  logic signed [16:0] shifted [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      shifted[c] = total[c][25:9];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decimated_valid <= 1'b0;
    end else begin
      decimated_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      decimated_i <= saturate(shifted[0]);
      decimated_q <= saturate(shifted[1]);
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    logic overflow;
    overflow = value[16] ^ value[15];
    return overflow ? {value[16], {15{!value[16]}}} : value[15:0];
  endfunction

endmodule
