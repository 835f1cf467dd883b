// =============================================================================
// sse_return_path.sv : routes each bank read to the engine in its tag
// =============================================================================

module sse_return_path
  import sse_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [BANKS-1:0]                   read_valid,
  input  logic [BANKS-1:0][TAG_BITS-1:0]     read_tag,
  input  logic [BANKS-1:0][DATA_BITS-1:0]    read_data,

  output logic [ENGINES-1:0]                 beat_valid,
  output logic [ENGINES-1:0][TAG_BITS-1:0]   beat_tag,
  output logic [ENGINES-1:0][DATA_BITS-1:0]  beat_data
);

  // ---------------------------------------------------------------------------
  // Bank select per engine
  // ---------------------------------------------------------------------------
  // An engine holds at most one grant per cycle, so at most one bank names
  // it and the select is a plain AND-OR.
  logic [BANKS-1:0]     hit         [ENGINES];
  logic [TAG_BITS-1:0]  select_tag  [ENGINES];
  logic [DATA_BITS-1:0] select_data [ENGINES];
  logic [3:0]           tag_engine  [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      tag_engine[b] = 4'(read_tag[b] >> TAG_ENGINE_LO);
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      select_tag[e]  = '0;
      select_data[e] = '0;
      for (int b = 0; b < BANKS; b++) begin
        hit[e][b]      = read_valid[b] & (tag_engine[b] == 4'(e));
        select_tag[e]  = select_tag[e] | (read_tag[b] & {TAG_BITS{hit[e][b]}});
        select_data[e] = select_data[e] | (read_data[b] & {DATA_BITS{hit[e][b]}});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Engine input registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        beat_valid[e] <= hit[e] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (hit[e] != '0) begin
        beat_tag[e]  <= select_tag[e];
        beat_data[e] <= select_data[e];
      end
    end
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
      for (int e = 0; e < ENGINES; e++) begin
        assert ((hit[e] & (hit[e] - 1'b1)) == '0);
      end
    end
  end

endmodule
