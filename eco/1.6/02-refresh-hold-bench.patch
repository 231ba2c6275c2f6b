diff --git a/tb/penpont_bench.sv b/tb/penpont_bench.sv
--- a/tb/penpont_bench.sv
+++ b/tb/penpont_bench.sv
@@ -2094,11 +2094,54 @@ module penpont_bench
     expect_spacing(what, from, 5);
   endtask
 
+  // A REF that waits behind a RD held for a write's window and behind a PREA, then an ACT sent TRFC after the REF's
+  // acceptance. The spacing of 63 alone would let the ACT out early by as many cycles as the REF waited.
+  task automatic refresh_behind_write();
+    string what = "ACT accepted TRFC after a REF that waited";
+    logic [127:0] beats [4];
+    int refresh_cycles = model.trfc;
+    int from;
+    issued_t refresh;
+    issued_t activate;
+    open_row(0, 1);
+    random_line(beats);
+    send_beats(beats);
+    wait_issued();
+
+    // a delay carried from earlier commands is taken up first, so the REF waits for the RD alone
+    clocks(64);
+    from = model.scheduler_issues.size();
+    send(make_command(WR, 0, 0, 'h0));
+    send(make_command(RD, 0, 0, 'h0), 6);
+    send(make_command(PREA), 18);
+    send(make_command(REF), 18);
+    send(make_command(ACT, 0, 1), refresh_cycles);
+    wait_quiet();
+    if (model.scheduler_issues.size() - from != 5) begin
+      bench_error($sformatf("%s: %0d commands issued, expected 5", what, model.scheduler_issues.size() - from));
+      return;
+    end
+    refresh = model.scheduler_issues[from + 3];
+    activate = model.scheduler_issues[from + 4];
+    bench_note($sformatf("%s: REF accepted in cycle %0d and issued in cycle %0d, ACT accepted in cycle %0d and issued in cycle %0d, TRFC %0d",
+                         what, refresh.accepted, refresh.issue, activate.accepted, activate.issue, refresh_cycles));
+    if (refresh.issue <= refresh.accepted + 4) begin
+      bench_error($sformatf("%s: REF accepted in cycle %0d issued in cycle %0d without waiting, so the refresh hold went untested", what, refresh.accepted, refresh.issue));
+    end
+    if (activate.accepted != refresh.accepted + refresh_cycles) begin
+      bench_error($sformatf("%s: ACT accepted %0d cycles after the REF, expected %0d", what, activate.accepted - refresh.accepted, refresh_cycles));
+    end
+    if (activate.issue < refresh.issue + refresh_cycles) begin
+      bench_error($sformatf("%s: ACT issued %0d cycles after the REF, TRFC is %0d", what, activate.issue - refresh.issue, refresh_cycles));
+    end
+  endtask
+
   task automatic spacing_after_waits();
     writes_behind_read(4);
     writes_behind_read(1);
     reads_behind_write();
     row_commands_behind_write();
+    refresh_behind_write();
     check_status();
   endtask
 
diff --git a/tb/penpont_model.sv b/tb/penpont_model.sv
--- a/tb/penpont_model.sv
+++ b/tb/penpont_model.sv
@@ -236,6 +236,8 @@ package penpont_model_pkg;
     int offered_unready;
     int last_line_command;
     int last_refresh;
+    int refresh_time;
+    bit refresh_in_write;
     int last_write_data;
 
     // lockstep and injection
@@ -352,6 +354,8 @@ package penpont_model_pkg;
       offered_unready = 0;
       last_line_command = -1000;
       last_refresh = -100000;
+      refresh_time = trfc;
+      refresh_in_write = 0;
       last_write_data = -1000;
       lsfc_valid = 0;
       lsfc_injected = 0;
@@ -506,6 +510,9 @@ package penpont_model_pkg;
           seq_gap = data[5:0] == 0 ? 1 : int'(data[5:0]);
           seq_quiet = int'(data[15:8]);
           trfc = int'(data[25:16]);
+
+          // the core may have taken the new TRFC before a REF that issued while this write was open
+          if (refresh_in_write && trfc < refresh_time) refresh_time = trfc;
         end
         REG_LSCLR: begin
           if (data[0] && lsfc_valid && lsfc_injected && !lsfc_later) begin
@@ -534,6 +541,7 @@ package penpont_model_pkg;
           if (address >= REG_COUNTER && address < REG_COUNTER + 4 * COUNTERS && address[1:0] == 0) counters[(address - REG_COUNTER) / 4] = 0;
         end
       endcase
+      refresh_in_write = 0;
     endfunction
 
     // expected read value and the bits that are compared
@@ -729,6 +737,11 @@ package penpont_model_pkg;
       if (cycle < sequence_end + seq_gap) begin
         bench_error($sformatf("%s issued %0d cycles after the last command of a sequence, SEQ_GAP is %0d", command_text(command), cycle - sequence_end, seq_gap));
       end
+
+      // the refresh time, with TRFC as it was at the REF
+      if (cycle < last_refresh + refresh_time) begin
+        bench_error($sformatf("%s issued %0d cycles after the REF issued in cycle %0d, TRFC was %0d at that REF", command_text(command), cycle - last_refresh, last_refresh, refresh_time));
+      end
       last_scheduler_command = cycle;
       if (command.op == RD || command.op == WR) last_line_command = cycle;
       scheduler_issues.push_back('{command, entry.accepted, entry.spacing, cycle});
@@ -741,6 +754,8 @@ package penpont_model_pkg;
         REF: begin
           foreach (issue_row[bank]) issue_row[bank] = -1;
           last_refresh = cycle;
+          refresh_time = trfc;
+          refresh_in_write = register_write_open;
         end
         RD: begin
           host_line line = unissued.pop_front();
