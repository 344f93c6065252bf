diff --git a/rtl/sample_port.sv b/rtl/sample_port.sv
index 1cd767b..fc14ded 100644
--- a/rtl/sample_port.sv
+++ b/rtl/sample_port.sv
@@ -54,6 +54,8 @@ module sample_port (
   logic       configuration_blocked;
   logic [5:0] end_count;
   logic       refused;
+  logic       refused_last;
+  logic       error_kept;
 
   // ==========================================================================
   // Port register
@@ -199,13 +201,22 @@ module sample_port (
   // Protocol error
   // ==========================================================================
 
+  // An error-clear command clears only what err_protocol showed in the
+  // command's own cycle. A refusal still in flight then is kept, from the
+  // refused register or from its copy one cycle later.
+  assign error_kept = error_clear_accept ? refused_last : err_protocol;
+
+  always_ff @(posedge clk) begin
+    refused_last <= refused;
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       refused      <= 1'b0;
       err_protocol <= 1'b0;
     end else begin
       refused      <= word_refuse;
-      err_protocol <= (err_protocol | refused) & ~error_clear_accept;
+      err_protocol <= refused | error_kept;
     end
   end
 
