ECO revision: a header on virtual network 7 moves its port's drain point past itself
--- a/rtl/adf_issue.sv
+++ b/rtl/adf_issue.sv
@@ -378,13 +378,14 @@
 
   // follow the teardown state
   // The hold bits use copies of the point and drained registers instead of their
-  // next values, which depend on the ingress and verdict ports, and the result
-  // is the same. When the drain starts, every header in the window was accepted
-  // before the new point, and a port whose drained flag rises with it has no
-  // header left, so the phase is taken as idle in that cycle. Later the point
-  // stays put, and when a drained flag rises every header left on that port lies
-  // within the reorder-buffer depth after the point, which the sequence compare
-  // already holds.
+  // next values, which depend on the ingress and verdict ports. When the drain
+  // starts, every header in the window was accepted before the new point, and a
+  // port whose drained flag rises with it has no header left, so the phase is
+  // taken as idle in that cycle. When a drained flag rises later, every header
+  // left on that port lies within the reorder-buffer depth after the point,
+  // which the sequence compare already holds. A point moved past a management
+  // header reaches the hold bits one cycle late, so the headers that it
+  // releases stay held for one cycle more.
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
       phase <= PHASE_IDLE;
--- a/rtl/adf_maint.sv
+++ b/rtl/adf_maint.sv
@@ -22,6 +22,9 @@
   output logic [PORTS-1:0][SEQUENCE_WIDTH-1:0] td_point_next,
   output logic [PORTS-1:0]                     td_drained_next,
   input  logic [PORTS-1:0][SEQUENCE_WIDTH-1:0] acc_seq_next,
+  input  logic [PORTS-1:0]                     acc_valid,
+  input  logic [PORTS-1:0][23:0]               acc_job,
+  input  logic [PORTS-1:0][3:0]                acc_vnet,
   input  logic [PORTS-1:0][SEQUENCE_WIDTH-1:0] xfer_count,
   input  logic [PORTS-1:0]                     xfer,
   input  logic [4:0]                           window_count,
@@ -353,6 +356,15 @@
   // Teardown state
   logic [23:0]                          job;
   logic [PORTS-1:0][SEQUENCE_WIDTH-1:0] point;
+  logic [PORTS-1:0]                     point_moved;
+
+  // Move a port's point past a management header of the job
+  // Such a header is never held, so the drain must wait for its verdict too.
+  // The moved point also releases the held headers accepted before it.
+  for (genvar port = 0; port < PORTS; port++) begin : g_moved
+    assign point_moved[port] = phase == PHASE_DRAIN & !(&drained) & acc_valid[port]
+                             & acc_job[port] == job & acc_vnet[port] == VNET_MANAGEMENT;
+  end
 
   always_comb begin
     td_phase_next = phase;
@@ -367,6 +379,11 @@
     end else if (phase == PHASE_DRAIN & (&drained)) begin
       td_phase_next = PHASE_IDLE;
     end
+    for (int port = 0; port < PORTS; port++) begin
+      if (point_moved[port]) begin
+        td_point_next[port] = acc_seq_next[port];
+      end
+    end
   end
 
   // A port is drained once every header before its point has transferred,
@@ -386,7 +403,7 @@
     assign point_now[port] = xfer_count[port] == td_point_next[port];
     assign point_after[port] = transferred[port] == td_point_next[port];
     assign point_reached[port] = (xfer[port] & point_after[port]) | (!xfer[port] & point_now[port]);
-    assign td_drained_next[port] = td_phase_next == PHASE_DRAIN & (drained[port] | point_reached[port]);
+    assign td_drained_next[port] = td_phase_next == PHASE_DRAIN & ((drained[port] & !point_moved[port]) | point_reached[port]);
   end
 
   always_ff @(posedge core_clk) begin
--- a/rtl/baboon_adf.sv
+++ b/rtl/baboon_adf.sv
@@ -469,6 +469,9 @@
     .td_point_next     (td_point_next),
     .td_drained_next   (td_drained_next),
     .acc_seq_next      (sequence_next),
+    .acc_valid         (accept),
+    .acc_job           ({ing1_hdr[63:40], ing0_hdr[63:40]}),
+    .acc_vnet          ({ing1_hdr[39:36], ing0_hdr[39:36]}),
     .xfer_count        (transfer_count),
     .xfer              (transfer),
     .window_count      (window_count),
