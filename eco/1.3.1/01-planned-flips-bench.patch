--- a/tb/penpont_dram.sv
+++ b/tb/penpont_dram.sv
@@ -95,6 +95,7 @@
 
     function fault_t take_fault(logic [29:0] key);
       fault_t fault = no_fault();
+      logic [159:0] planned [4];
       foreach (plan[i]) begin
         if (plan[i].any_key || plan[i].key == key) begin
           fault = plan[i];
@@ -102,13 +103,22 @@
           break;
         end
       end
+      // A random flip in a word that already has a planned flip would make three errors, which SEC-DED
+      // can miscorrect into clean-looking data. Such a flip is drawn but not applied.
+      planned = fault.flip;
       if (every_beat_single) begin
         for (int k = 0; k < 4; k++) begin
-          for (int j = 0; j < 4; j++) fault.flip[k][40*j + random.below(40)] ^= 1'b1;
+          for (int j = 0; j < 4; j++) begin
+            int position = 40*j + random.below(40);
+            if (planned[k][40*j +: 40] == 0) fault.flip[k][position] ^= 1'b1;
+          end
         end
       end else if (single_bit_percent > 0) begin
         for (int k = 0; k < 4; k++) begin
-          if (random.chance(single_bit_percent)) fault.flip[k][random.below(160)] ^= 1'b1;
+          if (random.chance(single_bit_percent)) begin
+            int position = random.below(160);
+            if (planned[k][40*(position / 40) +: 40] == 0) fault.flip[k][position] ^= 1'b1;
+          end
         end
       end
       return fault;
