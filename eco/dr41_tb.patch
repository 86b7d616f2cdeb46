# Testbench of the DR-41 candidate: the reference model cancels the pending
# first half of the aborting class when a flit starts after an uncredited
# run of a sector 1 class abort, and the model run sends the DR-41 stream
# (Lumajang-HTE design review, DR-41). Applied by make dr41-src after
# eco/eco3_tb.patch, with patch -p1.

--- a/tb/hte_ref_model.sv
+++ b/tb/hte_ref_model.sv
@@ -122,6 +122,8 @@
     expected_flit current        = null;
     bit           dropping       = 0;
     bit           run_credit     = 0;
+    bit           run_deferred   = 0;
+    bit           deferred_class = 0;
 
     bit           pending_valid[2];
     expected_flit pending_flit[2];
@@ -621,12 +623,18 @@
 
       // start of a flit, or a dropped sector
       if (index == 2'd0) begin
+        // A run that began at a sector 1 class abort and still owes its
+        // credit may hide a flit cut after a faulty sector 0, so the half of
+        // the aborting sector's class is cancelled before slot 0 is paired.
+        if (dropping && run_deferred && run_credit) cancel_pending(deferred_class, t);
         dropping = 0;
         begin_flit(data, side, aborted && restart, t);
       end else begin
         if (!dropping) begin
-          dropping   = 1;
-          run_credit = run_after;
+          dropping       = 1;
+          run_credit     = run_after;
+          run_deferred   = aborted && run_after;
+          deferred_class = c;
         end
         drop_sector(index, c, class_abort, t);
       end
@@ -764,6 +772,7 @@
       restarted         = 0;
       dropping          = 0;
       run_credit        = 0;
+      run_deferred      = 0;
       current           = null;
       egress_count      = 0;
       last_class        = 1;
--- a/tb/hte_tb.sv
+++ b/tb/hte_tb.sv
@@ -1709,6 +1709,20 @@
     source.queue[source.queue.size() - 4].side[10] = 1'b0;
     source.send_kinds(1, {30'h0, SLOT_SECOND}, 0);
     pending_check("pending response half, then class bit of sector 0 of its closing flit flipped", 1, 0, 1, 4, 2, 2, 1);
+
+    // DR-41: sector 0 of the closing flit carries the response bit and the
+    // flit is cut after sector 1, whose class change aborts the response
+    // flit. The run never reaches index 3, so the next request flit cancels
+    // the request half, and its own second half is malformed. The request
+    // credit of the cut flit is lost.
+    case_start();
+    source.send_kinds(0, {SLOT_FIRST, 30'h0}, 0);
+    source.send_kinds(0, {SLOT_FIRST, 28'h0, SLOT_SECOND}, 0);
+    source.queue[source.queue.size() - 4].side[10] = 1'b1;
+    source.queue.delete(source.queue.size() - 1);
+    source.queue.delete(source.queue.size() - 1);
+    source.send_kinds(0, {30'h0, SLOT_SECOND}, 0);
+    pending_check("pending request half, then class bit of sector 0 flipped and the flit cut after sector 1", 0, 0, 0, 2, 2, 2, 1);
     exact_headers(0);
 
     // a core reset gives the controller its full credits back
