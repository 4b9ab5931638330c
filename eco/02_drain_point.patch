ECO revision: a header on virtual network 7 moves its port's drain point past itself at its window write
--- a/rtl/adf_issue.sv
+++ b/rtl/adf_issue.sv
@@ -22,6 +22,8 @@
   input  logic [23:0]           td_job_next,
   input  logic [1:0][7:0]       td_point_next,
   input  logic [1:0]            td_drained_next,
+  output logic [1:0]            td_move,
+  output logic [1:0][7:0]       td_move_point,
 
   // maintenance ops
   input  logic [SLICES-1:0]     mnt_valid,
@@ -378,13 +380,14 @@
 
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
@@ -419,6 +422,37 @@
     assign hold_next[i] = write_lowest[i] ? older_held : (write_highest[i] ? younger_held : stored_held);
   end
 
+  // move a port's drain point past a management header of the job
+  // A vnet-7 header of the job at or after its port's point moves the point to
+  // just after itself when it is written into the window. Every older header of
+  // both ports is then in the window or past it, so the drain never waits for a
+  // header that held headers keep out of the window.
+  function automatic logic moves(lookup_t header, logic [7:0] sequence_number, logic [1:0] phase, logic [23:0] job,
+                                 logic [1:0][7:0] points, logic [1:0] drained_flags);
+    logic after_point;
+    after_point = 8'(sequence_number - points[header.port]) < 8'd128;
+    return (phase == PHASE_DRAIN)
+         & (header.vnet == VNET_MANAGEMENT)
+         & (header.job == job)
+         & (drained_flags[header.port] | after_point);
+  endfunction
+
+  logic older_moves;
+  logic younger_moves;
+
+  assign older_moves = write_older & moves(older, older_sequence, hold_phase, td_job_next, point, drained);
+  assign younger_moves = write_younger & moves(younger, younger_sequence, hold_phase, td_job_next, point, drained);
+
+  for (genvar port = 0; port < 2; port++) begin : g_move
+    logic older_here;
+    logic younger_here;
+
+    assign older_here = older_moves & older.port == 1'(port);
+    assign younger_here = younger_moves & younger.port == 1'(port);
+    assign td_move[port] = older_here | younger_here;
+    assign td_move_point[port] = (younger_here ? younger_sequence : older_sequence) + 8'd1;
+  end
+
   // count the occupancy
   // The counts for zero, one and two grants are formed ahead, because the
   // grants settle at the end of the loop.
--- a/rtl/adf_maint.sv
+++ b/rtl/adf_maint.sv
@@ -22,6 +22,8 @@
   output logic [PORTS-1:0][SEQUENCE_WIDTH-1:0] td_point_next,
   output logic [PORTS-1:0]                     td_drained_next,
   input  logic [PORTS-1:0][SEQUENCE_WIDTH-1:0] acc_seq_next,
+  input  logic [PORTS-1:0]                     td_move,
+  input  logic [PORTS-1:0][SEQUENCE_WIDTH-1:0] td_move_point,
   input  logic [PORTS-1:0][SEQUENCE_WIDTH-1:0] xfer_count,
   input  logic [PORTS-1:0]                     xfer,
   input  logic [4:0]                           window_count,
@@ -369,6 +371,12 @@
     end else if (phase == PHASE_DRAIN & (&drained)) begin
       td_phase_next = PHASE_IDLE;
     end
+    // take a point moved past a management header at its window write
+    for (int port = 0; port < PORTS; port++) begin
+      if (td_move[port]) begin
+        td_point_next[port] = td_move_point[port];
+      end
+    end
   end
 
   // A port is drained once every header before its point has transferred,
@@ -388,7 +396,7 @@
     assign point_now[port] = xfer_count[port] == td_point_next[port];
     assign point_after[port] = transferred[port] == td_point_next[port];
     assign point_reached[port] = (xfer[port] & point_after[port]) | (!xfer[port] & point_now[port]);
-    assign td_drained_next[port] = td_phase_next == PHASE_DRAIN & (drained[port] | point_reached[port]);
+    assign td_drained_next[port] = td_phase_next == PHASE_DRAIN & !td_move[port] & (drained[port] | point_reached[port]);
   end
 
   always_ff @(posedge core_clk) begin
--- a/rtl/baboon_adf.sv
+++ b/rtl/baboon_adf.sv
@@ -91,6 +91,8 @@
   logic [23:0]              td_job_next;
   logic [1:0][7:0]          td_point_next;
   logic [1:0]               td_drained_next;
+  logic [1:0]               td_move;
+  logic [1:0][7:0]          td_move_point;
   logic [1:0]               transfer;
   logic [1:0][7:0]          transfer_count;
   logic                     clear_done;
@@ -203,6 +205,8 @@
     .td_job_next     (td_job_next),
     .td_point_next   (td_point_next),
     .td_drained_next (td_drained_next),
+    .td_move         (td_move),
+    .td_move_point   (td_move_point),
     .mnt_valid       (mnt_valid),
     .mnt_reserved    (mnt_reserved),
     .mnt_take        (mnt_take),
@@ -468,6 +472,8 @@
     .td_job_next       (td_job_next),
     .td_point_next     (td_point_next),
     .td_drained_next   (td_drained_next),
+    .td_move           (td_move),
+    .td_move_point     (td_move_point),
     .acc_seq_next      (sequence_next),
     .xfer_count        (transfer_count),
     .xfer              (transfer),
