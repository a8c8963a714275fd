--- a/rtl/bin_drainer.sv
+++ b/rtl/bin_drainer.sv
@@ -85,6 +85,8 @@
   logic              lists_sweeping;
   logic              lists_idle;
   logic              overflow;
+  logic              pool_used_up;
+  logic [11:0]       chunks_taken;
   logic              in_pass;
   logic              pass_start;
   logic [12:0]       pass_pool_size;
@@ -158,6 +160,8 @@
     .pass_pool_size  (pass_pool_size),
     .in_pass         (in_pass),
     .overflow        (overflow),
+    .pool_used_up    (pool_used_up),
+    .chunks_taken    (chunks_taken),
     .sweeping        (lists_sweeping),
     .idle            (lists_idle),
     .request_valid   (request_valid),
@@ -340,6 +344,8 @@
     .outstanding_zero (outstanding_zero),
     .table_running    (lists_sweeping),
     .overflow         (overflow),
+    .pool_used_up     (pool_used_up),
+    .chunks_taken     (chunks_taken),
     .response_error   (response_error),
     .busy             (control_busy),
     .in_pass          (in_pass),
--- a/rtl/bin_drainer_control.sv
+++ b/rtl/bin_drainer_control.sv
@@ -19,6 +19,8 @@
   input  logic        outstanding_zero,
   input  logic        table_running,
   input  logic        overflow,
+  input  logic        pool_used_up,
+  input  logic [11:0] chunks_taken,
   input  logic        response_error,
   output logic        busy,
 
@@ -64,7 +66,10 @@
 
   assign pass_pool_size = staged_pool_size;
   assign busy           = (state != CONTROL_IDLE) | marker_pop;
-  assign done_word      = {46'd0, error, overflow, pass_number};
+  // Release 1.2 adds bits [30:19] (chunks taken) and [18] (pool used up).
+  // No chunk is taken from the end marker to the next start, so both are
+  // steady while the done word waits.
+  assign done_word      = {33'd0, chunks_taken, pool_used_up, error, overflow, pass_number};
 
   always_ff @(posedge axi_clk) begin
     if (!axi_reset_n) begin
--- a/rtl/bin_drainer_issue.sv
+++ b/rtl/bin_drainer_issue.sv
@@ -218,8 +218,11 @@
     if (held_table) begin
       offer_data = offer_data | {2{table_data}};
     end
+    // The done word's strobe enables lane 0 alone. The fields of release
+    // 1.2 (bits [30:18]) are written there only; lanes 1 to 3 keep the
+    // copies of bits [17:0] that release 1.1 wrote under a closed strobe.
     if (held_done) begin
-      offer_data = offer_data | {4{done_word}};
+      offer_data = offer_data | {{3{done_word & 64'h0000_0000_0003_ffff}}, done_word};
     end
   end
 
--- a/rtl/bin_lists.sv
+++ b/rtl/bin_lists.sv
@@ -12,6 +12,8 @@
   input  logic [12:0]       pass_pool_size,
   input  logic              in_pass,
   output logic              overflow,
+  output logic              pool_used_up,
+  output logic [11:0]       chunks_taken,
   output logic              sweeping,
   output logic              idle,
 
@@ -136,6 +138,12 @@
   assign pool_empty = allocate_left == 13'd0;
   assign pool_last  = allocate_left[12:1] == 12'd0;
 
+  // Release 1.2: the allocator's state at the end of the pass goes into the
+  // done word. The allocator counts from chunk 0 at each start, so its next
+  // chunk is the number taken, modulo 4,096.
+  assign pool_used_up = pool_empty;
+  assign chunks_taken = allocate_next;
+
   always_comb begin
     for (int p = 0; p < 2; p++) begin
       entry[p]         = pipe_bin[p][0] ? read_word[p][63:32] : read_word[p][31:0];
