# =============================================================================
# rtl.patch : revision B arbiter, urgent engines first
# =============================================================================

diff --git a/rtl/sse_address_gen.sv b/rtl/sse_address_gen.sv
index c27357b..69d6b54 100644
--- a/rtl/sse_address_gen.sv
+++ b/rtl/sse_address_gen.sv
@@ -25,7 +25,8 @@ module sse_address_gen
   output logic                  gen,
   output logic                  abort,
   output logic                  stat_request,
-  output logic                  stat_grant
+  output logic                  stat_grant,
+  output logic                  urgent
 );
 
   // ---------------------------------------------------------------------------
@@ -146,4 +147,20 @@ module sse_address_gen
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Refusal history
+  // ---------------------------------------------------------------------------
+  // An engine is urgent in the cycle after two refusals in a row, that of this
+  // cycle and the one that the status copies hold from the cycle before. A
+  // request at the bank being written counts as refused. The flop holds the
+  // product rather than the older refusal, so that the arbiters take the flag
+  // straight from a flop.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      urgent <= 1'b0;
+    end else begin
+      urgent <= busy & !granted & stat_request & !stat_grant;
+    end
+  end
+
 endmodule
diff --git a/rtl/sse_bank_arbiter.sv b/rtl/sse_bank_arbiter.sv
index 338b18d..4be2b97 100644
--- a/rtl/sse_bank_arbiter.sv
+++ b/rtl/sse_bank_arbiter.sv
@@ -11,6 +11,7 @@ module sse_bank_arbiter
   input  logic                               rst_n,
 
   input  logic [ENGINES-1:0]                 request,
+  input  logic [ENGINES-1:0]                 urgent,
   input  logic [ENGINES-1:0][ROW_BITS-1:0]   rows,
   input  logic [ENGINES-1:0][TAG_BITS-1:0]   tags,
   input  logic                               write_valid,
@@ -31,13 +32,21 @@ module sse_bank_arbiter
   // An empty mask stands for pointer 0, which is also what the grant of the
   // last engine leaves behind.
   logic               blocked;
+  logic [ENGINES-1:0] urgent_request;
+  logic [ENGINES-1:0] eligible;
   logic [ENGINES-1:0] mask;
   logic [ENGINES-1:0] upper;
   logic [ENGINES-1:0] upper_below;
   logic [ENGINES-1:0] request_below;
 
   assign blocked = write_valid & (write_word[BANK_BITS-1:0] == BANK_BITS'(BANK));
-  assign upper   = request & mask;
+
+  // An urgent engine asking here shuts the others out, and the pointer then
+  // chooses among the urgent engines alone. The flag is taken once per
+  // arbiter, through urgent_request, because it fans out to all eight.
+  assign urgent_request = request & urgent;
+  assign eligible       = urgent_request | (request & {ENGINES{urgent_request == '0}});
+  assign upper          = eligible & mask;
 
   always_comb begin
     logic upper_seen;
@@ -48,7 +57,7 @@ module sse_bank_arbiter
       upper_below[e]   = upper_seen;
       request_below[e] = request_seen;
       upper_seen       = upper_seen | upper[e];
-      request_seen     = request_seen | request[e];
+      request_seen     = request_seen | eligible[e];
     end
   end
 
@@ -56,9 +65,9 @@ module sse_bank_arbiter
   always_comb begin
     for (int e = 0; e < ENGINES; e++) begin
       if (mask[e]) begin
-        grant[e] = !blocked & request[e] & !upper_below[e];
+        grant[e] = !blocked & eligible[e] & !upper_below[e];
       end else begin
-        grant[e] = !blocked & request[e] & !request_below[e] & (upper == '0);
+        grant[e] = !blocked & eligible[e] & !request_below[e] & (upper == '0);
       end
     end
   end
@@ -127,6 +136,7 @@ module sse_bank_arbiter
     if (rst_n && checks_armed) begin
       assert ((grant & (grant - 1'b1)) == '0);
       assert (!(blocked & (grant != '0)));
+      assert (blocked | (urgent_request == '0) | ((grant & urgent_request) != '0));
     end
   end
 
diff --git a/rtl/sse_loop_block.sv b/rtl/sse_loop_block.sv
index cdf5904..b5888e6 100644
--- a/rtl/sse_loop_block.sv
+++ b/rtl/sse_loop_block.sv
@@ -60,6 +60,7 @@ module sse_loop_block
   logic [ENGINES-1:0][ROW_BITS-1:0] row;
   logic [ENGINES-1:0][TAG_BITS-1:0] tag;
   logic [ENGINES-1:0]               grant [BANKS];
+  logic [ENGINES-1:0]               urgent;
 
   for (genvar e = 0; e < ENGINES; e++) begin : g_engine
     sse_address_gen #(
@@ -81,7 +82,8 @@ module sse_loop_block
       .gen            (engine_gen[e]),
       .abort          (engine_abort[e]),
       .stat_request   (stat_request[e]),
-      .stat_grant     (stat_grant[e])
+      .stat_grant     (stat_grant[e]),
+      .urgent         (urgent[e])
     );
 
     always_comb begin
@@ -109,6 +111,7 @@ module sse_loop_block
       .clk         (clk),
       .rst_n       (rst_n),
       .request     (bank_request),
+      .urgent      (urgent),
       .rows        (row),
       .tags        (tag),
       .write_valid (write_valid),
