diff --git a/rtl/sample_port.sv b/rtl/sample_port.sv
--- a/rtl/sample_port.sv
+++ b/rtl/sample_port.sv
@@ -36,6 +36,8 @@
   logic       register_unmapped;
   logic       malformed;
   logic       configuration_accept;
+  logic       error_clear_word;
+  logic       error_clear_accept;
   logic       start_accept;
   logic       start_refuse;
   logic       continue_accept;
@@ -92,6 +94,14 @@
                               & ~sector_discarding
                               & ~configuration_blocked;
 
+  // Error-clear command, a configuration word that is otherwise malformed.
+  // It is judged by the configuration rules and never enters the rings.
+  assign error_clear_word   = configuration_word & ~port_sof & ~port_eof & (port_data == 28'hFFF0000);
+  assign error_clear_accept = error_clear_word
+                            & ~sector_open
+                            & ~sector_discarding
+                            & ~configuration_blocked;
+
   // Sample words
   assign start_accept    = sample_word & port_sof & ~sector_open & ~start_blocked;
   assign start_refuse    = sample_word & port_sof & ~sector_open & start_blocked;
@@ -100,7 +110,7 @@
   assign sample_accept   = start_accept | continue_accept;
   assign end_accept      = sample_accept & port_eof;
 
-  assign word_refuse = (configuration_word & ~configuration_accept)
+  assign word_refuse = (configuration_word & ~configuration_accept & ~error_clear_accept)
                      | (sample_word & ~sample_accept);
 
   // ==========================================================================
@@ -195,7 +205,7 @@
       err_protocol <= 1'b0;
     end else begin
       refused      <= word_refuse;
-      err_protocol <= err_protocol | refused;
+      err_protocol <= (err_protocol | refused) & ~error_clear_accept;
     end
   end
 
