// =============================================================================
// sse_nco_mixer.sv : NCO and complex mixer on one shared multiplier
// =============================================================================

module sse_nco_mixer
  import sse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [PHASE_BITS-1:0]         increment,

  input  logic                          sample_valid,
  input  logic signed [SAMPLE_BITS-1:0] sample_i,
  input  logic signed [SAMPLE_BITS-1:0] sample_q,

  output logic                          mixed_valid,
  output logic signed [SAMPLE_BITS-1:0] mixed_i,
  output logic signed [SAMPLE_BITS-1:0] mixed_q
);

  // ---------------------------------------------------------------------------
  // Phase accumulator
  // ---------------------------------------------------------------------------
  logic [PHASE_BITS-1:0] phase;
  logic [1:0]            quadrant;
  logic [6:0]            step_index;

  assign quadrant   = phase[23:22];
  assign step_index = {1'b0, phase[21:16]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (sample_valid) begin
      phase <= phase + increment;
    end
  end

  // ---------------------------------------------------------------------------
  // Operand capture
  // ---------------------------------------------------------------------------
  logic signed [SAMPLE_BITS-1:0] x_i;
  logic signed [SAMPLE_BITS-1:0] x_q;
  logic [6:0]                    cos_index;
  logic [6:0]                    sin_index;
  logic                          cos_negative;
  logic                          sin_negative;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      x_i          <= sample_i;
      x_q          <= sample_q;
      cos_index    <= quadrant[0] ? step_index : 7'd64 - step_index;
      sin_index    <= quadrant[0] ? 7'd64 - step_index : step_index;
      cos_negative <= quadrant[1] ^ quadrant[0];
      sin_negative <= quadrant[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Term sequence
  // ---------------------------------------------------------------------------
  // Pairs arrive at least eight cycles apart, so the four products xI*c, xQ*s,
  // xQ*c and xI*s take one multiplier in four consecutive cycles.
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[2:0], sample_valid};
    end
  end

  // ---------------------------------------------------------------------------
  // Quarter sine table
  // ---------------------------------------------------------------------------
  // Entry k is round(32767 sin(2 pi k / 256)). Entries are listed from k = 64
  // down to k = 0, so entry k sits at bits 15k+14 to 15k.
  localparam logic [65*15-1:0] QUARTER_SINE = {
    15'd32767, 15'd32757, 15'd32728, 15'd32678, 15'd32609, 15'd32521, 15'd32412, 15'd32285,
    15'd32137, 15'd31971, 15'd31785, 15'd31580, 15'd31356, 15'd31113, 15'd30852, 15'd30571,
    15'd30273, 15'd29956, 15'd29621, 15'd29268, 15'd28898, 15'd28510, 15'd28105, 15'd27683,
    15'd27245, 15'd26790, 15'd26319, 15'd25832, 15'd25329, 15'd24811, 15'd24279, 15'd23731,
    15'd23170, 15'd22594, 15'd22005, 15'd21403, 15'd20787, 15'd20159, 15'd19519, 15'd18868,
    15'd18204, 15'd17530, 15'd16846, 15'd16151, 15'd15446, 15'd14732, 15'd14010, 15'd13279,
    15'd12539, 15'd11793, 15'd11039, 15'd10278, 15'd9512,  15'd8739,  15'd7962,  15'd7179,
    15'd6393,  15'd5602,  15'd4808,  15'd4011,  15'd3212,  15'd2410,  15'd1608,  15'd804,
    15'd0
  };

  logic [6:0]  table_index;
  logic [14:0] table_value;

  assign table_index = (step[0] | step[2]) ? cos_index : sin_index;
  assign table_value = QUARTER_SINE[table_index*15 +: 15];

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------
  logic                          operand_valid;
  logic [1:0]                    operand_term;
  logic                          operand_negate;
  logic signed [SAMPLE_BITS-1:0] operand_x;
  logic [15:0]                   operand_t;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= |step;
    end
  end

  always_ff @(posedge clk) begin
    if (|step) begin
      operand_term   <= {step[2] | step[3], step[1] | step[3]};
      operand_negate <= ((step[0] | step[2]) & cos_negative) | (step[1] & sin_negative) | (step[3] & !sin_negative);
      operand_x      <= (step[0] | step[3]) ? x_i : x_q;
      operand_t      <= {1'b0, table_value};
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier, partial products
  // ---------------------------------------------------------------------------
  logic signed [4:0]  digit [4];
  logic               partial_valid;
  logic [1:0]         partial_term;
  logic               partial_negate;
  logic signed [19:0] partial [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      digit[k] = {1'b0, operand_t[k*4 +: 4]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_term   <= operand_term;
      partial_negate <= operand_negate;
      for (int k = 0; k < 4; k++) begin
        partial[k] <= operand_x * digit[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier, reduction
  // ---------------------------------------------------------------------------
  logic               pair_valid;
  logic [1:0]         pair_term;
  logic               pair_negate;
  logic signed [23:0] pair_low;
  logic signed [23:0] pair_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      pair_term   <= partial_term;
      pair_negate <= partial_negate;
      pair_low    <= 24'(partial[0]) + (24'(partial[1]) <<< 4);
      pair_high   <= 24'(partial[2]) + (24'(partial[3]) <<< 4);
    end
  end

  logic               product_valid;
  logic [1:0]         product_term;
  logic               product_negate;
  logic signed [31:0] product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      product_term   <= pair_term;
      product_negate <= pair_negate;
      product        <= 32'(pair_low) + (32'(pair_high) <<< 8);
    end
  end

  // ---------------------------------------------------------------------------
  // Signed terms
  // ---------------------------------------------------------------------------
  logic               term_valid;
  logic [1:0]         term_index;
  logic signed [31:0] term;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      term_index <= product_term;
      term       <= product_negate ? -product : product;
    end
  end

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------
  logic signed [31:0] first_term;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic               sums_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_done <= 1'b0;
    end else begin
      sums_done <= term_valid & (term_index == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid & !term_index[0]) begin
      first_term <= term;
    end
    if (term_valid & (term_index == 2'd1)) begin
      sum_i <= first_term + term;
    end
    if (term_valid & (term_index == 2'd3)) begin
      sum_q <= first_term + term;
    end
  end

  // ---------------------------------------------------------------------------
  // Round and saturate
  // ---------------------------------------------------------------------------
  logic signed [16:0] rounded_i;
  logic signed [16:0] rounded_q;

  assign rounded_i = 17'((sum_i + 32'sd16384) >>> 15);
  assign rounded_q = 17'((sum_q + 32'sd16384) >>> 15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mixed_valid <= 1'b0;
    end else begin
      mixed_valid <= sums_done;
    end
  end

  always_ff @(posedge clk) begin
    if (sums_done) begin
      mixed_i <= saturate(rounded_i);
      mixed_q <= saturate(rounded_q);
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    logic overflow;
    overflow = value[16] ^ value[15];
    return overflow ? {value[16], {15{!value[16]}}} : value[15:0];
  endfunction

endmodule
