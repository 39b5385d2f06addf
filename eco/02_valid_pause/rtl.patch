diff --git a/rtl/sample_fifo.sv b/rtl/sample_fifo.sv
index 50afded..8ba7ee4 100644
--- a/rtl/sample_fifo.sv
+++ b/rtl/sample_fifo.sv
@@ -93,7 +93,8 @@ module sample_fifo (
       write_binary <= write_binary_next;
       write_gray <= binary_to_gray(write_binary_next);
       write_gap <= 1'b0;
-    end else if (wr_valid) begin
+    end else begin
+      // A pause of the ADC's valid is lost tape, so the next stored sample is flagged like a drop.
       write_gap <= 1'b1;
     end
   end
