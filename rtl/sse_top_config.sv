// =============================================================================
// sse_top_config.sv : committed configuration, status capture, slice writes
// =============================================================================

module sse_top_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        commit_request,
  input  logic        read_request,
  input  logic [5:0]  read_select,
  input  logic        apb_rst_n,
  output logic        ack,
  output logic        armed,
  output logic [31:0] value,

  input  logic [1:0]  shadow_control,
  input  logic [23:0] shadow_nco [2],
  input  logic [15:0] shadow_slice_threshold,
  input  logic [17:0] shadow_combined_threshold,
  input  logic [15:0] shadow_enable,
  input  logic [15:0] shadow_raster,
  input  logic [2:0]  shadow_period [16],
  input  logic [15:0] shadow_start  [16],
  input  logic [15:0] shadow_length [16],

  input  logic        scheduler_busy,
  input  logic [9:0]  frame,
  input  logic [1:0]  window_open,
  input  logic [15:0] spacing_errors,
  input  logic [15:0] searched [16],
  input  logic [15:0] deferred [16],
  input  logic [31:0] grant_count,
  input  logic [31:0] request_count,

  output logic [1:0]  raster_enable,
  output logic [17:0] combined_threshold,
  output logic [15:0] source_enable,
  output logic [15:0] source_raster,
  output logic [2:0]  source_period [16],
  output logic [15:0] source_start  [16],
  output logic [15:0] source_length [16],

  output logic        cfg_we,
  output logic [2:0]  cfg_addr,
  output logic [15:0] cfg_wdata [2]
);

  // ---------------------------------------------------------------------------
  // Request synchronizers
  // ---------------------------------------------------------------------------
  logic commit_seen;
  logic read_seen;
  logic apb_alive;

  sse_sync #(.WIDTH(1)) u_commit_sync (
    .clk (clk),
    .d   (commit_request),
    .q   (commit_seen)
  );

  sse_sync #(.WIDTH(1)) u_read_sync (
    .clk (clk),
    .d   (read_request),
    .q   (read_seen)
  );

  sse_sync #(.WIDTH(1)) u_apb_reset_sync (
    .clk (clk),
    .d   (apb_rst_n),
    .q   (apb_alive)
  );

  // ---------------------------------------------------------------------------
  // Four-phase handshake
  // ---------------------------------------------------------------------------
  // The core arms only after it has seen both requests low, so a request that
  // was raised before a core reset is never taken after it. A request is not
  // taken while the APB domain is seen in reset, which keeps reset values of
  // the shadow registers out of the core.
  logic take_commit;
  logic take_read;
  logic load_commit;
  logic load_read;

  assign take_commit = commit_seen & armed & ~ack & apb_alive & ~scheduler_busy;
  assign take_read   = read_seen & ~commit_seen & armed & ~ack & apb_alive & ~scheduler_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      ack         <= 1'b0;
      load_commit <= 1'b0;
      load_read   <= 1'b0;
    end else begin
      load_commit <= take_commit;
      load_read   <= take_read;
      if (!commit_seen && !read_seen) begin
        armed <= 1'b1;
        ack   <= 1'b0;
      end else if (take_commit || take_read) begin
        ack <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Committed configuration
  // ---------------------------------------------------------------------------
  logic commit_clk;

  sse_clock_gate u_commit_gate (
    .clk     (clk),
    .enable  (load_commit | ~rst_n),
    .scan_en (scan_en),
    .gclk    (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!rst_n) begin
      raster_enable      <= 2'd0;
      combined_threshold <= 18'd0;
      source_enable      <= 16'd0;
      source_raster      <= 16'd0;
      for (int n = 0; n < 16; n++) begin
        source_period[n] <= 3'd0;
        source_start[n]  <= 16'd0;
        source_length[n] <= 16'd0;
      end
    end else begin
      raster_enable      <= shadow_control;
      combined_threshold <= shadow_combined_threshold;
      source_enable      <= shadow_enable;
      source_raster      <= shadow_raster;
      for (int n = 0; n < 16; n++) begin
        source_period[n] <= shadow_period[n];
        source_start[n]  <= shadow_start[n];
        source_length[n] <= shadow_length[n];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status capture
  // ---------------------------------------------------------------------------
  logic [31:0] selected;

  always_comb begin
    case (read_select[5:4])
      2'd0:    selected = {spacing_errors, 4'd0, window_open, frame};
      2'd1:    selected = grant_count;
      2'd2:    selected = request_count;
      default: selected = {deferred[read_select[3:0]], searched[read_select[3:0]]};
    endcase
  end

  // The captured value takes no reset and changes only on a read, so it
  // stays still until the APB side drops its request, core reset or not.
  always_ff @(posedge clk) begin
    if (load_read) begin
      value <= selected;
    end
  end

  // ---------------------------------------------------------------------------
  // Slice configuration writes
  // ---------------------------------------------------------------------------
  // The slice registers are written from the shadow registers, which stay
  // still until the APB side has seen the acknowledge, many core cycles after
  // the four writes are done.
  logic       writing;
  logic [1:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      step    <= 2'd0;
      cfg_we  <= 1'b0;
    end else begin
      cfg_we <= writing;
      if (load_commit) begin
        writing <= 1'b1;
        step    <= 2'd0;
      end else if (writing) begin
        step <= step + 2'd1;
        if (step == 2'd3) begin
          writing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writing) begin
      cfg_addr <= {1'b0, step};
      for (int r = 0; r < 2; r++) begin
        case (step)
          2'd0:    cfg_wdata[r] <= shadow_nco[r][15:0];
          2'd1:    cfg_wdata[r] <= {8'd0, shadow_nco[r][23:16]};
          2'd2:    cfg_wdata[r] <= {14'd0, shadow_control[r], 1'(r)};
          default: cfg_wdata[r] <= shadow_slice_threshold;
        endcase
      end
    end
  end

endmodule
