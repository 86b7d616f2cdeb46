# Release 1.1 testbench change: exact ingress credits after a framing error
# (Lumajang-HTE port interface, section 9.1). Applied by make eco1-src with patch -p1.
--- a/tb/hte_tb_pkg.sv
+++ b/tb/hte_tb_pkg.sv
@@ -184,10 +184,13 @@
   //==========================================================
   // Flit source of the port controller
   //==========================================================
+  // A credit is spent for the class that was sent, which a fault on the
+  // link may change in the sideband.
   typedef struct {
     bit [511:0] data;
     bit [31:0]  side;
     bit         credit;
+    bit         credit_class;
     int         gap;
   } tx_sector_t;
 
@@ -321,10 +324,11 @@
 
     function void push_sector(bit [511:0] data, bit [31:0] side, bit credit, int gap);
       tx_sector_t sector;
-      sector.data   = data;
-      sector.side   = side;
-      sector.credit = credit;
-      sector.gap    = gap;
+      sector.data         = data;
+      sector.side         = side;
+      sector.credit       = credit;
+      sector.credit_class = side[10];
+      sector.gap          = gap;
       queue.push_back(sector);
     endfunction
 
@@ -380,7 +384,7 @@
     function int queued_starts(bit c);
       int starts;
       starts = 0;
-      for (int n = 0; n < queue.size(); n++) starts += (queue[n].credit && queue[n].side[10] == c) ? 1 : 0;
+      for (int n = 0; n < queue.size(); n++) starts += (queue[n].credit && queue[n].credit_class == c) ? 1 : 0;
       return starts;
     endfunction
 
@@ -396,6 +400,16 @@
       end
     endfunction
 
