ECO revision: testbench runs and checks
--- a/tb/adf_issue_check.sv
+++ b/tb/adf_issue_check.sv
@@ -18,6 +18,7 @@
   input logic [1:0]               td_drained_next,
   input logic [1:0]               phase,
   input logic [1:0][7:0]          point,
+  input logic [1:0]               drained,
   input logic [WINDOW_DEPTH-1:0]  grant_a_entry,
   input logic [WINDOW_DEPTH-1:0]  grant_b_entry,
   input logic [23:0]              entry_job [WINDOW_DEPTH],
@@ -32,19 +33,32 @@
                                      logic [1:0] drained_flags);
     logic after_point;
     after_point = 8'(sequence_number - points[header.port]) < 8'd128;
-    return td_phase_next != PHASE_IDLE && header.job == td_job_next
+    return td_phase_next != PHASE_IDLE && header.job == td_job_next && header.vnet != VNET_MANAGEMENT
            && (td_phase_next == PHASE_WALK || drained_flags[header.port] || after_point);
   endfunction
 
   // expected hold bit of every entry written in this cycle
+  // A point moved in the drain reaches the hold bits one cycle late, so in
+  // that cycle an entry of its port may also follow the point and drained
+  // flag of the write cycle.
   logic [W-1:0] written;
   logic [W-1:0] expected;
+  logic [W-1:0] expected_late;
+  logic [W-1:0] late_allowed;
+  logic [1:0]   moved;
+
+  for (genvar port = 0; port < 2; port++) begin : g_moved
+    assign moved[port] = phase == PHASE_DRAIN && td_phase_next == PHASE_DRAIN && td_point_next[port] != point[port];
+  end
 
   always_ff @(posedge core_clk) begin
     for (int i = 0; i < W; i++) begin
       written[i] <= rst_n && (write_lowest[i] || write_highest[i]);
       expected[i] <= write_lowest[i] ? rule_hold(older, older_sequence, td_point_next, td_drained_next)
                                      : rule_hold(younger, younger_sequence, td_point_next, td_drained_next);
+      expected_late[i] <= write_lowest[i] ? rule_hold(older, older_sequence, point, drained)
+                                          : rule_hold(younger, younger_sequence, point, drained);
+      late_allowed[i] <= write_lowest[i] ? moved[older.port] : moved[younger.port];
     end
   end
 
@@ -55,7 +69,8 @@
   assign granted = grant_a_entry | grant_b_entry;
 
   for (genvar i = 0; i < W; i++) begin : g_entry
-    assert property (@(posedge core_clk) disable iff (!rst_n) written[i] |-> hold[i] == expected[i])
+    assert property (@(posedge core_clk) disable iff (!rst_n)
+                     written[i] |-> hold[i] == expected[i] || (late_allowed[i] && hold[i] == expected_late[i]))
       else $error("entry %0d: hold bit %b after its write, the hold rule gives %b", i, hold[i], expected[i]);
 
     assert property (@(posedge core_clk) disable iff (!rst_n)
--- a/tb/baboon_adf_tb_tests.svh
+++ b/tb/baboon_adf_tb_tests.svh
@@ -790,7 +790,8 @@
 
     other = 1 - port;
     management_job(job);
-    note($sformatf("case 7: job %h on virtual network 7 in the walk, and in the drain on port %0d", job, port));
+    note($sformatf("case 7: job %h on virtual network 7 in the walk, and in the drain on port %0d, issued", job,
+                   port));
     exclude_job_enable = 1'b1;
     exclude_job = job;
     dma_ready_percent[other] = 0;
@@ -823,16 +824,338 @@
                    result_cycle[walk_ids[1]] - accept_cycle_of[walk_ids[1]],
                    result_cycle[drain_id] - accept_cycle_of[drain_id], ack_rise_cycle - result_cycle[drain_id]));
 
-    // check that both were held
+    // check that both were issued at once, and left before the acknowledge
+    // The walk reaches their set late, so a lookup made in the walk admits.
     for (int index = 0; index < 2; index++) begin
       latency = result_cycle[walk_ids[index]] - accept_cycle_of[walk_ids[index]];
