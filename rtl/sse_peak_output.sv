// =============================================================================
// sse_peak_output.sv : peak and summary records as 16-bit beats
// =============================================================================

module sse_peak_output
  import sse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     record_valid,
  output logic                     record_ready,
  input  logic                     record_summary,
  input  logic [WINDOW_BITS-1:0]   record_window,
  input  logic [1:0]               record_reference,
  input  logic                     record_overrun,
  input  logic [RELATIVE_BITS-1:0] record_count,
  input  logic [15:0]              record_value,
  input  logic [31:0]              record_grants,
  input  logic [31:0]              record_requests,

  output logic                     peak_valid,
  output logic                     peak_last,
  output logic [15:0]              peak_data,
  input  logic                     peak_ready
);

  // ---------------------------------------------------------------------------
  // Beat handshake
  // ---------------------------------------------------------------------------
  // peak_ready comes from the slice input register, one cycle after the pin,
  // so a beat is known to be taken only in the cycle after it was shown.
  // peak_valid is low in that cycle and the next beat is shown in the one
  // after. A refused beat stays on the pins and no beat is ever repeated.
  logic        beat_full;
  logic        shown;
  logic        taken;
  logic        load;
  logic        final_beat;
  logic [2:0]  index;
  logic [15:0] beat;

  assign taken        = shown & peak_ready;
  assign peak_valid   = beat_full & !taken;
  assign load         = record_valid & (!beat_full | taken);
  assign final_beat   = record_summary ? (index == 3'd6) : (index == 3'd2);
  assign record_ready = load & final_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_full <= 1'b0;
      shown     <= 1'b0;
      index     <= 3'd0;
    end else begin
      shown <= peak_valid;
      if (load) begin
        beat_full <= 1'b1;
        index     <= final_beat ? 3'd0 : index + 3'd1;
      end else if (taken) begin
        beat_full <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat select
  // ---------------------------------------------------------------------------
  always_comb begin
    case (index)
      3'd0: begin
        if (record_summary) begin
          beat = {2'b10, record_window, record_overrun, 8'd0, record_count[16]};
        end else begin
          beat = {2'b01, record_window, record_reference, 7'd0, record_count[16]};
        end
      end
      3'd1:    beat = record_count[15:0];
      3'd2:    beat = record_value;
      3'd3:    beat = record_grants[31:16];
      3'd4:    beat = record_grants[15:0];
      3'd5:    beat = record_requests[31:16];
      default: beat = record_requests[15:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_last <= 1'b0;
    end else if (load) begin
      peak_last <= final_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      peak_data <= beat;
    end
  end

endmodule
