--- a/tb/penpont_bench.sv
+++ b/tb/penpont_bench.sv
@@ -762,14 +762,14 @@
     end
     if (replay_at < 0 || reissue_at < 0) begin
       bench_error($sformatf("alert near a withheld line: replay %0d, re-issue %0d not found", replay_at, reissue_at));
-    end else if (target < word3 - MEET_BAND) begin
+    end else if (line.withheld_cycle < 0) begin
+      // the line's compare was not placed to the cycle
+      meet_unjudged++;
+    end else if (target < line.withheld_cycle - MEET_BAND) begin
       if (reissue_at < replay_at) bench_error($sformatf("line 0x%h withheld while a replay waited was re-issued first", line.key));
       meet_orders_checked++;
-    end else if (!line.on_arrival) begin
-      // the line compared after its words arrived, at a cycle the model does not know
-      meet_unjudged++;
-    end else if (target > word3 + MEET_BAND && alone) begin
-      if (replay_at < reissue_at) bench_error($sformatf("alert %0d cycles after line 0x%h was withheld replayed before its re-issue", target - word3, line.key));
+    end else if (target > line.withheld_cycle + MEET_BAND && alone) begin
+      if (replay_at < reissue_at) bench_error($sformatf("alert %0d cycles after line 0x%h was withheld replayed before its re-issue", target - line.withheld_cycle, line.key));
       meet_orders_checked++;
     end
   endtask
--- a/tb/penpont_model.sv
+++ b/tb/penpont_model.sv
@@ -10,9 +10,10 @@
   // an alert and a withheld line this close may be taken by the sequencer in either order
   localparam int MEET_BAND = 8;
 
-  // The next line's compare can start before a withholding is known: in the design's compare pipeline a line
-  // whose later word 3 follows a withheld line's by 4 to 6 cycles is still compared, and one at 7 or more waits.
-  localparam int COMPARE_SHADOW = 6;
+  // compare pipeline of the line buffer, in cycles from a compare's start
+  localparam int COMPARE_NEXT = 4;
+  localparam int COMPARE_PLACE = 3;
+  localparam int COMPARE_VERDICT = 6;
 
   typedef enum int {WAITING, READY, FAILED, EITHER} line_state_e;
   typedef enum int {REPLAY, REISSUE} job_kind_e;
@@ -82,6 +83,11 @@
     bit           compared;
     bit           on_arrival;
     bit           waiting;
+    int           wait_from;
+    int           withheld_cycle = -1;
+    int           place_cycle = -1;
+    int           verdict = -1;
+    int           presented = -1;
     int           shown = -1;
   endclass
 
@@ -92,6 +98,7 @@
     logic [159:0] word [2][4];
     bit           present [2][4];
     int           arrival [2][4];
+    int           first_word [2];
     int           last_cycle;
   endclass
 
@@ -176,9 +183,14 @@
     int alike_reissues;
     int unjudged_orders;
     int late_compares;
-    int late_compare = -1000;
-    host_line shadow_line;
-    int shadow_until;
+    int dropped_compares;
+    int unplaced_compares;
+    int returns_timed;
+    int compare_free;
+    read_issue stored_read;
+    int stored_start;
+    bit first_words [2][int];
+    host_line place_holders [$];
     int deferred_alert [$];
     int deferred_cycle [$];
     bit sequence_started;
@@ -287,8 +299,11 @@
       alternatives.delete();
       deferred_alert.delete();
       deferred_cycle.delete();
-      shadow_line = null;
-      late_compare = -1000;
+      compare_free = cycle;
+      stored_read = null;
+      first_words[0].delete();
+      first_words[1].delete();
+      place_holders.delete();
       sequence_started = 0;
       sequence_starts.delete();
       sequence_ends.delete();
@@ -529,6 +544,8 @@
       for (int c = 0; c < 2; c++) begin
         read.used[c] = !fenced[c];
         if (!read.used[c]) continue;
+        read.first_word[c] = issue + rdlat[c];
+        first_words[c][issue + rdlat[c]] = 1;
         for (int k = 0; k < 4; k++) begin
           if (word_issue[c].exists(issue + rdlat[c] + k)) bench_error("read returns of two reads overlap (commands issued closer than a line)");
           word_issue[c][issue + rdlat[c] + k] = read;
@@ -940,7 +957,7 @@
       alternatives.delete();
       deferred_alert.delete();
       deferred_cycle.delete();
-      shadow_line = null;
+      stored_read = null;
       sequence_started = 0;
       foreach (lines[i]) begin
         lines[i].waiting = 0;
