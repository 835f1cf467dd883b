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
  // The pointer is held as a thermometer mask of the engines at or above it.
  // An empty mask stands for pointer 0, which is also what the grant of the
  // last engine leaves behind.
  logic               blocked;
  logic [ENGINES-1:0] mask;
  logic [ENGINES-1:0] upper;
  logic [ENGINES-1:0] upper_below;
  logic [ENGINES-1:0] request_below;

  assign blocked = write_valid & (write_word[BANK_BITS-1:0] == BANK_BITS'(BANK));
  assign upper   = request & mask;

  always_comb begin
    logic upper_seen;
    logic request_seen;
    upper_seen   = 1'b0;
    request_seen = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      upper_below[e]   = upper_seen;
      request_below[e] = request_seen;
      upper_seen       = upper_seen | upper[e];
      request_seen     = request_seen | request[e];
    end
  end

  // An engine below the pointer wins only when no engine at or above it asks
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      if (mask[e]) begin
        grant[e] = !blocked & request[e] & !upper_below[e];
      end else begin
        grant[e] = !blocked & request[e] & !request_below[e] & (upper == '0);
      end
    end
  end

  // The next mask marks the engines above the winner. It comes from the same
  // prefixes as the grant, not from the grant itself.
  // No engine ranks below engine 0, so mask bit 0 is never set and is not
  // stored.
  logic [ENGINES-1:1] mask_high;

  assign mask = {mask_high, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_high <= '0;
    end else if (!blocked && request != '0) begin
      mask_high <= (upper != '0) ? upper_below[ENGINES-1:1] : request_below[ENGINES-1:1];
    end
  end

  // ---------------------------------------------------------------------------
  // Bank pin registers
  // ---------------------------------------------------------------------------
  // Row and tag load in every cycle, zero when nothing is granted. The macro
  // ignores the row when disabled, and the tag is taken only after a read.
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
    bank_addr <= blocked ? write_word[BANK_BITS +: ROW_BITS] : grant_row;
    bank_tag  <= grant_tag;
  end

  // ---------------------------------------------------------------------------
  // Protocol checks
  // ---------------------------------------------------------------------------
  // A random start state is not reachable, so the checks wait for a reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ((grant & (grant - 1'b1)) == '0);
      assert (!(blocked & (grant != '0)));
    end
  end

endmodule
