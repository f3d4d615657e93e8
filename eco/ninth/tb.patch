ECO ninth, testbench: the bench accepts the run multihit_ninth, the multihit stream with bursts of ninth hits
at three drops a cycle, which takes the place of multihit. Applied with patch -p1 after rtl.patch.

diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -56,6 +56,9 @@
                   microsecond over the stream, which must be at least 236. Every sample must be accepted and every
                   drop counter must read 0. ``FIGURE traffic_start_ns`` and ``traffic_end_ns`` bound the stream.
 multihit          Up to twelve hits on a pixel, same-pixel pairs and ninth hits.
+multihit_ninth    The multihit stream, then four bursts of ninth hits with three drops in each of seven
+                  consecutive cycles, from a skid buffer that holds seven entries for one bank. It runs in
+                  place of multihit, so the twelve runs stay twelve.
 burst             Runs of defects in all four channels, bursts of separate defects at the flag FIFOs' limit, which
                   must be lossless, and a burst beyond it, whose dropped flags must be counted.
 window            Samples behind the window and off the grid, and window restarts.
diff --git a/tb/ddc_tb.sv b/tb/ddc_tb.sv
--- a/tb/ddc_tb.sv
+++ b/tb/ddc_tb.sv
@@ -1151,8 +1151,8 @@
       case_dir = "tests/cases";
     if (!$value$plusargs("stall_ns=%f", stall_ns))
       stall_ns = 4000.0;
-    if (!(test_name inside {"workload", "multihit", "burst", "window", "sector_die", "hist", "hist_age", "rst_core",
-                            "rst_ring", "rst_up", "ring_traffic", "backpressure", "turn"}))
+    if (!(test_name inside {"workload", "multihit", "multihit_ninth", "burst", "window", "sector_die", "hist",
+                            "hist_age", "rst_core", "rst_ring", "rst_up", "ring_traffic", "backpressure", "turn"}))
       abort($sformatf("no run named %s", test_name));
 
     #1;
