// =============================================================================
// sse_input_regs.sv : slice input registers, configuration and stream decode
// =============================================================================

module sse_input_regs
  import sse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     smp_valid,
  input  logic                     smp_ctrl,
  input  logic [15:0]              smp_data,
  input  logic                     cfg_we,
  input  logic [2:0]               cfg_addr,
  input  logic [15:0]              cfg_wdata,
  input  logic                     peak_ready,

  output logic                     sample_valid,
  output logic [SAMPLE_BITS-1:0]   sample_i,
  output logic [SAMPLE_BITS-1:0]   sample_q,

  output logic                     mark_valid,
  output logic                     mark_end,
  output logic [WINDOW_BITS-1:0]   mark_window,
  output logic [MASK_BITS-1:0]     mark_mask,
  output logic [COUNT_BITS:0]      mark_boundary,

  output logic [PHASE_BITS-1:0]    nco_increment,
  output logic [METRIC_BITS-1:0]   threshold,
  output logic                     peak_ready_q
);

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  logic        beat_valid;
  logic        beat_ctrl;
  logic [15:0] beat_data;
  logic        write_strobe;
  logic [2:0]  write_addr;
  logic [15:0] write_data;

  // Pin registers take no reset. They align with the registered reset, which
  // holds every stage behind them while the slice is in reset.
  always_ff @(posedge clk) begin
    beat_valid   <= smp_valid;
    write_strobe <= cfg_we;
    peak_ready_q <= peak_ready;
    beat_ctrl    <= smp_ctrl;
    beat_data  <= smp_data;
    write_addr <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  logic raster;
  logic enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nco_increment <= '0;
      raster        <= 1'b0;
      enable        <= 1'b0;
      threshold     <= '0;
    end else if (write_strobe) begin
      case (write_addr)
        CFG_NCO_LOW:   nco_increment[15:0]  <= write_data;
        CFG_NCO_HIGH:  nco_increment[23:16] <= write_data[7:0];
        CFG_CONTROL: begin
          raster <= write_data[0];
          enable <= write_data[1];
        end
        CFG_THRESHOLD: threshold <= write_data;
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Sample pairing
  // ---------------------------------------------------------------------------
  logic sample_beat;
  logic have_i;
  logic input_odd;

  assign sample_beat = beat_valid & !beat_ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_i       <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= sample_beat & have_i;
      if (sample_beat) begin
        have_i <= !have_i;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_beat & !have_i) begin
      sample_i <= beat_data;
    end
    if (sample_beat & have_i) begin
      sample_q <= beat_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Window boundary counter
  // ---------------------------------------------------------------------------
  // mark_boundary holds ceil(i/2) for the next input sample i, which is the
  // first decimated offset that a mark at this point opens or closes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_odd     <= 1'b0;
      mark_boundary <= '0;
    end else if (sample_valid) begin
      input_odd <= !input_odd;
      if (!input_odd) begin
        mark_boundary <= mark_boundary + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window marks
  // ---------------------------------------------------------------------------
  // A disabled slice refuses start marks but takes end marks, so a window
  // that is open when its raster is disabled still ends at its tick.
  logic mark_taken;

  assign mark_taken = beat_valid & beat_ctrl & (enable | beat_data[14]) & (beat_data[15] == raster);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= mark_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (mark_taken) begin
      mark_end    <= beat_data[14];
      mark_window <= beat_data[13:10];
      mark_mask   <= beat_data[7:0];
    end
  end

endmodule
