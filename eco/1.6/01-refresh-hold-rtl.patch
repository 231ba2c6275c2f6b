diff --git a/rtl/penpont_mirror.sv b/rtl/penpont_mirror.sv
--- a/rtl/penpont_mirror.sv
+++ b/rtl/penpont_mirror.sv
@@ -205,10 +205,12 @@ module penpont_mirror
   // Every hold is a registered flag, computed a cycle ahead, so the issue
   // decision gains one input of an AND and no compare.
   logic [5:0] since_issue;
+  logic [9:0] refresh_count;
   logic [5:0] since_next;
   logic       spaced_next;
   logic [5:0] sequence_count;
   logic       sequence_clear_next;
+  logic       refresh_clear_next;
   logic       may_issue;
   logic [1:0] line_count;
   logic       line_load;
@@ -236,6 +238,17 @@ module penpont_mirror
     end
   end
 
+  // TRFC from a REF at the pins to any command
+  // The spacing above is cut at 63 cycles, so a REF that waited would lose
+  // the rest of the refresh time.
+  always_comb begin
+    if (issue_go && (issue_op == OP_REF)) begin
+      refresh_clear_next = (trfc <= 10'd1);
+    end else begin
+      refresh_clear_next = (refresh_count <= 10'd2);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       since_issue    <= '1;
@@ -248,7 +261,7 @@ module penpont_mirror
       end else if (sequence_count != 6'd0) begin
         sequence_count <= sequence_count - 6'd1;
       end
-      may_issue <= spaced_next && sequence_clear_next;
+      may_issue <= spaced_next && sequence_clear_next && refresh_clear_next;
     end
   end
 
@@ -471,7 +484,6 @@ module penpont_mirror
   assign restore_row = table_row[restore_bank];
 
   // refresh busy and quiet timers
-  logic [9:0] refresh_count;
   logic [7:0] quiet_count;
 
   always_ff @(posedge clk) begin
