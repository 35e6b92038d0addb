The AXI slave's read-order mend, as written by: git diff 61c7f1d -- rtl/mre_axi.sv
Reversed on a copy of the sources, it gives the RTL that the layouts were built from.

diff --git a/rtl/mre_axi.sv b/rtl/mre_axi.sv
index 68fe888..68b9d46 100644
--- a/rtl/mre_axi.sv
+++ b/rtl/mre_axi.sv
@@ -68,6 +68,7 @@ module mre_axi (
   logic        aw_fire;
   logic        w_fire;
   logic        ar_fire;
+  logic        read_offered;
   logic        response_fire;
 
   // PORT OUTPUTS
@@ -84,7 +85,7 @@ module mre_axi (
 
   assign aw_fire       = s_axi_awvalid & s_axi_awready;
   assign w_fire        = s_axi_wvalid & s_axi_wready;
-  assign ar_fire       = s_axi_arvalid & s_axi_arready;
+  assign ar_fire       = read_offered & s_axi_arready;
   assign response_fire = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);
 
   // CORE RESET AS SEEN HERE
@@ -97,6 +98,11 @@ module mre_axi (
 
   assign core_blocked = core_rst | core_rst_seen;
 
+  // READ OFFER
+  // A read counts as offered only while the write readies are high, or its own ready is, so that a
+  // write offered together with it is taken first, also while a reset holds the readies low.
+  assign read_offered = s_axi_arvalid & ((s_axi_awready & s_axi_wready) | s_axi_arready);
+
   // NEXT STATE
   always_comb begin
     state_next        = state;
@@ -110,7 +116,7 @@ module mre_axi (
           state_next = ISSUE;
         end else if (aw_fire || w_fire) begin
           state_next = WRITE_COLLECT;
-        end else if (s_axi_arvalid) begin
+        end else if (read_offered) begin
           state_next = READ_ARM;
         end
       end
