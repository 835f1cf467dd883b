// =============================================================================
// sse_loop_tb.sv : loop block against the model's bank access trace
// =============================================================================

module sse_loop_tb;
  import sse_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH      = 8192;
  localparam int MAX_ERRORS = 10;

  localparam logic [1:0] KIND_NONE  = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ  = 2'd2;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic                           dispatch_valid = 1'b0;
  logic [ENGINE_BITS-1:0]         dispatch_engine = '0;
  logic [COUNT_BITS-1:0]          dispatch_word = '0;
  logic                           dispatch_odd = 1'b0;
  logic                           write_valid = 1'b0;
  logic [COUNT_BITS-1:0]          write_word = '0;
  logic [DATA_BITS-1:0]           write_data = '0;
  logic [BANKS-1:0]               bank_ce;
  logic [BANKS-1:0]               bank_we;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_addr;
  logic [DATA_BITS-1:0]           bank_wd;
  logic [BANKS-1:0][TAG_BITS-1:0] bank_tag;
  logic [ENGINES-1:0]             engine_busy;
  logic [ENGINES-1:0]             engine_abort;
  logic [ENGINES-1:0]             engine_gen;
  logic [ENGINES-1:0]             stat_request;
  logic [ENGINES-1:0]             stat_grant;

  sse_loop_block dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .dispatch_valid  (dispatch_valid),
    .dispatch_engine (dispatch_engine),
    .dispatch_word   (dispatch_word),
    .dispatch_odd    (dispatch_odd),
    .write_valid     (write_valid),
    .write_word      (write_word),
    .write_data      (write_data),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wd         (bank_wd),
    .bank_tag        (bank_tag),
    .engine_busy     (engine_busy),
    .engine_abort    (engine_abort),
    .engine_gen      (engine_gen),
    .stat_request    (stat_request),
    .stat_grant      (stat_grant)
  );

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  // stim: header [23:0] cycles, then [46] dispatch, [45:42] engine, [41:22] first word, [21] odd, [20] write, [19:0] word
  // banks: 16 bits per bank, [15:14] kind, [13:10] engine, [8:0] word index
  // engines: [47:32] aborts, [31:16] grants, [15:0] requests
  logic [47:0]  stim [DEPTH];
  logic [127:0] banks [DEPTH];
  logic [47:0]  engines [DEPTH];
  string        prefix;
  int           cycles;
  int           errors;

  function automatic logic [DATA_BITS-1:0] word_data(input logic [COUNT_BITS-1:0] word);
    return {word, ~word, word ^ 20'hA5C3E, 4'h9};
  endfunction

  task automatic fail(input int line, input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR line %0d: %s", line, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Per-engine offsets, as the stimulus dispatched them
  // ---------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] first_word [ENGINES];
  logic                  odd [ENGINES];
  logic                  gen [ENGINES];

  task automatic check_line(input int line);
    logic [1:0]            kind;
    int                    engine;
    logic [INDEX_BITS-1:0] index;
    logic [COUNT_BITS-1:0] word;
    logic [TAG_BITS-1:0]   tag;
    logic [COUNT_BITS-1:0] written;

    written = stim[line + 1][19:0];
    for (int b = 0; b < BANKS; b++) begin
      kind = banks[line][16 * b + 14 +: 2];
      engine = int'(banks[line][16 * b + 10 +: 4]);
      index = banks[line][16 * b +: INDEX_BITS];

      case (kind)
        KIND_NONE: begin
          if (bank_ce[b]) begin
            fail(line, $sformatf("bank %0d enabled, expected idle", b));
          end
        end
        KIND_WRITE: begin
          if (!bank_ce[b] || !bank_we[b]) begin
            fail(line, $sformatf("bank %0d not written (ce %0b we %0b)", b, bank_ce[b], bank_we[b]));
          end
          else if (bank_addr[b] != written[BANK_BITS +: ROW_BITS] || bank_wd != word_data(written)) begin
            fail(line, $sformatf("bank %0d write of word %0d at row %0d with wrong data", b, written, bank_addr[b]));
          end
        end
        default: begin
          if (engine >= ENGINES) begin
            fail(line, $sformatf("trace names engine %0d of %0d", engine, ENGINES));
            continue;
          end
          word = first_word[engine] + COUNT_BITS'(index);
          tag = {gen[engine], 4'(engine), index, index == 0, int'(index) == 255 + int'(odd[engine])};
          if (int'(word[BANK_BITS-1:0]) != b) begin
            fail(line, $sformatf("trace puts E%0d.%0d at bank %0d", engine, index, b));
          end
          else if (!bank_ce[b] || bank_we[b]) begin
            fail(line, $sformatf("bank %0d: no read for E%0d.%0d (ce %0b we %0b)", b, engine, index, bank_ce[b],
                                 bank_we[b]));
          end
          else if (bank_addr[b] != word[BANK_BITS +: ROW_BITS] || bank_tag[b] != tag) begin
            fail(line, $sformatf("bank %0d: row %0d tag %04h, expected row %0d tag %04h for E%0d.%0d", b,
                                 bank_addr[b], bank_tag[b], word[BANK_BITS +: ROW_BITS], tag, engine, index));
          end
        end
      endcase
    end

    if (stat_request != engines[line][0 +: ENGINES]) begin
      fail(line, $sformatf("requests %b, expected %b", stat_request, engines[line][0 +: ENGINES]));
    end
    if (stat_grant != engines[line][16 +: ENGINES]) begin
      fail(line, $sformatf("grants %b, expected %b", stat_grant, engines[line][16 +: ENGINES]));
    end
    if (engine_abort != engines[line][32 +: ENGINES]) begin
      fail(line, $sformatf("aborts %b, expected %b", engine_abort, engines[line][32 +: ENGINES]));
    end

    // A dispatch applies from the next cycle
    if (stim[line + 1][46]) begin
      engine = int'(stim[line + 1][45:42]);
      first_word[engine] = stim[line + 1][41:22];
      odd[engine] = stim[line + 1][21];
      gen[engine] = !gen[engine];
    end
  endtask

  task automatic drive_line(input int line);
    dispatch_valid <= stim[line + 1][46];
    dispatch_engine <= ENGINE_BITS'(stim[line + 1][45:42]);
    dispatch_word <= stim[line + 1][41:22];
    dispatch_odd <= stim[line + 1][21];
    write_valid <= stim[line + 1][20];
    write_word <= stim[line + 1][19:0];
    write_data <= word_data(stim[line + 1][19:0]);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  // Inputs change and outputs are checked at the falling edge, so line n is
  // sampled at the end of cycle n and its accesses are seen half a cycle later.
  initial begin
    if (!$value$plusargs("case=%s", prefix)) begin
      $display("ERROR: no +case=PREFIX given");
      $display("BENCH FAIL");
      $finish;
    end
    stim[0] = '1;
    $readmemh({prefix, ".stim.hex"}, stim);
    $readmemh({prefix, ".banks.hex"}, banks);
    $readmemh({prefix, ".engines.hex"}, engines);
    cycles = int'(stim[0][23:0]);
    if (stim[0][47:24] != '0 || cycles >= DEPTH) begin
      $display("ERROR: case %s missing or too long", prefix);
      $display("BENCH FAIL");
      $finish;
    end
    for (int e = 0; e < ENGINES; e++) begin
      first_word[e] = '0;
      odd[e] = 1'b0;
      gen[e] = 1'b0;
    end

    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    drive_line(0);

    for (int line = 0; line < cycles && errors < MAX_ERRORS; line++) begin
      @(negedge clk);
      check_line(line);
      if (line + 1 < cycles) begin
        drive_line(line + 1);
      end
      else begin
        dispatch_valid <= 1'b0;
        write_valid <= 1'b0;
      end
    end

    $display("case %s: %0d cycles, %0d errors", prefix, cycles, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
