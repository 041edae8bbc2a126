--- a/rtl/gat_regs.sv
+++ b/rtl/gat_regs.sv
@@ -123,17 +123,21 @@
   end
 
   // RESET STATES
-  // The bus side follows the synchronizer output, which falls with the pin,
+  // The response follows the synchronizer output, which falls with the pin,
   // so every transfer completes at once while the pin is low. In the cycle
   // after the output rises and before rst_n does, the pin is known to be
   // high, so a transfer there waits for the registers instead.
+  // Every flop takes the reset state from rst_n, the output's registered
+  // copy, and never from the output itself: the output falls
+  // asynchronously, and a write whose data phase ended as it fell could
+  // load in part. That write is performed as if the pin were still high.
   logic quiet;
   logic settling;
   logic active;
 
   assign quiet    = !rst_sync_n;
   assign settling = rst_sync_n && !rst_n;
-  assign active   = rst_sync_n && rst_n;
+  assign active   = rst_n;
 
   // DEFERRED WRITE
   // A write completed while the bus side is in reset is kept here, because a
@@ -159,7 +163,7 @@
   assign busy          = write_toggle != write_ack_sync;
   assign core_in_reset = !core_seen_n;
 
-  assign deferred_capture = quiet && phase_valid && phase_write && ahb_hready;
+  assign deferred_capture = !rst_n && phase_valid && phase_write && ahb_hready;
   assign deferred_live    = active && !deferred_age[2];
   assign deferred_drop    = deferred_live && (deferred_bad || (deferred_core && core_in_reset));
   assign deferred_wait    = deferred_live && !deferred_drop && deferred_core && busy;
@@ -193,11 +197,13 @@
   assign perform     = phase_valid && active && !deferred_live && !error_second && !error_first
                        && !wait_write;
 
+  // An error's first cycle that the falling output cuts short completes
+  // (HREADY high) as OKAY, and no second cycle follows it.
   always_ff @(posedge hclk)
-    error_second <= error_first;
+    error_second <= error_first && !ahb_hready;
 
-  assign ahb_hreadyout = !(held || error_first || wait_write);
-  assign ahb_hresp     = error_first || (phase_valid && error_second);
+  assign ahb_hreadyout = quiet || !(held || error_first || wait_write);
+  assign ahb_hresp     = (rst_sync_n && error_first) || (phase_valid && error_second);
 
   // LOCAL REGISTERS
   logic        write_any;
--- a/rtl/gat_regs_core.sv
+++ b/rtl/gat_regs_core.sv
@@ -60,7 +60,8 @@
   );
 
   // The handshake state stays in reset while either side is, so that both
-  // sides leave reset with their toggles equal.
+  // sides leave reset with their toggles equal. A write already taken is
+  // the core's configuration, so only the core reset clears it.
   logic handshake_rst_n;
 
   assign handshake_rst_n = rst_n && fabric_seen_n;
@@ -75,20 +76,26 @@
   logic cfg_waiting;
   logic cfg_send;
 
-  assign write_new = write_toggle_sync != write_ack;
+  assign write_new = handshake_rst_n && write_toggle_sync != write_ack;
   assign cfg_send  = !tiles_clearing && (cfg_waiting || (write_new && !write_control));
 
   always_ff @(posedge clk) begin
     if (!handshake_rst_n) begin
-      write_ack   <= 1'b0;
+      write_ack <= 1'b0;
+      clear     <= 1'b0;
+    end else begin
+      write_ack <= write_toggle_sync;
+      clear     <= write_new && write_control && write_data[0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
       cfg_valid   <= 1'b0;
       cfg_waiting <= 1'b0;
-      clear       <= 1'b0;
     end else begin
-      write_ack   <= write_toggle_sync;
       cfg_valid   <= cfg_send;
       cfg_waiting <= tiles_clearing && (cfg_waiting || (write_new && !write_control));
-      clear       <= write_new && write_control && write_data[0];
     end
   end
 
