--- a/tb/penpont_model.sv
+++ b/tb/penpont_model.sv
@@ -10,6 +10,10 @@
   // an alert and a withheld line this close may be taken by the sequencer in either order
   localparam int MEET_BAND = 8;
 
+  // The next line's compare can start before a withholding is known: in the design's compare pipeline a line
+  // whose later word 3 follows a withheld line's by 4 to 6 cycles is still compared, and one at 7 or more waits.
+  localparam int COMPARE_SHADOW = 6;
+
   typedef enum int {WAITING, READY, FAILED, EITHER} line_state_e;
   typedef enum int {REPLAY, REISSUE} job_kind_e;
 
@@ -75,6 +79,10 @@
     int           beats_out;
     bit           complete;
     bit           err_seen;
+    bit           compared;
+    bit           on_arrival;
+    bit           waiting;
+    int           shown = -1;
   endclass
 
   class read_issue;
@@ -92,6 +100,16 @@
     int           trigger;
     host_line     line;
     bit           taken;
+    int           taken_cycle;
+    bit           taken_known;
+    bit           trigger_known = 1;
+    int           earliest;
+  endclass
+
+  // one sequence that the sequencer may be running, until a command tells them apart
+  class sequence_plan;
+    job           owner;
+    command_t     steps [$];
   endclass
 
   class penpont_model;
@@ -153,9 +171,16 @@
     // replay sequencer
     job jobs [$];
     command_t steps [$];
-    command_t other_steps [$];
-    bit order_free;
+    sequence_plan alternatives [$];
     int free_meetings;
+    int alike_reissues;
+    int unjudged_orders;
+    int late_compares;
+    int late_compare = -1000;
+    host_line shadow_line;
+    int shadow_until;
+    int deferred_alert [$];
+    int deferred_cycle [$];
     bit sequence_started;
     int sequence_starts [$];
     int sequence_ends [$];
@@ -258,8 +283,11 @@
       reads_issued = 0;
       jobs.delete();
       steps.delete();
-      other_steps.delete();
-      order_free = 0;
+      alternatives.delete();
+      deferred_alert.delete();
+      deferred_cycle.delete();
+      shadow_line = null;
+      late_compare = -1000;
       sequence_started = 0;
       sequence_starts.delete();
       sequence_ends.delete();
@@ -603,20 +631,140 @@
       end
     endfunction
 
-    // the first command that tells the two sequences apart shows which one the block took
+    // Every sequence the block may have taken up is followed until a command tells them apart. Re-issues of one
+    // line look alike to the end, so the oldest of them is taken.
     function void resolve_order(ca_t ca);
-      bit main_fits = steps.size() > 0 && ca == ca_encode(steps[0]);
-      bit other_fits = other_steps.size() > 0 && ca == ca_encode(other_steps[0]);
-      if (other_fits && !main_fits) begin
-        job first = jobs[0];
-        jobs[0] = jobs[1];
-        jobs[1] = first;
-        steps = other_steps;
-        take_up();
-        bench_note($sformatf("model: %s taken first", jobs[0].kind == REPLAY ? "replay" : "re-issue"));
+      sequence_plan fitting [$];
+      foreach (alternatives[i]) begin
+        if (alternatives[i].steps.size() > 0 && ca == ca_encode(alternatives[i].steps[0])) fitting.push_back(alternatives[i]);
+      end
+      if (fitting.size() == 0) begin
+        alternatives.delete();
+        replay_deferred_alerts();
+        return;
+      end
+      if (fitting.size() > 1 && fitting[0].steps[0].op == RD) begin
+        sequence_plan oldest = fitting[0];
+        foreach (fitting[i]) begin
+          if (fitting[i].owner.line.id < oldest.owner.line.id) oldest = fitting[i];
+        end
+        alike_reissues++;
+        bench_note($sformatf("model: %0d waiting re-issues of line 0x%h look alike, the oldest is taken", fitting.size(), oldest.owner.line.key));
+        fitting = '{oldest};
+      end
+      steps = fitting[0].steps;
+      if (fitting.size() > 1) begin
+        alternatives = fitting;
+        foreach (alternatives[i]) void'(alternatives[i].steps.pop_front());
+        return;
+      end
+      alternatives.delete();
+      commit(fitting[0].owner);
+      replay_deferred_alerts();
+    endfunction
+
+    // the sequence at the pins becomes the head of the list; a re-issue that it displaces waits behind a waiting replay
+    function void commit(job chosen);
+      job displaced = jobs[0];
+      int place;
+      if (chosen == displaced) return;
+      foreach (jobs[i]) begin
+        if (jobs[i] == chosen) begin
+          jobs.delete(i);
+          break;
+        end
       end
