diff --git a/tb/penpont_bench.sv b/tb/penpont_bench.sv
index 7eb7014..18ec995 100644
--- a/tb/penpont_bench.sv
+++ b/tb/penpont_bench.sv
@@ -428,10 +428,14 @@ module penpont_bench
     wait_issued();
   endtask
 
-  // AHB-Lite master
+  // AHB-Lite master, one access at a time for the run and the error-log software
+  bit ahb_busy = 0;
+
   task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data, output bit error, input logic [2:0] size = 3'd2);
     int waited = 0;
     bit first_error = 0;
+    while (ahb_busy) @(posedge hclk);
+    ahb_busy = 1;
     @(posedge hclk);
     ahb_hsel <= 1'b1;
     ahb_htrans <= 2'b10;
@@ -453,6 +457,7 @@ module penpont_bench
     end
     read_data = ahb_hrdata;
     error = ahb_hresp;
+    ahb_busy = 0;
     if (error && !first_error) bench_error($sformatf("AHB ERROR response to 0x%h took one cycle", address));
   endtask
 
@@ -473,11 +478,29 @@ module penpont_bench
     if (error) bench_error($sformatf("AHB read of 0x%h answered ERROR", address));
   endtask
 
+  // ERRLOG reads, judged once the run has drained while the error-log software runs
+  typedef struct {
+    logic [31:0] data;
+    int          first;
+    int          last;
+  } log_read_t;
+
+  log_read_t software_reads [$];
+  bit software_run = 0;
+  bit software_done = 1;
+
   task automatic reg_check(logic [11:0] address, string name = "");
     logic [31:0] data;
     logic [31:0] mask;
     logic [31:0] expected;
+    int first = cycle;
+    string text;
     reg_read(address, data);