@@ -962,7 +979,7 @@
     endfunction
 
     // every word of a read has arrived or is missing
-    function void evaluate(read_issue read, bit on_arrival);
+    function void evaluate(read_issue read, bit placed);
       host_line line = read.line;
       bit withheld = 0;
       bit considered [2];
@@ -1051,11 +1068,12 @@
         line.waiting = 1;
         reissue.kind = REISSUE;
         reissue.trigger = cycle;
-        reissue.trigger_known = on_arrival;
-        reissue.earliest = read.last_cycle;
+        reissue.trigger_known = placed;
+        reissue.earliest = placed ? cycle : read.last_cycle;
         reissue.line = line;
+        if (placed && line.withheld_cycle < 0) line.withheld_cycle = cycle;
         queue_job(reissue);
-        take_up(on_arrival);
+        take_up(placed);
         bench_note($sformatf("model: line 0x%h withheld, re-issue %0d", line.key, line.reissues));
       end else begin
         line.state = FAILED;
@@ -1070,63 +1088,119 @@
       foreach (jobs[i]) begin
         if (jobs[i].kind == REISSUE) bench_error($sformatf("line 0x%h withheld in cycle %0d and never re-issued", jobs[i].line.key, jobs[i].trigger));
       end
-      bench_note($sformatf("model: %0d lines compared late, %0d sequence orders not judged, %0d meetings", late_compares, unjudged_orders, free_meetings));
+      bench_note($sformatf("model: %0d lines compared late, %0d sequence orders not judged, %0d meetings, %0d compares dropped, %0d not placed, %0d returns timed", late_compares, unjudged_orders, free_meetings, dropped_compares, unplaced_compares, returns_timed));
     endfunction
 
-    // Lines are compared in RD order. A withheld line keeps its place until its re-issue has compared, and the
-    // next line may still start in the shadow of the withholding. A compare is late when it does not start with
-    // the line's words, when both places may be taken, or when it follows a late one. The places are not waited
-    // for here, so that the re-issue check still sees a block that compares a line without one.
+    // Lines are compared in RD order through the two places of the line buffer, one compare at a time. The model
+    // decides a compare three cycles after its start, once the words and the port of those cycles are known, and
+    // judges the line in the cycle in which the later word 3 of a line compared on time arrives.
     function void compare_lines();
-      forever begin
-        host_line line = null;
-        read_issue read = null;
-        int index = -1;
-        int older = 0;
-        bit shadow = shadow_line != null && cycle <= shadow_until;
-        bit in_shadow = 0;
-        bit on_arrival;
-        if (stopped) return;
+      int start = cycle - COMPARE_PLACE;
+      int trigger = fenced[0] ? 1 : fenced[1] ? 0 : rdlat[1] > rdlat[0];
+      read_issue read;
+      bit recompare;
+      if (stopped) return;
+      if (stored_read != null && stored_start == start) begin
+        read = stored_read;
+        stored_read = null;
+        judge(read, start, 0);
+      end
+      for (int c = 0; c < 2; c++) begin
+        int word;
+        while (first_words[c].first(word) && word < start) first_words[c].delete(word);
+      end
+      foreach (place_holders[i]) begin
+        if (place_holders[i].shown >= 0 && place_holders[i].shown < start) begin
+          place_holders.delete(i);
+          break;
+        end
+      end
+      if (start < compare_free) return;
+
+      read = next_to_compare(start, recompare);
+      if (read == null) return;
+
+      // on time with the trigger channel's word 0, which takes a place three cycles later or is dropped
+      if (read.used[trigger] && read.first_word[trigger] == start) begin
+        compare_free = start + COMPARE_NEXT;
+        if (!recompare && places_held(cycle) >= 2) begin
+          dropped_compares++;
+          bench_note($sformatf("model: compare of line 0x%h dropped, both places held", read.line.key));
+          return;
+        end
+        judge(read, start, 1);
+
+      // from the return buffer, chosen in a cycle without a trigger word 0 and started in the next
+      end else if (start >= read.last_cycle + 2 && (recompare || places_held(start) < 2) && !first_words[trigger].exists(start)) begin
+        stored_read = read;
+        stored_start = start + 1;
+        compare_free = stored_start + COMPARE_NEXT;
+      end
+    endfunction
+
+    // the oldest waiting line once the block has its verdict, or else the oldest line without a place
+    function read_issue next_to_compare(int start, output bit recompare);
+      host_line line = null;
+      recompare = 0;
+      foreach (lines[i]) begin
+        if (lines[i].waiting && lines[i].wait_from <= start) begin
+          line = lines[i];
+          recompare = 1;
+          break;
+        end
+      end
+      if (line == null) begin
         foreach (lines[i]) begin
