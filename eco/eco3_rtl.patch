# Release 1.3 RTL change: a dropped run cancels the pending first half of
# the class it credits (Lumajang-HTE port interface, section 9.3). Applied
# by make eco3-src after eco/eco1_rtl.patch, with patch -p1.

--- a/rtl/hte_parser.v
+++ b/rtl/hte_parser.v
@@ -146,8 +146,10 @@
   reg  [15:0] pending_destination;
   reg  [1:0]  pending_write;
 
-  // A dropped or aborted sector cancels the pending first half of its class.
-  wire [1:0] cancel         = ({2{framing_drop | full_drop}} & class_hot) | ({2{abort_flit}} & flit_hot);
+  // Release 1.3 (interface, section 9.3). A dropped run cancels the pending
+  // first half of the class that it credits, at its credited index 3 sector,
+  // and not that of each sector's class bit, which one fault can flip.
+  wire [1:0] cancel         = ({2{run_credit | full_drop}} & class_hot) | ({2{abort_flit}} & flit_hot);
   wire [1:0] open_here      = {2{flit_active & join_open}} & flit_hot;
   wire [1:0] cancel_resolve = cancel & ((pending_valid & pending_cross) | open_here);
 
