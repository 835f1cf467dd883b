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
  input  logic                  granted,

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
  // Offset state
  // ---------------------------------------------------------------------------
  // The bank is kept one-hot beside the binary word, so the request needs no
  // decode. at_first and at_last are flags for the current word index.
  logic [COUNT_BITS-1:0] word;
  logic [BANKS-1:0]      bank;
  logic [INDEX_BITS-1:0] index;
  logic                  odd;
  logic                  at_first;
  logic                  at_last;
  logic [COUNT_BITS-1:0] behind;
  logic                  overrun;
  logic                  abort_now;
  logic                  finish;

  // The word being written replaces the word 2048 behind it, and any older
  // word is gone already.
  assign behind    = write_word - word - COUNT_BITS'(BUFFER_WORDS);
  assign overrun   = busy & write_valid & !behind[COUNT_BITS-1];
  assign abort_now = overrun | (dispatch & dispatch_stale);
  assign finish    = granted & at_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      gen  <= 1'b0;
    end else begin
      if (dispatch) begin
        busy <= !dispatch_stale;
        gen  <= !gen;
      end else if (abort_now | finish) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      word     <= dispatch_word;
      bank     <= BANKS'(1) << dispatch_word[BANK_BITS-1:0];
      index    <= '0;
      odd      <= dispatch_odd;
      at_first <= 1'b1;
      at_last  <= 1'b0;
    end else if (granted) begin
      word     <= word + 1'b1;
      bank     <= {bank[BANKS-2:0], bank[BANKS-1]};
      index    <= index + 1'b1;
      at_first <= 1'b0;
      at_last  <= (index == INDEX_BITS'(254) + INDEX_BITS'(odd));
    end
  end

  assign request = busy ? bank : '0;
  assign row     = word[BANK_BITS +: ROW_BITS];
  assign tag     = {gen, 4'(ENGINE), index, at_first, at_last};

  // ---------------------------------------------------------------------------
  // Status registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort        <= 1'b0;
      stat_request <= 1'b0;
      stat_grant   <= 1'b0;
    end else begin
      abort        <= abort_now;
      stat_request <= busy;
      stat_grant   <= granted;
    end
  end

endmodule