+    if (address == REG_ERRLOG) begin
+      if (software_run || !software_done) software_reads.push_back('{data, first, cycle});
+      else if (!model.log_read_matches(data, first, cycle, text)) bench_error($sformatf("register ERRLOG (0x%h) reads 0x%h, expected %s", address, data, text));
+      return;
+    end
     expected = model.register_value(address, mask);
     // lines returned with an error status by the stop may log after it
     if (address == REG_ERRLOG && model.stopped && data[4:1] == 4'(LOG_READ_ERROR)) begin
@@ -2308,6 +2331,386 @@ module penpont_bench
     check_status();
   endtask
 
+  // error-log software of the random run
+  random_source software_random;
+  int software_sequence = 0;
+  int software_seen = 0;
+  int software_lost = 0;
+  int software_extra = 0;
+
+  task automatic software_read(output logic [31:0] data);
+    log_read_t entry;
+    entry.first = cycle;
+    reg_read(REG_ERRLOG, data);
+    entry.data = data;
+    entry.last = cycle;
+    software_reads.push_back(entry);
+  endtask
+
+  // read, handle, write the value back with bit 31 set, read again until valid is clear
+  task automatic software_service();
+    logic [31:0] data;
+    logic [31:0] extra;
+    int rounds = 0;
+    software_read(data);
+    while (data[0] && rounds < 20) begin
+      int step = (int'(data[15:12]) - software_sequence + 16) % 16;
+      rounds++;
+      if (step == 0) begin
+        bench_error($sformatf("ERRLOG shows sequence %0d valid again after that entry was handled (0x%h)", data[15:12], data));
+      end else begin
+        software_seen++;
+        software_lost += step - 1;
+        if (step > 1) bench_note($sformatf("software: ERRLOG sequence %0d after %0d, %0d entries lost", data[15:12], software_sequence, step - 1));
+      end
+      software_sequence = int'(data[15:12]);
+
+      // a read that software did not make, and the time taken to handle the entry
+      if (software_random.chance(25)) begin
+        software_read(extra);
+        software_extra++;
+      end
+      if (software_random.chance(50)) clocks(software_random.range(1, 30));
+      reg_write(REG_ERRLOG, data | 32'h8000_0000);
+      software_read(data);
+    end
+  endtask
+
+  task automatic errlog_software();
+    software_done = 0;
+    while (software_run) begin
+      clocks(software_random.range(1, 80));
+      if (software_run) software_service();
+    end
+    software_done = 1;
+  endtask
+
+  task automatic errlog_software_start();
+    software_random = new(seed * 41 + 7);
+    software_run = 1;
+    fork
+      errlog_software();
+    join_none
+  endtask
+
+  // judged once the run has drained, when the model has placed every event
+  task automatic errlog_software_finish();
+    int total;
+    string text;
+    software_run = 0;
+    while (!software_done) @(posedge clk);
+    wait_quiet();
+    clocks(REACTION);
+    software_service();
+
+    // every entry was handled or counted lost by the step of the sequence
+    total = model.log_count();
+    if (software_seen + software_lost != total || software_sequence != total % 16) begin
+      bench_error($sformatf("software handled %0d entries and counted %0d lost, ending at sequence %0d; the block logged %0d", software_seen, software_lost, software_sequence, total));
+    end
+    foreach (software_reads[i]) begin
+      if (!model.log_read_matches(software_reads[i].data, software_reads[i].first, software_reads[i].last, text)) begin
+        bench_error($sformatf("ERRLOG read in cycles %0d to %0d as 0x%h, expected %s", software_reads[i].first, software_reads[i].last, software_reads[i].data, text));
+      end
+    end
+    bench_note($sformatf("software: %0d entries logged, %0d handled, %0d counted lost, %0d ERRLOG reads of which %0d extra", total, software_seen, software_lost, software_reads.size(), software_extra));
+  endtask
+
+  // directed error-log cases, each naming the valid bit and the count of events since the core reset it expects
+  task automatic log_expect(string what, bit valid, int number, output logic [31:0] data);
+    int first = cycle;
+    string text;
+    reg_read(REG_ERRLOG, data);
+    if (data[0] != valid || data[15:12] != 4'(number)) begin
+      bench_error($sformatf("%s: ERRLOG reads 0x%h, expected valid %0d and sequence %0d", what, data, valid, number % 16));
+    end else if (!model.log_read_matches(data, first, cycle, text)) begin
+      bench_error($sformatf("%s: ERRLOG reads 0x%h, the model expects %s", what, data, text));
+    end
+  endtask
+
+  // an alert with no sequence running, returned once the replay that it queues has ended
+  task automatic log_alert(int channel, output int number);
+    int start = cycle;
+    number = model.log_count() + 1;
+    dram[channel].alert_at[cycle + 2] = 1;
+    while (model.log_count() < number && cycle < start + 100) @(posedge clk);
+    wait_quiet();
+  endtask
+
+  // a line with an uncorrectable word on both channels returns with an error status at once (REISSUE_MAX 0)
+  task automatic log_read_error(int bank, int row, int column);
+    fault_t fault = line_fault(bank, row, column);
+    uncorrectable(fault, 2);
+    dram[0].add_fault(fault);
+    dram[1].add_fault(fault);
+    read_line(bank, row, column);
+    wait_quiet();
+  endtask
+
+  task automatic log_clear(logic [31:0] data);
+    reg_write(REG_ERRLOG, data | 32'h8000_0000);
+  endtask
+
+  task automatic log_configure();
+    reg_write(REG_ERRCFG, 32'h0);
+    reg_write(REG_SEQCFG, {6'd0, 10'd315, 8'd4, 2'd0, 6'd2});
+    send(make_command(PREA));
+    wait_quiet();
+  endtask
+
+  // an ERRLOG access cut by a fabric reset a number of hclk cycles into its data phase
+  task automatic log_access_cut(bit write, logic [31:0] value, int edges);
+    while (ahb_busy) @(posedge hclk);
+    ahb_busy = 1;
+    @(posedge hclk);
+    ahb_hsel <= 1'b1;
+    ahb_htrans <= 2'b10;
+    ahb_haddr <= REG_ERRLOG;
+    ahb_hwrite <= write;
+    ahb_hsize <= 3'd2;
+    do @(posedge hclk); while (!ahb_hreadyout);
+    ahb_hsel <= 1'b0;
+    ahb_htrans <= 2'b00;
+    ahb_hwdata <= write ? value : 32'd0;
+    repeat (edges) @(posedge hclk);
+    hresetn <= 1'b0;
+    repeat (2) @(posedge hclk);
+    hresetn <= 1'b1;
+    ahb_hwdata <= 32'd0;
+    repeat (4) @(posedge hclk);
+    ahb_busy = 0;
+  endtask
+
+  // Each kind of write against an alert in every cycle around its arrival in the core: a checked clear naming the
+  // entry, one naming the entry before, a write with bit 31 clear.
+  task automatic log_meets(int kind, output int kept, output int cleared);
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] unused;
+    bit error;
+    int number;
+    string names [3] = '{"checked clear", "stale checked clear", "write with bit 31 clear"};
+    kept = 0;
+    cleared = 0;
+    for (int offset = 0; offset <= 24; offset++) begin
+      string what = $sformatf("%s with an alert %0d cycles after it starts", names[kind], offset);
+      log_alert(0, number);
+      log_expect(what, 1'b1, number, data);
+      value = kind == 0 ? data | 32'h8000_0000 : kind == 1 ? {1'b1, data[30:16], 4'(number - 1), data[11:0]} : data & 32'h7fff_ffff;
+
+      @(posedge hclk);
+      dram[1].alert_at[cycle + 2 + offset] = 1;
+      if (kind == 2) begin
+        ahb_transfer(1'b1, REG_ERRLOG, value, unused, error);
+      end else begin
+        reg_write(REG_ERRLOG, value);
+      end
+      wait_quiet();
+      clocks(REACTION);
+
+      // the model is told which way a write with bit 31 clear went, once its sequence is seen to count the alert
+      data[0] = 1'b1;
+      if (kind == 2) begin
+        reg_read(REG_ERRLOG, data);
+        if (data[15:12] != 4'(number + 1) || (data[0] && data[5:0] != {1'b1, 4'(LOG_ALERT), 1'b1}) || (!data[0] && data[11:0] != 0)) begin
+          bench_error($sformatf("%s: ERRLOG reads 0x%h, expected sequence %0d with the alert's entry or none", what, data, (number + 1) % 16));
+        end
+        if (data[0]) begin
+          kept++;
+          model.log_clear_to(number);
+        end else begin
+          cleared++;
+          model.log_clear_to(number + 1);
+        end
+        model.log_code = data[0] ? LOG_ALERT : 0;
+      end
+      log_expect(what, data[0], number + 1, data);
+      if (data[0]) log_clear(data);
+    end
+  endtask
+
+  task automatic test_errlog();
+    logic [31:0] data;
+    logic [31:0] second;
+    logic [31:0] address;
+    logic [31:0] unused;
+    bit error;
+    bit errors [3];
+    int number;
+    int kept;
+    int cleared;
+    int paired;
+    int refused;
+    logic [29:0] first_line = line_key(5'd3, 18'd21, 11'h40);
+    cycle_limit = 150000;
+    log_configure();
+    log_expect("after the core reset", 1'b0, 0, data);
+
+    // a fabric reset in every cycle of a checked clear: the clear is made or not, and made again
+    for (int edges = 9; edges >= 0; edges--) begin
+      string what = $sformatf("checked clear cut by hresetn %0d cycles into its data phase", edges);
+      log_alert(edges % 2, number);
+      log_expect(what, 1'b1, number, data);
+      log_access_cut(1'b1, data | 32'h8000_0000, edges);
+      reg_read(REG_ERRLOG, second);
+      if (second[15:12] != 4'(number) || (second[0] && second != data) || (!second[0] && second[11:0] != 0)) begin
+        bench_error($sformatf("%s: ERRLOG reads 0x%h, expected 0x%h or the entry cleared", what, second, data));
+      end
+      log_clear(data);
+      log_expect({what, " and made again"}, 1'b0, number, second);
+    end
+
+    // A fabric reset in every cycle of an ERRLOG read. Software reads the entry again, or an event comes first
+    // and the sequence counts the entry that software never saw.
+    for (int edges = 0; edges < 10; edges++) begin
+      string what = $sformatf("ERRLOG read cut by hresetn %0d cycles into its data phase", edges);
+      log_alert(edges % 2, number);
+      log_access_cut(1'b0, 32'h0, edges);
+      if (edges % 2 == 0) begin
+        log_expect(what, 1'b1, number, data);
+      end else begin
+        log_alert(0, number);
+        log_expect({what, " and an event after it"}, 1'b1, number, data);
+      end
+      log_clear(data);
+    end
+
+    // a checked clear naming an older or a later sequence is ignored and the entry stays
+    log_alert(1, number);
+    log_expect("alert", 1'b1, number, data);
+    reg_write(REG_ERRLOG, {1'b1, data[30:16], 4'(number - 1), data[11:0]});
+    log_expect("checked clear naming the sequence before", 1'b1, number, data);
+    reg_write(REG_ERRLOG, {1'b1, data[30:16], 4'(number + 1), data[11:0]});
+    log_expect("checked clear naming the next sequence", 1'b1, number, data);
+    log_clear(data);
+    log_expect("checked clear naming the entry", 1'b0, number, data);
+    log_clear(data);
+    log_expect("checked clear of an empty log", 1'b0, number, data);
+
+    // a read that software did not make, between its read and its clear, alone and with an event after it
+    log_alert(0, number);
+    log_expect("entry read by software", 1'b1, number, data);
+    log_expect("extra read of the entry", 1'b1, number, second);
+    log_clear(data);
+    log_expect("checked clear after an extra read", 1'b0, number, data);
+    log_alert(1, number);
+    log_expect("entry read by software", 1'b1, number, data);
+    log_expect("extra read of the entry", 1'b1, number, second);
+    log_alert(0, number);
+    log_clear(data);
+    log_expect("checked clear of the entry before after an extra read", 1'b1, number, data);
+    log_clear(data);
+
+    // an event in the cycle of each kind of write
+    for (int kind = 2; kind >= 0; kind--) begin
+      log_meets(kind, kept, cleared);
+      if (kind == 2) begin
+        bench_note($sformatf("alerts against a write with bit 31 clear: %0d entries kept, %0d cleared", kept, cleared));
+        if (kept == 0 || cleared == 0) bench_error($sformatf("writes with bit 31 clear against alerts: %0d entries kept, %0d cleared; the alerts did not cross the write", kept, cleared));
+      end
+    end
+
+    // a write with bit 31 clear clears whatever its bits 15 to 12 hold, even an entry that software never read
+    log_alert(0, number);
+    reg_write(REG_ERRLOG, 32'h0000_0000);
+    log_expect("write of zero", 1'b0, number, data);
+    log_alert(1, number);
+    reg_write(REG_ERRLOG, {16'h0000, 4'(number + 5), 12'h000});
+    log_expect("write with bit 31 clear and another sequence", 1'b0, number, data);
+    log_alert(0, number);
+    log_alert(1, number);
+    log_expect("second of two alerts", 1'b1, number, data);
+    log_clear(data);
+
+    // accesses that end in ERROR change nothing
+    log_alert(1, number);
+    log_expect("entry before accesses answered with ERROR", 1'b1, number, data);
+    ahb_transfer(1'b1, REG_ERRLOG, 32'h0000_0000, unused, errors[0], 3'd1);
+    ahb_transfer(1'b1, REG_ERRLOG, data | 32'h8000_0000, unused, errors[1], 3'd0);
+    ahb_transfer(1'b0, REG_ERRLOG, 32'h0, unused, errors[2], 3'd0);
+    if (!(errors[0] && errors[1] && errors[2])) bench_error($sformatf("halfword write, byte write and byte read of ERRLOG answered ERROR %p, expected all three", errors));
+    log_expect("entry after accesses answered with ERROR", 1'b1, number, data);
+    log_clear(data);
+
+    // ERRLOG, ERRADDR, ERRLOG pairs the address only when both reads show the same valid entry, and a read error
+    // on a second line between the reads moves ERRADDR
+    log_read_error(3, 21, 'h40);
+    number = model.log_count();
+    reg_read(REG_ERRLOG, data);
+    log_read_error(3, 21, 'h50);
+    reg_read(REG_ERRADDR, address);
+    reg_read(REG_ERRLOG, second);
+    if (data[15:12] != 4'(number) || second[15:12] != 4'(number + 1) || address != {2'd0, line_key(5'd3, 18'd21, 11'h50)}) begin
+      bench_error($sformatf("read error between ERRLOG reads: ERRLOG 0x%h, ERRADDR 0x%h, ERRLOG 0x%h", data, address, second));
+    end
+    log_clear(second);
+
+    // the same with an alert at each point of the three reads
+    paired = 0;
+    refused = 0;
+    for (int offset = 0; offset <= 40; offset += 2) begin
+      string what = $sformatf("ERRLOG, ERRADDR, ERRLOG with an alert %0d cycles after the first read starts", offset);
+      log_read_error(3, 21, 'h40);
+      number = model.log_count();
+      @(posedge hclk);
+      dram[offset % 4 < 2 ? 0 : 1].alert_at[cycle + 2 + offset] = 1;
+      reg_read(REG_ERRLOG, data);
+      reg_read(REG_ERRADDR, address);
+      reg_read(REG_ERRLOG, second);
+      wait_quiet();
+      clocks(REACTION);
+      if (data[0] && data == second) begin
+        int entry = data[15:12] == 4'(number) ? number : number + 1;
+        paired++;
+        if (address != {2'd0, model.log_address(entry)}) begin
+          bench_error($sformatf("%s: entry 0x%h paired with ERRADDR 0x%h, its line is 0x%h", what, data, address, model.log_address(entry)));
+        end
+      end else if (data[15:12] == 4'(number) && address != {2'd0, first_line}) begin
+        refused++;
+      end
+      log_expect(what, 1'b1, number + 1, data);
+      log_clear(data);
+    end
+    bench_note($sformatf("ERRADDR pairs: %0d taken, %0d refused where ERRADDR had moved on", paired, refused));
+    if (paired == 0 || refused == 0) bench_error($sformatf("ERRADDR pairs: %0d taken and %0d refused with a moved address; each needs one", paired, refused));
+
+    // the core reset alone clears the entry and the sequence
+    log_alert(0, number);
+    core_reset_pulse();
+    log_configure();
+    log_expect("after a core reset with an entry held", 1'b0, 0, data);
+
+    // the core reset during an ERRLOG read or clear, and the first event after it
+    for (int delay = 2; delay < 30; delay += 3) begin
+      string access = "clear";
+      string what;
+      logic [31:0] held;
+      if (delay % 2 == 1) access = "read";
+      what = $sformatf("ERRLOG %s with rst_n asserted %0d cycles after it starts", access, delay);
+      log_alert(1, number);
+      log_expect(what, 1'b1, number, held);
+      fork
+        ahb_transfer(delay % 2 == 0, REG_ERRLOG, held | 32'h8000_0000, data, error);
+        begin
+          clocks(delay);
+          rst_n = 1'b0;
+        end
+      join
+      clocks(6);
+      rst_n = 1'b1;
+      forget_rows();
+      wait (!core_in_reset);
+      clocks(20);
+      if (delay % 2 == 1 && !error && data != held) bench_error($sformatf("%s: read 0x%h, expected ERROR or 0x%h", what, data, held));
+      log_configure();
+      log_expect(what, 1'b0, 0, data);
+      log_alert(0, number);
+      log_expect({what, ", first event after it"}, 1'b1, 1, data);
+      log_clear(data);
+    end
+    check_status();
+  endtask
+
   // run
   initial begin
     int start;
@@ -2324,7 +2727,12 @@ module penpont_bench
     bench_note($sformatf("run %s, clk period %0.3f ns, seed %0d", test_name, clk_period, seed));
     case (test_name)
       "virus": test_virus();
-      "random": test_random();
+      "random": begin
+        errlog_software_start();
+        test_random();
+        errlog_software_finish();
+      end
+      "errlog": test_errlog();
       "skew": test_skew();
       "alert": test_alert();
       "reissue": test_reissue();
diff --git a/tb/penpont_model.sv b/tb/penpont_model.sv
index 5ec8296..29f5aa7 100644
--- a/tb/penpont_model.sv
+++ b/tb/penpont_model.sv
@@ -168,6 +168,22 @@ package penpont_model_pkg;
     logic [29:0] log_key;
     int reads_issued;
 
+    // error-log entries in the order that the block logs them, entry n carrying sequence n modulo 16
+    typedef struct {
+      int          cycle;
+      int          rank;
+      int          code;
+      int          channel;
+      bit          channel_known;
+      int          slot;
+      logic [29:0] key;
+    } log_record_t;
+    log_record_t log_records [$];
+    int log_clear_cycles [$];
+    int log_clear_numbers [$];
+    int log_errors_at_stop;
+    int log_failed_at_stop;
+
     // replay sequencer
     job jobs [$];
     command_t steps [$];
@@ -281,6 +297,9 @@ package penpont_model_pkg;
       log_channel = 0;
       log_slot = 0;
       log_key = '0;
+      log_records.delete();
+      log_clear_cycles.delete();
+      log_clear_numbers.delete();
       reads_issued = 0;
       jobs.delete();
       steps.delete();
@@ -336,6 +355,102 @@ package penpont_model_pkg;
       log_channel_known = channel_known;
       log_slot = slot;
       log_key = key;
+      log_record(code, channel, key, slot, channel_known);
+    endfunction
+
+    // Events of one cycle are logged in the order read error, re-issue, alert, fence, stop. An alert placed late
+    // keeps its own cycle, so the record goes in at that place.
+    function void log_record(int code, int channel, logic [29:0] key, int slot, bit channel_known);
+      int ranks [6] = '{0, 2, 1, 0, 4, 6};
+      log_record_t entry = '{cycle, ranks[code] + (code == LOG_ALERT || code == LOG_FENCE ? channel : 0), code, channel, channel_known, slot, key};
+      int place = log_records.size();
+      while (place > 0 && (log_records[place - 1].cycle > entry.cycle
+             || (log_records[place - 1].cycle == entry.cycle && log_records[place - 1].rank > entry.rank))) place--;
+      log_records.insert(place, entry);
+
+      // the block logs a read error for each line that the stop returns with an error status
+      if (code == LOG_STOP) begin
+        log_errors_at_stop = counters[CNT_RDERR];
+        log_failed_at_stop = 0;
+        foreach (lines[i]) begin
+          if (lines[i].state == FAILED) log_failed_at_stop++;
+        end
+      end
+    endfunction
+
+    // after a stop the count is known once every line has returned
+    function bit log_settled();
+      return !stopped || lines.size() == 0;
+    endfunction
+
+    function int log_count(int at = cycle);
+      int total = 0;
+      foreach (log_records[i]) begin
+        if (log_records[i].cycle <= at) total++;
+      end
+      if (stopped && log_settled() && at >= stop_cycle) total += counters[CNT_RDERR] - log_errors_at_stop - log_failed_at_stop;
+      return total;
+    endfunction
+
+    function void log_clear_to(int number);
+      log_clear_cycles.push_back(cycle);
+      log_clear_numbers.push_back(number);
+    endfunction
+
+    // the newest entry that a clear had removed by cycle at
+    function int log_cleared_at(int at);
+      int number = 0;
+      foreach (log_clear_cycles[i]) begin
+        if (log_clear_cycles[i] <= at) number = log_clear_numbers[i];
+      end
+      return number;
+    endfunction
+
+    function logic [31:0] log_value(int number, int at, output logic [31:0] mask);
+      log_record_t entry;
+      mask = log_settled() ? 32'hffff_ffff : 32'hffff_0fff;
+      if (number == 0 || number <= log_cleared_at(at)) return {16'd0, 4'(number), 12'd0};
+      if (number > log_records.size()) begin
+        mask &= 32'hffff_f01f;
+        return {16'd0, 4'(number), 7'd0, 4'(LOG_READ_ERROR), 1'b1};
+      end
+      entry = log_records[number - 1];
+      if (entry.code == LOG_REISSUE || entry.code == LOG_READ_ERROR || (entry.code == LOG_STOP && !entry.channel_known)) mask &= 32'hffff_ffdf;
+      return {16'd0, 4'(number), 2'd0, 4'(entry.slot), 1'(entry.channel), 4'(entry.code), 1'b1};
+    endfunction
+
+    // A read of ERRLOG answered in cycle last and raised in cycle first may show the log as it stood at any cycle
+    // between, and an event reaches the register up to REACTION cycles after the model sees it at the pins.
+    function bit log_read_matches(logic [31:0] data, int first, int last, output string expected);
+      int low = log_count(first - REACTION);
+      int high = log_count(last);
+      expected = "";
+      for (int number = low; number <= high; number++) begin
+        logic [31:0] mask;
+        logic [31:0] value = log_value(number, last, mask);
+        if ((data & mask) == (value & mask)) return 1;
+        expected = {expected, expected == "" ? "" : " or ", $sformatf("0x%h under mask 0x%h", value, mask)};
+
+        // events from different units this close may reach the log in either order
+        if (value[0] && number <= log_records.size()) begin
+          foreach (log_records[i]) begin
+            int apart = log_records[i].cycle - log_records[number - 1].cycle;
+            if (i != number - 1 && apart <= REACTION && apart >= -REACTION) begin
+              value = log_value(i + 1, last, mask);
+              value[15:12] = 4'(number);
+              if ((data & mask) == (value & mask)) return 1;
+            end
+          end
+        end
+      end
+      // lines returned with an error status by the stop may log after it
+      if (stopped && data[4:0] == {4'(LOG_READ_ERROR), 1'b1} && (!log_settled() || data[15:12] == 4'(high))) return 1;
+      return 0;
+    endfunction
+
+    function logic [29:0] log_address(int number);
+      if (number < 1 || number > log_records.size()) return '0;
+      return log_records[number - 1].key;
     endfunction
 
     function bit quiet();
@@ -376,7 +491,12 @@ package penpont_model_pkg;
           end
           if (data[31]) inject_lock = 1;
         end
-        REG_ERRLOG: log_code = 0;
+        REG_ERRLOG: begin
+          if (!data[31] || data[15:12] == 4'(log_count())) begin
+            log_code = 0;
+            log_clear_to(log_count());
+          end
+        end
         default: begin
           if (address >= REG_COUNTER && address < REG_COUNTER + 4 * COUNTERS && address[1:0] == 0) counters[(address - REG_COUNTER) / 4] = 0;
         end
