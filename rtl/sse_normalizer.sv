// =============================================================================
// sse_normalizer.sv : metric of each engine result against its power
// =============================================================================

module sse_normalizer
  import sse_pkg::*;
#(
  localparam int PART_BITS = ACC_BITS - 11
)
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  input  logic [ENGINES-1:0]                            result_valid,
  output logic [ENGINES-1:0]                            result_ready,
  input  logic [ENGINES-1:0]                            result_slot,
  input  logic [ENGINES-1:0][RELATIVE_BITS-1:0]         result_relative,
  input  logic [ENGINES-1:0]                            result_aborted,
  input  logic [ENGINES-1:0][2:0][PART_BITS-1:0]        result_re,
  input  logic [ENGINES-1:0][2:0][PART_BITS-1:0]        result_im,
  input  logic [ENGINES-1:0][POWER_BITS-1:0]            result_power,
  input  logic [ENGINES-1:0][LAG_BITS-1:0]              result_lag,
  input  logic [ENGINES-1:0][STAT_BITS-1:0]             result_grants,
  input  logic [ENGINES-1:0][STAT_BITS-1:0]             result_requests,

  output logic                                          out_valid,
  input  logic                                          out_ready,
  output logic                                          out_slot,
  output logic [RELATIVE_BITS-1:0]                      out_relative,
  output logic                                          out_aborted,
  output logic [2:0][METRIC_BITS-1:0]                   out_metric,
  output logic [LAG_BITS-1:0]                           out_lag,
  output logic [STAT_BITS-1:0]                          out_grants,
  output logic [STAT_BITS-1:0]                          out_requests
);

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------
  // Parts re0, im0, re1, im1, re2, im2 enter the squarer in steps 0 to 5 and
  // their squares leave it three steps later. Divider r loads in step 2r+4
  // and runs for the 17 steps after it.
  localparam int         STEP_BITS    = 5;
  localparam int         DIVIDE_STEPS = 17;
  localparam logic [4:0] OUTPUT_STEP  = 5'(2 * 2 + 4 + DIVIDE_STEPS + 1);

  // ---------------------------------------------------------------------------
  // Round robin over the engines
  // ---------------------------------------------------------------------------
  logic                   busy;
  logic                   release_engine;
  logic [STEP_BITS-1:0]   step;
  logic [ENGINE_BITS-1:0] pointer;
  logic [ENGINE_BITS-1:0] current;
  logic [ENGINE_BITS-1:0] pick;
  logic                   found;

  always_comb begin
    found = 1'b0;
    pick  = '0;
    for (int k = 0; k < ENGINES; k++) begin
      logic [ENGINE_BITS:0] index;
      index = {1'b0, pointer} + (ENGINE_BITS + 1)'(k);
      if (index >= (ENGINE_BITS + 1)'(ENGINES)) begin
        index = index - (ENGINE_BITS + 1)'(ENGINES);
      end
      if (!found && result_valid[index[ENGINE_BITS-1:0]]) begin
        found = 1'b1;
        pick  = index[ENGINE_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      release_engine <= 1'b0;
      step           <= '0;
      pointer        <= '0;
    end else begin
      release_engine <= out_valid & out_ready;
      if (!busy) begin
        if (found) begin
          busy    <= 1'b1;
          step    <= '0;
          pointer <= (pick == ENGINE_BITS'(ENGINES - 1)) ? '0 : pick + 1'b1;
        end
      end else if (release_engine) begin
        busy <= 1'b0;
      end else if (step == '0 && result_aborted[current]) begin
        step <= OUTPUT_STEP;
      end else if (step != OUTPUT_STEP) begin
        step <= step + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      current <= pick;
    end
  end

  // The engine drops its result in the cycle after this pulse, so the
  // normalizer stays busy for that cycle and never picks it twice.
  for (genvar e = 0; e < ENGINES; e++) begin : g_release
    assign result_ready[e] = release_engine & (current == ENGINE_BITS'(e));
  end

  // ---------------------------------------------------------------------------
  // Squarer
  // ---------------------------------------------------------------------------
  // The magnitude is split into bytes h and l, and h*h, h*l and l*l are
  // formed one step ahead of the sum.
  logic [PART_BITS-1:0] part;
  logic [15:0]          magnitude;
  logic [14:0]          high_square;
  logic [15:0]          cross_product;
  logic [15:0]          low_square;
  logic [30:0]          square;
  logic [30:0]          energy_part;

  logic [2:0][PART_BITS-1:0] selected_re;
  logic [2:0][PART_BITS-1:0] selected_im;

  assign selected_re = result_re[current];
  assign selected_im = result_im[current];

  always_comb begin
    case (step[2:0])
      3'd0    : part = selected_re[0];
      3'd1    : part = selected_im[0];
      3'd2    : part = selected_re[1];
      3'd3    : part = selected_im[1];
      3'd4    : part = selected_re[2];
      default : part = selected_im[2];
    endcase
  end

  always_ff @(posedge clk) begin
    magnitude   <= part[PART_BITS-1] ? 16'(-part) : part;
    high_square <= magnitude[15:8] * magnitude[15:8];
    cross_product       <= magnitude[15:8] * magnitude[7:0];
    low_square  <= magnitude[7:0] * magnitude[7:0];
    square      <= {high_square, 16'b0} + {6'b0, cross_product, 9'b0} + 31'(low_square);
    energy_part <= square;
  end

  // ---------------------------------------------------------------------------
  // Dividers
  // ---------------------------------------------------------------------------
  logic [POWER_BITS-1:0] power;
  logic                  power_zero;
  logic [31:0]           energy;

  always_ff @(posedge clk) begin
    if (busy && step == '0) begin
      power      <= result_power[current];
      power_zero <= (result_power[current] == '0);
    end
  end

  assign energy = 32'(energy_part) + 32'(square);

  for (genvar r = 0; r < 3; r++) begin : g_divider
    logic load;
    logic run;

    assign load = (step == 5'(2 * r + 4));
    assign run  = (step > 5'(2 * r + 4)) && (step <= 5'(2 * r + 4 + DIVIDE_STEPS));

    sse_normalizer_divider u_divider (
      .clk        (clk),
      .load       (load),
      .run        (run),
      .energy     (energy),
      .power      (power),
      .power_zero (power_zero),
      .metric     (out_metric[r])
    );
  end

  // ---------------------------------------------------------------------------
  // Output to the tracker
  // ---------------------------------------------------------------------------
  assign out_valid    = busy & (step == OUTPUT_STEP) & !release_engine;
  assign out_slot     = result_slot[current];
  assign out_relative = result_relative[current];
  assign out_aborted  = result_aborted[current];
  assign out_lag      = result_lag[current];
  assign out_grants   = result_grants[current];
  assign out_requests = result_requests[current];

endmodule
