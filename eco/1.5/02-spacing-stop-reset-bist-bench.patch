diff --git a/tb/penpont_bench.sv b/tb/penpont_bench.sv
--- a/tb/penpont_bench.sv
+++ b/tb/penpont_bench.sv
@@ -108,10 +108,19 @@ module penpont_bench
     forever #1.25 hclk = ~hclk;
   end
 
+  // a stretched low phase moves the TAP's edges against the core clock
+  real tck_stretch = 0.0;
+
   initial begin
     tck = 1'b0;
     #3.171;
-    forever #10 tck = ~tck;
+    forever begin
+      #10 tck = ~tck;
+      if (!tck && tck_stretch > 0.0) begin
+        #(tck_stretch);
+        tck_stretch = 0.0;
+      end
+    end
   end
 
   assign ahb_hready = ahb_hreadyout;
@@ -135,6 +144,8 @@ module penpont_bench
   logic [127:0] beat_plan [$];
   int line_gap = 0;
   int last_line_accept = -1000;
+  int command_gap [$];
+  int last_accept = -1000;
   int rd_ready_percent = 100;
   bit hold_writes = 0;
 
@@ -191,12 +202,27 @@ module penpont_bench
     pins.err_fatal = err_fatal;
   endfunction
 
+  // RD and WR on a channel at least four cycles apart, from the scheduler or the sequencer
+  int last_line_issue [2] = '{-1000, -1000};
+
+  function automatic void check_line_spacing();
+    for (int c = 0; c < 2; c++) begin
+      command_t command;
+      if (!ca_decode(pins.ca[c], command) || !(command.op inside {RD, WR})) continue;
+      if (cycle < last_line_issue[c] + 4) begin
+        bench_error($sformatf("channel %0d: %s issued %0d cycles after the previous RD or WR, DRAM timing needs four", c, command_text(command), cycle - last_line_issue[c]));
+      end
+      last_line_issue[c] = cycle;
+    end
+  endfunction
+
   // monitor, models and drivers, one pass per clk edge
   always @(posedge clk) begin
     logic [159:0] word [2];
     bit valid [2];
     cycle++;
     sample_pins();
+    check_line_spacing();
 
     // core reset
     if (!rst_n) begin
@@ -259,9 +285,12 @@ module penpont_bench
     // scheduler command port
     if (sch_cmd_valid && sch_cmd_ready) begin
       if (sch_cmd_op == RD || sch_cmd_op == WR) last_line_accept = cycle;
+      last_accept = cycle;
       void'(command_plan.pop_front());
+      void'(command_gap.pop_front());
     end
-    if (command_plan.size() > 0 && !((command_plan[0].op == RD || command_plan[0].op == WR) && cycle + 1 < last_line_accept + line_gap)) begin
+    if (command_plan.size() > 0 && !((command_plan[0].op == RD || command_plan[0].op == WR) && cycle + 1 < last_line_accept + line_gap)
+        && cycle + 1 >= last_accept + command_gap[0]) begin
       sch_cmd_valid <= 1'b1;
       sch_cmd_op <= command_plan[0].op;
       sch_cmd_bank <= command_plan[0].bank;
@@ -351,8 +380,9 @@ module penpont_bench
     foreach (bench_row[bank]) bench_row[bank] = -1;
   endfunction
 
-  function automatic void send(command_t command);
+  function automatic void send(command_t command, int gap = 0);
     command_plan.push_back(command);
+    command_gap.push_back(gap);
     case (command.op)
       ACT: bench_row[command.bank] = int'(command.row);
       PRE: bench_row[command.bank] = -1;
