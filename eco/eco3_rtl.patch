# Release 1.3 RTL change: a sector that aborts a flit by a class change does
# not cancel the pending first half of its own class (Lumajang-HTE port
# interface, section 9.3). Applied by make eco3-src after eco/eco1_rtl.patch,
# with patch -p1.

--- a/rtl/hte_parser.v
+++ b/rtl/hte_parser.v
@@ -147,7 +147,11 @@
   reg  [1:0]  pending_write;
 
   // A dropped or aborted sector cancels the pending first half of its class.
-  wire [1:0] cancel         = ({2{framing_drop | full_drop}} & class_hot) | ({2{abort_flit}} & flit_hot);
+  // Release 1.3 (interface, section 9.3): a sector that aborts a flit by a
+  // class change cancels nothing of its own, since one flipped class bit
+  // there names the class that was not sent.
+  wire class_abort = abort_flit & (sector_class != flit_class);
+  wire [1:0] cancel         = ({2{(framing_drop & ~class_abort) | full_drop}} & class_hot) | ({2{abort_flit}} & flit_hot);
   wire [1:0] open_here      = {2{flit_active & join_open}} & flit_hot;
   wire [1:0] cancel_resolve = cancel & ((pending_valid & pending_cross) | open_here);
 
