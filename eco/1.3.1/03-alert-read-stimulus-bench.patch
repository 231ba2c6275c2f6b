--- a/tb/penpont_model.sv
+++ b/tb/penpont_model.sv
@@ -185,6 +185,7 @@
     int sequence_starts [$];
     int sequence_ends [$];
     job_kind_e sequence_kinds [$];
+    host_line sequence_lines [$];
     int sequence_last;
     int sequence_end;
     int replay_end;
@@ -292,6 +293,7 @@
       sequence_starts.delete();
       sequence_ends.delete();
       sequence_kinds.delete();
+      sequence_lines.delete();
       sequence_last = -1000;
       sequence_end = -1000;
       replay_end = -1000;
@@ -820,6 +822,7 @@
         if (jobs[0].kind == REPLAY) replay_end = cycle;
         sequence_ends.push_back(cycle);
         sequence_kinds.push_back(jobs[0].kind);
+        sequence_lines.push_back(jobs[0].line);
         void'(jobs.pop_front());
         sequence_started = 0;
         sequence_end = cycle;
--- a/tb/penpont_bench.sv
+++ b/tb/penpont_bench.sv
@@ -656,7 +656,7 @@
     check_status();
   endtask
 
-  // Alerts are placed with no read in flight and no sequence waiting, so a replay never meets a re-issue here. The reissue run places those.
+  // Alerts are placed with no sequence waiting and no replayed write open, and reads may still be in flight.
   task automatic random_alert(bit with_write, int bank, int row, int column);
     logic [127:0] beats [4];
     int channel = random.below(2);
@@ -664,7 +664,7 @@
     int start = cycle;
     if (model.fenced[channel]) channel = 1 - channel;
     wait_issued();
-    while (model.jobs.size() > 0 || model.issues.size() > 0 || model.replay_window_open()) begin
+    while (model.jobs.size() > 0 || model.replay_window_open()) begin
       @(posedge clk);
       if (cycle > start + 3000) begin
         bench_error("block did not settle for an alert");
@@ -702,6 +702,78 @@
     end
   endtask
 
+  // An alert placed from 10 cycles before to 10 cycles after the later word 3 of a read that is withheld. Its own
+  // generator keeps the rest of the random traffic as it was.
+  random_source meet_random;
+  int meet_alerts = 0;
+  int meet_orders_checked = 0;
+  int meet_unjudged = 0;
+
+  task automatic alert_near_withheld();
+    host_line line = model.lines[$];
+    int issue = model.line_issues[$];
+    int channel = meet_random.below(2);
+    int word3 = issue + 3;
+    int target;
+    int withheld = -1;
+    bit alone = 0;
+    int from = model.sequence_kinds.size();
+    int replays = model.counters[CNT_REPLAY];
+    int alerts;
+    bit fenced_before [2] = model.fenced;
+    int replay_at = -1;
+    int reissue_at = -1;
+    if (model.replay_queued() || model.replay_window_open() || model.stopped) return;
+    if (model.fenced[channel]) channel = 1 - channel;
+    alerts = model.counters[channel ? CNT_ALERT1 : CNT_ALERT0];
+    for (int c = 0; c < 2; c++) begin
+      if (!model.fenced[c] && issue + model.rdlat[c] + 3 > word3) word3 = issue + model.rdlat[c] + 3;
+    end
+    target = word3 + meet_random.range(-10, 10);
+    if (target < cycle + 2) return;
+    dram[channel].alert_at[target] = 1;
+    meet_alerts++;
+    bench_note($sformatf("alert on channel %0d in cycle %0d, %0d cycles from word 3 of line 0x%h", channel, target, target - word3, line.key));
+
+    // the cycle of the withhold, and whether the sequencer was idle then
+    while (model.jobs.size() > 0 || cycle < target + 4 || (withheld < 0 && !line.complete && line.reissues == 0)) begin
+      if (withheld < 0 && line.reissues > 0) begin
+        withheld = cycle;
+        alone = model.jobs.size() == 1 && !model.sequence_started;
+      end
+      @(posedge clk);
+      if (cycle > target + 3000) begin
+        bench_error("sequences after an alert near a withheld line did not end");
+        return;
+      end
+    end
+    if (withheld < 0 && line.reissues > 0) withheld = cycle;
+
+    // an alert outside every replay queues one replay and fences nothing
+    if (model.counters[CNT_REPLAY] != replays + 1 || model.counters[channel ? CNT_ALERT1 : CNT_ALERT0] != alerts + 1 || model.fenced != fenced_before) begin
+      bench_error($sformatf("alert near a withheld line: %0d replays and %0d alerts, expected one each and no fence", model.counters[CNT_REPLAY] - replays, model.counters[channel ? CNT_ALERT1 : CNT_ALERT0] - alerts));
+    end
+    if (withheld < 0) return;
+
+    // the replay and this line's re-issue, in the order of the alert table
+    for (int i = from; i < model.sequence_kinds.size(); i++) begin
+      if (model.sequence_kinds[i] == REPLAY && replay_at < 0) replay_at = i;
+      if (model.sequence_kinds[i] == REISSUE && model.sequence_lines[i] == line && reissue_at < 0) reissue_at = i;
+    end
+    if (replay_at < 0 || reissue_at < 0) begin
+      bench_error($sformatf("alert near a withheld line: replay %0d, re-issue %0d not found", replay_at, reissue_at));
+    end else if (target < word3 - MEET_BAND) begin
+      if (reissue_at < replay_at) bench_error($sformatf("line 0x%h withheld while a replay waited was re-issued first", line.key));
+      meet_orders_checked++;
+    end else if (!line.on_arrival) begin
+      // the line compared after its words arrived, at a cycle the model does not know
+      meet_unjudged++;
+    end else if (target > word3 + MEET_BAND && alone) begin
+      if (replay_at < reissue_at) bench_error($sformatf("alert %0d cycles after line 0x%h was withheld replayed before its re-issue", target - word3, line.key));
+      meet_orders_checked++;
+    end
+  endtask
+
   task automatic test_random();
     int skew = random.range(-8, 8);
     int base = random.range(20, 30);
@@ -709,6 +781,7 @@
     int rdlat1 = base + (skew > 0 ? skew : 0);
     int wrlat = random.range(4, 20);
     logic [127:0] beats [4];
+    meet_random = new(seed * 37 + 11);
     set_latencies(rdlat0, rdlat0 - random.range(2, 12), rdlat1, rdlat1 - random.range(2, 12), wrlat);
     reg_write(REG_ALERT, 32'(random.range(30, 50)));
     reg_write(REG_ERRCFG, {21'd0, 3'd2, 8'd255});
@@ -750,6 +823,9 @@
           dram[1].add_fault(fault);
         end
         read_line(bank, row, column);
+        if ((kind < 8 && !model.fenced[0] && !model.fenced[1]) || (kind >= 14 && kind < 21)) begin
+          if (meet_random.chance(40)) alert_near_withheld();
+        end
       end else if (choice < 90) begin
         wait_issued();
         if (bench_row[bank] >= 0) send(make_command(PRE, bank));
@@ -770,6 +846,7 @@
     wait_quiet();
     rd_ready_percent = 100;
     check_status();
+    bench_note($sformatf("%0d alerts near withheld lines, %0d orders checked, %0d not judged after a late compare", meet_alerts, meet_orders_checked, meet_unjudged));
   endtask
 
   task automatic test_skew();