@@ -1068,9 +1098,52 @@ module penpont_bench
     read_line(5, 8, 'h30);
     wait_quiet();
     check_status();
+    read_after_replay();
     alert_edges();
   endtask
 
+  // A RD accepted just before an alert waits for the replay, which restores its bank last, and leaves at least
+  // SEQ_GAP after the replay's last command.
+  task automatic read_after_replay();
+    string what = "RD accepted just before an alert";
+    logic [127:0] beats [4];
+    int from;
+    int sequences;
+    int write_accept;
+    core_reset_pulse();
+    reg_write(REG_SEQCFG, {6'd0, 10'd315, 8'd16, 2'd0, 6'd8});
+    send(make_command(PREA));
+    open_row(0, 7);
+    open_row(5, 55);
+    random_line(beats);
+    send_beats(beats);
+    wait_issued();
+    sequences = model.sequence_ends.size();
+    dram[0].discard_next_write = 1;
+    send(make_command(WR, 0, 0, 'h10));
+    wait_sent();
+    write_accept = last_accept;
+    from = model.scheduler_issues.size();
+    send(make_command(RD, 5, 0, 'h20), 6);
+    dram[0].alert_at[write_accept + 8] = 1;
+    wait_quiet();
+    if (model.sequence_ends.size() != sequences + 1 || model.scheduler_issues.size() != from + 2) begin
+      bench_error($sformatf("%s: %0d sequences and %0d commands, expected one replay, the WR and the RD", what, model.sequence_ends.size() - sequences, model.scheduler_issues.size() - from));
+    end else begin
+      issued_t read = model.scheduler_issues[from + 1];
+      int last = model.sequence_ends[sequences];
+      bench_note($sformatf("%s: accepted in cycle %0d, replay from cycle %0d to %0d, RD issued in cycle %0d", what, read.accepted, model.sequence_starts[sequences], last, read.issue));
+      if (read.accepted != write_accept + 6 || read.issue < model.sequence_starts[sequences]) begin
+        bench_error($sformatf("%s: accepted in cycle %0d and issued in cycle %0d, before the replay", what, read.accepted, read.issue));
+      end else if (read.issue < last + model.seq_gap) begin
+        bench_error($sformatf("%s: issued %0d cycles after the replay's last command, SEQ_GAP is %0d", what, read.issue - last, model.seq_gap));
+      end
+    end
+    read_line(0, 7, 'h10);
+    wait_quiet();
+    check_status();
+  endtask
+
   // A replay queued by an alert on one channel, run after a core reset so that it repeats exactly and a second alert can be
   // placed at any cycle of it. The other channel can first be fenced by eight uncorrectable beats, the default ERR_THRESH.
   task automatic edge_stimulus(int channel, bit with_write, bit restore, bit fence_other, int second, output int base, output int first_alert);
@@ -1674,6 +1747,45 @@ module penpont_bench
     check_status();
   endtask
 
+  // The block stops with one RD in flight and one accepted but not issued. Both return with sch_rd_err, in order.
+  task automatic stop_with_read_waiting();
+    string what = "stop with a RD accepted and not issued";
+    logic [29:0] keys [$] = '{line_key(5'd2, 18'd26, 11'h10), line_key(5'd2, 18'd26, 11'h20)};
+    int start;
+    int read_accept;
+    core_reset_pulse();
+    reg_write(REG_ERRCFG, {21'd0, 3'd2, 8'd1});
+    send(make_command(PREA));
+    open_row(2, 26);
+    wait_issued();
+    mark_counts();
+
+    // channel 0 fenced by its own alert, and its replay run on channel 1
+    dram[0].alert_at[cycle + 2] = 1;
+    clocks(4);
+    wait_quiet();
+    if (!model.fenced[0] || model.sequence_ends.size() != 1) bench_error($sformatf("%s: channel 0 not fenced after one replay", what));
+
+    // the alert on the last channel comes two cycles after the second RD is accepted
+    start_watch();
+    send(make_command(RD, 2, 0, 'h10));
+    wait_sent();
+    read_accept = last_accept + 4;
+    send(make_command(RD, 2, 0, 'h20), 4);
+    dram[1].alert_at[read_accept + 2] = 1;
+    start = cycle;
+    while (watched_errors.size() < keys.size() && cycle < start + 500) @(posedge clk);
+    if (!model.stopped || model.scheduler_issues[$].command.op != RD || model.scheduler_issues[$].command.col != 'h10) begin
+      bench_error($sformatf("%s: the block did not stop with the second RD still waiting", what));
+    end
+    expect_returns(what, keys, '{1, 1});
+    expect_counts(what, 0, 2);
+    reg_check(REG_ERRLOG, "ERRLOG");
+    wait_quiet();
+    check_status();
+    core_reset_pulse();
+  endtask
+
   task automatic test_fence();
     fault_t fault;
     logic [127:0] earlier [4];
@@ -1739,6 +1851,7 @@ module penpont_bench
     read_line(0, 2, 'h20);
     wait_quiet();
     check_status();
+    stop_with_read_waiting();
   endtask
 
   task automatic fill_history(int count, int first_column);
@@ -1891,6 +2004,104 @@ module penpont_bench
     check_status();
   endtask
 
+  // The scheduler's commands from index from on: every one at the pins, none closer to the one before than its
+  // spacing, and RD and WR four cycles apart. With sch_cmd_ready high the spacing is the distance at acceptance.
+  function automatic void expect_spacing(string what, int from, int commands);
+    int last_line = -1000;
+    if (model.scheduler_issues.size() - from != commands) begin
+      bench_error($sformatf("%s: %0d commands issued, expected %0d", what, model.scheduler_issues.size() - from, commands));
+      return;
+    end
+    for (int i = from; i < model.scheduler_issues.size(); i++) begin
+      issued_t current = model.scheduler_issues[i];
+      if (i > from) begin
+        issued_t previous = model.scheduler_issues[i - 1];
+        if (current.spacing != current.accepted - previous.accepted) begin
+          bench_error($sformatf("%s: %s accepted %0d cycles after %s with sch_cmd_ready low in between", what, command_text(current.command),
+                                current.accepted - previous.accepted, command_text(previous.command)));
+        end
+        if (current.issue - previous.issue < current.accepted - previous.accepted) begin
+          bench_error($sformatf("%s: %s issued %0d cycles after %s, accepted %0d cycles after it", what, command_text(current.command),
+                                current.issue - previous.issue, command_text(previous.command), current.accepted - previous.accepted));
+        end
+      end
+      if (current.command.op inside {RD, WR}) begin
+        if (current.issue < last_line + 4) begin
+          bench_error($sformatf("%s: %s issued %0d cycles after the previous RD or WR", what, command_text(current.command), current.issue - last_line));
+        end
+        last_line = current.issue;
+      end
+    end
+  endfunction
+
+  // a RD, then three WRs with their data already in, the first to the RD's line, so that all three wait for the read
+  task automatic writes_behind_read(int write_gap);
+    string what = $sformatf("WRs accepted %0d cycles apart behind a RD of the first one's line", write_gap);
+    logic [127:0] beats [4];
+    int from;
+    open_row(9, 99);
+    for (int i = 0; i < 3; i++) begin
+      random_line(beats);
+      send_beats(beats);
+    end
+    wait_issued();
+    from = model.scheduler_issues.size();
+    send(make_command(RD, 9, 0, 'h0));
+    send(make_command(WR, 9, 0, 'h0), 4);
+    send(make_command(WR, 9, 0, 'h10), write_gap);
+    send(make_command(WR, 9, 0, 'h20), write_gap);
+    wait_quiet();
+    expect_spacing(what, from, 4);
+    for (int i = 0; i < 3; i++) read_line(9, 99, 'h10 * i);
+    wait_quiet();
+  endtask
+
+  // a RD that waits for a write's window, with four RDs accepted four cycles apart behind it
+  task automatic reads_behind_write();
+    string what = "RDs accepted four cycles apart behind a RD that waits for a write";
+    logic [127:0] beats [4];
+    int from;
+    open_row(0, 5);
+    open_row(1, 6);
+    random_line(beats);
+    send_beats(beats);
+    wait_issued();
+    from = model.scheduler_issues.size();
+    send(make_command(WR, 0, 0, 'h0));
+    send(make_command(RD, 0, 0, 'h0), 7);
+    for (int i = 0; i < 4; i++) send(make_command(RD, 1, 0, 'h10 * (i + 1)), 4);
+    wait_quiet();
+    expect_spacing(what, from, 6);
+  endtask
+
+  // PRE, ACT and RD of another bank behind a RD that waits, spaced for the DRAM's precharge and activate times
+  task automatic row_commands_behind_write();
+    string what = "PRE, ACT and RD accepted behind a RD that waits for a write";
+    logic [127:0] beats [4];
+    int from;
+    open_row(0, 5);
+    open_row(3, 30);
+    random_line(beats);
+    send_beats(beats);
+    wait_issued();
+    from = model.scheduler_issues.size();
+    send(make_command(WR, 0, 0, 'h20));
+    send(make_command(RD, 0, 0, 'h20), 7);
+    send(make_command(PRE, 3), 4);
+    send(make_command(ACT, 3, 31), 18);
+    send(make_command(RD, 3, 0, 'h10), 18);
+    wait_quiet();
+    expect_spacing(what, from, 5);
+  endtask
+
+  task automatic spacing_after_waits();
+    writes_behind_read(4);
+    writes_behind_read(1);
+    reads_behind_write();
+    row_commands_behind_write();
+    check_status();
+  endtask
+
   // a WR held in the issue stage for its data, with a RD in the decode stage and commands on other columns behind it
   task automatic decode_hold();
     logic [127:0] first [4];
@@ -1956,6 +2167,7 @@ module penpont_bench
   endtask
 
   task automatic test_buffer();
+    spacing_after_waits();
     decode_hold();
     buffer_full();
     check_status();
@@ -2046,12 +2258,126 @@ module penpont_bench
     check_status();
   endtask
 
+  // hclk cycles from the core reset's assertion to the end of the ERROR response of an access waiting for its acknowledge
+  localparam int RESET_ERROR_BOUND = 6;
+
+  function automatic void expect_reset_ports(string when);
+    string seen = "";
+    if (sch_cmd_ready || sch_wr_ready) seen = {seen, $sformatf(" sch_cmd_ready %0d sch_wr_ready %0d", sch_cmd_ready, sch_wr_ready)};
+    if (sch_rd_valid || sch_rd_data != 0 || sch_rd_last || sch_rd_err) seen = {seen, " read port not idle"};
+    if (err_lockstep) seen = {seen, " err_lockstep 1"};
+    if (!dfi0_cs_n_p0 || !dfi0_cs_n_p1 || dfi0_address_p0 != 0 || dfi0_address_p1 != 0 || dfi0_parity_p0 || dfi0_parity_p1) seen = {seen, " channel 0 CA not idle"};
+    if (!dfi1_cs_n_p0 || !dfi1_cs_n_p1 || dfi1_address_p0 != 0 || dfi1_address_p1 != 0 || dfi1_parity_p0 || dfi1_parity_p1) seen = {seen, " channel 1 CA not idle"};
+    if (dfi0_wrdata_en_p0 || dfi0_wrdata_en_p1 || dfi0_wrdata_p0 != 0 || dfi0_wrdata_p1 != 0 || dfi0_rddata_en_p0 || dfi0_rddata_en_p1) seen = {seen, " channel 0 data enables or write data not idle"};
+    if (dfi1_wrdata_en_p0 || dfi1_wrdata_en_p1 || dfi1_wrdata_p0 != 0 || dfi1_wrdata_p1 != 0 || dfi1_rddata_en_p0 || dfi1_rddata_en_p1) seen = {seen, " channel 1 data enables or write data not idle"};
+    if (seen != "") bench_error($sformatf("%s:%s", when, seen));
+  endfunction
+
+  // a register read whose data phase is under way when the core reset asserts
+  bit reset_access_waiting;
+  bit reset_access_done;
+  bit reset_access_error;
+  realtime reset_access_answer;
+  realtime reset_access_start;
+
+  task automatic access_across_reset();
+    reset_access_done = 0;
+    reset_access_error = 0;
+    while (ahb_busy) @(posedge hclk);
+    ahb_busy = 1;
+    @(posedge hclk);
+    ahb_hsel <= 1'b1;
+    ahb_htrans <= 2'b10;
+    ahb_haddr <= REG_ID;
+    ahb_hwrite <= 1'b0;
+    ahb_hsize <= 3'd2;
+    do @(posedge hclk); while (!ahb_hreadyout);
+    ahb_hsel <= 1'b0;
+    ahb_htrans <= 2'b00;
+    reset_access_start = $realtime;
+    reset_access_waiting = 1;
+    do begin
+      @(posedge hclk);
+      if (ahb_hresp) reset_access_error = 1;
+    end while (!ahb_hreadyout);
+    reset_access_answer = $realtime;
+    reset_access_done = 1;
+    ahb_busy = 0;
+  endtask
+
+  // The core reset asserted between two clk edges with a command and a write beat offered in every cycle and
+  // sch_rd_ready high half the time. Three NOPs keep each RD or WR four cycles from the next. The ports are
+  // sampled just after the assertion and at every edge while it lasts, and rst_n is held for six cycles or until
+  // the register read has answered.
+  task automatic reset_in_traffic(real phase);
+    string when = $sformatf("rst_n asserted %0.2f of a cycle after a clk edge", phase);
+    logic [127:0] beats [4];
+    realtime asserted;
+    int edges;
+    int answer;
+    send(make_command(PREA));
+    for (int bank = 0; bank < 8; bank++) open_row(bank, 40 + bank);
+    wait_issued();
+    for (int i = 0; i < 80; i++) begin
+      random_line(beats);
+      send_beats(beats);
+    end
+    clocks(40);
+    for (int i = 0; i < 80; i++) begin
+      send(make_command(WR, i % 4, 0, ((i / 4) % 8) << 4));
+      repeat (3) send(make_command(NOP));
+      send(make_command(RD, 4 + i % 4, 0, ((i / 4) % 8) << 4));
+      repeat (3) send(make_command(NOP));
+    end
+    rd_ready_percent = 50;
+    clocks(120);
+    reset_access_waiting = 0;
+    fork
+      access_across_reset();
+    join_none
+    wait (reset_access_waiting);
+    @(posedge clk);
+    if (!sch_cmd_valid || !sch_wr_valid) bench_error($sformatf("%s: the scheduler did not offer a command and a write beat", when));
+    #(clk_period * phase);
+    rst_n = 1'b0;
+    asserted = $realtime;
+    #(clk_period * 0.1);
+    expect_reset_ports($sformatf("%s, %0.2f ns after it", when, clk_period * 0.1));
+    edges = 0;
+    while ((edges < 6 || !reset_access_done) && edges < 200) begin
+      @(posedge clk);
+      edges++;
+      if ((sch_cmd_valid && sch_cmd_ready) || (sch_wr_valid && sch_wr_ready)) begin
+        bench_error($sformatf("%s: command or write beat handshake at edge %0d after it", when, edges));
+      end
+      expect_reset_ports($sformatf("%s, edge %0d after it", when, edges));
+    end
+
+    command_plan.delete();
+    command_gap.delete();
+    beat_plan.delete();
+    rd_ready_percent = 100;
+    forget_rows();
+    #(clk_period * 0.21);
+    rst_n = 1'b1;
+    wait (!core_in_reset);
+    if (!reset_access_done || !reset_access_error) begin
+      bench_error($sformatf("%s: the register read waiting for its acknowledge was not answered with ERROR", when));
+    end else begin
+      answer = $rtoi((reset_access_answer - asserted) / 2.5) + 1;
+      bench_note($sformatf("%s: the register read waiting for its acknowledge since %0.2f ns before ended its ERROR response in hclk cycle %0d after it", when, asserted - reset_access_start, answer));
+      if (answer > RESET_ERROR_BOUND) bench_error($sformatf("%s: ERROR response ended in hclk cycle %0d after it, the bound is %0d", when, answer, RESET_ERROR_BOUND));
+    end
+    clocks(20);
+  endtask
+
   task automatic test_resets();
     logic [127:0] beats [4];
     logic [31:0] data;
     bit error;
     int edges;
     logic [11:0] untouched [7] = '{REG_ID, REG_RDLAT0, REG_RDLAT1, REG_WRLAT, REG_ERRCFG, REG_SEQCFG, REG_INJECT};
+    real reset_phases [4] = '{0.2, 0.45, 0.7, 0.85};
 
     // core reset in mid-traffic
     traffic_run = 1;
@@ -2064,6 +2390,7 @@ module penpont_bench
     #(clk_period * 0.3);
     rst_n = 1'b0;
     command_plan.delete();
+    command_gap.delete();
     beat_plan.delete();
     wait (traffic_done);
     clocks(3);
@@ -2088,6 +2415,14 @@ module penpont_bench
     wait_quiet();
     check_status();
 
+    // core reset asserted between clk edges in mid-traffic
+    foreach (reset_phases[i]) reset_in_traffic(reset_phases[i]);
+    send(make_command(PREA));
+    open_row(2, 7);
+    read_line(2, 7, 'h10);
+    wait_quiet();
+    check_status();
+
     // fabric reset in mid-traffic
     traffic_run = 1;
     fork
@@ -2260,6 +2595,91 @@ module penpont_bench
     end while (!data[17]);
   endtask
 
+  // One BIST run on the idle block, with the core reset asserted a given time after the request's Update-DR, or
+  // as soon as a register read shows done where that time is negative. Longer tck low phases during the march
+  // move the TAP's edges against done. Returns the MBIST capture after the reset, and checks that BIST holds
+  // done and the fail bits across the reset, or reads zero after a reset during the run.
+  task automatic bist_run_reset(real stretch, real after, output logic [13:0] capture, output real done_read);
+    logic [63:0] out;
+    logic [31:0] data;
+    logic [31:0] held;
+    realtime requested;
+    tap_data(14, 64'd0, out);
+    tap_data(14, 64'd1, out);
+    requested = $realtime;
+    model.bist_started = 1;
+    model.bist_cycle = cycle;
+    tck_stretch = stretch;
+    done_read = -1.0;
+    if (after < 0.0) begin
+      bist_wait(20000, data);
+      done_read = $realtime - requested;
+      if (data[9:0] != 0) bench_error($sformatf("memory BIST failed macros 0x%h", data[9:0]));
+    end else begin
+      #(after);
+    end
+    rst_n = 1'b0;
+    clocks(6);
+    #(clk_period * 0.21);
+    rst_n = 1'b1;
+    wait (!core_in_reset);
+    clocks(4);
+    reg_read(REG_BIST, held);
+    tap_data(14, 64'd1, out);
+    capture = out[13:0];
+    if (capture[11] ? held != {14'd0, 1'b1, 7'd0, capture[10:1]} : held != 0) begin
+      bench_error($sformatf("BIST reads 0x%h after the core reset, and the MBIST capture is 0x%h", held, capture));
+    end
+  endtask
+
+  // A core reset at any time after done leaves done and the result in the MBIST capture, and a reset before done
+  // ends the run with nothing taken. Done comes a fixed number of core cycles after the request, so the earliest
+  // reset that leaves the result must not move with the TAP's edges. It is found to half a nanosecond with the
+  // edges as they run and moved by half a tck period.
+  task automatic bist_reset_after_done();
+    localparam logic [13:0] DONE = 14'h0801;
+    localparam logic [13:0] NOT_DONE = 14'h0001;
+    logic [3:0] captured;
+    logic [13:0] capture;
+    logic [63:0] out;
+    logic [31:0] data;
+    real done_read;
+    real unused;
+    real stretches [2] = '{0.0, 10.0};
+    real earliest [2];
+    cycle_limit = cycle + 80000;
+    tap_idle(1);
+    tap_instruction(4'b1000, captured);
+    bist_run_reset(0.0, -1.0, capture, done_read);
+    if (capture != DONE) bench_error($sformatf("MBIST capture 0x%h after a core reset that followed a read of done, expected 0x%h", capture, DONE));
+    foreach (stretches[i]) begin
+      real low = done_read - 60.0;
+      real high = done_read;
+      bist_run_reset(stretches[i], low, capture, unused);
+      if (capture != NOT_DONE) bench_error($sformatf("MBIST capture 0x%h after a core reset %0.2f ns after the request, expected 0x%h", capture, low, NOT_DONE));
+      while (high - low > 0.5) begin
+        real middle = (low + high) / 2.0;
+        bist_run_reset(stretches[i], middle, capture, unused);
+        if (capture == DONE) high = middle;
+        else if (capture == NOT_DONE) low = middle;
+        else begin
+          bench_error($sformatf("MBIST capture 0x%h after a core reset %0.2f ns after the request", capture, middle));
+          break;
+        end
+      end
+      earliest[i] = high;
+      bench_note($sformatf("BIST: done read %0.2f ns after the request, earliest reset that leaves the result %0.2f ns with tck stretched %0.1f ns", done_read, high, stretches[i]));
+    end
+    if (earliest[1] - earliest[0] > 4 * clk_period || earliest[0] - earliest[1] > 4 * clk_period) begin
+      bench_error($sformatf("BIST: the earliest core reset that leaves done in the MBIST capture moves with the TAP's edges, %0.2f ns and %0.2f ns after the request", earliest[0], earliest[1]));
+    end
+    tap_data(14, 64'd0, out);
+    clocks(20);
+    reg_read(REG_BIST, data);
+    if (data != 0) bench_error($sformatf("BIST reads 0x%h after run was written 0", data));
+    cycle_limit = cycle + 30000;
+  endtask
+
   task automatic test_tap_bist();
     logic [3:0] codes [3] = '{4'b1111, 4'b0110, 4'b0000};
     logic [3:0] captured;
@@ -2324,6 +2744,7 @@ module penpont_bench
     reg_read(REG_BIST, data);
     if (data[16]) bench_error("memory BIST still busy after a TAP reset");
     core_reset_pulse();
+    bist_reset_after_done();
     send(make_command(PREA));
     open_row(0, 1);
     read_line(0, 1, 'h10);
diff --git a/tb/penpont_model.sv b/tb/penpont_model.sv
--- a/tb/penpont_model.sv
+++ b/tb/penpont_model.sv
@@ -18,12 +18,23 @@ package penpont_model_pkg;
   typedef enum int {WAITING, READY, FAILED, EITHER} line_state_e;
   typedef enum int {REPLAY, REISSUE} job_kind_e;
 
+  // a command's spacing is kept at the pins once it has waited, up to this many cycles
+  localparam int SPACING_LIMIT = 63;
+
   typedef struct {
     command_t command;
     int       accepted;
+    int       spacing;
     int       write_line;
   } queued_t;
 
+  typedef struct {
+    command_t command;
+    int       accepted;
+    int       spacing;
+    int       issue;
+  } issued_t;
+
   // pins of the block sampled at one clk edge
   typedef struct {
     bit           rst_n;
@@ -150,6 +161,7 @@ package penpont_model_pkg;
     int refill_delay = -1;
 
     queued_t queue [$];
+    issued_t scheduler_issues [$];
     write_entry writes [$];
     host_line lines [$];
     host_line unissued [$];
@@ -220,6 +232,9 @@ package penpont_model_pkg;
     int alert_cycle;
     write_entry replay_set [$];
     int last_scheduler_command;
+    int last_command_accept;
+    int offered_unready;
+    int last_line_command;
     int last_refresh;
     int last_write_data;
 
@@ -333,6 +348,9 @@ package penpont_model_pkg;
       replay_end = -1000;
       replay_set.delete();
       last_scheduler_command = -1000;
+      last_command_accept = -1000;
+      offered_unready = 0;
+      last_line_command = -1000;
       last_refresh = -100000;
       last_write_data = -1000;
       lsfc_valid = 0;
@@ -575,6 +593,10 @@ package penpont_model_pkg;
       end
       entry.command = command;
       entry.accepted = cycle;
+      entry.spacing = cycle - last_command_accept - offered_unready;
+      if (entry.spacing > SPACING_LIMIT) entry.spacing = SPACING_LIMIT;
+      last_command_accept = cycle;
+      offered_unready = 0;
       entry.write_line = -1;
       case (command.op)
         ACT: accept_row[command.bank] = int'(command.row);
@@ -699,7 +721,17 @@ package penpont_model_pkg;
         bench_error($sformatf("%s issued %0d cycles after an alert, before the replay", command_text(command), cycle - alert_cycle));
       end
       if (stopped && cycle > stop_cycle + GRACE) bench_error($sformatf("%s issued after the block stopped", command_text(command)));
+
+      // the scheduler's spacing kept, and SEQ_GAP after a sequence's last command
+      if (cycle < last_scheduler_command + entry.spacing) begin
+        bench_error($sformatf("%s issued %0d cycles after the previous scheduler command, its spacing is %0d", command_text(command), cycle - last_scheduler_command, entry.spacing));
+      end
+      if (cycle < sequence_end + seq_gap) begin
+        bench_error($sformatf("%s issued %0d cycles after the last command of a sequence, SEQ_GAP is %0d", command_text(command), cycle - sequence_end, seq_gap));
+      end
       last_scheduler_command = cycle;
+      if (command.op == RD || command.op == WR) last_line_command = cycle;
+      scheduler_issues.push_back('{command, entry.accepted, entry.spacing, cycle});
       if (command.op == RD || command.op == WR) line_issues.push_back(cycle);
 
       case (command.op)
@@ -921,10 +953,18 @@ package penpont_model_pkg;
         if (cycle < last_scheduler_command + seq_quiet) bench_error($sformatf("sequencer started %0d cycles after the last scheduler command (SEQ_QUIET %0d)", cycle - last_scheduler_command, seq_quiet));
         if (cycle < last_refresh + trfc) bench_error($sformatf("sequencer started %0d cycles after REF (TRFC %0d)", cycle - last_refresh, trfc));
         if (cycle <= last_write_data) bench_error("sequencer started before every issued write's data had left");
-      end else if (cycle != sequence_last + seq_gap) begin
-        bench_error($sformatf("sequencer commands %0d cycles apart, SEQ_GAP is %0d", cycle - sequence_last, seq_gap));
+      end else begin
+        // a RD or WR of a sequence also waits for four cycles after the previous RD or WR
+        command_t seen;
+        int expected = sequence_last + seq_gap;
+        if (ca_decode(ca, seen) && (seen.op == RD || seen.op == WR) && last_line_command + 4 > expected) expected = last_line_command + 4;
+        if (cycle != expected) bench_error($sformatf("sequencer command %0d cycles after the previous one, expected %0d (SEQ_GAP %0d)", cycle - sequence_last, expected - sequence_last, seq_gap));
       end
       sequence_last = cycle;
+      begin
+        command_t seen;
+        if (ca_decode(ca, seen) && (seen.op == RD || seen.op == WR)) last_line_command = cycle;
+      end
       if (alternatives.size() > 0) resolve_order(ca);
       if (stopped) return;
       if (steps.size() == 0) begin
@@ -1346,7 +1386,8 @@ package penpont_model_pkg;
         end
       end
 
-      // handshakes
+      // handshakes, and the cycles in which a command waits for sch_cmd_ready, which do not count to its spacing
+      if (pins.cmd_valid && !pins.cmd_ready && pins.command.op != NOP) offered_unready++;
       if (pins.cmd_valid && pins.cmd_ready) begin
         if (stopped && cycle > stop_cycle + GRACE) bench_error("command accepted after the block stopped");
         if (bist_started && cycle > bist_cycle + GRACE) bench_error("command accepted after memory BIST started");
