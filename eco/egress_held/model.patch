--- a/model/hts_model.py
+++ b/model/hts_model.py
@@ -42,6 +42,9 @@
 CONTROL_RESTART = 0x2
 CONTROL_SNAPSHOT = 0x4
 
+TOP_RESTART_IGNORED = 0x1
+TOP_EGRESS_HELD = 0x2
+
 LINE_WIDTH_RESET = 1024
 PAGE_LENGTH_RESET = 1024
 
@@ -390,7 +393,7 @@
         if address == TOP_CONTROL:
             if data & CONTROL_RESTART:
                 if self.run or data & CONTROL_RUN:
-                    self.status |= 1
+                    self.status |= TOP_RESTART_IGNORED
                 else:
                     self.x = 0
                     self.y = 0
@@ -404,7 +407,7 @@
         elif address == TOP_PAGE_LENGTH:
             self.page_length_shadow = data
         elif address == TOP_STATUS:
-            self.status &= ~data & 1
+            self.status &= ~data & (TOP_RESTART_IGNORED | TOP_EGRESS_HELD)
         return True
 
     def _read_top(self, address):
@@ -441,6 +444,12 @@
         else:
             self.x += self.lanes
 
+    # One clock with a beat waiting at the egress and out_ready low. A hold and a clearing
+    # write at the same edge leave the flag set, so call this after the write.
+    def hold(self):
+        if self.in_flight:
+            self.status |= TOP_EGRESS_HELD
+
     def deliver(self):
         word = self.in_flight.popleft()
         for ink, drops in enumerate(unpack_egress(word, self.lanes)):
