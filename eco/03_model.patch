ECO revision: reference model
--- a/model/adf_model.py
+++ b/model/adf_model.py
@@ -29,6 +29,8 @@
 REASON_NOT_PERMITTED = 2
 REASON_UNCORRECTABLE = 3
 
+MANAGEMENT_VNET = 7
+
 PHASE_IDLE = 0
 PHASE_WALK = 1
 PHASE_DRAIN = 2
@@ -233,6 +235,7 @@
         self.job = 0
         self.point = [0, 0]
         self.drained = [False, False]
+        self.lagged = {}
         self.corrected_count = 0
         self.uncorrectable_count = 0
 
@@ -242,11 +245,13 @@
         self.clear_started = True
 
     def held(self, entry):
-        if self.phase == PHASE_IDLE or entry.job != self.job:
+        if self.phase == PHASE_IDLE or entry.job != self.job or entry.vnet == MANAGEMENT_VNET:
             return False
         if self.phase == PHASE_WALK:
             return True
-        return self.drained[entry.port] or entry.sequence >= self.point[entry.port]
+        # the hold bits see a moved point one cycle late, as in the RTL
+        point, drained = self.lagged.get(entry.port, (self.point[entry.port], self.drained[entry.port]))
+        return drained or entry.sequence >= point
 
     def takes(self, busy, granted_slices):
         return [s for s in range(SLICES) if self.pending[s] and not busy[s] and s not in granted_slices]
@@ -274,9 +279,10 @@
             self.command = None
         return self.phase
 
-    def update(self, cycle, takes, responses, sequences, transfers_next):
+    def update(self, cycle, takes, responses, sequences, transfers_next, written):
         """Registers of cycle+1 from the takes and the dispatch responses seen in this cycle."""
         finished = False
+        self.lagged = {}
         for response in responses:
             if response.corrected:
                 self.corrected_count = min(0xFFFF, self.corrected_count + 1)
@@ -302,6 +308,16 @@
             self.complete(cycle)
         elif self.command and finished and self.command[0] != COMMAND_TEARDOWN:
             self.complete(cycle)
+
+        # move a port's point past a management header of the job at its window write
+        if self.phase == PHASE_DRAIN and phase == PHASE_DRAIN:
+            for header in written:
+                n = header.port
+                after = self.drained[n] or header.sequence >= self.point[n]
+                if header.job == self.job and header.vnet == MANAGEMENT_VNET and after:
+                    self.lagged.setdefault(n, (self.point[n], self.drained[n]))
+                    self.point[n] = header.sequence + 1
+                    self.drained[n] = False
         if phase == PHASE_DRAIN:
             self.drained = [self.drained[n] or transfers_next[n] >= self.point[n] for n in range(2)]
 
@@ -551,7 +567,7 @@
         # maintenance and teardown state
         self.maint.update(cycle, takes, responses,
                           [p.next_sequence for p in self.ingress],
-                          [r.transferred for r in self.robs])
+                          [r.transferred for r in self.robs], written)
 
         # window and busy counts
         self.issue.update(grants, takes, written)
