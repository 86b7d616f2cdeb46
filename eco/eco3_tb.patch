# Release 1.3 testbench change: a sector that aborts a flit by a class
# change cancels nothing of its own class (Lumajang-HTE port interface,
# section 9.3). Applied by make eco3-src after eco/eco3_rtl.patch, with
# patch -p1.

--- a/tb/hte_ref_model.sv
+++ b/tb/hte_ref_model.sv
@@ -419,10 +419,12 @@
       due_max[c]++;
     endfunction
 
-    // A run credits the class of its first index 3 sector, once.
-    function void drop_sector(bit [1:0] index, bit c, longint t);
+    // A run credits the class of its first index 3 sector, once. A sector
+    // that aborts a flit by a class change cancels nothing of its own
+    // class, because after a single fault it names the class not sent.
+    function void drop_sector(bit [1:0] index, bit c, bit class_abort, longint t);
       count(DROP_FRAMING, 1, 1);
-      cancel_pending(c, t);
+      if (!class_abort) cancel_pending(c, t);
       if (index == 2'd3 && run_credit) begin
         give_credit(c);
         run_credit = 0;
@@ -585,11 +587,13 @@
       bit       aborted;
       bit       restart;
       bit       run_after;
-      index     = side[9:8];
-      c         = side[10];
-      aborted   = 0;
-      restart   = 0;
-      run_after = 1;
+      bit       class_abort;
+      index       = side[9:8];
+      c           = side[10];
+      aborted     = 0;
+      restart     = 0;
+      run_after   = 1;
+      class_abort = 0;
       sectors_taken++;
 
       // sector of the flit in progress
@@ -609,9 +613,10 @@
           end
           return;
         end
-        restart   = !restarted;
-        run_after = abort_flit(index, c, t);
-        aborted   = 1;
+        restart     = !restarted;
+        class_abort = c != flit_class;
+        run_after   = abort_flit(index, c, t);
+        aborted     = 1;
       end
 
       // start of a flit, or a dropped sector
@@ -623,7 +628,7 @@
           dropping   = 1;
           run_credit = run_after;
         end
-        drop_sector(index, c, t);
+        drop_sector(index, c, class_abort, t);
       end
     endfunction
 
--- a/tb/hte_tb.sv
+++ b/tb/hte_tb.sv
@@ -300,6 +300,35 @@
   end
 
   //==========================================================
+  // Egress flags per class
+  //==========================================================
+  // Invalid flags, and second halves that leave with their valid bit
+  // clear, are counted for the framing cases beside the model's check.
+  int flagged[2];
+  int cleared[2];
+
+  initial begin
+    for (int c = 0; c < 2 + loop_bias; c++) begin
+      flagged[c] = 0;
+      cleared[c] = 0;
+    end
+  end
+
+  always @(posedge clk_core) begin
+    if (!rst_core_n) begin
+      flagged[0] = 0;
+      flagged[1] = 0;
+      cleared[0] = 0;
+      cleared[1] = 0;
+    end else if (out_valid) begin
+      flagged[out_side[10]] += $countones(out_side[15:12]);
+      for (int k = 0; k < 4 + loop_bias; k++) begin
+        if (out_side[2*k +: 2] == SLOT_SECOND && !out_data[128*k]) cleared[out_side[10]]++;
+      end
+    end
+  end
+
+  //==========================================================
   // AXI4-Lite master
   //==========================================================
   localparam bit [1:0] NO_RESPONSE = 2'b11;
@@ -534,10 +563,15 @@
   // stalled half, and ends settled. Credits other than those of departed
   // flits are the credits of aborts and dropped runs.
   int        cases_checked = 0;
+  int        cases_failed  = 0;
+  int        case_errors   = 0;
   int        case_granted[2];
   int        case_departed[2];
+  int        case_flagged[2];
+  int        case_cleared[2];
   bit [31:0] case_framing;
   bit [31:0] case_full;
+  bit [31:0] case_malformed;
 
   task automatic read_drops(output bit [31:0] framing, output bit [31:0] full);
     read_value(ADDR_COUNTERS + 16'(4 * DROP_FRAMING), framing);
@@ -546,14 +580,28 @@
 
   task automatic case_start();
     read_drops(case_framing, case_full);
+    read_value(ADDR_COUNTERS + 16'(4 * MALFORMED), case_malformed);
+    case_errors = bench_errors;
     for (int c = 0; c < 2 + loop_bias; c++) begin
       case_granted[c]  = granted[c];
       case_departed[c] = departed[c];
+      case_flagged[c]  = flagged[c];
+      case_cleared[c]  = cleared[c];
+    end
+  endtask
+
+  // A case whose own checks fail names itself, so that a run on other RTL
+  // shows which cases its function breaks. The model's errors are left out
+  // here, because a wrong count makes every later counter read fail too.
+  task automatic case_verdict(string name);
+    if (bench_errors > case_errors) begin
+      cases_failed++;
+      $display("case failed: %s", name);
     end
   endtask
 
   task automatic case_check(string name, int credit_req, int credit_rsp, int left_req, int left_rsp,
-                            int framing, int full);
+                            int framing, int full, bit verdict = 1);
     bit [31:0] framing_now;
     bit [31:0] full_now;
     int        left[2];
@@ -575,6 +623,38 @@
       complain($sformatf("%s: DROP_FRAMING up by %0d and DROP_FULL by %0d, expected %0d and %0d", name,
                          16'(framing_now[15:0] - case_framing[15:0]), 16'(full_now[15:0] - case_full[15:0]), framing, full));
     end
+    if (verdict) case_verdict(name);
+  endtask
+
+  // A header of class h straddles two flits with the faulty sectors between
+  // them. Every header passes its check, so each flag and each cleared
+  // second half comes from a malformed or cancelled half. Flits of the other
+  // class that leave in the case were stored before it.
+  task automatic pending_check(string name, bit h, int credit_req, int credit_rsp, int framing,
+                               int malformed, int flags, int halves, int full = 0, int other_left = 0);
+    bit [31:0] malformed_now;
+    case_check(name, credit_req, credit_rsp, h ? other_left : 2, h ? 2 : other_left, framing, full, 0);
+    read_value(ADDR_COUNTERS + 16'(4 * MALFORMED), malformed_now);
+    if (malformed_now[15:0] - case_malformed[15:0] != 16'(malformed)) begin
+      complain($sformatf("%s: MALFORMED up by %0d, expected %0d", name, 16'(malformed_now[15:0] - case_malformed[15:0]), malformed));
+    end
+    if (flagged[h] - case_flagged[h] != flags || flagged[!h] != case_flagged[!h]) begin
+      complain($sformatf("%s: %0d request and %0d response slots flagged, expected %0d of class %0d", name,
+                         flagged[0] - case_flagged[0], flagged[1] - case_flagged[1], flags, h));
+    end
+    if (cleared[h] - case_cleared[h] != halves || cleared[!h] != case_cleared[!h]) begin
+      complain($sformatf("%s: %0d request and %0d response second halves cleared, expected %0d of class %0d", name,
+                         cleared[0] - case_cleared[0], cleared[1] - case_cleared[1], halves, h));
+    end
+    case_verdict(name);
+  endtask
+
+  task automatic exact_headers(bit on);
+    source.valid_percent = on ? 100 : 95;
+    source.fail_percent  = on ? 0 : 8;
+    source.focus_percent = on ? 100 : 0;
+    source.focus_route   = 0;
+    source.focus_handle  = 0;
   endtask
 
   //==========================================================
@@ -893,6 +973,22 @@
     case_check(name, c ? 0 : 1, c ? 1 : 0, c ? 1 : 2, c ? 2 : 1, 4, 0);
   endtask
 
+  // Only a flipped sector 0 leaves the first half unpaired, because it is
+  // taken as the start of a flit of the header's class. The flit sent
+  // always returns its credit.
+  task automatic class_flip_pending(bit h, int position);
+    string name;
+    string half;
+    half = "request";
+    if (h) half = "response";
+    name = $sformatf("class bit of sector %0d flipped beside a pending %s half", position, half);
+    case_start();
+    source.send_kinds(h, {SLOT_FIRST, 30'h0}, 0);
+    source.send_fault(!h, position, 2'd0, 1, 0);
+    source.send_kinds(h, {30'h0, SLOT_SECOND}, 0);
+    pending_check(name, h, h ? 1 : 0, h ? 0 : 1, 4, position == 0 ? 2 : 0, position == 0 ? 2 : 0, position == 0 ? 1 : 0);
+  endtask
+
   task automatic run_errors();
     limit_cycles = 12000;
     crd_stall[1] = 1;
@@ -988,6 +1084,14 @@
     // one class bit flipped in a flit between whole flits
     for (int position = 0; position < 4 + loop_bias; position++) framing_single(position, 0, 1);
 
+    // one class bit flipped in a payload flit between the halves of a
+    // header of the other class
+    exact_headers(1);
+    for (int h = 0; h < 2 + loop_bias; h++) begin
+      for (int position = 0; position < 4 + loop_bias; position++) class_flip_pending(h, position);
+    end
+    exact_headers(0);
+
     // sector 0 flipped into the response class while its half is full
     stall_egress(1);
     for (int n = 0; n < 8 + loop_bias; n++) source.send_flit(1, 2, 50, 0, 0, 0);
@@ -1025,6 +1129,26 @@
                  index == 0 ? 1 : 2, index == 0 ? 3 : 2);
     end
 
+    // A response flit sent into its full half has the request class bit in
+    // sector 2, between the halves of a request header. That sector aborts
+    // the full flit by a class change, so the request half stays pending.
+    exact_headers(1);
+    stall_egress(1);
+    for (int n = 0; n < 8 + loop_bias; n++) source.send_flit(1, 2, 50, 0, 0, 0);
+    wait_sent();
+    cycles(30);
+    if (model.stored(1) != 8) complain($sformatf("%0d response flits stored, expected 8", model.stored(1)));
+    case_start();
+    source.send_kinds(0, {SLOT_FIRST, 30'h0}, 0);
+    source.send_sectors(1, 8'b11_10_01_00, 4, 0, 0);
+    source.queue[source.queue.size() - 2].side[10] = 1'b0;
+    source.send_kinds(0, {30'h0, SLOT_SECOND}, 0);
+    wait_sent();
+    cycles(30);
+    crd_stall[1] = 0;
+    pending_check("class bit of sector 2 flipped in a full half beside a pending request half", 0, 0, 0, 2, 0, 0, 0, 2, 8);
+    exact_headers(0);
+
     // a CRC verdict that flags sector 0 of a flit while every entry of its
     // half is in use
     for (int c = 0; c < 2 + loop_bias; c++) begin
@@ -1548,6 +1672,45 @@
       complain($sformatf("flit cut after three sectors: CRC_ERRORS up by %0d, expected 1", 16'(crc_after[15:0] - crc_before[15:0])));
     end
 
+    // Two faults beside a pending first half. Only the sector that aborts
+    // a flit by a class change is exempt from cancelling, so each of these
+    // runs cancels the half and the second half that follows is malformed.
+    // A run without an index 3 sector cancels too, although it returns no
+    // credit, so the controller is one request credit short until the reset
+    // below.
+    exact_headers(1);
+    case_start();
+    source.send_kinds(0, {SLOT_FIRST, 30'h0}, 0);
+    source.send_sectors(0, 8'b01_10_01_01, 4, 1, 0);
+    source.send_kinds(0, {30'h0, SLOT_SECOND}, 0);
+    pending_check("pending request half, then sectors 0 and 3 with index 1", 0, 0, 0, 4, 1, 2, 1);
+
+    // sector 3 follows the class abort in the same run
+    case_start();
+    source.send_kinds(1, {SLOT_FIRST, 30'h0}, 0);
+    source.send_fault(0, 2, 2'd0, 1, 0);
+    source.queue[source.queue.size() - 1].side[10] = 1'b1;
+    source.send_kinds(1, {30'h0, SLOT_SECOND}, 0);
+    pending_check("pending response half, then class bits of sectors 2 and 3 flipped", 1, 1, 0, 4, 1, 2, 1);
+
+    // a class change inside a run aborts no flit
+    case_start();
+    source.send_kinds(0, {SLOT_FIRST, 30'h0}, 0);
+    source.send_fault(1, 0, 2'd3, 0, 0);
+    source.queue[source.queue.size() - 1].side[10] = 1'b0;
+    source.send_kinds(0, {30'h0, SLOT_SECOND}, 0);
+    pending_check("pending request half, then sector 0 with index 3 and class bit of sector 3 flipped", 0, 0, 1, 4, 1, 2, 1);
+
+    // The closing flit's sector 0 is taken as a request flit, which sector 1
+    // aborts by a class change. Sector 2 then cancels the response half.
+    case_start();
+    source.send_kinds(1, {SLOT_FIRST, 30'h0}, 0);
+    source.send_kinds(1, {30'h0, SLOT_SECOND}, 0);
+    source.queue[source.queue.size() - 4].side[10] = 1'b0;
+    source.send_kinds(1, {30'h0, SLOT_SECOND}, 0);
+    pending_check("pending response half, then class bit of sector 0 of its closing flit flipped", 1, 0, 1, 4, 2, 2, 1);
+    exact_headers(0);
+
     // a core reset gives the controller its full credits back
     core_reset(16);
     enable_traffic();
@@ -1625,7 +1788,7 @@
       default:      complain($sformatf("unknown test %s", test_name));
     endcase
     model.report();
-    if (cases_checked > 0) $display("framing: %0d cases checked", cases_checked);
+    if (cases_checked > 0) $display("framing: %0d cases checked, %0d failed", cases_checked, cases_failed);
     $display("test %s: %0d cycles, %0d sectors taken, %0d model errors, %0d bench errors",
              test_name, now, taken_total, model.errors, bench_errors);
     if (model.errors == 0 && bench_errors == 0) $display("BENCH PASS");
