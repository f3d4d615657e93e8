ECO ninth, RTL: NINTH counts every ninth-hit drop in its cycle (0 to 8 a cycle) in place of at most two a
cycle with the rest in a 3-bit waiting count that could wrap. Applied with patch -p1 to a copy of the sources.

diff --git a/rtl/bin_arb.sv b/rtl/bin_arb.sv
index d72ca65..a790e7d 100644
--- a/rtl/bin_arb.sv
+++ b/rtl/bin_arb.sv
@@ -51,7 +51,7 @@ module bin_arb #(
   input  logic [31:0]  late_addr,
   input  logic [7:0]   bank_ninth,
   output logic [1:0]   acc_inc,
-  output logic [1:0]   ninth_inc,
+  output logic [3:0]   ninth_inc,
   output logic [1:0]   skid_inc,
   output logic [1:0]   behind_inc,
   output logic [1:0]   offgrid_inc,
@@ -201,10 +201,6 @@ module bin_arb #(
   logic         keep1;
   logic [PW:0]  space;
 
-  logic [2:0]   ninth_sum;
-  logic [2:0]   ninth_pend;
-  logic [2:0]   ninth_total;
-
   // the lanes are registered once more, so the window test starts from flops placed next to it
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -618,21 +614,11 @@ module bin_arb #(
     end
   end
 
-  // ninth-hit drops of the banks, at most two counted per cycle
+  // ninth-hit drops of the banks, every one counted in its cycle: up to two from each bank
   always_comb begin
-    ninth_sum = '0;
+    ninth_inc = '0;
     for (int i = 0; i < 8; i++) begin
-      ninth_sum = ninth_sum + 3'(bank_ninth[i]);
-    end
-    ninth_total = ninth_pend + ninth_sum;
-    ninth_inc = ninth_total >= 3'd2 ? 2'b11 : {1'b0, ninth_total[0]};
-  end
-
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      ninth_pend <= '0;
-    end else begin
-      ninth_pend <= ninth_total - 3'(ninth_inc[0]) - 3'(ninth_inc[1]);
+      ninth_inc = ninth_inc + 4'(bank_ninth[i]);
     end
   end
 
diff --git a/rtl/bin_core.sv b/rtl/bin_core.sv
index 344b00f..1358f6d 100644
--- a/rtl/bin_core.sv
+++ b/rtl/bin_core.sv
@@ -30,7 +30,7 @@ module bin_core #(
   output logic [60*LANES-1:0] pb_sum,
   output logic                bank_rd,
   output logic [1:0]          acc_inc,
-  output logic [1:0]          ninth_inc,
+  output logic [3:0]          ninth_inc,
   output logic [1:0]          skid_inc,
   output logic [1:0]          behind_inc,
   output logic [1:0]          offgrid_inc,
diff --git a/rtl/ddc_top.sv b/rtl/ddc_top.sv
index c3ddc88..6991743 100644
--- a/rtl/ddc_top.sv
+++ b/rtl/ddc_top.sv
@@ -80,7 +80,7 @@ module ddc_top (
   logic                bank_rd;
 
   logic [1:0]          acc_inc;
-  logic [1:0]          ninth_inc;
+  logic [3:0]          ninth_inc;
   logic [1:0]          skid_inc;
   logic [1:0]          behind_inc;
   logic [1:0]          offgrid_inc;
diff --git a/rtl/top_regs.sv b/rtl/top_regs.sv
index e32b50b..0cc8373 100644
--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -16,7 +16,7 @@ module top_regs (
   input  logic [3:0]  chan_ready,
   input  logic        win_epoch,
   input  logic [1:0]  acc_inc,
-  input  logic [1:0]  ninth_inc,
+  input  logic [3:0]  ninth_inc,
   input  logic [1:0]  skid_inc,
   input  logic [1:0]  behind_inc,
   input  logic [1:0]  offgrid_inc,
@@ -202,7 +202,7 @@ module top_regs (
 
   // counter steps
   always_comb begin
-    steps[0] = 10'(ninth_inc[0]) + 10'(ninth_inc[1]);
+    steps[0] = 10'(ninth_inc);
     steps[1] = 10'(skid_inc[0]) + 10'(skid_inc[1]);
     steps[2] = 10'(behind_inc[0]) + 10'(behind_inc[1]);
     steps[3] = 10'(offgrid_inc[0]) + 10'(offgrid_inc[1]);
