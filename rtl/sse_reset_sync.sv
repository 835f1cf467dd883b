// =============================================================================
// sse_reset_sync.sv : reset synchronizer, asserted and released on clock
// =============================================================================

module sse_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic clear_n;
  logic [1:0] catch_n;
  logic [1:0] align_n;

  // Scan mode holds the clear inactive, so the two clearing flops stay
  // quiet while the chains shift.
  assign clear_n = rst_n_in | scan_mode;

  // Asynchronous catch
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      catch_n <= 2'b00;
    end else begin
      catch_n <= {catch_n[0], 1'b1};
    end
  end

  // Synchronous alignment
  always_ff @(posedge clk) begin
    align_n <= {align_n[0], catch_n[1]};
  end

  // The alignment flops sit in a scan chain, so their output is overridden
  // while scan_mode is set.
  assign rst_n_out = align_n[1] | scan_mode;

endmodule
