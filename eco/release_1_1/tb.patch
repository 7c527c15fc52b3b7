--- a/tb/chn_tb.sv
+++ b/tb/chn_tb.sv
@@ -38,6 +38,7 @@
   localparam int MAP_ACTIVE = 2;
   localparam int MAP_PENDING = 3;
   localparam int TIME_VALID = 4;
+  localparam int FIFO_OVERFLOW = 6;
   localparam int ENABLED = 7;
 
   // Time base events
@@ -604,6 +605,12 @@
   bit pps_bench = 1'b0;
   int misplaced_sync = -1;
 
+  // Steady input, a valid sample in every cycle and a sync every 64, for runs without vectors
+  localparam int FRAME_CYCLES = 64;
+  bit steady_input = 1'b0;
+  int steady_position = 0;
+  logic [31:0] steady_state = 32'h6D2B_79F5;
+
   always @(negedge dsp_clk) begin
     logic [31:0] word;
     logic pps_next;
@@ -617,6 +624,10 @@
         stim_running = 1'b0;
         stim_done = 1'b1;
       end
+    end else if (steady_input) begin
+      steady_state = xorshift(steady_state);
+      word = {2'b01, steady_position == 0, 1'b0, steady_state[27:0]};
+      steady_position = (steady_position + 1) % FRAME_CYCLES;
     end
     smp_valid = word[30];
     smp_sync = word[29];
@@ -1055,6 +1066,8 @@
 
   // Procedures
 
+  bit powered_on = 1'b0;
+
   // Reset all domains from time 0 and release them
   task automatic power_on();
     repeat (6) @(negedge cfg_clk);
@@ -1066,6 +1079,7 @@
     reg_monitor_on = 1'b1;
     link_monitor_on = 1'b1;
     repeat (220) @(negedge dsp_clk);
+    powered_on = 1'b1;
     $display("[tb] resets released");
   endtask
 
@@ -1573,11 +1587,11 @@
     logic [31:0] data;
     bit err;
     logic [15:0] unmapped [0:13];
-    logic [15:0] read_only [0:7];
+    logic [15:0] read_only [0:6];
     unmapped = '{16'h0004, 16'h00FF, 16'h0FFF, 16'h1006, 16'h10FF, 16'h1180, 16'h11FF, 16'h1280,
                  16'h12FF, 16'h1300, 16'h2006, 16'h20FF, 16'h3000, 16'hFFFF};
-    read_only = '{ADDR_ID, ADDR_DSP_STATUS, ADDR_FRACTION, ADDR_RESTARTS, ADDR_PKT_STATUS, ADDR_PACKETS_SENT,
-                  ADDR_SAMPLES_DROPPED, ADDR_WORDS_DISCARDED};
+    read_only = '{ADDR_ID, ADDR_FRACTION, ADDR_RESTARTS, ADDR_PKT_STATUS, ADDR_PACKETS_SENT, ADDR_SAMPLES_DROPPED,
+                  ADDR_WORDS_DISCARDED};
 
     // Identifier and local latency
     read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
@@ -1631,11 +1645,16 @@
     end
 
     // Writes to read-only registers have no effect