+    // A whole flit of class c with one fault on the link: the sector at
+    // position carries the index given, or the other class bit if flip is set.
+    function void send_fault(bit c, int position, bit [1:0] index, bit flip, int density = 2);
+      int target;
+      send_sectors(c, 8'b11_10_01_00, 4, 1, density);
+      target = queue.size() - 4 + position;
+      if (flip) queue[target].side[10] = !c;
+      else queue[target].side[9:8] = index;
+    endfunction
+
   endclass
 
 endpackage
--- a/tb/hte_ref_model.sv
+++ b/tb/hte_ref_model.sv
@@ -117,10 +117,11 @@
     int           expected_index = 0;
     bit           flit_class     = 0;
     bit           full_drop      = 0;
+    int           full_sectors   = 0;
+    bit           restarted      = 0;
     expected_flit current        = null;
     bit           dropping       = 0;
-    bit           run_aborted    = 0;
-    bit           run_credited   = 0;
+    bit           run_credit     = 0;
 
     bit           pending_valid[2];
     expected_flit pending_flit[2];
@@ -413,42 +414,56 @@
       pending_valid[c] = 0;
     endfunction
 
+    function void give_credit(bit c);
+      due_min[c]++;
+      due_max[c]++;
+    endfunction
+
+    // A run credits the class of its first index 3 sector, once.
     function void drop_sector(bit [1:0] index, bit c, longint t);
       count(DROP_FRAMING, 1, 1);
       cancel_pending(c, t);
-      if (index == 2'd3) begin
-        if (!run_aborted && !run_credited) begin
-          due_min[c]++;
-          due_max[c]++;
-          run_credited = 1;
-        end else if (!run_aborted) begin
-          due_max[c]++;
-        end
+      if (index == 2'd3 && run_credit) begin
+        give_credit(c);
+        run_credit = 0;
       end
     endfunction
 
-    function void abort_flit(longint t);
+    // Returns whether the dropped run that may follow can still credit.
+    // Only a class bit that differs at sector 1 with index 1 leaves the
+    // credit to that run, because either sector 0 or sector 1 may be the
+    // wrong one. The run after the abort of a full half drop returns none,
+    // although the abort did not return one either.
+    function bit abort_flit(bit [1:0] index, bit c, longint t);
       expected_flit f;
-      in_flit = 0;
+      bit           deferred;
+      bit           run_after;
+      in_flit   = 0;
+      deferred  = expected_index == 1 && index == 2'd1 && c != flit_class;
+      run_after = deferred && !restarted;
+      if (!restarted && !deferred && !full_drop) give_credit(flit_class);
+
+      // sectors of a full half drop that never came are not counted
       if (full_drop) begin
+        count_max[DROP_FULL] -= 4 - full_sectors;
         full_drop = 0;
-        return;
+        return run_after;
       end
+
       f = current;
       if (flits[f.class_bit].size() == 0 || flits[f.class_bit][flits[f.class_bit].size() - 1] != f) begin
         fail("model fault: aborted flit is not the newest of its class");
-        return;
+        return 0;
       end
       void'(flits[f.class_bit].pop_back());
       count(DROP_FRAMING, f.sectors, f.sectors);
-      due_min[f.class_bit]++;
-      due_max[f.class_bit]++;
       if (pending_valid[f.class_bit] && pending_flit[f.class_bit] == f) pending_valid[f.class_bit] = 0;
       if (f.shares_header) begin
         if (f.shared_valid) flag(f.previous, 15);
         make_ready(f.previous, t);
       end
       current = null;
+      return run_after;
     endfunction
 
     function void finish_flit(expected_flit f, longint t);
@@ -538,7 +553,7 @@
       f.sectors++;
     endfunction
 
-    function void begin_flit(bit [511:0] data, bit [31:0] side, longint t);
+    function void begin_flit(bit [511:0] data, bit [31:0] side, bit restart, longint t);
       bit c;
       int stored;
       c      = side[10];
@@ -547,11 +562,13 @@
       in_flit        = 1;
       flit_class     = c;
       expected_index = 1;
+      restarted      = restart;
       if (started[c] > granted[c] && stored >= 7 && t - last_departure[c] < FULL_SLACK) begin
         fail($sformatf("testbench fault: flit of class %0d sent beyond its credits %0d cycles after a departure, so storing or dropping it are both correct", c, t - last_departure[c]));
       end
       if (stored >= 8) begin
-        full_drop = 1;
+        full_drop    = 1;
+        full_sectors = 1;
         count(DROP_FULL, 1, 4);
         cancel_pending(c, t);
         return;
@@ -566,16 +583,24 @@
       bit [1:0] index;
       bit       c;
       bit       aborted;
-      index   = side[9:8];
-      c       = side[10];
-      aborted = 0;
+      bit       restart;
+      bit       run_after;
+      index     = side[9:8];
+      c         = side[10];
+      aborted   = 0;
+      restart   = 0;
+      run_after = 1;
       sectors_taken++;
 
       // sector of the flit in progress
       if (in_flit) begin
         if (index == 2'(expected_index) && c == flit_class) begin
-          if (full_drop) count(DROP_FULL, 1, 0);
-          else add_sector(current, int'(index), data, side, t);
+          if (full_drop) begin
+            count(DROP_FULL, 1, 0);
+            full_sectors++;
+          end else begin
+            add_sector(current, int'(index), data, side, t);
+          end
           expected_index++;
           if (index == 2'd3) begin
             in_flit = 0;
@@ -584,19 +609,19 @@
           end
           return;
         end
-        abort_flit(t);
-        aborted = 1;
+        restart   = !restarted;
+        run_after = abort_flit(index, c, t);
+        aborted   = 1;
       end
 
       // start of a flit, or a dropped sector
       if (index == 2'd0) begin
         dropping = 0;
-        begin_flit(data, side, t);
+        begin_flit(data, side, aborted && restart, t);
       end else begin
         if (!dropping) begin
-          dropping     = 1;
-          run_aborted  = aborted;
-          run_credited = 0;
+          dropping   = 1;
+          run_credit = run_after;
         end
         drop_sector(index, c, t);
       end
@@ -731,7 +756,9 @@
       end
       in_flit           = 0;
       full_drop         = 0;
+      restarted         = 0;
       dropping          = 0;
+      run_credit        = 0;
       current           = null;
       egress_count      = 0;
       last_class        = 1;
--- a/tb/hte_tb.sv
+++ b/tb/hte_tb.sv
@@ -226,8 +226,8 @@
         head = source.queue[0];
         if (idle_count < head.gap) begin
           idle_count++;
-        end else if (!head.credit || credits[head.side[10]] > 0) begin
-          if (head.credit) credits[head.side[10]]--;
+        end else if (!head.credit || credits[head.credit_class] > 0) begin
+          if (head.credit) credits[head.credit_class]--;
           presented = 1;
           in_data  <= head.data;
           in_side  <= head.side;
@@ -242,6 +242,7 @@
   //==========================================================
   int     crd_pool[2];
   bit     crd_stall[2];
+  int     departed[2];
   bit     crd_manual       = 0;
   int     crd_initial      = 8;
   int     crd_latency      = 2;
@@ -252,6 +253,7 @@
     for (int c = 0; c < 2 + loop_bias; c++) begin
       crd_pool[c]  = 0;
       crd_stall[c] = 0;
+      departed[c]  = 0;
     end
   end
 
@@ -260,6 +262,8 @@
     if (!rst_core_n) begin
       crd_pool[0] = 0;
       crd_pool[1] = 0;
+      departed[0] = 0;
+      departed[1] = 0;
       crd_due[0].delete();
       crd_due[1].delete();
       crd_ready_before = 0;
@@ -273,7 +277,10 @@
         crd_pool[1] += crd_initial;
       end
       crd_ready_before = crd_ready;
-      if (out_valid && out_side[9:8] == 2'd3) crd_due[out_side[10]].push_back(now + crd_latency);
+      if (out_valid && out_side[9:8] == 2'd3) begin
+        crd_due[out_side[10]].push_back(now + crd_latency);
+        departed[out_side[10]]++;
+      end
       pulse = 2'b00;
       for (int c = 0; c < 2 + loop_bias; c++) begin
         while (crd_due[c].size() > 0 && crd_due[c][0] <= now) begin
@@ -521,6 +528,56 @@
   endtask
 
   //==========================================================
+  // Framing case checks
+  //==========================================================
+  // A case starts with no flit stored or in flight, except flits held in a
+  // stalled half, and ends settled. Credits other than those of departed
+  // flits are the credits of aborts and dropped runs.
+  int        cases_checked = 0;
+  int        case_granted[2];
+  int        case_departed[2];
+  bit [31:0] case_framing;
+  bit [31:0] case_full;
+
+  task automatic read_drops(output bit [31:0] framing, output bit [31:0] full);
+    read_value(ADDR_COUNTERS + 16'(4 * DROP_FRAMING), framing);
+    read_value(ADDR_COUNTERS + 16'(4 * DROP_FULL), full);
+  endtask
+
+  task automatic case_start();
+    read_drops(case_framing, case_full);
+    for (int c = 0; c < 2 + loop_bias; c++) begin
+      case_granted[c]  = granted[c];
+      case_departed[c] = departed[c];
+    end
+  endtask
+
+  task automatic case_check(string name, int credit_req, int credit_rsp, int left_req, int left_rsp,
+                            int framing, int full);
+    bit [31:0] framing_now;
+    bit [31:0] full_now;
+    int        left[2];
+    int        returned[2];
+    cases_checked++;
+    settle(name);
+    read_drops(framing_now, full_now);
+    for (int c = 0; c < 2 + loop_bias; c++) begin
+      left[c]     = departed[c] - case_departed[c];
+      returned[c] = granted[c] - case_granted[c] - left[c];
+    end
+    if (left[0] != left_req || left[1] != left_rsp) begin
+      complain($sformatf("%s: %0d request and %0d response flits left, expected %0d and %0d", name, left[0], left[1], left_req, left_rsp));
+    end
+    if (returned[0] != credit_req || returned[1] != credit_rsp) begin
+      complain($sformatf("%s: %0d request and %0d response framing credits, expected %0d and %0d", name, returned[0], returned[1], credit_req, credit_rsp));
+    end
+    if (framing_now[15:0] - case_framing[15:0] != 16'(framing) || full_now[15:0] - case_full[15:0] != 16'(full)) begin
+      complain($sformatf("%s: DROP_FRAMING up by %0d and DROP_FULL by %0d, expected %0d and %0d", name,
+                         16'(framing_now[15:0] - case_framing[15:0]), 16'(full_now[15:0] - case_full[15:0]), framing, full));
+    end
+  endtask
+
+  //==========================================================
   // Resets
   //==========================================================
   task automatic clear_sender();
@@ -820,10 +877,46 @@
   //==========================================================
   // Run: errors
   //==========================================================
+  // The faulty flit alternates between the classes. Every single fault
+  // returns one credit of the class that was sent and drops four sectors.
+  task automatic framing_single(int position, int index, bit flip);
+    bit    c;
+    string name;
+    c    = (position + index + flip) % 2;
+    name = flip ? $sformatf("class bit of sector %0d flipped", position)
+                : $sformatf("sector %0d with index %0d", position, index);
+    case_start();
+    source.send_flit(c, 2, 50, 0, 0, 0);
+    source.send_fault(c, position, 2'(index), flip);
+    source.send_flit(!c, 2, 50, 0, 0, 0);
+    source.send_flit(c, 2, 50, 0, 0, 0);
+    case_check(name, c ? 0 : 1, c ? 1 : 0, c ? 1 : 2, c ? 2 : 1, 4, 0);
+  endtask
+
   task automatic run_errors();
     limit_cycles = 12000;
+    crd_stall[1] = 1;
     bring_up();
 
+    // The first response flit after reset waits in response slot 0 without
+    // egress credits while a CRC error in a request flit flags the second
+    // half of a header joined from the flit before. Only that request flit
+    // gets the flag, and the response flit leaves with its own flags.
+    source.valid_percent = 100;
+    source.fail_percent  = 0;
+    source.focus_percent = 100;
+    source.send_kinds(1, 32'h0000_0001, 0);
+    source.send_kinds(0, {SLOT_FIRST, 30'h0}, 0);
+    source.send_kinds(0, {30'h0, SLOT_SECOND}, 1);
+    source.valid_percent = 95;
+    source.fail_percent  = 8;
+    source.focus_percent = 0;
+    wait_sent();
+    cycles(30);
+    if (model.stored(1) != 1) complain($sformatf("%0d response flits stored, expected 1", model.stored(1)));
+    crd_stall[1] = 0;
+    settle("CRC error behind a held response flit");
+
     // CRC errors in single flits and in each flit of a straddled pair
     for (int c = 0; c < 2 + loop_bias; c++) begin
       source.send_flit(c, 3, 50, 1, 0, 0);
@@ -865,9 +958,7 @@
     source.send_flit(0, 2, 50, 0, 0, 0);
     source.send_sectors(1, 8'b11_10_01_00, 2, 1);
     source.send_flit(1, 2, 50, 0, 0, 0);
-    source.send_sectors(0, 8'b11_10_01_00, 2, 1);
-    source.queue[source.queue.size() - 1].side[10] = 1'b1;
-    source.send_sectors(1, 8'b11_10_11_10, 2, 0);
+    source.send_fault(1, 0, 2'd0, 1);
     source.send_flit(0, 2, 50, 0, 0, 0);
     source.send_sectors(1, 8'b11_10_01_00, 4, 1);
     source.send_sectors(0, 8'b11_10_01_10, 2, 0);
@@ -886,6 +977,54 @@
     source.send_kinds(1, {30'h0, SLOT_SECOND}, 0);
     settle("dropped flit between halves");
 
+    // one wrong index in a flit between whole flits
+    for (int position = 0; position < 4 + loop_bias; position++) begin
+      for (int index = 0; index < 4 + loop_bias; index++) begin
+        if (index == position) continue;
+        framing_single(position, index, 0);
+      end
+    end
+
+    // one class bit flipped in a flit between whole flits
+    for (int position = 0; position < 4 + loop_bias; position++) framing_single(position, 0, 1);
+
+    // sector 0 flipped into the response class while its half is full
+    stall_egress(1);
+    for (int n = 0; n < 8 + loop_bias; n++) source.send_flit(1, 2, 50, 0, 0, 0);
+    wait_sent();
+    cycles(30);
+    if (model.stored(1) != 8) complain($sformatf("%0d response flits stored, expected 8", model.stored(1)));
+    case_start();
+    source.send_flit(0, 2, 50, 0, 0, 0);
+    source.send_fault(0, 0, 2'd0, 1);
+    source.send_flit(0, 2, 50, 0, 0, 0);
+    wait_sent();
+    cycles(30);
+    crd_stall[1] = 0;
+    case_check("sector 0 flipped into a full half", 1, 0, 2, 8, 3, 1);
+
+    // A response flit sent beyond the credits of its full half, with a
+    // wrong index in sector 2, returns nothing. Its abort returns no credit,
+    // and the run that the abort begins returns none either.
+    for (int index = 0; index < 4 + loop_bias; index++) begin
+      if (index == 2) continue;
+      stall_egress(1);
+      for (int n = 0; n < 8 + loop_bias; n++) source.send_flit(1, 2, 50, 0, 0, 0);
+      wait_sent();
+      cycles(30);
+      if (model.stored(1) != 8) complain($sformatf("%0d response flits stored, expected 8", model.stored(1)));
+      case_start();
+      source.send_flit(0, 2, 50, 0, 0, 0);
+      source.send_sectors(1, 8'b11_10_01_00, 4, 0);
+      source.queue[source.queue.size() - 2].side[9:8] = 2'(index);
+      source.send_flit(0, 2, 50, 0, 0, 0);
+      wait_sent();
+      cycles(30);
+      crd_stall[1] = 0;
+      case_check($sformatf("sector 2 with index %0d in a full half", index), 0, 0, 2, 8,
+                 index == 0 ? 1 : 2, index == 0 ? 3 : 2);
+    end
+
     // a CRC verdict that flags sector 0 of a flit while every entry of its
     // half is in use
     for (int c = 0; c < 2 + loop_bias; c++) begin
@@ -1292,22 +1431,33 @@
   endtask
 
   task automatic model_cases();
-    longint started;
+    longint    started;
+    bit [31:0] crc_before;
+    bit [31:0] crc_after;
 
-    // a sector index 0 inside a flit: the flit it restarts is aborted as
-    // well, so two credits come back for the one flit that was sent
+    // a sector index 0 inside a flit
+    case_start();
     source.send_sectors(0, 8'b11_10_00_00, 4, 1, 0);
     source.send_kinds(0, 32'h0, 0);
-    settle("index restart");
-    credits[0]--;
+    case_check("index restart", 1, 0, 1, 0, 4, 0);
     read_counters();
 
     // a sector index skipped inside a flit
+    case_start();
     source.send_sectors(0, 8'b11_11_01_00, 4, 1, 0);
     source.send_kinds(0, 32'h0, 0);
-    settle("index skip");
+    case_check("index skip", 1, 0, 1, 0, 4, 0);
     read_counters();
 
+    // a flit cut short by the controller, then whole flits
+    for (int length = 1; length < 4 + loop_bias; length++) begin
+      case_start();
+      source.send_sectors(length % 2, 8'b11_10_01_00, length, 1);
+      source.send_flit(!(length % 2), 2, 50, 0, 0, 0);
+      source.send_flit(length % 2, 2, 50, 0, 0, 0);
+      case_check($sformatf("flit cut short after %0d sectors", length), length % 2 ? 0 : 1, length % 2, 1, 1, length, 0);
+    end
+
     // a straddled header across a dropped flit
     source.send_kinds(1, {SLOT_FIRST, 30'h0}, 0);
     source.send_kinds(0, 32'h0, 0);
@@ -1334,11 +1484,80 @@
     end
     source.focus_percent = 0;
     settle("table write in a full stream");
+
+    // index 0 in sector 3, then a fault in the next flit
+    case_start();
+    source.send_sectors(0, 8'b00_10_01_00, 4, 1);
+    source.send_fault(1, 1, 2'd3, 0);
+    source.send_flit(0, 2, 50, 0, 0, 0);
+    case_check("restart, then index 3 in sector 1", 1, 1, 1, 0, 8, 0);
+    case_start();
+    source.send_sectors(1, 8'b00_10_01_00, 4, 1);
+    source.send_fault(0, 0, 2'd0, 1);
+    source.send_flit(1, 2, 50, 0, 0, 0);
+    case_check("restart, then class bit of sector 0 flipped", 1, 1, 0, 1, 8, 0);
+
+    // The abort of a restarted flit returns no credit, and neither does the
+    // run that follows, so the next flit's own credit is lost here.
+    case_start();
+    source.send_sectors(0, 8'b00_10_01_00, 4, 1);
+    source.send_fault(1, 0, 2'd2, 0);
+    source.send_flit(0, 2, 50, 0, 0, 0);
+    case_check("restart, then index 2 in sector 0", 1, 0, 1, 0, 8, 0);
+
+    // two flits cut short in a row also lose the second one's credit
+    case_start();
+    source.send_sectors(0, 8'b11_10_01_00, 2, 1);
+    source.send_sectors(1, 8'b11_10_01_00, 3, 1);
+    source.send_flit(0, 2, 50, 0, 0, 0);
+    source.send_flit(1, 2, 50, 0, 0, 0);
+    case_check("two flits cut short in a row", 1, 0, 1, 1, 5, 0);
+
+    // two faults in one flit
+    case_start();
+    source.send_sectors(0, 8'b11_10_00_11, 4, 1);
+    source.send_flit(0, 2, 50, 0, 0, 0);
+    case_check("sector 0 with index 3 and sector 1 with index 0", 2, 0, 1, 0, 4, 0);
+    case_start();
+    source.send_sectors(1, 8'b01_10_01_01, 4, 1);
+    source.send_flit(1, 2, 50, 0, 0, 0);
+    case_check("sectors 0 and 3 with index 1", 0, 0, 0, 1, 4, 0);
+    case_start();
+    source.send_sectors(0, 8'b11_10_00_00, 4, 1);
+    source.queue[source.queue.size() - 4].side[10] = 1'b1;
+    source.send_flit(0, 2, 50, 0, 0, 0);
+    case_check("class bit of sector 0 flipped and sector 1 with index 0", 0, 1, 1, 0, 4, 0);
+
+    // two faults in neighbouring flits
+    case_start();
+    source.send_fault(0, 0, 2'd1, 0);
+    source.send_fault(1, 0, 2'd2, 0);
+    source.send_flit(0, 2, 50, 0, 0, 0);
+    case_check("sector 0 with index 1, then sector 0 with index 2", 1, 0, 1, 0, 8, 0);
+
+    // The short flit takes the next sector 0 as its sector 3 and is stored,
+    // so it must leave with its CRC error flags and count one CRC error.
+    read_value(ADDR_COUNTERS + 16'(4 * CRC_ERRORS), crc_before);
+    case_start();
+    source.send_sectors(1, 8'b11_10_01_00, 3, 1);
+    source.send_fault(1, 0, 2'd3, 0);
+    source.send_flit(1, 2, 50, 0, 0, 0);
+    case_check("flit cut after three sectors, then sector 0 with index 3", 0, 1, 0, 2, 3, 0);
+    read_value(ADDR_COUNTERS + 16'(4 * CRC_ERRORS), crc_after);
+    if (crc_after[15:0] - crc_before[15:0] != 16'd1) begin
+      complain($sformatf("flit cut after three sectors: CRC_ERRORS up by %0d, expected 1", 16'(crc_after[15:0] - crc_before[15:0])));
+    end
+
+    // a core reset gives the controller its full credits back
+    core_reset(16);
+    enable_traffic();
   endtask
 
   task automatic run_model();
     longint stop;
     bit [1:0] response;
+    int       choice;
+    bit       cut_before;
     limit_cycles = 14000;
     bring_up();
     axi_ready_percent = 60;
@@ -1346,12 +1565,17 @@
     source.focus_route   = 0;
     source.focus_handle  = 1;
     source.focus_percent = 40;
-    stop = now + 3000;
+    stop       = now + 3000;
+    cut_before = 0;
     fork
       begin
+        // A flit cut short is always followed by a whole one, because a
+        // second short flit would be a restarted flit whose abort loses a credit.
         while (now < stop) begin
           if (source.queue.size() < 8) begin
-            case ($urandom_range(0, 19))
+            choice     = cut_before ? 2 : $urandom_range(0, 19);
+            cut_before = choice == 0;
+            case (choice)
               0: source.send_sectors($urandom_range(0, 1), 8'b11_10_01_00, $urandom_range(1, 3), 1);
               1: source.send_kinds($urandom_range(0, 1), {SLOT_FIRST, 30'h0}, 0);
               default: source.send_flit($urandom_range(0, 1), $urandom_range(0, 4), 70, $urandom_range(0, 19) == 0, 2);
@@ -1401,6 +1625,7 @@
       default:      complain($sformatf("unknown test %s", test_name));
     endcase
     model.report();
+    if (cases_checked > 0) $display("framing: %0d cases checked", cases_checked);
     $display("test %s: %0d cycles, %0d sectors taken, %0d model errors, %0d bench errors",
              test_name, now, taken_total, model.errors, bench_errors);
     if (model.errors == 0 && bench_errors == 0) $display("BENCH PASS");
