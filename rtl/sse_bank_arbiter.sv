// =============================================================================
// sse_bank_arbiter.sv : rotating-priority read grant and pins of one bank
// =============================================================================

module sse_bank_arbiter
  import sse_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [ENGINES-1:0]                 request,
  input  logic [ENGINES-1:0][ROW_BITS-1:0]   rows,
  input  logic [ENGINES-1:0][TAG_BITS-1:0]   tags,
  input  logic                               write_valid,
  input  logic [COUNT_BITS-1:0]              write_word,

  output logic [ENGINES-1:0]                 grant,

  output logic                               bank_ce,
  output logic                               bank_we,
  output logic [ROW_BITS-1:0]                bank_addr,
  output logic [TAG_BITS-1:0]                bank_tag
);

  // ---------------------------------------------------------------------------
  // Rotating priority
  // ---------------------------------------------------------------------------
  // Engines from the pointer upward come first, then the rest from engine 0.
  logic [ENGINE_BITS-1:0] pointer;
  logic                   blocked;
  logic [ENGINES-1:0]     upper;
  logic [ENGINES-1:0]     pick;

  assign blocked = write_valid & (write_word[BANK_BITS-1:0] == BANK_BITS'(BANK));

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      upper[e] = request[e] & (ENGINE_BITS'(e) >= pointer);
    end
  end

  assign pick = (upper != '0) ? upper : request;

  always_comb begin
    logic taken;
    taken = blocked;
    for (int e = 0; e < ENGINES; e++) begin
      grant[e] = pick[e] & !taken;
      taken    = taken | pick[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (grant[e]) begin
          pointer <= (e == ENGINES - 1) ? '0 : ENGINE_BITS'(e + 1);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank pin registers
  // ---------------------------------------------------------------------------
  logic [ROW_BITS-1:0] grant_row;
  logic [TAG_BITS-1:0] grant_tag;

  always_comb begin
    grant_row = '0;
    grant_tag = '0;
    for (int e = 0; e < ENGINES; e++) begin
      grant_row = grant_row | (rows[e] & {ROW_BITS{grant[e]}});
      grant_tag = grant_tag | (tags[e] & {TAG_BITS{grant[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
    end else begin
      bank_ce <= blocked | (request != '0);
      bank_we <= blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (blocked) begin
      bank_addr <= write_word[BANK_BITS +: ROW_BITS];
    end else if (request != '0) begin
      bank_addr <= grant_row;
      bank_tag  <= grant_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Protocol checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((grant & (grant - 1'b1)) == '0);
      assert (!(blocked & (grant != '0)));
    end
  end

endmodule
