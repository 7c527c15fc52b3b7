deliberate test bug: a clear of FIFO_OVERFLOW wins over an overflow in the same dsp cycle

--- a/build/whittling_chn_eco1/src/rtl/chn_merge.sv
+++ b/build/whittling_chn_eco1/src/rtl/chn_merge.sv
@@ -364,10 +364,10 @@
       end else if (descriptor_write) begin
         word_lost <= 1'b0;
       end
-      if (write_strobe & fifo_full & !fifo_hold) begin
-        fifo_overflow <= 1'b1;
-      end else if (overflow_clear) begin
+      if (overflow_clear) begin
         fifo_overflow <= 1'b0;
+      end else if (write_strobe & fifo_full & !fifo_hold) begin
+        fifo_overflow <= 1'b1;
       end
     end
   end
