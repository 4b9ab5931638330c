ECO revision: headers of the teardown job on virtual network 7 are never held
--- a/rtl/adf_pkg.sv
+++ b/rtl/adf_pkg.sv
@@ -30,6 +30,9 @@
   localparam logic [1:0] REASON_NOT_PERMITTED = 2'd2;
   localparam logic [1:0] REASON_UNCORRECTABLE = 2'd3;
 
+  // fabric management traffic, never held by a teardown
+  localparam logic [3:0] VNET_MANAGEMENT = 4'd7;
+
   // teardown phases, as read in STATUS
   localparam logic [1:0] PHASE_IDLE = 2'd0;
   localparam logic [1:0] PHASE_WALK = 2'd1;
--- a/rtl/adf_issue.sv
+++ b/rtl/adf_issue.sv
@@ -48,6 +48,7 @@
 
   // Hold term of one header in the next cycle
   function automatic logic held(logic [23:0] entry_job,
+                                logic [3:0] entry_vnet,
                                 logic entry_port,
                                 logic [7:0] sequence_number,
                                 logic [1:0] phase,
@@ -64,6 +65,7 @@
     after_point = 8'(sequence_number - point) < 8'd128;
     return (phase != PHASE_IDLE)
          & (entry_job == job)
+         & (entry_vnet != VNET_MANAGEMENT)
          & ((phase == PHASE_WALK) | drained | after_point);
   endfunction
 
@@ -75,6 +77,7 @@
   logic [SLICES-1:0]    entry_slice [W];
   logic [7:0]           entry_sequence [W];
   logic [23:0]          entry_job [W];
+  logic [3:0]           entry_vnet [W];
   logic [W-1:0]         entry_port;
 
   // slice state
@@ -249,6 +252,7 @@
 
     assign entry_lookup[i] = stored_lookup;
     assign entry_job[i] = stored_lookup.job;
+    assign entry_vnet[i] = stored_lookup.vnet;
     assign entry_port[i] = stored_lookup.port;
     assign entry_slice[i] = stored_slice;
     assign entry_sequence[i] = stored_sequence;
@@ -399,17 +403,19 @@
   // compute the hold bits of the next cycle
   // A header written now takes its hold bit from the incoming fields, so the bit
   // is right in the first cycle the entry can be granted.
-  assign older_held = held(older.job, older.port, older_sequence, hold_phase, td_job_next, point[0], point[1], drained[0], drained[1]);
-  assign younger_held = held(younger.job, younger.port, younger_sequence, hold_phase, td_job_next, point[0], point[1], drained[0], drained[1]);
+  assign older_held = held(older.job, older.vnet, older.port, older_sequence, hold_phase, td_job_next, point[0], point[1], drained[0], drained[1]);
+  assign younger_held = held(younger.job, younger.vnet, younger.port, younger_sequence, hold_phase, td_job_next, point[0], point[1], drained[0], drained[1]);
 
   for (genvar i = 0; i < W; i++) begin : g_hold
     logic [23:0] stored_job;
+    logic [3:0]  stored_vnet;
     logic        stored_port;
     logic        stored_held;
 
     assign stored_job = entry_job[i];
+    assign stored_vnet = entry_vnet[i];
     assign stored_port = entry_port[i];
-    assign stored_held = held(stored_job, stored_port, entry_sequence[i], hold_phase, td_job_next, point[0], point[1], drained[0], drained[1]);
+    assign stored_held = held(stored_job, stored_vnet, stored_port, entry_sequence[i], hold_phase, td_job_next, point[0], point[1], drained[0], drained[1]);
     assign hold_next[i] = write_lowest[i] ? older_held : (write_highest[i] ? younger_held : stored_held);
   end
 
