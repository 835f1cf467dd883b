// =============================================================================
// sse_top_apb.sv : APB register file and shadow registers
// =============================================================================

module sse_top_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        commit_request,
  output logic        read_request,
  output logic [5:0]  read_select,
  input  logic        core_ack,
  input  logic        core_armed,
  input  logic [31:0] core_value,

  output logic [1:0]  control,
  output logic [23:0] nco_increment [2],
  output logic [15:0] slice_threshold,
  output logic [17:0] combined_threshold,
  output logic [15:0] source_enable,
  output logic [15:0] source_raster,
  output logic [2:0]  source_period [16],
  output logic [15:0] source_start  [16],
  output logic [15:0] source_length [16]
);

  localparam logic [31:0] ID_VALUE = 32'h5353_4501;

  // ---------------------------------------------------------------------------
  // Core handshake synchronizers
  // ---------------------------------------------------------------------------
  logic ack_seen;
  logic armed_seen;

  sse_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  sse_sync #(.WIDTH(1)) u_armed_sync (
    .clk (clk),
    .d   (core_armed),
    .q   (armed_seen)
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  logic [9:0]  word;
  logic        source_page;
  logic [3:0]  source;
  logic [1:0]  field;
  logic        access;
  logic        commit_write;
  logic        core_read;
  logic [5:0]  select;

  assign word        = apb_paddr[11:2];
  assign source_page = (word[9:6] == 4'd1);
  assign source      = word[5:2];
  assign field       = word[1:0];
  assign access      = apb_psel & apb_penable & ~apb_pready;

  assign commit_write = apb_pwrite && (word == 10'd2) && apb_pwdata[0];

  always_comb begin
    core_read = 1'b0;
    select    = 6'd0;
    if (!apb_pwrite) begin
      if (word == 10'd3) begin
        core_read = 1'b1;
        select    = {2'd0, 4'd0};
      end else if (word == 10'd8) begin
        core_read = 1'b1;
        select    = {2'd1, 4'd0};
      end else if (word == 10'd9) begin
        core_read = 1'b1;
        select    = {2'd2, 4'd0};
      end else if (source_page && field == 2'd3) begin
        core_read = 1'b1;
        select    = {2'd3, source};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow read
  // ---------------------------------------------------------------------------
  logic [31:0] shadow_value;

  always_comb begin
    shadow_value = 32'd0;
    if (source_page) begin
      case (field)
        2'd0:    shadow_value = {27'd0, source_period[source], source_raster[source], source_enable[source]};
        2'd1:    shadow_value = {16'd0, source_start[source]};
        2'd2:    shadow_value = {16'd0, source_length[source]};
        default: shadow_value = 32'd0;
      endcase
    end else begin
      case (word)
        10'd0:   shadow_value = ID_VALUE;
        10'd1:   shadow_value = {30'd0, control};
        10'd4:   shadow_value = {8'd0, nco_increment[0]};
        10'd5:   shadow_value = {8'd0, nco_increment[1]};
        10'd6:   shadow_value = {16'd0, slice_threshold};
        10'd7:   shadow_value = {14'd0, combined_threshold};
        default: shadow_value = 32'd0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow write
  // ---------------------------------------------------------------------------
  logic        shadow_write;
  logic [31:0] merged;

  assign shadow_write = access & apb_pwrite;

  always_comb begin
    merged = shadow_value;
    for (int b = 0; b < 4; b++) begin
      if (apb_pstrb[b]) begin
        merged[8*b +: 8] = apb_pwdata[8*b +: 8];
      end
    end
  end

  // One clock gate per shadow register. The gates also open in reset so that
  // the synchronous reset reaches the registers.
  logic [4:0]  local_write;
  logic [15:0] source_write [3];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      local_write[k] = 1'b0;
    end
    if (shadow_write && !source_page) begin
      local_write[0] = (word == 10'd1);
      local_write[1] = (word == 10'd4);
      local_write[2] = (word == 10'd5);
      local_write[3] = (word == 10'd6);
      local_write[4] = (word == 10'd7);
    end
    for (int f = 0; f < 3; f++) begin
      source_write[f] = 16'd0;
      if (shadow_write && source_page && field == 2'(f)) begin
        source_write[f][source] = 1'b1;
      end
    end
  end

  logic [4:0] local_clk;

  for (genvar k = 0; k < 5; k++) begin : g_local
    sse_clock_gate u_gate (
      .clk     (clk),
      .enable  (local_write[k] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (local_clk[k])
    );
  end

  always_ff @(posedge local_clk[0]) begin
    control <= rst_n ? merged[1:0] : 2'd0;
  end

  logic [23:0] nco_low_raster;
  logic [23:0] nco_high_raster;

  always_ff @(posedge local_clk[1]) begin
    nco_low_raster <= rst_n ? merged[23:0] : 24'd0;
  end

  always_ff @(posedge local_clk[2]) begin
    nco_high_raster <= rst_n ? merged[23:0] : 24'd0;
  end

  assign nco_increment[0] = nco_low_raster;
  assign nco_increment[1] = nco_high_raster;

  always_ff @(posedge local_clk[3]) begin
    slice_threshold <= rst_n ? merged[15:0] : 16'd0;
  end

  always_ff @(posedge local_clk[4]) begin
    combined_threshold <= rst_n ? merged[17:0] : 18'd0;
  end

  for (genvar n = 0; n < 16; n++) begin : g_source
    logic [2:0] source_clk;

    for (genvar f = 0; f < 3; f++) begin : g_field
      sse_clock_gate u_gate (
        .clk     (clk),
        .enable  (source_write[f][n] | ~rst_n),
        .scan_en (scan_en),
        .gclk    (source_clk[f])
      );
    end

    logic        enable_bit;
    logic        raster_bit;
    logic [2:0]  period;
    logic [15:0] start;
    logic [15:0] length;

    always_ff @(posedge source_clk[0]) begin
      enable_bit <= rst_n & merged[0];
      raster_bit <= rst_n & merged[1];
      period     <= rst_n ? merged[4:2] : 3'd0;
    end

    always_ff @(posedge source_clk[1]) begin
      start <= rst_n ? merged[15:0] : 16'd0;
    end

    always_ff @(posedge source_clk[2]) begin
      length <= rst_n ? merged[15:0] : 16'd0;
    end

    assign source_enable[n] = enable_bit;
    assign source_raster[n] = raster_bit;
    assign source_period[n] = period;
    assign source_start[n]  = start;
    assign source_length[n] = length;
  end

  // ---------------------------------------------------------------------------
  // Access sequencer
  // ---------------------------------------------------------------------------
  // An access that needs the core raises a request and holds pready low until
  // the core answers. A core seen without its armed flag is in reset, or has
  // just left it, and the access ends with pslverr.
  logic waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting        <= 1'b0;
      commit_request <= 1'b0;
      read_request   <= 1'b0;
      read_select    <= 6'd0;
      apb_pready     <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= 32'd0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      if (waiting) begin
        if (ack_seen) begin
          waiting        <= 1'b0;
          commit_request <= 1'b0;
          read_request   <= 1'b0;
          apb_pready     <= 1'b1;
          apb_prdata     <= read_request ? core_value : 32'd0;
        end else if (!armed_seen) begin
          waiting        <= 1'b0;
          commit_request <= 1'b0;
          read_request   <= 1'b0;
          apb_pready     <= 1'b1;
          apb_pslverr    <= 1'b1;
          apb_prdata     <= 32'd0;
        end
      end else if (access) begin
        if (!commit_write && !core_read) begin
          apb_pready <= 1'b1;
          apb_prdata <= apb_pwrite ? 32'd0 : shadow_value;
        end else if (!armed_seen) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= 32'd0;
        end else if (!ack_seen) begin
          waiting        <= 1'b1;
          commit_request <= commit_write;
          read_request   <= core_read;
          read_select    <= select;
        end
      end
    end
  end

endmodule
