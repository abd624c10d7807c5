Revision B without the mask term in irq, a bad copy on which the banks run must fail at a mask step
--- a/rtl/dvc_apb.v
+++ b/rtl/dvc_apb.v
@@ -272,7 +272,7 @@
         if (!rst_n) begin
             irq <= 1'b0;
         end else begin
-            irq <= irq_enable && (owned & ~irq_mask) != 2'b00;
+            irq <= irq_enable && owned != 2'b00;
         end
     end
 
