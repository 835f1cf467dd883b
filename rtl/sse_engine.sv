// =============================================================================
// sse_engine.sv : correlator engine for one timing offset
// =============================================================================

module sse_engine
  import sse_pkg::*;
#(
  localparam int PART_BITS = ACC_BITS - 11
)
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  start,
  input  logic                                  start_gen,
  input  logic                                  start_slot,
  input  logic [COUNT_BITS-1:0]                 start_offset,
  input  logic [RELATIVE_BITS-1:0]              start_relative,
  output logic                                  ready,

  input  logic                                  beat_valid,
  input  logic [DATA_BITS-1:0]                  beat_data,
  input  logic [TAG_BITS-1:0]                   beat_tag,

  input  logic                                  abort,
  input  logic                                  stat_request,
  input  logic                                  stat_grant,
  input  logic [COUNT_BITS-1:0]                 written_words,

  output logic                                  result_valid,
  input  logic                                  result_ready,
  output logic                                  result_slot,
  output logic [RELATIVE_BITS-1:0]              result_relative,
  output logic                                  result_aborted,
  output logic [2:0][PART_BITS-1:0]             result_re,
  output logic [2:0][PART_BITS-1:0]             result_im,
  output logic [POWER_BITS-1:0]                 result_power,
  output logic [LAG_BITS-1:0]                   result_lag,
  output logic [STAT_BITS-1:0]                  result_grants,
  output logic [STAT_BITS-1:0]                  result_requests
);

  // ---------------------------------------------------------------------------
  // Offset context
  // ---------------------------------------------------------------------------
  logic                     working;
  logic                     receiving;
  logic                     finished;
  logic                     context_clk;
  logic                     gen;
  logic                     slot;
  logic [COUNT_BITS-1:0]    offset_end;
  logic [RELATIVE_BITS-1:0] relative;

  sse_clock_gate u_context_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (context_clk)
  );

  always_ff @(posedge context_clk) begin
    gen        <= start_gen;
    slot       <= start_slot;
    offset_end <= start_offset + COUNT_BITS'(512);
    relative   <= start_relative;
  end

  assign ready = !working;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic                 input_clk;
  logic                 in_valid;
  logic [DATA_BITS-1:0] in_data;
  logic                 in_gen;
  logic [7:0]           in_index;
  logic                 in_first;
  logic                 in_last;

  sse_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (beat_valid),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= beat_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    in_data  <= beat_data;
    in_gen   <= beat_tag[TAG_GEN];
    in_index <= beat_tag[TAG_INDEX_LO+7:TAG_INDEX_LO];
    in_first <= beat_tag[TAG_FIRST];
    in_last  <= beat_tag[TAG_LAST];
  end

  // ---------------------------------------------------------------------------
  // Beat filter and reference taps
  // ---------------------------------------------------------------------------
  logic        accept;
  logic        abort_event;
  logic        odd;
  logic [11:0] entry;
  logic [5:0]  previous_taps;
  logic [5:0]  low_taps;
  logic [5:0]  high_taps;

  assign accept      = in_valid & receiving & (in_gen == gen);
  assign abort_event = abort & receiving;
  assign odd         = offset_end[0];

  sse_pss_rom u_rom (
    .address (in_index),
    .entry   (entry)
  );

  // Odd offsets pair the high tap of entry j-1 with the low tap of entry j
  always_ff @(posedge clk) begin
    if (accept) begin
      previous_taps <= entry[11:6];
    end
  end

  assign low_taps  = odd ? previous_taps : entry[5:0];
  assign high_taps = odd ? entry[5:0] : entry[11:6];

  // ---------------------------------------------------------------------------
  // Samples of the beat
  // ---------------------------------------------------------------------------
  // Tap -1 and tap 512 of an odd offset fall outside the reference, so their
  // samples are zeroed.
  logic               low_used;
  logic               high_used;
  logic signed [15:0] low_i;
  logic signed [15:0] low_q;
  logic signed [15:0] high_i;
  logic signed [15:0] high_q;

  assign low_used  = !(odd & in_first);
  assign high_used = !(odd & in_last);
  assign low_i     = in_data[31:16] & {16{low_used}};
  assign low_q     = in_data[15:0]  & {16{low_used}};
  assign high_i    = in_data[63:48] & {16{high_used}};
  assign high_q    = in_data[47:32] & {16{high_used}};

  function automatic logic [14:0] square(input logic [7:0] value);
    logic [7:0] magnitude;
    magnitude = value[7] ? 8'(-value) : value;
    return 15'(magnitude * magnitude);
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: sums, differences and squares
  // ---------------------------------------------------------------------------
  logic             s1_valid;
  logic             s1_first;
  logic             s1_finish;
  logic             s1_aborted;
  logic [5:0]       s1_low_taps;
  logic [5:0]       s1_high_taps;
  logic [16:0]      s1_low_sum;
  logic [16:0]      s1_low_difference;
  logic [16:0]      s1_high_sum;
  logic [16:0]      s1_high_difference;
  logic [3:0][14:0] s1_square;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s1_finish <= 1'b0;
    end else begin
      s1_valid  <= accept;
      s1_finish <= (accept & in_last) | abort_event;
    end
  end

  always_ff @(posedge clk) begin
    s1_first           <= in_first;
    s1_aborted         <= abort_event;
    s1_low_taps        <= low_taps;
    s1_high_taps       <= high_taps;
    s1_low_sum         <= 17'(low_i) + 17'(low_q);
    s1_low_difference  <= 17'(low_i) - 17'(low_q);
    s1_high_sum        <= 17'(high_i) + 17'(high_q);
    s1_high_difference <= 17'(high_i) - 17'(high_q);
    s1_square[0]       <= square(low_i[15:8]);
    s1_square[1]       <= square(low_q[15:8]);
    s1_square[2]       <= square(high_i[15:8]);
    s1_square[3]       <= square(high_q[15:8]);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: signed terms per reference
  // ---------------------------------------------------------------------------
  // With a = 1 - 2*bi and b = 1 - 2*bq the real term is +-(xI + xQ) when the
  // signs agree and +-(xI - xQ) otherwise, and the imaginary term takes the
  // other one. A term is negated as its ones complement here, and the missing
  // ones are added as carries: the low sample's in the pair sum and the high
  // sample's in the accumulator.
  function automatic logic [16:0] term(
    input logic        sign_i,
    input logic        sign_q,
    input logic        real_part,
    input logic [16:0] sum,
    input logic [16:0] difference
  );
    logic negate;
    negate = real_part ? sign_i : !sign_q;
    return (((sign_i == sign_q) == real_part) ? sum : difference) ^ {17{negate}};
  endfunction

  // A carry c enters as a + b + c = ({a, c} + {b, c}) >> 1, so that each sum
  // stays one two-operand adder.
  function automatic logic [17:0] pair(
    input logic [16:0] low_term,
    input logic [16:0] high_term,
    input logic        low_carry
  );
    logic [18:0] total;
    total = {low_term[16], low_term, low_carry} + {high_term[16], high_term, low_carry};
    return total[18:1];
  endfunction

  function automatic logic [ACC_BITS-1:0] accumulate(
    input logic [ACC_BITS-1:0] sum,
    input logic                clear,
    input logic [17:0]         addend,
    input logic                carry
  );
    logic [ACC_BITS:0] total;
    total = {sum & {ACC_BITS{!clear}}, carry} + {ACC_BITS'(signed'(addend)), carry};
    return total[ACC_BITS:1];
  endfunction

  logic [2:0][17:0] pair_re;
  logic [2:0][17:0] pair_im;
  logic [2:0]       carry_re;
  logic [2:0]       carry_im;

  for (genvar r = 0; r < 3; r++) begin : g_term
    assign pair_re[r]  = pair(term(s1_low_taps[2*r+1], s1_low_taps[2*r], 1'b1, s1_low_sum, s1_low_difference),
                              term(s1_high_taps[2*r+1], s1_high_taps[2*r], 1'b1, s1_high_sum, s1_high_difference),
                              s1_low_taps[2*r+1]);
    assign pair_im[r]  = pair(term(s1_low_taps[2*r+1], s1_low_taps[2*r], 1'b0, s1_low_sum, s1_low_difference),
                              term(s1_high_taps[2*r+1], s1_high_taps[2*r], 1'b0, s1_high_sum, s1_high_difference),
                              !s1_low_taps[2*r]);
    assign carry_re[r] = s1_high_taps[2*r+1];
    assign carry_im[r] = !s1_high_taps[2*r];
  end

  logic             s2_valid;
  logic             s2_first;
  logic             s2_finish;
  logic             s2_aborted;
  logic [2:0][17:0] s2_re;
  logic [2:0][17:0] s2_im;
  logic [2:0]       s2_carry_re;
  logic [2:0]       s2_carry_im;
  logic [16:0]      s2_power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid  <= 1'b0;
      s2_finish <= 1'b0;
    end else begin
      s2_valid  <= s1_valid;
      s2_finish <= s1_finish;
    end
  end

  always_ff @(posedge clk) begin
    s2_first    <= s1_first;
    s2_aborted  <= s1_aborted;
    s2_re       <= pair_re;
    s2_im       <= pair_im;
    s2_carry_re <= carry_re;
    s2_carry_im <= carry_im;
    s2_power    <= 17'(s1_square[0]) + 17'(s1_square[1]) + 17'(s1_square[2]) + 17'(s1_square[3]);
  end

  // ---------------------------------------------------------------------------
  // Stage 3: accumulators
  // ---------------------------------------------------------------------------
  // The accumulator clock runs only in cycles that carry a beat, so the
  // accumulators need no hold path.
  logic                      accumulator_clk;
  logic [2:0][ACC_BITS-1:0]  acc_re;
  logic [2:0][ACC_BITS-1:0]  acc_im;
  logic [POWER_BITS-1:0]     acc_power;

  sse_clock_gate u_accumulator_gate (
    .clk     (clk),
    .enable  (s2_valid),
    .scan_en (scan_en),
    .gclk    (accumulator_clk)
  );

  for (genvar r = 0; r < 3; r++) begin : g_accumulator
    always_ff @(posedge accumulator_clk) begin
      acc_re[r] <= accumulate(acc_re[r], s2_first, s2_re[r], s2_carry_re[r]);
      acc_im[r] <= accumulate(acc_im[r], s2_first, s2_im[r], s2_carry_im[r]);
    end

    assign result_re[r] = acc_re[r][ACC_BITS-1:11];
    assign result_im[r] = acc_im[r][ACC_BITS-1:11];
  end

  always_ff @(posedge accumulator_clk) begin
    acc_power <= (acc_power & {POWER_BITS{!s2_first}}) + POWER_BITS'(s2_power);
  end

  // ---------------------------------------------------------------------------
  // Offset state
  // ---------------------------------------------------------------------------
  // A finished offset stays in the accumulators until the normalizer has
  // taken it, and the engine is not ready before then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working   <= 1'b0;
      receiving <= 1'b0;
      finished  <= 1'b0;
    end else begin
      if (start) begin
        working <= 1'b1;
      end else if (result_ready) begin
        working <= 1'b0;
      end

      if (start) begin
        receiving <= 1'b1;
      end else if ((accept & in_last) | abort_event) begin
        receiving <= 1'b0;
      end

      if (s2_finish) begin
        finished <= 1'b1;
      end else if (result_ready) begin
        finished <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grant and request counts
  // ---------------------------------------------------------------------------
  logic [STAT_BITS-1:0] grants;
  logic [STAT_BITS-1:0] requests;

  always_ff @(posedge clk) begin
    if (start) begin
      grants   <= '0;
      requests <= '0;
    end else begin
      if (stat_grant & !(&grants)) begin
        grants <= grants + 1'b1;
      end
      if (stat_request & !(&requests)) begin
        requests <= requests + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lag at the finish
  // ---------------------------------------------------------------------------
  // Newest sample 2*written_words - 1 less the last sample t + 511, taken as
  // a signed 20-bit difference because both counters wrap.
  logic signed [COUNT_BITS-1:0] lag_difference;
  logic        [LAG_BITS-1:0]   lag;
  logic                         aborted;

  assign lag_difference = {written_words[COUNT_BITS-2:0], 1'b0} - offset_end;

  always_comb begin
    if (lag_difference < 0) begin
      lag = '0;
    end else if (|lag_difference[COUNT_BITS-2:LAG_BITS]) begin
      lag = '1;
    end else begin
      lag = lag_difference[LAG_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (s2_finish) begin
      aborted    <= s2_aborted;
      result_lag <= lag;
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  assign result_valid    = finished;
  assign result_slot     = slot;
  assign result_relative = relative;
  assign result_aborted  = aborted;
  assign result_power    = acc_power;
  assign result_grants   = grants;
  assign result_requests = requests;

endmodule
