// =============================================================================
// sse_top_time_base.sv : input sample counter and frame number
// =============================================================================

module sse_top_time_base (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic        frame_pulse,

  output logic        stamp_valid,
  output logic        stamp_tick,
  output logic [11:0] stamp_unit,
  output logic [9:0]  stamp_frame
);

  localparam logic [18:0] LAST_SAMPLE = 19'd307199;

  // ---------------------------------------------------------------------------
  // Frame pulse edge
  // ---------------------------------------------------------------------------
  logic frame_pin;
  logic frame_seen;
  logic frame_edge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pin  <= 1'b0;
      frame_seen <= 1'b0;
    end else begin
      frame_pin  <= frame_pulse;
      frame_seen <= frame_pin;
    end
  end

  assign frame_edge = frame_pin & ~frame_seen;

  // ---------------------------------------------------------------------------
  // Sample counter
  // ---------------------------------------------------------------------------
  // The counter holds the index of the latest sample. A restart waits for the
  // next sample, so a pulse on the natural frame boundary counts once, and a
  // pulse in the cycle of a sample applies to the sample after it.
  logic [18:0] index;
  logic        restart;
  logic        started;
  logic        wrap;

  assign wrap = restart | (index == LAST_SAMPLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index       <= 19'd0;
      stamp_frame <= 10'd0;
      restart     <= 1'b1;
      started     <= 1'b0;
    end else if (sample_valid) begin
      restart <= frame_edge;
      started <= 1'b1;
      if (wrap) begin
        index <= 19'd0;
        if (started) begin
          stamp_frame <= stamp_frame + 10'd1;
        end
      end else begin
        index <= index + 19'd1;
      end
    end else if (frame_edge) begin
      restart <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stamp
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_valid <= 1'b0;
    end else begin
      stamp_valid <= sample_valid;
    end
  end

  assign stamp_tick = (index[6:0] == 7'd0);
  assign stamp_unit = index[18:7];

endmodule
