// =============================================================================
// sse_top_stream.sv : antenna sample streams with window marks
// =============================================================================

module sse_top_stream (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sample_valid,
  input  logic [127:0] sample_data,

  input  logic [1:0]   end_valid,
  input  logic [3:0]   end_window   [2],
  input  logic [1:0]   start_valid,
  input  logic [3:0]   start_window [2],
  input  logic [7:0]   start_mask   [2],

  output logic         smp_valid,
  output logic         smp_ctrl,
  output logic [15:0]  smp_data [4]
);

  // ---------------------------------------------------------------------------
  // Beat slots
  // ---------------------------------------------------------------------------
  // Every sample leaves at the same distance from its fe_valid, so pairs keep
  // the input spacing. The scheduler's decision for a tick is ready by slot
  // 23, and slot 29 still comes before the input register can change.
  localparam logic [4:0] SLOT_END_0   = 5'd24;
  localparam logic [4:0] SLOT_END_1   = 5'd25;
  localparam logic [4:0] SLOT_START_0 = 5'd26;
  localparam logic [4:0] SLOT_START_1 = 5'd27;
  localparam logic [4:0] SLOT_I       = 5'd28;
  localparam logic [4:0] SLOT_Q       = 5'd29;

  logic [4:0] slot;
  logic       active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot   <= 5'd0;
      active <= 1'b0;
    end else if (sample_valid) begin
      slot   <= 5'd1;
      active <= 1'b1;
    end else if (active) begin
      slot <= slot + 5'd1;
      if (slot == SLOT_Q) begin
        active <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat select
  // ---------------------------------------------------------------------------
  logic        beat_valid;
  logic        beat_mark;
  logic [15:0] mark_data;

  always_comb begin
    beat_valid = 1'b0;
    beat_mark  = 1'b0;
    mark_data  = 16'd0;
    if (active) begin
      case (slot)
        SLOT_END_0: begin
          beat_valid = end_valid[0];
          beat_mark  = 1'b1;
          mark_data  = {1'b0, 1'b1, end_window[0], 10'd0};
        end
        SLOT_END_1: begin
          beat_valid = end_valid[1];
          beat_mark  = 1'b1;
          mark_data  = {1'b1, 1'b1, end_window[1], 10'd0};
        end
        SLOT_START_0: begin
          beat_valid = start_valid[0];
          beat_mark  = 1'b1;
          mark_data  = {1'b0, 1'b0, start_window[0], 2'd0, start_mask[0]};
        end
        SLOT_START_1: begin
          beat_valid = start_valid[1];
          beat_mark  = 1'b1;
          mark_data  = {1'b1, 1'b0, start_window[1], 2'd0, start_mask[1]};
        end
        SLOT_I, SLOT_Q: begin
          beat_valid = 1'b1;
        end
        default: begin
          beat_valid = 1'b0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_ctrl  <= 1'b0;
    end else begin
      smp_valid <= beat_valid;
      smp_ctrl  <= beat_mark;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (beat_mark) begin
        smp_data[a] <= mark_data;
      end else if (slot == SLOT_I) begin
        smp_data[a] <= sample_data[32*a+16 +: 16];
      end else begin
        smp_data[a] <= sample_data[32*a +: 16];
      end
    end
  end

endmodule
