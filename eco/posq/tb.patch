ECO posq, testbench: the bench accepts the run posq_pop_push. Applied with patch -p1 after rtl.patch.

diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -97,6 +97,9 @@
                   every bin of sector 0. The HIST_WORD values of ``counts.hex`` are those after the halving, and
                   the words of sector 1 are not halved. This run is not one of the sign-off bench's twelve (see
                   below).
+posq_pop_push     The turn stream, then bursts of sector changes at the quad where the sweep waits, so that pushes
+                  meet the position queue's pops with 7 entries held. No push may be lost (POSQ reads 0). It runs
+                  in place of turn, so the twelve runs stay twelve.
 ================  ==================================================================================================
 
 The events of ``rst_core`` before the reset, and all events of ``rst_up``, depend on the moment of the reset, so
diff --git a/tb/ddc_tb.sv b/tb/ddc_tb.sv
--- a/tb/ddc_tb.sv
+++ b/tb/ddc_tb.sv
@@ -1152,7 +1152,8 @@
     if (!$value$plusargs("stall_ns=%f", stall_ns))
       stall_ns = 4000.0;
     if (!(test_name inside {"workload", "multihit", "multihit_ninth", "burst", "window", "sector_die", "hist",
-                            "hist_age", "rst_core", "rst_ring", "rst_up", "ring_traffic", "backpressure", "turn"}))
+                            "hist_age", "rst_core", "rst_ring", "rst_up", "ring_traffic", "backpressure", "turn",
+                            "posq_pop_push"}))
       abort($sformatf("no run named %s", test_name));
 
     #1;
