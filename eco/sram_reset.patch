# Release 1.1 with its SRAM enables held low while the core reset is asserted (specification, Resets): the
# initialization writes follow the release. Applied after release 1.1's patch.
diff -ru a/rtl/sce_sram_1024x64.sv b/rtl/sce_sram_1024x64.sv
--- a/rtl/sce_sram_1024x64.sv
+++ b/rtl/sce_sram_1024x64.sv
@@ -16,7 +16,8 @@
 
   RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (enable & ~hold),
+    // no access while the core reset is asserted: initialization writes follow its release
+    .A_MEN       (enable & ~hold & rst_n),
     .A_WEN       (write),
     .A_REN       (~write),
     .A_ADDR      (address),
