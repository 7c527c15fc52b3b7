--- a/rtl/chn_dsp_regs.sv
+++ b/rtl/chn_dsp_regs.sv
@@ -25,6 +25,7 @@
   input  logic        ts_valid,
   input  logic        load_pending,
   input  logic        fifo_overflow,
+  output logic        overflow_clear,
   input  logic        enable,
   input  logic [31:0] ts_seconds,
   input  logic [30:0] ts_fraction,
@@ -64,7 +65,6 @@
     case (tgt_addr)
       STATUS_ADDR: begin
         read_value = {24'd0, enable, fifo_overflow, load_pending, ts_valid, map_pending, map_active, coef_pending, coef_active};
-        error = tgt_we;
       end
       SCALE_ADDR: begin
         read_value = {28'd0, scale};
@@ -113,6 +113,10 @@
 
   assign write_now = tgt_req & tgt_we & !error;
 
+  // A write of 1 to bit 6 of STATUS clears FIFO_OVERFLOW in the merge switch,
+  // which gives an overflow in the same cycle priority.
+  assign overflow_clear = write_now & (tgt_addr == STATUS_ADDR) & tgt_wdata[6];
+
   always_ff @(posedge clk) begin
     if (rst) begin
       scale <= 4'd8;
--- a/rtl/chn_merge.sv
+++ b/rtl/chn_merge.sv
@@ -23,7 +23,8 @@
   output logic        fifo_we,
   output logic [63:0] fifo_wdata,
   output logic [10:0] fifo_wtag,
-  output logic        fifo_overflow
+  output logic        fifo_overflow,
+  input  logic        overflow_clear
 );
 
   localparam int WIDTH = 33;
@@ -365,6 +366,8 @@
       end
       if (write_strobe & fifo_full & !fifo_hold) begin
         fifo_overflow <= 1'b1;
+      end else if (overflow_clear) begin
+        fifo_overflow <= 1'b0;
       end
     end
   end
--- a/rtl/whittling_chn.sv
+++ b/rtl/whittling_chn.sv
@@ -381,6 +381,7 @@
   logic [63:0] fifo_wdata;
   logic [10:0] fifo_wtag;
   logic        fifo_overflow;
+  logic        overflow_clear;
 
   chn_merge u_merge (
     .clk           (dsp_domain_clk),
@@ -406,7 +407,8 @@
     .fifo_we       (fifo_we),
     .fifo_wdata    (fifo_wdata),
     .fifo_wtag     (fifo_wtag),
-    .fifo_overflow (fifo_overflow)
+    .fifo_overflow (fifo_overflow),
+    .overflow_clear (overflow_clear)
   );
 
   // dsp registers
@@ -436,6 +438,7 @@
     .ts_valid      (ts_valid),
     .load_pending  (load_pending),
     .fifo_overflow (fifo_overflow),
+    .overflow_clear (overflow_clear),
     .enable        (enable),
     .ts_seconds    (ts_seconds),
     .ts_fraction   (ts_fraction),
