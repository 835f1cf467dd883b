// =============================================================================
// sse_address_gen.sv : word address and read tag of one engine
// =============================================================================

module sse_address_gen
  import sse_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  dispatch,
  input  logic [COUNT_BITS-1:0] dispatch_word,
  input  logic                  dispatch_odd,
  input  logic                  dispatch_stale,
  input  logic                  write_valid,
  input  logic [COUNT_BITS-1:0] write_word,
  input  logic [BANKS-1:0]      grants,

  output logic                  busy,
  output logic [BANKS-1:0]      request,
  output logic [ROW_BITS-1:0]   row,
  output logic [TAG_BITS-1:0]   tag,
  output logic                  gen,
  output logic                  abort,
  output logic                  stat_request,
  output logic                  stat_grant
);

  // ---------------------------------------------------------------------------
  // Current word
  // ---------------------------------------------------------------------------
  // The word, its index and its flags are held beside those of the word after
  // it, and the registered grant (advanced) selects between them. The pair
  // moves on by one word in the cycle after a grant. The wide registers thus
  // never see the grant of the loop cycle, and each adder starts at a flop.
  logic                  advanced;
  logic [COUNT_BITS-1:0] word_held;
  logic [COUNT_BITS-1:0] word_ahead;
  logic [INDEX_BITS-1:0] index_held;
  logic [INDEX_BITS-1:0] index_ahead;
  logic                  first_held;
  logic                  last_held;
  logic                  last_ahead;
  logic                  odd;

  logic [INDEX_BITS-1:0] index;
  logic                  at_first;
  logic                  at_last;

  assign index    = advanced ? index_ahead : index_held;
  assign at_first = first_held & !advanced;
  assign at_last  = advanced ? last_ahead : last_held;

  always_ff @(posedge clk) begin
    if (dispatch) begin
      word_held   <= dispatch_word;
      word_ahead  <= dispatch_word + 1'b1;
      index_held  <= '0;
      index_ahead <= INDEX_BITS'(1);
      first_held  <= 1'b1;
      last_held   <= 1'b0;
      last_ahead  <= 1'b0;
      odd         <= dispatch_odd;
    end else if (advanced) begin
      word_held   <= word_ahead;
      word_ahead  <= word_ahead + 1'b1;
      index_held  <= index_ahead;
      index_ahead <= index_ahead + 1'b1;
      first_held  <= 1'b0;
      last_held   <= last_ahead;
      last_ahead  <= (index_ahead == INDEX_BITS'(254) + INDEX_BITS'(odd));
    end
  end

  assign row = advanced ? word_ahead[BANK_BITS +: ROW_BITS] : word_held[BANK_BITS +: ROW_BITS];
  assign tag = {gen, 4'(ENGINE), index, at_first, at_last};

  // ---------------------------------------------------------------------------
  // Overrun
  // ---------------------------------------------------------------------------
  // The word being written replaces the word 2048 behind it, and any older
  // word is gone already. The test is made against the held word to keep the
  // select out of the subtraction. A word one ahead of the held word is lost
  // only if the held word is lost and is not the one being replaced.
  logic [COUNT_BITS-1:0] replaced;
  logic [COUNT_BITS-1:0] behind;
  logic                  overrun;

  assign replaced = write_word - COUNT_BITS'(BUFFER_WORDS);
  assign behind   = replaced - word_held;
  assign overrun  = busy & write_valid & !behind[COUNT_BITS-1] & !(advanced & (word_held == replaced));

  // ---------------------------------------------------------------------------
  // Request and busy
  // ---------------------------------------------------------------------------
  // The request is the one-hot bank with busy folded in, and each bit goes to
  // one arbiter only. A bank's grant clears its own request bit and sets the
  // next bank's, which needs no OR over the banks.
  logic             granted;
  logic [BANKS-1:0] request_next;

  assign granted = grants != '0;

  always_comb begin
    if (dispatch) begin
      request_next = dispatch_stale ? '0 : BANKS'(1) << dispatch_word[BANK_BITS-1:0];
    end else if (overrun) begin
      request_next = '0;
    end else begin
      request_next = (request & ~grants) | ({grants[BANKS-2:0], grants[BANKS-1]} & {BANKS{!at_last}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request  <= '0;
      busy     <= 1'b0;
      advanced <= 1'b0;
      gen      <= 1'b0;
    end else begin
      request  <= request_next;
      advanced <= granted & !dispatch;
      if (dispatch) begin
        busy <= !dispatch_stale;
        gen  <= !gen;
      end else if (overrun | (granted & at_last)) begin
        busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort        <= 1'b0;
      stat_request <= 1'b0;
      stat_grant   <= 1'b0;
    end else begin
      abort        <= overrun | (dispatch & dispatch_stale);
      stat_request <= busy;
      stat_grant   <= granted;
    end
  end

endmodule
