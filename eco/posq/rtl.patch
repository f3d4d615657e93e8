ECO posq, RTL: a push is kept when a pop in the same cycle frees the place it needs. Push 0 is lost only to a
full queue that pops nothing, and push 1 takes its room from the count after the pop. Applied with patch -p1 to
a copy of the sources.

diff --git a/rtl/pos_queue.sv b/rtl/pos_queue.sv
--- a/rtl/pos_queue.sv
+++ b/rtl/pos_queue.sv
@@ -45,8 +45,8 @@
   assign new0 = push_valid[0] && (clear || !have_last || push_sector0 != last);
   assign new1 = push_valid[1] && (push_valid[0] ? push_sector1 != push_sector0 : (clear || !have_last || push_sector1 != last));
   assign kept = clear ? '0 : count - CW'(pop);
-  assign keep0 = new0 && (clear || count != CW'(DEPTH));
-  assign keep1 = new1 && (clear ? 1'b1 : count + CW'(keep0) < CW'(DEPTH));
+  assign keep0 = new0 && (clear || pop || count != CW'(DEPTH));
+  assign keep1 = new1 && (clear ? 1'b1 : kept + CW'(keep0) < CW'(DEPTH));
   assign lost = {new1 && !keep1, new0 && !keep0};
 
   always_comb begin