-      if (main_fits && other_fits) void'(other_steps.pop_front());
-      else other_steps.delete();
+      jobs[0] = chosen;
+      if (displaced.kind == REISSUE) displaced.taken = 0;
+      place = displaced.kind == REISSUE && jobs.size() > 1 && jobs[1].kind == REPLAY ? 2 : 1;
+      jobs.insert(place, displaced);
+      take_up();
+      if (chosen.kind == REPLAY) bench_note("model: replay taken first");
+      else bench_note($sformatf("model: re-issue of line 0x%h taken first", chosen.line.key));
+    endfunction
+
+    // The sequencer takes up one of the lines that wait when it falls idle, and an alert within MEET_BAND cycles
+    // of a withheld line lets either the replay or that line go first. Where a line compared late, its cycle is not
+    // known here, so any order that its words' arrival allows is taken and counted.
+    function void gather_alternatives();
+      job head = jobs[0];
+      bit replay_meets = 0;
+      bit unjudged = 0;
+      alternatives.delete();
+      if (head.kind == REISSUE) begin
+        foreach (jobs[i]) begin
+          if (jobs[i].kind != REISSUE) continue;
+          if (!head.taken_known || jobs[i].earliest <= head.taken_cycle) begin
+            add_alternative(jobs[i]);
+            if (!head.taken_known || !jobs[i].trigger_known) unjudged = 1;
+            if (jobs.size() > 1 && jobs[1].kind == REPLAY && meet(jobs[1], jobs[i])) begin
+              replay_meets = 1;
+              if (!jobs[i].trigger_known) unjudged = 1;
+            end
+          end
+        end
+        if (replay_meets) add_alternative(jobs[1]);
+      end else begin
+        add_alternative(head);
+        for (int i = 1; i < jobs.size(); i++) begin
+          if (jobs[i].kind == REISSUE && meet(head, jobs[i])) begin
+            add_alternative(jobs[i]);
+            replay_meets = 1;
+            if (!jobs[i].trigger_known) unjudged = 1;
+          end
+        end
+      end
+      if (alternatives.size() < 2) begin
+        alternatives.delete();
+        return;
+      end
+      bench_note($sformatf("model: %0d sequences may start here", alternatives.size()));
+      if (replay_meets) begin
+        free_meetings++;
+        bench_note("model: replay and re-issue met, either may go first");
+      end
+      if (unjudged) begin
+        unjudged_orders++;
+        bench_note("model: a line compared late may be waiting, so its order is not judged");
+      end
+    endfunction
+
+    // a line that compared late met the replay unless the alert came over MEET_BAND cycles before its words
+    function bit meet(job replay, job reissue);
+      if (!reissue.trigger_known) return replay.trigger + MEET_BAND >= reissue.earliest;
+      return replay.trigger <= reissue.trigger + MEET_BAND && reissue.trigger <= replay.trigger + MEET_BAND;
+    endfunction
+
+    function void add_alternative(job owner);
+      sequence_plan plan = new();
+      plan.owner = owner;
+      build_sequence(owner, plan.steps);
+      alternatives.push_back(plan);
+    endfunction
+
+    function bit replay_unresolved();
+      foreach (alternatives[i]) begin
+        if (alternatives[i].owner.kind == REPLAY) return 1;
+      end
+      return 0;
+    endfunction
+
+    // An alert that came while a replay and a re-issue were both possible at the pins is placed once the order is
+    // known, at its own cycle.
+    function void replay_deferred_alerts();
+      int now = cycle;
+      while (deferred_alert.size() > 0) begin
+        cycle = deferred_cycle.pop_front();
+        alert(deferred_alert.pop_front());
+      end
+      cycle = now;
+    endfunction
+
+    function bit alert_deferred(int channel);
+      foreach (deferred_alert[i]) begin
+        if (deferred_alert[i] == channel) return 1;
+      end
+      return 0;
     endfunction
 
     function void sequencer_command(ca_t ca);
@@ -627,9 +775,7 @@
       end
       if (!sequence_started) begin
         build_sequence(jobs[0], steps);
-        other_steps.delete();
-        if (order_free && jobs.size() > 1) build_sequence(jobs[1], other_steps);
-        order_free = 0;
+        gather_alternatives();
         sequence_started = 1;
         sequence_starts.push_back(cycle);
         bench_note($sformatf("model: sequencer starts, %0d commands", steps.size()));
@@ -640,7 +786,8 @@
         bench_error($sformatf("sequencer commands %0d cycles apart, SEQ_GAP is %0d", cycle - sequence_last, seq_gap));
       end
       sequence_last = cycle;
-      if (other_steps.size() > 0) resolve_order(ca);
+      if (alternatives.size() > 0) resolve_order(ca);
+      if (stopped) return;
       if (steps.size() == 0) begin
         bench_error("sequencer issued more commands than expected");
         return;
