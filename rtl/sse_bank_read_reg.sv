// =============================================================================
// sse_bank_read_reg.sv : read data and tag register beside one bank
// =============================================================================

module sse_bank_read_reg
  import sse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 bank_ce,
  input  logic                 bank_we,
  input  logic [TAG_BITS-1:0]  bank_tag,
  input  logic [DATA_BITS-1:0] bank_rd,

  output logic                 read_valid,
  output logic [TAG_BITS-1:0]  read_tag,
  output logic [DATA_BITS-1:0] read_data
);

  // ---------------------------------------------------------------------------
  // Tag through the macro cycle
  // ---------------------------------------------------------------------------
  logic                pending;
  logic [TAG_BITS-1:0] pending_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      pending    <= bank_ce & !bank_we;
      read_valid <= pending;
    end
  end

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------
  // Loaded only after a read, because the macro output is undefined after a
  // write or an idle edge.
  always_ff @(posedge clk) begin
    if (bank_ce & !bank_we) begin
      pending_tag <= bank_tag;
    end
    if (pending) begin
      read_tag  <= pending_tag;
      read_data <= bank_rd;
    end
  end

endmodule
