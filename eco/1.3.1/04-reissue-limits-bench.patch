--- a/tb/penpont_bench.sv
+++ b/tb/penpont_bench.sv
@@ -1327,6 +1327,230 @@
     send(make_command(PREA));
   endtask
 
+  // lines at the host port in return order, and whether the sequencer was busy meanwhile
+  int watch_id = 0;
+  logic [127:0] watched_beats [$];
+  bit watched_errors [$];
+  bit watched_busy;
+
+  task automatic watch_returns(int id);
+    while (watch_id == id) begin
+      @(posedge clk);
+      if (watch_id != id) break;
+      if (sch_seq_busy) watched_busy = 1;
+      if (sch_rd_valid && sch_rd_ready) begin
+        watched_beats.push_back(sch_rd_data);
+        if (sch_rd_last) watched_errors.push_back(sch_rd_err);
+      end
+    end
+  endtask
+
+  task automatic start_watch();
+    int id = ++watch_id;
+    watched_beats.delete();
+    watched_errors.delete();
+    watched_busy = 0;
+    fork
+      watch_returns(id);
+    join_none
+  endtask
+
+  // lines never written, so each carries its own initial data; a line with an error status carries zero
+  task automatic expect_returns(string what, logic [29:0] keys [$], bit errors [$]);
+    watch_id++;
+    if (watched_errors.size() != keys.size() || watched_beats.size() != 4 * keys.size()) begin
+      bench_error($sformatf("%s: %0d lines and %0d beats returned, expected %0d lines", what, watched_errors.size(), watched_beats.size(), keys.size()));
+      return;
+    end
+    foreach (keys[i]) begin
+      if (watched_errors[i] != errors[i]) bench_error($sformatf("%s: line 0x%h returned with sch_rd_err %0d, expected %0d", what, keys[i], watched_errors[i], errors[i]));
+      for (int k = 0; k < 4; k++) begin
+        logic [127:0] expected = errors[i] ? '0 : initial_beat(keys[i], k);
+        if (watched_beats[4 * i + k] != expected) begin
+          bench_error($sformatf("%s: return %0d beat %0d is 0x%h, expected line 0x%h", what, i, k, watched_beats[4 * i + k], keys[i]));
+          return;
+        end
+      end
+    end
+  endtask
+
+  // CNT_REISSUE and CNT_RDERR over AHB, against their values at the start of a run
+  int reissue_base;
+  int read_error_base;
+
+  task automatic read_counter(int index, output int value);
+    logic [31:0] data;
+    reg_read(REG_COUNTER + 12'(4 * index), data);
+    value = int'(data[15:0]);
+  endtask
+
+  task automatic mark_counts();
+    read_counter(CNT_REISSUE, reissue_base);
+    read_counter(CNT_RDERR, read_error_base);
+  endtask
+
+  task automatic expect_counts(string what, int reissues, int read_errors);
+    int reissue_now;
+    int read_error_now;
+    read_counter(CNT_REISSUE, reissue_now);
+    read_counter(CNT_RDERR, read_error_now);
+    if (reissue_now - reissue_base != reissues || read_error_now - read_error_base != read_errors) begin
+      bench_error($sformatf("%s: CNT_REISSUE rose by %0d and CNT_RDERR by %0d, expected %0d and %0d", what, reissue_now - reissue_base, read_error_now - read_error_base, reissues, read_errors));
+    end
+  endtask
+
+  // sequences from index from on, as the model matched them at the CA pins
+  function automatic int reissues_of(int from, logic [29:0] key);
+    int found = 0;
+    for (int i = from; i < model.sequence_kinds.size(); i++) begin
+      if (model.sequence_kinds[i] == REISSUE && model.sequence_lines[i].key == key) found++;
+    end
+    return found;
+  endfunction
+
+  function automatic string sequence_text(int from);
+    string text = "";
+    for (int i = from; i < model.sequence_kinds.size(); i++) begin
+      if (model.sequence_kinds[i] == REPLAY) text = {text, " replay"};
+      else text = {text, $sformatf(" re-issue 0x%h", model.sequence_lines[i].key)};
+    end
+    return text;
+  endfunction
+
+  function automatic int later_latency();
+    return model.rdlat[0] > model.rdlat[1] ? model.rdlat[0] : model.rdlat[1];
+  endfunction
+
+  // A line withheld on every try is re-issued REISSUE_MAX times and then returned with an error status.
+  task automatic reissue_limits();
+    for (int limit = 1; limit >= 0; limit--) begin
+      string what = $sformatf("REISSUE_MAX %0d", limit);
+      int column = 'h10 + 'h10 * limit;
+      logic [29:0] key = line_key(5'd7, 18'd50, 11'(column));
+      fault_t fault = line_fault(7, 50, column);
+      int from = model.sequence_kinds.size();
+      uncorrectable(fault, 1);
+      for (int c = 0; c < 2; c++) begin
+        repeat (limit + 1) dram[c].add_fault(fault);
+      end
+      reg_write(REG_ERRCFG, {21'd0, 3'(limit), 8'd0});
+      mark_counts();
+      open_row(7, 50);
+      wait_issued();
+      start_watch();
+      read_line(7, 50, column);
+      wait_quiet();
+      expect_returns(what, '{key}, '{1});
+      if (sequence_text(from) != (limit == 1 ? $sformatf(" re-issue 0x%h", key) : "")) begin
+        bench_error($sformatf("%s: sequences%s, expected %0d re-issues of line 0x%h", what, sequence_text(from), limit, key));
+      end
+      if (limit == 0 && watched_busy) bench_error($sformatf("%s: sch_seq_busy rose for a line returned with an error at once", what));
+      expect_counts(what, limit, 1);
+      reg_check(REG_ERRLOG, "ERRLOG");
+      reg_check(REG_ERRADDR, "ERRADDR");
+    end
+    reg_write(REG_ERRCFG, {21'd0, 3'd2, 8'd0});
+  endtask
+
+  // Three lines, each with a missing return on channel 1, withheld while a replay waits (SEQ_QUIET 48). At most two
+  // of them wait at once and either may be re-issued first, so the order of the re-issues is only printed. In the
+  // first pass the alert is 18 cycles before the first line's word 3 and the replay must go first. In the second it
+  // is 4 cycles before, where that line's re-issue may also go first.
+  task automatic lines_behind_replay();
+    int offsets [2] = '{-18, -4};
+    reg_write(REG_SEQCFG, {6'd0, 10'd315, 8'd48, 2'd0, 6'd4});
+    for (int pass = 0; pass < 2; pass++) begin
+      string what = $sformatf("three lines behind a replay, alert %0d cycles from word 3", offsets[pass]);
+      logic [127:0] beats [4];
+      logic [29:0] keys [$];
+      int from = model.sequence_kinds.size();
+      int starts = model.sequence_starts.size();
+      int issue;
+      int word3;
+      int target;
+      keys.delete();
+      mark_counts();
+      open_row(8, 51);
+      random_line(beats);
+      dram[0].discard_next_write = 1;
+      write_line(9, 52, 'h10 + 'h40 * pass, beats);
+      for (int i = 0; i < 3; i++) begin
+        int column = 'h10 * (i + 1) + 'h40 * pass;
+        fault_t fault = line_fault(8, 51, column);
+        fault.drop = 1'b1;
+        dram[1].add_fault(fault);
+        keys.push_back(line_key(5'd8, 18'd51, 11'(column)));
+      end
+      start_watch();
+      line_gap = 4;
+      foreach (keys[i]) send(make_command(RD, 8, 0, 'h10 * (i + 1) + 'h40 * pass));
+      wait_issued();
+      line_gap = 0;
+
+      // the alert, after the last RD has issued so that no read waits for the replay
+      issue = model.line_issues[$ - 2];
+      word3 = issue + later_latency() + 3;
+      target = word3 + offsets[pass];
+      if (target < cycle + 2) bench_error($sformatf("%s: the reads issued too late for the alert", what));
+      dram[0].alert_at[target] = 1;
+      while (cycle < model.line_issues[$ - 1] + later_latency() + 3 + REACTION) @(posedge clk);
+      if (pass == 0 && model.sequence_starts.size() != starts) bench_error($sformatf("%s: a sequence started before the second line was withheld", what));
+      wait_quiet();
+
+      expect_returns(what, keys, '{0, 0, 0});
+      if (model.sequence_kinds.size() - from != 4) begin
+        bench_error($sformatf("%s: sequences%s, expected one replay and one re-issue of each line", what, sequence_text(from)));
+      end else if (pass == 0 && model.sequence_kinds[from] != REPLAY) begin
+        bench_error($sformatf("%s: sequences%s, expected the replay first", what, sequence_text(from)));
+      end
+      foreach (keys[i]) begin
+        if (reissues_of(from, keys[i]) != 1) bench_error($sformatf("%s: line 0x%h re-issued %0d times", what, keys[i], reissues_of(from, keys[i])));
+      end
+      bench_note($sformatf("%s: sequences%s", what, sequence_text(from)));
+      expect_counts(what, 3, 0);
+      expect_stored(9, 52, 'h10 + 'h40 * pass, beats);
+    end
+  endtask
+
+  // The second line's words arrive 12 cycles after the first's, when the first is already withheld, so it is
+  // compared only after the first line's re-issue has compared. SEQ_GAP 4 and a single restored row end that
+  // re-issue before its words are back, so a block that gave the second line its verdict on arrival would start
+  // the second re-issue earlier.
+  task automatic withheld_behind_waiting();
+    string what = "line withheld behind a waiting line";
+    logic [29:0] keys [$];
+    int from = model.sequence_kinds.size();
+    int starts = model.sequence_starts.size();
+    int compared;
+    reg_write(REG_SEQCFG, {6'd0, 10'd315, 8'd16, 2'd0, 6'd4});
+    mark_counts();
+    send(make_command(PREA));
+    open_row(10, 53);
+    wait_issued();
+    for (int i = 0; i < 2; i++) begin
+      fault_t fault = line_fault(10, 53, 'h10 * (i + 1));
+      fault.drop = 1'b1;
+      dram[1].add_fault(fault);
+      keys.push_back(line_key(5'd10, 18'd53, 11'('h10 * (i + 1))));
+    end
+    start_watch();
+    line_gap = 12;
+    foreach (keys[i]) send(make_command(RD, 10, 0, 'h10 * (i + 1)));
+    wait_quiet();
+    line_gap = 0;
+
+    expect_returns(what, keys, '{0, 0});
+    if (sequence_text(from) != $sformatf(" re-issue 0x%h re-issue 0x%h", keys[0], keys[1])) begin
+      bench_error($sformatf("%s: sequences%s, expected the two re-issues in RD order", what, sequence_text(from)));
+      return;
+    end
+    compared = model.sequence_starts[starts] + 2 * model.seq_gap + later_latency() + 3;
+    if (model.sequence_starts[starts + 1] <= compared) begin
+      bench_error($sformatf("%s: second re-issue started in cycle %0d, before the first re-issue's words were back in cycle %0d", what, model.sequence_starts[starts + 1], compared));
+    end
+    expect_counts(what, 2, 0);
+  endtask
+
   task automatic test_reissue();
     fault_t fault;
     logic [127:0] fresh [4];
@@ -1421,6 +1645,9 @@
     check_status();
     secded_sweep();
     replay_meets_reissue();
+    reissue_limits();
+    lines_behind_replay();
+    withheld_behind_waiting();
     check_status();
   endtask
 
