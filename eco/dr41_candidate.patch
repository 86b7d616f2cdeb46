# Candidate mend of DR-41 on the release 1.3 copy: a flit that starts after
# an uncredited run of a sector 1 class abort cancels the pending first half
# of the class that aborted (Lumajang-HTE design review, DR-41). Applied by
# make dr41-src after eco/eco1_rtl.patch and eco/eco3_rtl.patch, with
# patch -p1. No release carries it.

--- a/rtl/hte_parser.v
+++ b/rtl/hte_parser.v
@@ -151,7 +151,14 @@
   // class change cancels nothing of its own, since one flipped class bit
   // there names the class that was not sent.
   wire class_abort = abort_flit & (sector_class != flit_class);
-  wire [1:0] cancel         = ({2{(framing_drop & ~class_abort) | full_drop}} & class_hot) | ({2{abort_flit}} & flit_hot);
+  // DR-41 candidate: a flit that starts after the run of a sector 1 class
+  // abort, while that run still owes its credit, cancels the pending first
+  // half of the class that aborted, since a cut flit may have sent its
+  // sector 0 with the wrong class. That run is the only one that leaves
+  // next_index at 1 with run_aborted clear.
+  wire deferred_cancel = start_flit & ~flit_active & ~run_aborted & (next_index == 2'd1);
+  wire [1:0] cancel         = ({2{(framing_drop & ~class_abort) | full_drop}} & class_hot) | ({2{abort_flit}} & flit_hot)
+                              | ({2{deferred_cancel}} & ~flit_hot);
   wire [1:0] open_here      = {2{flit_active & join_open}} & flit_hot;
   wire [1:0] cancel_resolve = cancel & ((pending_valid & pending_cross) | open_here);
 
