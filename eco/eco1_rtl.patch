# Release 1.1 RTL change: exact ingress credits after a framing error
# (Lumajang-HTE port interface, section 9.1). Applied by make eco1-src to the
# copy build/eco1/src with patch -p1.

--- a/rtl/hte_class_buffer.v
+++ b/rtl/hte_class_buffer.v
@@ -107,7 +107,11 @@
       // Eight ingress credits are queued at reset and released once enable
       // is set. The queue saturates so that a sender ignoring its credits
       // cannot wrap it.
-      wire [4:0] credits_added = {4'd0, pop_here} + {4'd0, abort_here} + {4'd0, drop_here};
+      // Release 1.1: an abort and a run credit in one cycle stand for an
+      // abort that only releases its entry and returns no credit.
+      wire abort_credit = abort_here & ~drop_credit_valid;
+      wire drop_credit  = drop_here & ~abort_valid;
+      wire [4:0] credits_added = {4'd0, pop_here} + {4'd0, abort_credit} + {4'd0, drop_credit};
       wire       credit_send   = enable & (credits_due != 4'd0);
       wire [4:0] credits_sum   = {1'b0, credits_due} + credits_added - {4'd0, credit_send};
 
diff -ru a/rtl/hte_parser.v b/rtl/hte_parser.v
--- a/rtl/hte_parser.v
+++ b/rtl/hte_parser.v
@@ -97,6 +97,7 @@
 
   reg        flit_active;
   reg        run_aborted;
+  reg        flit_restarted;
   reg        flit_full;
   reg        flit_class;
   reg  [1:0] next_index;
@@ -114,6 +115,17 @@
   wire framing_drop   = parse & ~in_sequence & (sector_index != 2'd0);
   wire abort_stored   = abort_flit & ~flit_full;
 
+  // Release 1.1 (interface, section 9.1). A flit aborted at sector 1 by a
+  // sector with index 1 and the other class bit leaves its credit to the
+  // dropped run that follows, whose index 3 sector carries the class that
+  // was sent. A restarted flit returns no credit when it is aborted, and
+  // neither does its run. Such an abort only releases its reservation,
+  // which the class buffer sees as an abort and a run credit in one cycle.
+  wire class_deferred = abort_flit & (next_index == 2'd1) & (sector_index == 2'd1)
+                        & (sector_class != flit_class);
+  wire abort_release  = abort_stored & (flit_restarted | class_deferred);
+  wire run_credit     = framing_drop & (sector_index == 2'd3) & ~run_aborted & ~abort_flit;
+
   // full half, with the reservation of a flit aborted in this cycle returned
   wire [3:0] class_count   = sector_class ? count_response : count_request;
   wire       release_same  = abort_stored & (flit_class == sector_class);
@@ -174,6 +186,7 @@
     if (reset) begin
       flit_active <= 1'b0;
       run_aborted <= 1'b0;
+      flit_restarted <= 1'b0;
       flit_full   <= 1'b0;
       flit_class  <= 1'b0;
       next_index  <= 2'd0;
@@ -181,6 +194,7 @@
     end else if (start_flit) begin
       flit_active <= 1'b1;
       run_aborted <= 1'b0;
+      flit_restarted <= abort_flit & ~flit_restarted;
       flit_full   <= half_full;
       flit_class  <= sector_class;
       next_index  <= 2'd1;
@@ -191,8 +205,10 @@
       join_open   <= join_open & (sector_index != 2'd3);
     end else if (abort_flit) begin
       flit_active <= 1'b0;
-      run_aborted <= 1'b1;
+      run_aborted <= ~class_deferred | flit_restarted;
       join_open   <= 1'b0;
+    end else if (run_credit) begin
+      run_aborted <= 1'b1;
     end
   end
 
@@ -352,7 +368,7 @@
       parse_resolve_force   <= resolve_force;
       parse_reserve         <= accept_start;
       parse_abort           <= abort_stored;
-      parse_drop_credit     <= framing_drop & (sector_index == 2'd3) & ~run_aborted & ~abort_flit;
+      parse_drop_credit     <= run_credit | abort_release;
       parse_check           <= accepted & (sector_index == 2'd3);
       parse_framing_count   <= framing_count;
       parse_full_drop       <= full_drop;
