--- a/rtl/penpont_regbank.sv
+++ b/rtl/penpont_regbank.sv
@@ -84,6 +84,8 @@
   logic        log_channel;
   logic [3:0]  log_slot;
   logic [29:0] log_address;
+  logic [3:0]  log_sequence;
+  logic        log_clear;
 
   logic [COUNTERS-1:0]       count_event;
   logic [COUNTERS-1:0][15:0] count;
@@ -238,6 +240,18 @@
   end
 
   // error log, newest entry wins over a clearing write
+  // a write with bit 31 set clears only the entry whose sequence it names
+  assign log_clear = write && (access_address == ADDRESS_ERRLOG)
+                     && (!access_data[31] || (access_data[15:12] == log_sequence));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      log_sequence <= '0;
+    end else if (log_entry.valid) begin
+      log_sequence <= log_sequence + 4'd1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       log_valid   <= 1'b0;
@@ -251,7 +265,7 @@
       log_channel <= log_entry.channel;
       log_slot    <= log_entry.slot;
       log_address <= log_entry.address;
-    end else if (write && (access_address == ADDRESS_ERRLOG)) begin
+    end else if (log_clear) begin
       log_valid   <= 1'b0;
       log_code    <= '0;
       log_channel <= 1'b0;
@@ -305,7 +319,7 @@
       ADDRESS_LSFC:    read_data = {24'd0, first_cause_q.beat, first_cause_q.cause,
                                     first_cause_q.later, first_cause_q.injected, first_cause_q.valid};
       ADDRESS_INJECT:  read_data = {inject_lock, 14'd0, inject_armed, 7'd0, inject_bit};
-      ADDRESS_ERRLOG:  read_data = {22'd0, log_slot, log_channel, log_code, log_valid};
+      ADDRESS_ERRLOG:  read_data = {16'd0, log_sequence, 2'd0, log_slot, log_channel, log_code, log_valid};
       ADDRESS_ERRADDR: read_data = {2'd0, log_address};
       ADDRESS_BIST:    read_data = {13'd0, bist_status.refused, bist_status.done, bist_status.busy,
                                     6'd0, bist_status.fail};