-          if (lines[i].waiting && !(shadow && lines[i] == shadow_line)) begin
+          if (lines[i].place_cycle < 0) begin
             line = lines[i];
             break;
           end
         end
-        if (line == null) begin
-          foreach (lines[i]) begin
-            if (lines[i].issued && !lines[i].compared) begin
-              line = lines[i];
-              break;
-            end
-            if (lines[i].shown < 0) older++;
-          end
-          if (line == null) return;
-          in_shadow = shadow;
-        end
-        foreach (issues[i]) begin
-          if (issues[i].line == line) begin
-            read = issues[i];
-            index = i;
-          end
-        end
-        if (read == null || cycle < read.last_cycle) return;
-        issues.delete(index);
-        on_arrival = cycle == read.last_cycle && older < 2 && cycle > late_compare + 2 * COMPARE_SHADOW;
-        if (!on_arrival) late_compare = cycle;
-        if (!line.compared) begin
-          line.compared = 1;
-          line.on_arrival = on_arrival;
-          if (!on_arrival) late_compares++;
-        end
-        if (in_shadow || line == shadow_line) shadow_line = null;
-        line.waiting = 0;
-        evaluate(read, on_arrival);
-        if (line.waiting && !in_shadow) begin
-          shadow_line = line;
-          shadow_until = cycle + COMPARE_SHADOW;
+      end
+      if (line == null || !line.issued) return null;
+      foreach (issues[i]) begin
+        if (issues[i].line == line) return issues[i];
+      end
+      return null;
+    endfunction
+
+    // a place is held from the cycle after the line takes it until its last beat is on the port
+    function int places_held(int at);
+      int held = 0;
+      foreach (place_holders[i]) begin
+        if (place_holders[i].place_cycle < at && (place_holders[i].shown < 0 || place_holders[i].shown > at)) held++;
+      end
+      return held;
+    endfunction
+
+    // The specification gives a fence no exact cycle on the read path, so the trigger channel of a compare that
+    // starts within GRACE cycles of one is not known, and that compare is not placed.
+    function void judge(read_issue read, int start, bit on_time);
+      host_line line = read.line;
+      bit placed = 1;
+      for (int c = 0; c < 2; c++) begin
+        if (fenced[c] && start <= fence_cycle[c] + GRACE) placed = 0;
+      end
+      if (!placed) unplaced_compares++;
+      foreach (issues[i]) begin
+        if (issues[i] == read) begin
+          issues.delete(i);
+          break;
         end
       end
+      if (!line.compared) begin
+        line.compared = 1;
+        line.on_arrival = on_time;
+        if (!on_time) late_compares++;
+      end
+      if (line.place_cycle < 0) begin
+        line.place_cycle = start + COMPARE_PLACE;
+        place_holders.push_back(line);
+      end
+      line.waiting = 0;
+      line.verdict = placed ? start + COMPARE_VERDICT : -1;
+      evaluate(read, placed);
+      if (line.waiting) line.wait_from = start + COMPARE_VERDICT + 1;
     endfunction
 
     // a line whose last beat is on the port has left the two places
@@ -1257,9 +1331,8 @@
           void'(count(c ? CNT_DROP1 : CNT_DROP0));
         end
       end
-      compare_lines();
-
       check_host_port(pins);
+      compare_lines();
       check_error_outputs(pins);
     endfunction
 
@@ -1284,6 +1357,16 @@
         host_line line = lines[0];
         int beat = line.beats_out;
         if (line.state == WAITING) bench_error($sformatf("line 0x%h returned before both channels' words had compared", line.key));
+
+        // the first beat follows the later of the verdict and the previous line's last beat
+        if (beat == 0 && line.presented < 0) begin
+          line.presented = cycle;
+          if (!stopped && line.verdict >= 0 && (line.state == READY || line.state == FAILED)) begin
+            int expected = (line.verdict > last_delivery ? line.verdict : last_delivery) + 1;
+            returns_timed++;
+            if (cycle != expected) bench_error($sformatf("line 0x%h: first beat on the port in cycle %0d, expected %0d from its compare", line.key, cycle, expected));
+          end
+        end
         if (beat == 3 && line.shown < 0) line.shown = cycle;
         if (pins.rd_last != (beat == 3)) bench_error($sformatf("sch_rd_last is %0d on beat %0d", pins.rd_last, beat));
         if (beat > 0 && pins.rd_err != line.err_seen) bench_error("sch_rd_err changes within a line");