-      if (result_verdict[walk_ids[index]] != TB_VERDICT_NO_ENTRY || (index == port && latency < 500))
-        fail($sformatf("case 7: header on port %0d accepted in the walk gave %h after %0d cycles, not held", index,
+      if (!result_verdict[walk_ids[index]][15] || (index == port && latency > 24))
+        fail($sformatf("case 7: header on port %0d accepted in the walk gave %h after %0d cycles, not issued", index,
                        result_verdict[walk_ids[index]], latency));
+      if (result_cycle[walk_ids[index]] >= ack_rise_cycle)
+        fail($sformatf("case 7: header on port %0d accepted in the walk left in cycle %0d, acknowledge in cycle %0d",
+                       index, result_cycle[walk_ids[index]], ack_rise_cycle));
     end
-    if (result_verdict[drain_id] != TB_VERDICT_NO_ENTRY || result_cycle[drain_id] + 30 < ack_rise_cycle)
-      fail($sformatf("case 7: header accepted in the drain gave %h in cycle %0d, acknowledge in cycle %0d, not held",
-                     result_verdict[drain_id], result_cycle[drain_id], ack_rise_cycle));
+    latency = result_cycle[drain_id] - accept_cycle_of[drain_id];
+    if (result_verdict[drain_id] != TB_VERDICT_NO_ENTRY || latency > 24 || result_cycle[drain_id] >= ack_rise_cycle)
+      fail($sformatf("case 7: header accepted in the drain gave %h after %0d cycles, in cycle %0d, acknowledge in cycle %0d",
+                     result_verdict[drain_id], latency, result_cycle[drain_id], ack_rise_cycle));
+    exclude_job_enable = 1'b0;
+  endtask
+
+  // case 8 (R4): headers of the job on virtual network 7 keep their slice busy
+  // through the end of the walk
+  // The slice then takes its walk steps only when reserved, so a lookup is
+  // granted in the slot after its last step and is still in the slice when the
+  // walk ends. The drain marker on the other port gives the last walk cycle.
+  task automatic teardown_walk_end(int port);
+    logic [23:0] job;
+    int other;
+    int marker_id;
+    int stream [$];
+    int in_slice;
+    int admitted;
+    int accepted;
+    longint start;
+    longint walk_end;
+    longint grant;
+    logic ok;
+
+    other = 1 - port;
+    management_job(job);
+    note($sformatf("case 8 (R4): job %h on virtual network 7 through the end of the walk, port %0d", job, port));
+    exclude_job_enable = 1'b1;
+    exclude_job = job;
+    fork
+      teardown(job, ok);
+      begin
+        @(posedge reg_req);
+        core_wait(60);
+        marker_id = offer_header(other, {job, 4'd0, 8'd0, 28'(random64())}, 1'b1, 0);
+        core_wait(790);
+        start = cycle;
+        while (!result_verdict.exists(marker_id) && cycle - start < 8000) begin
+          while (offers[port].size() < 2)
+            stream.push_back(offer_header(port, {job, 4'd7, 8'd0, 28'(random64())}, 1'b1, 0));
+          core_wait(1);
+        end
+        offers[port].delete();
+      end
+    join
+    if (!ok)
+      fail("case 8: teardown not acknowledged");
+    drain(3000);
+
+    // a lookup granted in cycle g is in its slice from g+1 to g+4, and its
+    // verdict leaves in g+8 with DMA ready
+    if (!result_verdict.exists(marker_id)) begin
+      fail("case 8: no drain marker");
+    end else begin
+      walk_end = result_cycle[marker_id] - 9;
+      in_slice = 0;
+      admitted = 0;
+      accepted = 0;
+      foreach (stream[index]) begin
+        if (!accept_cycle_of.exists(stream[index]))
+          continue;
+        accepted++;
+        grant = result_cycle[stream[index]] - 8;
+        if (grant >= walk_end - 4 && grant <= walk_end - 1)
+          in_slice++;
+        if (result_verdict[stream[index]][15])
+          admitted++;
+        if (result_cycle[stream[index]] >= ack_rise_cycle)
+          fail($sformatf("case 8: header accepted in cycle %0d left in cycle %0d, acknowledge in cycle %0d",
+                         accept_cycle_of[stream[index]], result_cycle[stream[index]], ack_rise_cycle));
+      end
+      note($sformatf("case 8: walk ended in cycle %0d, %0d headers, %0d admitted, %0d in the slice at the end, acknowledge in cycle %0d",
+                     walk_end, accepted, admitted, in_slice, ack_rise_cycle));
+      if (in_slice == 0)
+        fail("case 8: no header of the job was in its slice when the walk ended");
+    end
+    exclude_job_enable = 1'b0;
+  endtask
+
+  // case 9 (S5): a header of the job on virtual network 7 after the recorded
+  // point of a port whose DMA stalls in the drain
+  // DMA takes only the verdicts before the recorded point. The header must move
+  // the point past itself, which also releases the held header before it, so
+  // the teardown waits until DMA takes both.
+  task automatic teardown_point_move(int port);
+    logic [23:0] job;
+    int other;
+    int marker_id;
+    int held_id;
+    int management_id;
+    longint taken;
+    logic ok;
+    logic done;
+    logic [27:0] key;
+
+    other = 1 - port;
+    management_job(job);
+    note($sformatf("case 9 (S5): job %h on virtual network 7 after the point of port %0d, whose DMA stalls", job,
+                   port));
+    exclude_job_enable = 1'b1;
+    exclude_job = job;
+    dma_ready_percent[port] = 0;
+    for (int index = 0; index < 4; index++) begin
+      key = key_of_slice(random_below(8));
+      void'(offer_header(port, {key, 8'd1, 28'(random64())}, 1'b1, 0));
+    end
+    core_wait(30);
+    taken = transferred_count[port];
+    done = 1'b0;
+    fork
+      begin
+        teardown(job, ok);
+        done = 1'b1;
+      end
+      begin
+        @(posedge reg_req);
+        core_wait(60);
+        marker_id = offer_header(other, {job, 4'd0, 8'd0, 28'(random64())}, 1'b1, 0);
+        wait_verdict(marker_id, 4000, "case 9: drain marker");
+        held_id = offer_header(port, {job, 4'd1, 8'd0, 28'(random64())}, 1'b1, 0);
+        management_id = offer_header(port, {job, 4'd7, 8'd0, 28'(random64())}, 1'b1, 0);
+        wait_accept(management_id, "case 9");
+        core_wait(20);
+
+        // let DMA take the four verdicts before the recorded point
+        dma_ready_percent[port] = 100;
+        while (transferred_count[port] < taken + 4)
+          core_wait(1);
+        dma_ready_percent[port] = 0;
+        core_wait(300);
+        if (done)
+          fail("case 9: teardown acknowledged while the header after the point was inside");
+        dma_ready_percent[port] = 100;
+      end
+    join
+    if (!ok)
+      fail("case 9: teardown not acknowledged");
+    drain(2000);
+    note($sformatf("case 9: headers after the point left in cycles %0d and %0d, acknowledge in cycle %0d",
+                   result_cycle[held_id], result_cycle[management_id], ack_rise_cycle));
+    if (result_verdict[management_id] != TB_VERDICT_NO_ENTRY || result_cycle[management_id] >= ack_rise_cycle)
+      fail($sformatf("case 9: header on virtual network 7 gave %h in cycle %0d, acknowledge in cycle %0d",
+                     result_verdict[management_id], result_cycle[management_id], ack_rise_cycle));
+    if (result_verdict[held_id] != TB_VERDICT_NO_ENTRY || result_cycle[held_id] >= ack_rise_cycle)
+      fail($sformatf("case 9: held header before the moved point gave %h in cycle %0d, acknowledge in cycle %0d",
+                     result_verdict[held_id], result_cycle[held_id], ack_rise_cycle));
+    exclude_job_enable = 1'b0;
+  endtask
+
+  // case 10 (S5): a header of the job on virtual network 7 on a drained port,
+  // while the other port's DMA stalls and then its own
+  // The drained flag must clear, so the teardown waits for the header. A header
+  // of the job after it stays held until completion.
+  task automatic teardown_drained_move(int port);
+    logic [23:0] job;
+    int other;
+    int marker_id;
+    int before_id;
+    int management_id;
+    int after_id;
+    logic ok;
+    logic done;
+    logic [27:0] key;
+
+    other = 1 - port;
+    management_job(job);
+    note($sformatf("case 10 (S5): job %h on virtual network 7 on drained port %0d", job, port));
+    exclude_job_enable = 1'b1;
+    exclude_job = job;
+    dma_ready_percent[other] = 0;
+    for (int index = 0; index < 4; index++) begin
+      key = key_of_slice(random_below(8));
+      void'(offer_header(other, {key, 8'd1, 28'(random64())}, 1'b1, 0));
+    end
+    core_wait(30);
+    done = 1'b0;
+    fork
+      begin
+        teardown(job, ok);
+        done = 1'b1;
+      end
+      begin
+        @(posedge reg_req);
+        core_wait(60);
+        marker_id = offer_header(port, {job, 4'd0, 8'd0, 28'(random64())}, 1'b1, 0);
+        wait_verdict(marker_id, 4000, "case 10: drain marker");
+        core_wait(4);
+        dma_ready_percent[port] = 0;
+        before_id = offer_header(port, {job, 4'd1, 8'd0, 28'(random64())}, 1'b1, 0);
+        management_id = offer_header(port, {job, 4'd7, 8'd0, 28'(random64())}, 1'b1, 0);
+        after_id = offer_header(port, {job, 4'd2, 8'd0, 28'(random64())}, 1'b1, 0);
+        wait_accept(after_id, "case 10");
+        core_wait(20);
+        dma_ready_percent[other] = 100;
+        core_wait(300);
+        if (done)
+          fail("case 10: teardown acknowledged while the header on the drained port was inside");
+        dma_ready_percent[port] = 100;
+      end
+    join
+    if (!ok)
+      fail("case 10: teardown not acknowledged");
+    drain(2000);
+    note($sformatf("case 10: headers left in cycles %0d, %0d and %0d, acknowledge in cycle %0d", result_cycle[before_id],
+                   result_cycle[management_id], result_cycle[after_id], ack_rise_cycle));
+    if (result_verdict[management_id] != TB_VERDICT_NO_ENTRY || result_cycle[management_id] >= ack_rise_cycle)
+      fail($sformatf("case 10: header on virtual network 7 gave %h in cycle %0d, acknowledge in cycle %0d",
+                     result_verdict[management_id], result_cycle[management_id], ack_rise_cycle));
+    if (result_verdict[before_id] != TB_VERDICT_NO_ENTRY || result_cycle[before_id] >= ack_rise_cycle)
+      fail($sformatf("case 10: held header before the moved point gave %h in cycle %0d, acknowledge in cycle %0d",
+                     result_verdict[before_id], result_cycle[before_id], ack_rise_cycle));
+    if (result_verdict[after_id] != TB_VERDICT_NO_ENTRY || result_cycle[after_id] + 30 < ack_rise_cycle)
+      fail($sformatf("case 10: header after the moved point gave %h in cycle %0d, acknowledge in cycle %0d, not held",
+                     result_verdict[after_id], result_cycle[after_id], ack_rise_cycle));
+    dma_ready_percent[port] = 100;
+    dma_ready_percent[other] = 100;
+    exclude_job_enable = 1'b0;
+  endtask
+
+  // case 11 (S5): a header of the job on virtual network 7 waits in the
+  // landing queue of a port whose DMA stalls, behind a window full of held
+  // headers
+  // The stalled port's point lies just after one verdict waiting for DMA, and
+  // the other port drains at once. Its held headers of the job fill the window,
+  // so the vnet-7 header cannot enter it until completion, and the teardown
+  // must complete as soon as DMA takes that verdict. The drain starts about
+  // 1,038 cycles after the COMMAND request rises at the port.
+  task automatic teardown_landing_queue(int port);
+    logic [23:0] job;
+    int other;
+    int slice;
+    int set;
+    int way;
+    int stalled_id;
+    int management_id;
+    int held_ids [$];
+    longint request_cycle;
+    longint resume_cycle;
+    logic ok;
+    logic done;
+    logic [27:0] key;
+
+    other = 1 - port;
+    management_job(job);
+    slice = tb_slice_of(job, 4'd3);
+    set = tb_set_of(job, 4'd3);
+    way = 0;
+    while (way_used[slice][set][way])
+      way = (way + 1) % 4;
+    write_entry(slice, set, way, tb_entry(job, 4'd3, 7'(random64()), 6'(random64())), 1'b0);
+    way_used[slice][set][way] = 1'b1;
+    note($sformatf("case 11: job %h on virtual network 7 in the landing queue of port %0d, whose DMA stalls", job,
+                   port));
+    exclude_job_enable = 1'b1;
+    exclude_job = job;
+
+    // one verdict of another job waits for DMA
+    dma_ready_percent[port] = 0;
+    key = key_of_slice(random_below(8));
+    stalled_id = offer_header(port, {key, 8'd1, 28'(random64())}, 1'b1, 0);
+    wait_accept(stalled_id, "case 11");
+    core_wait(30);
+    reg_write_word(TB_REG_JOB, {8'd0, job});
+    done = 1'b0;
+    fork
+      begin
+        teardown(job, ok);
+        done = 1'b1;
+      end
+      begin
+        @(posedge reg_req);
+        request_cycle = cycle;
+
+        // held headers of the job on the drained port, 120 cycles into the drain
+        while (cycle < request_cycle + 1038 + 120)
+          core_wait(1);
+        for (int index = 0; index < 20; index++)
+          held_ids.push_back(offer_header(other, {job, 4'd3, 8'd0, 28'(random64())}, 1'b1, 0));
+        core_wait(40);
+        management_id = offer_header(port, {job, 4'd7, 8'd0, 28'(random64())}, 1'b1, 0);
+        wait_accept(management_id, "case 11");
+        core_wait(40);
+
+        // DMA resumes, and other jobs' headers are offered on both ports
+        if (done)
+          fail("case 11: teardown acknowledged while the verdict before the point waited for DMA");
+        if ((other == 0 ? ing0_ready : ing1_ready) || !accept_cycle_of.exists(held_ids[19]))
+          fail($sformatf("case 11: port %0d ready or its last held header not accepted, so the window is not full",
+                         other));
+        resume_cycle = cycle;
+        dma_ready_percent[port] = 100;
+        traffic_on(100, 100);
+        while (!done && cycle - resume_cycle < 3000)
+          core_wait(1);
+        if (!done) begin
+          fail($sformatf("case 11: teardown not acknowledged 3,000 cycles after DMA resumed in cycle %0d", resume_cycle));
+          $display("BENCH FAIL");
+          $finish;
+        end
+      end
+    join
+    if (!ok)
+      fail("case 11: teardown not acknowledged");
+    traffic_off();
+    drain(3000);
+    note($sformatf("case 11: request in cycle %0d, DMA resumed in cycle %0d, stalled verdict left in cycle %0d, acknowledge in cycle %0d, vnet-7 header left in cycle %0d",
+                   request_cycle, resume_cycle, result_cycle[stalled_id], ack_rise_cycle, result_cycle[management_id]));
+
+    // check the order: stalled verdict, completion, then the held headers
+    if (result_cycle[stalled_id] < resume_cycle || result_cycle[stalled_id] > ack_rise_cycle)
+      fail($sformatf("case 11: stalled verdict left in cycle %0d, DMA resumed in cycle %0d, acknowledge in cycle %0d",
+                     result_cycle[stalled_id], resume_cycle, ack_rise_cycle));
+    foreach (held_ids[index])
+      if (result_verdict[held_ids[index]] != TB_VERDICT_NO_ENTRY || result_cycle[held_ids[index]] < resume_cycle
+          || result_cycle[held_ids[index]] + 30 < ack_rise_cycle)
+        fail($sformatf("case 11: held header on port %0d gave %h in cycle %0d, acknowledge in cycle %0d, not held until completion",
+                       other, result_verdict[held_ids[index]], result_cycle[held_ids[index]], ack_rise_cycle));
+    if (result_verdict[management_id] != TB_VERDICT_NO_ENTRY || result_cycle[management_id] + 30 < ack_rise_cycle)
+      fail($sformatf("case 11: header on virtual network 7 gave %h in cycle %0d, acknowledge in cycle %0d, not looked up after completion",
+                     result_verdict[management_id], result_cycle[management_id], ack_rise_cycle));
     exclude_job_enable = 1'b0;
   endtask
 
@@ -857,7 +1180,9 @@
         job = 24'(random64());
       while (tb_set_of(job, 4'd0) < 200);
       jobs[index] = job;
-      busy_slices[index] = random_below(8);
+      do
+        busy_slices[index] = random_below(8);
+      while (busy_slices[index] == tb_slice_of(job, 4'd7) || (busy_slices[index] + 3) % 8 == tb_slice_of(job, 4'd7));
 
       // write only the entries that each case looks up
       for (int vnet = 0; vnet < 8; vnet++) begin
@@ -930,7 +1255,7 @@
         request_cycle = cycle;
         core_wait(60);
         for (int index = 0; index < 40; index++) begin
-          held_ids.push_back(offer_header(index % 2, {jobs[5], 4'(index % 8), 8'd0, 28'(random64())}, 1'b1, 0));
+          held_ids.push_back(offer_header(index % 2, {jobs[5], 4'(index % 7), 8'd0, 28'(random64())}, 1'b1, 0));
           if (index % 4 == 3) begin
             key = key_of_slice(random_below(8));
             void'(offer_header(index % 2, {key, 8'd1, 28'(random64())}, 1'b1, 0));
@@ -939,9 +1264,9 @@
         while (!done) begin
           core_wait(20);
           if (offers[0].size() < 4 && !done)
-            held_ids.push_back(offer_header(0, {jobs[5], 4'(random_below(8)), 8'd0, 28'(random64())}, 1'b1, 0));
+            held_ids.push_back(offer_header(0, {jobs[5], 4'(random_below(7)), 8'd0, 28'(random64())}, 1'b1, 0));
           if (offers[1].size() < 4 && !done)
-            held_ids.push_back(offer_header(1, {jobs[5], 4'(random_below(8)), 8'd0, 28'(random64())}, 1'b1, 0));
+            held_ids.push_back(offer_header(1, {jobs[5], 4'(random_below(7)), 8'd0, 28'(random64())}, 1'b1, 0));
         end
       end
     join
@@ -962,7 +1287,7 @@
     start = cycle + 40;
     for (int index = 0; index < 200; index++) begin
       for (int port = 0; port < 2; port++) begin
-        for (int vnet = 0; vnet < 8; vnet++) begin
+        for (int vnet = 0; vnet < 7; vnet++) begin
           if (tb_slice_of(jobs[6], 4'(vnet)) == 2 * (index % 4) + port) begin
             ids.push_back(offer_header(port, {jobs[6], 4'(vnet), 8'd0, 28'(random64())}, 1'b1,
                                        start + longint'(index)));
@@ -1025,7 +1350,7 @@
         core_wait(1300);
         source_valid_percent[0] = 100;
         core_wait(600);
-        for (int index = 0; index < 8; index++)
+        for (int index = 0; index < 7; index++)
           held_ids.push_back(offer_header(0, {jobs[7], 4'(index), 8'd0, 28'(random64())}, 1'b1, 0));
         core_wait(400);
         if (done)
@@ -1048,6 +1373,11 @@
 
     teardown_management(0);
     teardown_management(1);
+    teardown_walk_end(0);
+    teardown_point_move(0);
+    teardown_drained_move(1);
+    teardown_landing_queue(1);
+    teardown_landing_queue(0);
     finish_run();
   endtask
 
