--- a/rtl/penpont_retry.sv
+++ b/rtl/penpont_retry.sv
@@ -96,6 +96,8 @@
   logic [1:0]            fence_alert;
   logic                  replay_running;
   logic                  new_replay;
+  logic                  replay_emitting;
+  logic [2:0]            replay_window;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -108,7 +110,7 @@
   end
 
   assign alert_event    = alert_last & ~alert_sample & ~fenced & {2{!stopped}};
-  assign replay_running = job_replay && (state != IDLE) && (state != WAIT);
+  assign replay_running = replay_window[2];
   assign fence_alert    = alert_event & ({2{replay_running}} | replay_open);
   assign new_replay     = |(alert_event & ~fence_alert) && !replay_pending && !(job_replay && (state != IDLE));
   assign freeze         = new_replay;
@@ -126,6 +128,20 @@
   assign candidates = open_banks & ~restored;
   assign read_index = entry;
 
+  // A replay runs, as the alerts see it, from its first PREA to its last command at
+  // the pins. Commands reach the pins two cycles after the sequencer emits them and an
+  // alert is seen one cycle after the pins, so the emitting window is delayed by three.
+  assign replay_emitting = job_replay && (state != IDLE) && (state != WAIT) && (state != FINISH)
+                           && !((state == RESTORE) && (candidates == '0));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      replay_window <= 3'b000;
+    end else begin
+      replay_window <= {replay_window[1:0], replay_emitting};
+    end
+  end
+
   always_comb begin
     restore_bank = 5'd0;
     for (int b = BANKS - 1; b >= 0; b--) begin