-    for (int i = 0; i < 8; i++) expect_refused(1'b1, read_only[i], "write to a read-only register");
+    for (int i = 0; i < 7; i++) expect_refused(1'b1, read_only[i], "write to a read-only register");
     read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
     read_expect(ADDR_RESTARTS, 32'hFFFF_FFFF, 32'h0, "RESTARTS after a write");
     read_expect(ADDR_PACKETS_SENT, 32'hFFFF_FFFF, 32'h0, "PACKETS_SENT after a write");
 
+    // DSP_STATUS takes any write, and only bit 6 acts, on FIFO_OVERFLOW
+    read_ok(ADDR_DSP_STATUS, data);
+    write_ok(ADDR_DSP_STATUS, 32'hFFFF_FFFF);
+    read_expect(ADDR_DSP_STATUS, 32'hFF, data, "DSP_STATUS after a write of all ones");
+
     // Reads of write-only memory windows
     expect_refused(1'b0, ADDR_COEF, "read of a coefficient word");
     expect_refused(1'b0, ADDR_COEF + 16'h7F, "read of a coefficient word");
@@ -2223,17 +2242,217 @@
     $display("[tb] functional clocks back after test mode, %0d capture triggers checked", capture_triggers);
   endtask
 
+  // FIFO overflow and its clear
+
+  // Every access of a clear trial starts this many cfg cycles after the last one. The number is even, so that
+  // each access meets dsp_clk in the same phase and reaches the dsp registers after the same number of dsp
+  // cycles, and it leaves the bridge two idle cycles between accesses.
+  localparam int TRIAL_GAP = 10;
+  localparam int TRIALS = 128;
+
+  // Time that the scenario adds to a run
+  localparam real OVERFLOW_CLEAR_NS = 40000.0;
+
+  // Stop pkt_clk low, so that the packetizer stops reading the FIFO
+  task automatic stop_pkt_clock();
+    pkt_stop = 1'b1;
+    wait (!pkt_clk);
+    $display("[tb] pkt_clk stopped at dsp cycle %0d", dsp_cycle);
+  endtask
+
+  // Hold the next access until cfg cycle n
+  task automatic start_at(int n);
+    if (cfg_cycle > n) fail($sformatf("an access meant for cfg cycle %0d could start only in cycle %0d", n, cfg_cycle));
+    while (cfg_cycle < n) @(negedge cfg_clk);
+    reg_ready_time = $realtime;
+  endtask
+
+  function automatic int frame_offset(int cycle);
+    return ((cycle % FRAME_CYCLES) + FRAME_CYCLES) % FRAME_CYCLES;
+  endfunction
+
+  // With the FIFO kept full, every frame's descriptor finds it full, so FIFO_OVERFLOW is set in one dsp cycle of
+  // every 64. Each trial reads FRACTION, which dates it in dsp cycles, then writes all ones to DSP_STATUS and
+  // reads DSP_STATUS back. The clear and the read act a fixed span of dsp cycles apart, shorter than a frame.
+  // The bit reads 1 exactly when an overflow falls in the clear's own cycle or between it and the read, so over
+  // clears aimed at every offset within the frame, only one overflow cycle fits the reads, and the trials in
+  // that cycle are clears that met an overflow.
+  task automatic meet_overflow();
+    int fraction [0:TRIALS];
+    bit survived [0:TRIALS-1];
+    bit dated [0:TRIALS-1];
+    int span;
+    int start;
+    int usable;
+    int fits;
+    int phase;
+    int fits_lost;
+    int phase_lost;
+    int met;
+    int after;
+    logic [31:0] data;
+    span = $rtoi(TRIAL_GAP * 4.0 / dsp_period + 0.5);
+    if (span >= FRAME_CYCLES) begin
+      fail($sformatf("a clear and its read act %0d dsp cycles apart, not within a frame", span));
+      return;
+    end
+
+    // Run the trials, each 3 * TRIAL_GAP cfg cycles after the last, so that the clear moves through the frame
+    start = cfg_cycle + 2;
+    for (int i = 0; i <= TRIALS; i++) begin
+      start_at(start);
+      read_ok(ADDR_FRACTION, data);
+      fraction[i] = int'(data[30:0]);
+      if (i == TRIALS) break;
+      start_at(start + TRIAL_GAP);
+      write_ok(ADDR_DSP_STATUS, 32'hFFFF_FFFF);
+      start_at(start + 2 * TRIAL_GAP);
+      read_ok(ADDR_DSP_STATUS, data);
+      survived[i] = data[FIFO_OVERFLOW];
+      start += 3 * TRIAL_GAP;
+      if ((i + 1) % 32 == 0) $display("[tb] %0d clear trials done", i + 1);
+    end
+
+    // A trial counts only if FRACTION moved by exactly its length, so that no access took another number of cycles
+    usable = 0;
+    for (int i = 0; i < TRIALS; i++) begin
+      dated[i] = (fraction[i + 1] - fraction[i] == 3 * span);
+      usable += int'(dated[i]);
+    end
+    $display("[tb] %0d of %0d trials dated, clear and read %0d dsp cycles apart", usable, TRIALS, span);
+
+    // Find the overflow cycles within the frame that explain every read, with the overflow winning and, for the
+    // report, with the clear winning
+    fits = 0;
+    phase = -1;
+    fits_lost = 0;
+    phase_lost = -1;
+    for (int x = 0; x < FRAME_CYCLES; x++) begin
+      bit keeps;
+      bit loses;
+      keeps = 1'b1;
+      loses = 1'b1;
+      for (int i = 0; i < TRIALS; i++) begin
+        int offset;
+        offset = frame_offset(x - fraction[i] - span);
+        if (dated[i] && survived[i] != (offset < span)) keeps = 1'b0;
+        if (dated[i] && survived[i] != (offset > 0 && offset < span)) loses = 1'b0;
+      end
+      if (keeps) begin
+        fits++;
+        phase = x;
+      end
+      if (loses) begin
+        fits_lost++;
+        phase_lost = x;
+      end
+    end
+    if (fits != 1) begin
+      for (int i = 0; i < TRIALS; i++) begin
+        if (dated[i]) $display("[tb] clear at frame offset %0d: FIFO_OVERFLOW %0d", frame_offset(fraction[i] + span), survived[i]);
+      end
+      if (fits == 0 && fits_lost == 1) begin
+        fail($sformatf("a clear in the cycle of an overflow (frame offset %0d) cleared FIFO_OVERFLOW; the overflow must win", phase_lost));
+      end else begin
+        fail($sformatf("%0d overflow cycles within a frame explain FIFO_OVERFLOW after the clears, expected 1", fits));
+      end
+      return;
+    end
+
+    // Show the clears that met an overflow, and those one cycle after it
+    met = 0;
+    after = 0;
+    for (int i = 0; i < TRIALS; i++) begin
+      if (dated[i] && frame_offset(fraction[i] + span - phase) == 0) begin
+        met++;
+        $display("[tb] trial %0d: the clear in FRACTION cycle %0d met an overflow, FIFO_OVERFLOW read %0d",
+                 i, fraction[i] + span, survived[i]);
+      end
+      if (dated[i] && frame_offset(fraction[i] + span - phase) == 1) after++;
+    end
+    if (met == 0) fail("no clear met an overflow in its own cycle");
+    if (after == 0) fail("no clear came one cycle after an overflow");
+    $display("[tb] overflows at frame offset %0d; %0d clears met one and left FIFO_OVERFLOW set, %0d one cycle later cleared it",
+             phase, met, after);
+  endtask
+
+  // FIFO_OVERFLOW set with pkt_clk stopped, kept by a write with bit 6 clear, cleared by a write of bit 6 while
+  // traffic runs, and kept by a clear that meets an overflow. After another scenario (+then) it keeps that one's
+  // configuration and only adds ENABLE.
+  task automatic run_overflow_clear();
+    logic [31:0] ctrl;
+    logic [31:0] status;
+    int packets_before;
+    $display("[tb] overflow_clear starts");
+    if (!powered_on) power_on();
+    check_mode = MODE_COUNT;
+    packets_before = received;
+
+    // Run frames into the FIFO with output enabled
+    read_ok(ADDR_CTRL, ctrl);
+    write_ok(ADDR_CTRL, ctrl | 32'h1);
+    steady_position = 0;
+    steady_input = 1'b1;
+    $display("[tb] steady input from dsp cycle %0d", dsp_cycle);
+    repeat (12 * FRAME_CYCLES) @(negedge dsp_clk);
+    read_expect(ADDR_DSP_STATUS, 32'hC0, 32'h80, "DSP_STATUS (FIFO_OVERFLOW, ENABLED) with the FIFO read");
+
+    // Fill the FIFO
+    stop_pkt_clock();
+    repeat (6 * FRAME_CYCLES) @(negedge dsp_clk);
+    read_expect(ADDR_DSP_STATUS, 32'h40, 32'h40, "FIFO_OVERFLOW with pkt_clk stopped");
+    $display("[tb] FIFO_OVERFLOW set with pkt_clk stopped");
+
+    // Drain the FIFO, and the bit stays set
+    pkt_stop = 1'b0;
+    repeat (6 * FRAME_CYCLES) @(negedge dsp_clk);
+    read_ok(ADDR_DSP_STATUS, status);
+    if (!status[FIFO_OVERFLOW]) fail("FIFO_OVERFLOW fell without a clear");
+
+    // A write with bit 6 clear changes nothing
+    write_ok(ADDR_DSP_STATUS, 32'hFFFF_FFBF);
+    read_expect(ADDR_DSP_STATUS, 32'hFF, status, "DSP_STATUS after a write with bit 6 clear");
+    $display("[tb] a write of 0xFFFFFFBF to DSP_STATUS was acknowledged without reg_err and kept FIFO_OVERFLOW");
+
+    // A write of bit 6 clears it while traffic runs
+    write_ok(ADDR_DSP_STATUS, 32'h40);
+    read_expect(ADDR_DSP_STATUS, 32'hFF, status & ~32'h40, "DSP_STATUS after a write of bit 6");
+    repeat (8 * FRAME_CYCLES) @(negedge dsp_clk);
+    read_expect(ADDR_DSP_STATUS, 32'h40, 32'h0, "FIFO_OVERFLOW with traffic after its clear");
+    $display("[tb] a write of 0x40 to DSP_STATUS cleared FIFO_OVERFLOW, and it stays clear with pkt_clk running");
+
+    // Fill the FIFO again and aim clears at the overflows
+    stop_pkt_clock();
+    repeat (4 * FRAME_CYCLES) @(negedge dsp_clk);
+    read_expect(ADDR_DSP_STATUS, 32'h40, 32'h40, "FIFO_OVERFLOW with pkt_clk stopped again");
+    meet_overflow();
+
+    // Drain the FIFO and clear the bit for good
+    pkt_stop = 1'b0;
+    repeat (6 * FRAME_CYCLES) @(negedge dsp_clk);
+    write_ok(ADDR_DSP_STATUS, 32'h40);
+    repeat (4 * FRAME_CYCLES) @(negedge dsp_clk);
+    read_expect(ADDR_DSP_STATUS, 32'hC0, 32'h80, "DSP_STATUS (FIFO_OVERFLOW, ENABLED) at the end");
+    steady_input = 1'b0;
+    $display("[tb] overflow_clear done, %0d packets on the link meanwhile", received - packets_before);
+  endtask
+
   // Main
 
+  // A second scenario may follow in the same run (+then=overflow_clear), because sign-off allows twelve runs
+  string then_name = "";
+
   initial begin
     $timeformat(-9, 1, " ns", 0);
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     $display("[tb] test %s", test_name);
+    if ($value$plusargs("then=%s", then_name)) $display("[tb] then test %s", then_name);
     case (test_name)
       "workload", "unequal", "neighbours", "swap", "gaps": load_case(test_name);
       default: load_case("workload");
     endcase
     watchdog_ns = 120000.0 + 4.0 * stim_count * dsp_period;
+    if (test_name == "overflow_clear" || then_name == "overflow_clear") watchdog_ns += OVERFLOW_CLEAR_NS;
     case (test_name)
       "workload", "unequal", "neighbours", "swap", "gaps": run_model_case();
       "backpressure": run_backpressure();
@@ -2243,8 +2462,14 @@
       "restart": run_restart();
       "bridge": run_bridge();
       "capture": run_capture();
+      "overflow_clear": run_overflow_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    case (then_name)
+      "": ;
+      "overflow_clear": run_overflow_clear();
+      default: fail($sformatf("unknown test %s after %s", then_name, test_name));
+    endcase
     if (capture_checked == 0) fail("capture bus never checked");
     if (!assertions_on) fail("the design assertions were never turned on");
     $display("[tb] %0d packets received, %0d cut by a pkt reset, %0d errors", received, lost_on_link, error_count);
