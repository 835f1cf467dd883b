// =============================================================================
// sse_slice.sv : search slice for one antenna and raster
// =============================================================================

module sse_slice
  import sse_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        smp_valid,
  input  logic        smp_ctrl,
  input  logic [15:0] smp_data,

  input  logic        cfg_we,
  input  logic [2:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,

  output logic        peak_valid,
  output logic        peak_last,
  output logic [15:0] peak_data,
  input  logic        peak_ready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int PART_BITS = ACC_BITS - 11;

  logic clk;
  logic rst_n;

  assign clk = core_clk;

  // ---------------------------------------------------------------------------
  // Reset register
  // ---------------------------------------------------------------------------
  // The reset pin is registered like every other input. The pin registers in
  // sse_input_regs carry no reset, so an input sampled with the first high
  // reset still meets the released logic one cycle later.
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  // Chains are stitched after synthesis.
  assign scan_out = 4'b0000;

  // ---------------------------------------------------------------------------
  // Input registers and configuration
  // ---------------------------------------------------------------------------
  logic                          sample_valid;
  logic signed [SAMPLE_BITS-1:0] sample_i;
  logic signed [SAMPLE_BITS-1:0] sample_q;
  logic                          mark_valid;
  logic                          mark_end;
  logic [WINDOW_BITS-1:0]        mark_window;
  logic [MASK_BITS-1:0]          mark_mask;
  logic [COUNT_BITS:0]           mark_boundary;
  logic [PHASE_BITS-1:0]         nco_increment;
  logic [METRIC_BITS-1:0]        threshold;
  logic                          peak_ready_q;

  sse_input_regs u_input_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_ctrl      (smp_ctrl),
    .smp_data      (smp_data),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .peak_ready    (peak_ready),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .mark_valid    (mark_valid),
    .mark_end      (mark_end),
    .mark_window   (mark_window),
    .mark_mask     (mark_mask),
    .mark_boundary (mark_boundary),
    .nco_increment (nco_increment),
    .threshold     (threshold),
    .peak_ready_q  (peak_ready_q)
  );

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------
  logic                          mixed_valid;
  logic signed [SAMPLE_BITS-1:0] mixed_i;
  logic signed [SAMPLE_BITS-1:0] mixed_q;
  logic                          decimated_valid;
  logic signed [SAMPLE_BITS-1:0] decimated_i;
  logic signed [SAMPLE_BITS-1:0] decimated_q;

  sse_nco_mixer u_nco_mixer (
    .clk          (clk),
    .rst_n        (rst_n),
    .increment    (nco_increment),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .mixed_valid  (mixed_valid),
    .mixed_i      (mixed_i),
    .mixed_q      (mixed_q)
  );

  sse_halfband u_halfband (
    .clk             (clk),
    .rst_n           (rst_n),
    .mixed_valid     (mixed_valid),
    .mixed_i         (mixed_i),
    .mixed_q         (mixed_q),
    .decimated_valid (decimated_valid),
    .decimated_i     (decimated_i),
    .decimated_q     (decimated_q)
  );

  // ---------------------------------------------------------------------------
  // Sample writer
  // ---------------------------------------------------------------------------
  logic                  write_valid;
  logic [COUNT_BITS-1:0] write_word;
  logic [DATA_BITS-1:0]  write_data;
  logic [COUNT_BITS-1:0] written_words;

  sse_sample_writer u_sample_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .decimated_valid (decimated_valid),
    .decimated_i     (decimated_i),
    .decimated_q     (decimated_q),
    .write_valid     (write_valid),
    .write_word      (write_word),
    .write_data      (write_data),
    .written_words   (written_words)
  );

  // ---------------------------------------------------------------------------
  // Dispatcher
  // ---------------------------------------------------------------------------
  logic                     dispatch_valid;
  logic [ENGINE_BITS-1:0]   dispatch_engine;
  logic [COUNT_BITS-1:0]    dispatch_word;
  logic                     dispatch_odd;
  logic                     dispatch_gen;
  logic                     dispatch_slot;
  logic [COUNT_BITS-1:0]    dispatch_offset;
  logic [RELATIVE_BITS-1:0] dispatch_relative;
  logic                     window_open;
  logic                     window_open_slot;
  logic [WINDOW_BITS-1:0]   window_open_id;
  logic [METRIC_BITS-1:0]   window_open_threshold;
  logic                     window_issue;
  logic                     window_issue_slot;
  logic                     window_last;
  logic                     window_last_slot;
  logic [1:0]               slot_free;
  logic [ENGINES-1:0]       engine_ready;
  logic [ENGINES-1:0]       engine_busy;
  logic [ENGINES-1:0]       engine_gen;

  sse_dispatcher u_dispatcher (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .mark_valid            (mark_valid),
    .mark_end              (mark_end),
    .mark_window           (mark_window),
    .mark_mask             (mark_mask),
    .mark_boundary         (mark_boundary),
    .threshold             (threshold),
    .written_words         (written_words),
    .engine_free           (engine_ready & ~engine_busy),
    .engine_gen            (engine_gen),
    .slot_free             (slot_free),
    .dispatch_valid        (dispatch_valid),
    .dispatch_engine       (dispatch_engine),
    .dispatch_word         (dispatch_word),
    .dispatch_odd          (dispatch_odd),
    .dispatch_gen          (dispatch_gen),
    .dispatch_slot         (dispatch_slot),
    .dispatch_offset       (dispatch_offset),
    .dispatch_relative     (dispatch_relative),
    .window_open           (window_open),
    .window_open_slot      (window_open_slot),
    .window_open_id        (window_open_id),
    .window_open_threshold (window_open_threshold),
    .window_issue          (window_issue),
    .window_issue_slot     (window_issue_slot),
    .window_last           (window_last),
    .window_last_slot      (window_last_slot)
  );

  // ---------------------------------------------------------------------------
  // Loop block
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]               bank_ce;
  logic [BANKS-1:0]               bank_we;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_addr;
  logic [DATA_BITS-1:0]           bank_wd;
  logic [BANKS-1:0][TAG_BITS-1:0] bank_tag;
  logic [ENGINES-1:0]             engine_abort;
  logic [ENGINES-1:0]             stat_request;
  logic [ENGINES-1:0]             stat_grant;

  sse_loop_block u_loop_block (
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

  // ---------------------------------------------------------------------------
  // Sample buffer banks
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]                read_valid;
  logic [BANKS-1:0][TAG_BITS-1:0]  read_tag;
  logic [BANKS-1:0][DATA_BITS-1:0] read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [DATA_BITS-1:0] bank_rd;

    sse_sram_bank u_sram_bank (
      .clk  (clk),
      .ce   (bank_ce[b]),
      .we   (bank_we[b]),
      .addr (bank_addr[b]),
      .wd   (bank_wd),
      .rd   (bank_rd)
    );

    sse_bank_read_reg u_bank_read_reg (
      .clk        (clk),
      .rst_n      (rst_n),
      .bank_ce    (bank_ce[b]),
      .bank_we    (bank_we[b]),
      .bank_tag   (bank_tag[b]),
      .bank_rd    (bank_rd),
      .read_valid (read_valid[b]),
      .read_tag   (read_tag[b]),
      .read_data  (read_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Return path
  // ---------------------------------------------------------------------------
  logic [ENGINES-1:0]                beat_valid;
  logic [ENGINES-1:0][TAG_BITS-1:0]  beat_tag;
  logic [ENGINES-1:0][DATA_BITS-1:0] beat_data;

  sse_return_path u_return_path (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_valid (read_valid),
    .read_tag   (read_tag),
    .read_data  (read_data),
    .beat_valid (beat_valid),
    .beat_tag   (beat_tag),
    .beat_data  (beat_data)
  );

  // ---------------------------------------------------------------------------
  // Correlator engines
  // ---------------------------------------------------------------------------
  logic [ENGINES-1:0]                           result_valid;
  logic [ENGINES-1:0]                           result_ready;
  logic [ENGINES-1:0]                           result_slot;
  logic [ENGINES-1:0][RELATIVE_BITS-1:0]        result_relative;
  logic [ENGINES-1:0]                           result_aborted;
  logic [ENGINES-1:0][2:0][PART_BITS-1:0]       result_re;
  logic [ENGINES-1:0][2:0][PART_BITS-1:0]       result_im;
  logic [ENGINES-1:0][POWER_BITS-1:0]           result_power;
  logic [ENGINES-1:0][LAG_BITS-1:0]             result_lag;
  logic [ENGINES-1:0][STAT_BITS-1:0]            result_grants;
  logic [ENGINES-1:0][STAT_BITS-1:0]            result_requests;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    sse_engine u_engine (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .start           (dispatch_valid & (dispatch_engine == ENGINE_BITS'(e))),
      .start_gen       (dispatch_gen),
      .start_slot      (dispatch_slot),
      .start_offset    (dispatch_offset),
      .start_relative  (dispatch_relative),
      .ready           (engine_ready[e]),
      .beat_valid      (beat_valid[e]),
      .beat_data       (beat_data[e]),
      .beat_tag        (beat_tag[e]),
      .abort           (engine_abort[e]),
      .stat_request    (stat_request[e]),
      .stat_grant      (stat_grant[e]),
      .written_words   (written_words),
      .result_valid    (result_valid[e]),
      .result_ready    (result_ready[e]),
      .result_slot     (result_slot[e]),
      .result_relative (result_relative[e]),
      .result_aborted  (result_aborted[e]),
      .result_re       (result_re[e]),
      .result_im       (result_im[e]),
      .result_power    (result_power[e]),
      .result_lag      (result_lag[e]),
      .result_grants   (result_grants[e]),
      .result_requests (result_requests[e])
    );
  end

  // ---------------------------------------------------------------------------
  // Normalizer
  // ---------------------------------------------------------------------------
  logic                          metric_valid;
  logic                          metric_ready;
  logic                          metric_slot;
  logic [RELATIVE_BITS-1:0]      metric_relative;
  logic                          metric_aborted;
  logic [2:0][METRIC_BITS-1:0]   metric_value;
  logic [LAG_BITS-1:0]           metric_lag;
  logic [STAT_BITS-1:0]          metric_grants;
  logic [STAT_BITS-1:0]          metric_requests;

  sse_normalizer u_normalizer (
    .clk             (clk),
    .rst_n           (rst_n),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_slot     (result_slot),
    .result_relative (result_relative),
    .result_aborted  (result_aborted),
    .result_re       (result_re),
    .result_im       (result_im),
    .result_power    (result_power),
    .result_lag      (result_lag),
    .result_grants   (result_grants),
    .result_requests (result_requests),
    .out_valid       (metric_valid),
    .out_ready       (metric_ready),
    .out_slot        (metric_slot),
    .out_relative    (metric_relative),
    .out_aborted     (metric_aborted),
    .out_metric      (metric_value),
    .out_lag         (metric_lag),
    .out_grants      (metric_grants),
    .out_requests    (metric_requests)
  );

  // ---------------------------------------------------------------------------
  // Peak tracker
  // ---------------------------------------------------------------------------
  logic                     record_valid;
  logic                     record_ready;
  logic                     record_summary;
  logic [WINDOW_BITS-1:0]   record_window;
  logic [1:0]               record_reference;
  logic                     record_overrun;
  logic [RELATIVE_BITS-1:0] record_count;
  logic [15:0]              record_value;
  logic [31:0]              record_grants;
  logic [31:0]              record_requests;

  sse_peak_tracker u_peak_tracker (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .threshold         (window_open_threshold),
    .window_open       (window_open),
    .window_open_slot  (window_open_slot),
    .window_open_id    (window_open_id),
    .window_issue      (window_issue),
    .window_issue_slot (window_issue_slot),
    .window_last       (window_last),
    .window_last_slot  (window_last_slot),
    .slot_free         (slot_free),
    .in_valid          (metric_valid),
    .in_ready          (metric_ready),
    .in_slot           (metric_slot),
    .in_relative       (metric_relative),
    .in_aborted        (metric_aborted),
    .in_metric         (metric_value),
    .in_lag            (metric_lag),
    .in_grants         (metric_grants),
    .in_requests       (metric_requests),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_summary    (record_summary),
    .record_window     (record_window),
    .record_reference  (record_reference),
    .record_overrun    (record_overrun),
    .record_count      (record_count),
    .record_value      (record_value),
    .record_grants     (record_grants),
    .record_requests   (record_requests)
  );

  // ---------------------------------------------------------------------------
  // Record output
  // ---------------------------------------------------------------------------
  sse_peak_output u_peak_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record_summary   (record_summary),
    .record_window    (record_window),
    .record_reference (record_reference),
    .record_overrun   (record_overrun),
    .record_count     (record_count),
    .record_value     (record_value),
    .record_grants    (record_grants),
    .record_requests  (record_requests),
    .peak_valid       (peak_valid),
    .peak_last        (peak_last),
    .peak_data        (peak_data),
    .peak_ready       (peak_ready_q)
  );

endmodule
