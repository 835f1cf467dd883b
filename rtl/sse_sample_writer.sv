// =============================================================================
// sse_sample_writer.sv : packs decimated pairs into buffer words
// =============================================================================

module sse_sample_writer
  import sse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   decimated_valid,
  input  logic [SAMPLE_BITS-1:0] decimated_i,
  input  logic [SAMPLE_BITS-1:0] decimated_q,

  output logic                   write_valid,
  output logic [COUNT_BITS-1:0]  write_word,
  output logic [DATA_BITS-1:0]   write_data,
  output logic [COUNT_BITS-1:0]  written_words
);

  // ---------------------------------------------------------------------------
  // Sample pairing
  // ---------------------------------------------------------------------------
  logic        second;
  logic [31:0] low_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else if (decimated_valid) begin
      second <= !second;
    end
  end

  always_ff @(posedge clk) begin
    if (decimated_valid & !second) begin
      low_sample <= {decimated_i, decimated_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Write announce
  // ---------------------------------------------------------------------------
  // The announce is seen by the loop block one cycle before the bank edge
  // that stores the word. written_words already counts the word in the next
  // cycle, which is the earliest cycle in which an offset ending in it can be
  // dispatched.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      written_words <= '0;
    end else begin
      write_valid <= decimated_valid & second;
      if (write_valid) begin
        written_words <= written_words + 1'b1;
      end
    end
  end

  assign write_word = written_words;

  always_ff @(posedge clk) begin
    if (decimated_valid & second) begin
      write_data <= {decimated_i, decimated_q, low_sample};
    end
  end

endmodule