@@ -659,7 +806,16 @@
         write.frozen = 0;
         write.replayed = 1;
       end
-      if (command.op == RD) schedule_read(jobs[0].line, cycle);
+      if (command.op == RD) begin
+        host_line line = jobs[0].line;
+        if (!among_oldest(line)) bench_error($sformatf("re-issue of line 0x%h, which is not one of the two oldest lines not yet returned", line.key));
+        foreach (writes[i]) begin
+          if (writes[i].key == line.key) bench_error($sformatf("re-issue of line 0x%h issued before the WR issued in cycle %0d retired", line.key, writes[i].issue));
+        end
+        void'(count(CNT_REISSUE));
+        log_event(LOG_REISSUE, 0, line.key, line.slot);
+        schedule_read(line, cycle);
+      end
       if (steps.size() == 0) begin
         if (jobs[0].kind == REPLAY) replay_end = cycle;
         sequence_ends.push_back(cycle);
@@ -675,11 +831,16 @@
     function void alert(int channel);
       bit reached;
       if (fenced[channel] || stopped) return;
+      if (replay_unresolved()) begin
+        deferred_alert.push_back(channel);
+        deferred_cycle.push_back(cycle);
+        bench_note($sformatf("model: alert on channel %0d placed once the order of the sequences is known", channel));
+        return;
+      end
       void'(count(channel ? CNT_ALERT1 : CNT_ALERT0));
       log_event(LOG_ALERT, channel, '0);
       error_total[channel]++;
       reached = err_thresh != 0 && error_total[channel] >= err_thresh;
-      if (other_steps.size() > 0) bench_error("alert before the model can tell whether the replay or the re-issue runs first");
 
       // the alert rule and the count rule fence the channel once
       if (replay_running() || replay_window_open()) begin
@@ -718,17 +879,14 @@
         end
       end
       jobs.insert(place, next);
-      if (place == 1 && !sequence_started && jobs[0].kind != next.kind && next.trigger <= jobs[0].trigger + MEET_BAND) begin
-        order_free = 1;
-        free_meetings++;
-        bench_note("model: replay and re-issue met, either may go first");
-      end
     endfunction
 
     // the replay counter counts a replay when the sequencer takes it up, so one dropped by a stop before then is not counted
-    function void take_up();
+    function void take_up(bit known = 1);
       if (jobs.size() == 0 || jobs[0].taken) return;
       jobs[0].taken = 1;
+      jobs[0].taken_cycle = cycle;
+      jobs[0].taken_known = known;
       if (jobs[0].kind == REPLAY) void'(count(CNT_REPLAY));
     endfunction
 
@@ -776,10 +934,13 @@
       log_event(LOG_STOP, channel, '0, 0, channel_known);
       jobs.delete();
       steps.delete();
-      other_steps.delete();
-      order_free = 0;
+      alternatives.delete();
+      deferred_alert.delete();
+      deferred_cycle.delete();
+      shadow_line = null;
       sequence_started = 0;
       foreach (lines[i]) begin
+        lines[i].waiting = 0;
         if (lines[i].state == READY) lines[i].state = EITHER;
         else if (lines[i].state == WAITING) lines[i].state = FAILED;
         lines[i].complete = 1;
@@ -798,7 +959,7 @@
     endfunction
 
     // every word of a read has arrived or is missing
-    function void evaluate(read_issue read);
+    function void evaluate(read_issue read, bit on_arrival);
       host_line line = read.line;
       bit withheld = 0;
       bit considered [2];
@@ -884,13 +1045,14 @@
       end else if (line.reissues < reissue_max) begin
         job reissue = new();
         line.reissues++;
+        line.waiting = 1;
         reissue.kind = REISSUE;
         reissue.trigger = cycle;
+        reissue.trigger_known = on_arrival;
+        reissue.earliest = read.last_cycle;
         reissue.line = line;
         queue_job(reissue);
-        take_up();
-        void'(count(CNT_REISSUE));
-        log_event(LOG_REISSUE, 0, line.key, line.slot);
+        take_up(on_arrival);
         bench_note($sformatf("model: line 0x%h withheld, re-issue %0d", line.key, line.reissues));
       end else begin
         line.state = FAILED;
@@ -900,6 +1062,80 @@
       end
     endfunction
 
+    // every withheld line has been re-issued, or returned with an error status, by the end of a run
+    function void check_end();
+      foreach (jobs[i]) begin
+        if (jobs[i].kind == REISSUE) bench_error($sformatf("line 0x%h withheld in cycle %0d and never re-issued", jobs[i].line.key, jobs[i].trigger));
+      end
+      bench_note($sformatf("model: %0d lines compared late, %0d sequence orders not judged, %0d meetings", late_compares, unjudged_orders, free_meetings));
+    endfunction
+
+    // Lines are compared in RD order. A withheld line keeps its place until its re-issue has compared, and the
+    // next line may still start in the shadow of the withholding. A compare is late when it does not start with
+    // the line's words, when both places may be taken, or when it follows a late one. The places are not waited
+    // for here, so that the re-issue check still sees a block that compares a line without one.
+    function void compare_lines();
+      forever begin
+        host_line line = null;
+        read_issue read = null;
+        int index = -1;
+        int older = 0;
+        bit shadow = shadow_line != null && cycle <= shadow_until;
+        bit in_shadow = 0;
+        bit on_arrival;
+        if (stopped) return;
+        foreach (lines[i]) begin
+          if (lines[i].waiting && !(shadow && lines[i] == shadow_line)) begin
+            line = lines[i];
+            break;
+          end
+        end
+        if (line == null) begin
+          foreach (lines[i]) begin
+            if (lines[i].issued && !lines[i].compared) begin
+              line = lines[i];
+              break;
+            end
+            if (lines[i].shown < 0) older++;
+          end
+          if (line == null) return;
+          in_shadow = shadow;
+        end
+        foreach (issues[i]) begin
+          if (issues[i].line == line) begin
+            read = issues[i];
+            index = i;
+          end
+        end
+        if (read == null || cycle < read.last_cycle) return;
+        issues.delete(index);
+        on_arrival = cycle == read.last_cycle && older < 2 && cycle > late_compare + 2 * COMPARE_SHADOW;
+        if (!on_arrival) late_compare = cycle;
+        if (!line.compared) begin
+          line.compared = 1;
+          line.on_arrival = on_arrival;
+          if (!on_arrival) late_compares++;
+        end
+        if (in_shadow || line == shadow_line) shadow_line = null;
+        line.waiting = 0;
+        evaluate(read, on_arrival);
+        if (line.waiting && !in_shadow) begin
+          shadow_line = line;
+          shadow_until = cycle + COMPARE_SHADOW;
+        end
+      end
+    endfunction
+
+    // a line whose last beat is on the port has left the two places
+    function bit among_oldest(host_line line);
+      int older = 0;
+      foreach (lines[i]) begin
+        if (lines[i] == line) return older < 2;
+        if (lines[i].shown < 0) older++;
+      end
+      return 0;
+    endfunction
+
     // per-cycle check of every pin
     function void clock(sample_t pins);
       int reference;
@@ -942,8 +1178,8 @@
       for (int c = 0; c < 2; c++) begin
         if (pins.parity_p0[c] != ^pins.ca[c].p0 || pins.parity_p1[c] != ^pins.ca[c].p1) bench_error($sformatf("channel %0d CA parity wrong", c));
       end
-      reference = fenced[0] ? 1 : 0;
-      if (channel_active(0) && channel_active(1) && pins.ca[0] != pins.ca[1]) begin
+      reference = fenced[0] || alert_deferred(0) ? 1 : 0;
+      if (channel_active(0) && channel_active(1) && !alert_deferred(0) && !alert_deferred(1) && pins.ca[0] != pins.ca[1]) begin
         bench_error($sformatf("channels disagree on the CA bus (address p0, p1, chip selects): %h against %h", pins.ca[0], pins.ca[1]));
       end
       for (int c = 0; c < 2; c++) begin
@@ -1018,7 +1254,7 @@
           void'(count(c ? CNT_DROP1 : CNT_DROP0));
         end
       end
-      while (issues.size() > 0 && cycle >= issues[0].last_cycle && !stopped) evaluate(issues.pop_front());
+      compare_lines();
 
       check_host_port(pins);
       check_error_outputs(pins);
@@ -1045,6 +1281,7 @@
         host_line line = lines[0];
         int beat = line.beats_out;
         if (line.state == WAITING) bench_error($sformatf("line 0x%h returned before both channels' words had compared", line.key));
+        if (beat == 3 && line.shown < 0) line.shown = cycle;
         if (pins.rd_last != (beat == 3)) bench_error($sformatf("sch_rd_last is %0d on beat %0d", pins.rd_last, beat));
         if (beat > 0 && pins.rd_err != line.err_seen) bench_error("sch_rd_err changes within a line");
         line.err_seen = pins.rd_err;
--- a/tb/penpont_bench.sv
+++ b/tb/penpont_bench.sv
@@ -2032,6 +2032,7 @@
       "buffer": test_buffer();
       default: bench_error($sformatf("no run called %s", test_name));
     endcase
+    if (!core_in_reset) model.check_end();
     bench_note($sformatf("%0d lines returned, %0d latency checks, counters %p", model.lines_returned, model.latency_checked, model.counters));
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
