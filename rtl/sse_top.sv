// =============================================================================
// sse_top.sv : SSB search engine top level
// =============================================================================

module sse_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         fe_valid,
  input  logic [127:0] fe_data,

  output logic         cand_valid,
  output logic [63:0]  cand_data,
  input  logic         cand_ready,

  input  logic         frame_pulse,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_reset_n;
  logic apb_reset_n;

  sse_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  sse_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Samples and time base
  // ---------------------------------------------------------------------------
  logic         sample_valid;
  logic [127:0] sample_data;
  logic [15:0]  spacing_errors;
  logic         stamp_valid;
  logic         stamp_tick;
  logic [11:0]  stamp_unit;
  logic [9:0]   stamp_frame;

  sse_top_input u_input (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .fe_valid       (fe_valid),
    .fe_data        (fe_data),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .spacing_errors (spacing_errors)
  );

  sse_top_time_base u_time_base (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .sample_valid (sample_valid),
    .frame_pulse  (frame_pulse),
    .stamp_valid  (stamp_valid),
    .stamp_tick   (stamp_tick),
    .stamp_unit   (stamp_unit),
    .stamp_frame  (stamp_frame)
  );

  // ---------------------------------------------------------------------------
  // APB registers and commit
  // ---------------------------------------------------------------------------
  logic        commit_request;
  logic        read_request;
  logic [5:0]  read_select;
  logic        core_ack;
  logic        core_armed;
  logic [31:0] core_value;
  logic [1:0]  shadow_control;
  logic [23:0] shadow_nco [2];
  logic [15:0] shadow_slice_threshold;
  logic [17:0] shadow_combined_threshold;
  logic [15:0] shadow_enable;
  logic [15:0] shadow_raster;
  logic [2:0]  shadow_period [16];
  logic [15:0] shadow_start  [16];
  logic [15:0] shadow_length [16];

  sse_top_apb u_apb (
    .clk                (apb_clk),
    .rst_n              (apb_reset_n),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .commit_request     (commit_request),
    .read_request       (read_request),
    .read_select        (read_select),
    .core_ack           (core_ack),
    .core_armed         (core_armed),
    .core_value         (core_value),
    .control            (shadow_control),
    .nco_increment      (shadow_nco),
    .slice_threshold    (shadow_slice_threshold),
    .combined_threshold (shadow_combined_threshold),
    .source_enable      (shadow_enable),
    .source_raster      (shadow_raster),
    .source_period      (shadow_period),
    .source_start       (shadow_start),
    .source_length      (shadow_length)
  );

  logic        scheduler_busy;
  logic [1:0]  window_open;
  logic [15:0] searched [16];
  logic [15:0] deferred [16];
  logic [31:0] grant_count;
  logic [31:0] request_count;
  logic [1:0]  raster_enable;
  logic [17:0] combined_threshold;
  logic [15:0] source_enable;
  logic [15:0] source_raster;
  logic [2:0]  source_period [16];
  logic [15:0] source_start  [16];
  logic [15:0] source_length [16];
  logic        cfg_we;
  logic [2:0]  cfg_addr;
  logic [15:0] cfg_wdata [2];

  sse_top_config u_config (
    .clk                       (core_clk),
    .rst_n                     (core_reset_n),
    .scan_en                   (scan_en),
    .commit_request            (commit_request),
    .read_request              (read_request),
    .read_select               (read_select),
    .apb_rst_n                 (apb_reset_n),
    .ack                       (core_ack),
    .armed                     (core_armed),
    .value                     (core_value),
    .shadow_control            (shadow_control),
    .shadow_nco                (shadow_nco),
    .shadow_slice_threshold    (shadow_slice_threshold),
    .shadow_combined_threshold (shadow_combined_threshold),
    .shadow_enable             (shadow_enable),
    .shadow_raster             (shadow_raster),
    .shadow_period             (shadow_period),
    .shadow_start              (shadow_start),
    .shadow_length             (shadow_length),
    .scheduler_busy            (scheduler_busy),
    .frame                     (stamp_frame),
    .window_open               (window_open),
    .spacing_errors            (spacing_errors),
    .searched                  (searched),
    .deferred                  (deferred),
    .grant_count               (grant_count),
    .request_count             (request_count),
    .raster_enable             (raster_enable),
    .combined_threshold        (combined_threshold),
    .source_enable             (source_enable),
    .source_raster             (source_raster),
    .source_period             (source_period),
    .source_start              (source_start),
    .source_length             (source_length),
    .cfg_we                    (cfg_we),
    .cfg_addr                  (cfg_addr),
    .cfg_wdata                 (cfg_wdata)
  );

  // ---------------------------------------------------------------------------
  // Scheduler and sample streams
  // ---------------------------------------------------------------------------
  logic [1:0]  end_valid;
  logic [3:0]  end_window   [2];
  logic [1:0]  start_valid;
  logic [3:0]  start_window [2];
  logic [7:0]  start_mask   [2];
  logic [3:0]  head_window  [2];
  logic [3:0]  head_source  [2];
  logic [9:0]  head_frame   [2];
  logic [1:0]  report_done;

  sse_top_scheduler u_scheduler (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .stamp_valid   (stamp_valid),
    .stamp_tick    (stamp_tick),
    .stamp_unit    (stamp_unit),
    .stamp_frame   (stamp_frame),
    .raster_enable (raster_enable),
    .source_enable (source_enable),
    .source_raster (source_raster),
    .source_period (source_period),
    .source_start  (source_start),
    .source_length (source_length),
    .report_done   (report_done),
    .busy          (scheduler_busy),
    .end_valid     (end_valid),
    .end_window    (end_window),
    .start_valid   (start_valid),
    .start_window  (start_window),
    .start_mask    (start_mask),
    .window_open   (window_open),
    .head_window   (head_window),
    .head_source   (head_source),
    .head_frame    (head_frame),
    .searched      (searched),
    .deferred      (deferred)
  );

  logic        smp_valid;
  logic        smp_ctrl;
  logic [15:0] smp_data [4];

  sse_top_stream u_stream (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .end_valid    (end_valid),
    .end_window   (end_window),
    .start_valid  (start_valid),
    .start_window (start_window),
    .start_mask   (start_mask),
    .smp_valid    (smp_valid),
    .smp_ctrl     (smp_ctrl),
    .smp_data     (smp_data)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  // Slice s = 4r + a sits in row r at column a. Both rasters of an antenna
  // take the same stream and keep only the marks of their own raster.
  logic [7:0]  peak_valid;
  logic [7:0]  peak_last;
  logic [15:0] peak_data [8];
  logic [7:0]  peak_ready;

  sse_slice u_slice_a0_r0 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .smp_valid  (smp_valid),
    .smp_ctrl   (smp_ctrl),
    .smp_data   (smp_data[0]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata[0]),
    .peak_valid (peak_valid[0]),
    .peak_last  (peak_last[0]),
    .peak_data  (peak_data[0]),
    .peak_ready (peak_ready[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  sse_slice u_slice_a1_r0 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .smp_valid  (smp_valid),
    .smp_ctrl   (smp_ctrl),
    .smp_data   (smp_data[1]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata[0]),
    .peak_valid (peak_valid[1]),
    .peak_last  (peak_last[1]),
    .peak_data  (peak_data[1]),
    .peak_ready (peak_ready[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  sse_slice u_slice_a2_r0 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .smp_valid  (smp_valid),
    .smp_ctrl   (smp_ctrl),
    .smp_data   (smp_data[2]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata[0]),
    .peak_valid (peak_valid[2]),
    .peak_last  (peak_last[2]),
    .peak_data  (peak_data[2]),
    .peak_ready (peak_ready[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  sse_slice u_slice_a3_r0 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .smp_valid  (smp_valid),
    .smp_ctrl   (smp_ctrl),
    .smp_data   (smp_data[3]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata[0]),
    .peak_valid (peak_valid[3]),
    .peak_last  (peak_last[3]),
    .peak_data  (peak_data[3]),
    .peak_ready (peak_ready[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  sse_slice u_slice_a0_r1 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .smp_valid  (smp_valid),
    .smp_ctrl   (smp_ctrl),
    .smp_data   (smp_data[0]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata[1]),
    .peak_valid (peak_valid[4]),
    .peak_last  (peak_last[4]),
    .peak_data  (peak_data[4]),
    .peak_ready (peak_ready[4]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  sse_slice u_slice_a1_r1 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .smp_valid  (smp_valid),
    .smp_ctrl   (smp_ctrl),
    .smp_data   (smp_data[1]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata[1]),
    .peak_valid (peak_valid[5]),
    .peak_last  (peak_last[5]),
    .peak_data  (peak_data[5]),
    .peak_ready (peak_ready[5]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  sse_slice u_slice_a2_r1 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .smp_valid  (smp_valid),
    .smp_ctrl   (smp_ctrl),
    .smp_data   (smp_data[2]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata[1]),
    .peak_valid (peak_valid[6]),
    .peak_last  (peak_last[6]),
    .peak_data  (peak_data[6]),
    .peak_ready (peak_ready[6]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  sse_slice u_slice_a3_r1 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .smp_valid  (smp_valid),
    .smp_ctrl   (smp_ctrl),
    .smp_data   (smp_data[3]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata[1]),
    .peak_valid (peak_valid[7]),
    .peak_last  (peak_last[7]),
    .peak_data  (peak_data[7]),
    .peak_ready (peak_ready[7]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[35:32] = 4'd0;

  // ---------------------------------------------------------------------------
  // Combiner and candidate reports
  // ---------------------------------------------------------------------------
  logic        report_valid;
  logic [53:0] report_data;
  logic        report_ready;

  sse_top_combiner u_combiner (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .peak_valid         (peak_valid),
    .peak_last          (peak_last),
    .peak_data          (peak_data),
    .peak_ready         (peak_ready),
    .head_window        (head_window),
    .head_source        (head_source),
    .head_frame         (head_frame),
    .report_done        (report_done),
    .combined_threshold (combined_threshold),
    .report_valid       (report_valid),
    .report_data        (report_data),
    .report_ready       (report_ready),
    .grant_count        (grant_count),
    .request_count      (request_count)
  );

  sse_top_queue u_queue (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .push_valid (report_valid),
    .push_data  (report_data),
    .push_ready (report_ready),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .cand_ready (cand_ready)
  );

endmodule
