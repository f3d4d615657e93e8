A fault for the generator: the model claims the 1.6.1 rule but keeps release 1.6's push rule, so
posq_pop_push still loses pushes and the generator must fail it.

diff --git a/model/ddc_model.py b/model/ddc_model.py
--- a/model/ddc_model.py
+++ b/model/ddc_model.py
@@ -15,7 +15,7 @@
 HIST_WORDS = 512
 QUEUE_DEPTH = 8
 # a pop frees its place in the position queue only in the next cycle
-POP_FREES_PLACE = False
+POP_FREES_PLACE = True
 
 ATAN_STEPS = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 24)) for i in range(18)]
 
