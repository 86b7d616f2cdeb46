# Probe nets of the release 1.3 correction, for eco/eco3_patch.py only. Applied
# by make to a copy of the 1.3 copy, which is synthesized to find the nets of
# the layout that carry them. Nothing of it reaches the layout.

--- a/rtl/hte_parser.v
+++ b/rtl/hte_parser.v
@@ -667,4 +667,10 @@
   assign event_crc_error    = {2'd0, crc_bad_q};
   assign event_malformed    = malformed_count_q;
 
+  // Release 1.3 probes: named nets of the correction, for eco/eco3_patch.py
+  (* keep *) wire       eco3_probe_drop  = framing_drop & class_abort;
+  (* keep *) wire       eco3_probe_stall = stall;
+  (* keep *) wire [1:0] eco3_probe_class = class_hot;
+  (* keep *) wire       eco3_probe_reset = reset;
+
 endmodule
