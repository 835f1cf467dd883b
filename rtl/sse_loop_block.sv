// =============================================================================
// sse_loop_block.sv : bank arbiters and engine address generators
// =============================================================================

module sse_loop_block
  import sse_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              dispatch_valid,
  input  logic [ENGINE_BITS-1:0]            dispatch_engine,
  input  logic [COUNT_BITS-1:0]             dispatch_word,
  input  logic                              dispatch_odd,

  input  logic                              write_valid,
  input  logic [COUNT_BITS-1:0]             write_word,
  input  logic [DATA_BITS-1:0]              write_data,

  output logic [BANKS-1:0]                  bank_ce,
  output logic [BANKS-1:0]                  bank_we,
  output logic [BANKS-1:0][ROW_BITS-1:0]    bank_addr,
  output logic [DATA_BITS-1:0]              bank_wd,
  output logic [BANKS-1:0][TAG_BITS-1:0]    bank_tag,

  output logic [ENGINES-1:0]                engine_busy,
  output logic [ENGINES-1:0]                engine_abort,
  output logic [ENGINES-1:0]                engine_gen,
  output logic [ENGINES-1:0]                stat_request,
  output logic [ENGINES-1:0]                stat_grant
);

  // ---------------------------------------------------------------------------
  // Dispatch freshness
  // ---------------------------------------------------------------------------
  // An offset whose first word has been overwritten, or is overwritten by the
  // write announced with it, is aborted at dispatch and never requests. The
  // overrun test at later writes alone would miss an engine that has read the
  // lost word and moved on before the next write.
  logic [COUNT_BITS-1:0] next_write;
  logic [COUNT_BITS-1:0] stale_margin;
  logic                  dispatch_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_write <= '0;
    end else if (write_valid) begin
      next_write <= write_word + 1'b1;
    end
  end

  assign stale_margin   = next_write - dispatch_word - COUNT_BITS'(BUFFER_WORDS) - COUNT_BITS'(!write_valid);
  assign dispatch_stale = !stale_margin[COUNT_BITS-1];

  // ---------------------------------------------------------------------------
  // Address generators
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]                 request [ENGINES];
  logic [BANKS-1:0]                 grants [ENGINES];
  logic [ENGINES-1:0][ROW_BITS-1:0] row;
  logic [ENGINES-1:0][TAG_BITS-1:0] tag;
  logic [ENGINES-1:0]               grant [BANKS];

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    sse_address_gen #(
      .ENGINE (e)
    ) u_address_gen (
      .clk            (clk),
      .rst_n          (rst_n),
      .dispatch       (dispatch_valid & (dispatch_engine == ENGINE_BITS'(e))),
      .dispatch_word  (dispatch_word),
      .dispatch_odd   (dispatch_odd),
      .dispatch_stale (dispatch_stale),
      .write_valid    (write_valid),
      .write_word     (write_word),
      .grants         (grants[e]),
      .busy           (engine_busy[e]),
      .request        (request[e]),
      .row            (row[e]),
      .tag            (tag[e]),
      .gen            (engine_gen[e]),
      .abort          (engine_abort[e]),
      .stat_request   (stat_request[e]),
      .stat_grant     (stat_grant[e])
    );

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        grants[e][b] = grant[b][e];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank arbiters
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [ENGINES-1:0] bank_request;

    always_comb begin
      for (int e = 0; e < ENGINES; e++) begin
        bank_request[e] = request[e][b];
      end
    end

    sse_bank_arbiter #(
      .BANK (b)
    ) u_bank_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (bank_request),
      .rows        (row),
      .tags        (tag),
      .write_valid (write_valid),
      .write_word  (write_word),
      .grant       (grant[b]),
      .bank_ce     (bank_ce[b]),
      .bank_we     (bank_we[b]),
      .bank_addr   (bank_addr[b]),
      .bank_tag    (bank_tag[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------
  // One register serves the data pins of all eight banks, because only the
  // bank being written samples them.
  always_ff @(posedge clk) begin
    if (write_valid) begin
      bank_wd <= write_data;
    end
  end

endmodule
