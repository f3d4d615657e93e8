ECO posq, model: a push sees the count of the position queue after the pop of its cycle. Applied with
patch -p1 after rtl.patch.

diff --git a/model/ddc_model.py b/model/ddc_model.py
--- a/model/ddc_model.py
+++ b/model/ddc_model.py
@@ -14,8 +14,8 @@
 ENGINE_PERIOD = 16
 HIST_WORDS = 512
 QUEUE_DEPTH = 8
-# a pop frees its place in the position queue only in the next cycle
-POP_FREES_PLACE = False
+# a pop frees its place in the position queue for a push in the same cycle
+POP_FREES_PLACE = True
 
 ATAN_STEPS = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 24)) for i in range(18)]
 
@@ -374,8 +374,8 @@
             for c in range(CHANNELS):
                 entry[1][c] += channel_value(pol, c)
         if self.last_pushed is None or located.sector != self.last_pushed:
-            # the push sees the count at the start of its cycle, before the cycle's pop
-            if self.queue_start + self.queue_pushed < QUEUE_DEPTH:
+            # the push sees the count after the cycle's pop
+            if self.queue_start - self.queue_popped + self.queue_pushed < QUEUE_DEPTH:
                 self.queue.append((located.pos >> 2, located.sector))
                 self.queue_pushed += 1
             else:
