diff --git a/rtl/penpont_cmd_path.sv b/rtl/penpont_cmd_path.sv
--- a/rtl/penpont_cmd_path.sv
+++ b/rtl/penpont_cmd_path.sv
@@ -68,6 +68,7 @@ module penpont_cmd_path
   logic [4:0]            head_bank;
   logic [17:0]           head_row;
   logic [10:0]           head_col;
+  logic [5:0]            head_gap;
   logic                  head_pop;
   logic                  beat_valid;
   logic [1:0]            beat_index;
@@ -129,6 +130,8 @@ module penpont_cmd_path
   logic [1:0]            replay_open;
   logic                  refresh_busy;
   logic                  quiet;
+  logic                  line_hold;
+  logic [29:0]           drop_address;
   logic [BANKS-1:0]      open_banks;
   logic [4:0]            restore_bank;
   logic [17:0]           restore_row;
@@ -162,6 +165,7 @@ module penpont_cmd_path
     .head_bank     (head_bank),
     .head_row      (head_row),
     .head_col      (head_col),
+    .head_gap      (head_gap),
     .head_pop      (head_pop),
     .beat_valid    (beat_valid),
     .beat_index    (beat_index),
@@ -181,12 +185,15 @@ module penpont_cmd_path
     .rden_lat         (cfg.rden_lat),
     .trfc             (cfg.trfc),
     .seq_quiet        (cfg.seq_quiet),
+    .seq_gap          (cfg.seq_gap),
     .fenced           (fenced),
+    .stopped          (stopped),
     .head_valid       (head_valid),
     .head_op          (head_op),
     .head_bank        (head_bank),
     .head_row         (head_row),
     .head_col         (head_col),
+    .head_gap         (head_gap),
     .head_pop         (head_pop),
     .compare_load     (compare_load),
     .compare_bank     (compare_bank),
@@ -222,9 +229,13 @@ module penpont_cmd_path
     .open_banks       (open_banks),
     .restore_bank     (restore_bank),
     .restore_row      (restore_row),
+    .line_hold        (line_hold),
     .read_issue       (read_issue),
     .slot_available   (slot_available),
     .slot_next        (slot_next),
+    .result_done      (read_result.done),
+    .result_slot      (read_result.slot),
+    .drop_address     (drop_address),
     .dfi_address_p0   (dfi_address_p0),
     .dfi_address_p1   (dfi_address_p1),
     .dfi_cs_n_p0      (dfi_cs_n_p0),
@@ -364,9 +375,10 @@ module penpont_cmd_path
     .read_row       (read_row),
     .read_col       (read_col),
     .read_tag       (read_tag),
-    .result_address (result_address),
+    .result_address (result_address | drop_address),
     .refresh_busy   (refresh_busy),
     .quiet          (quiet),
+    .line_hold      (line_hold),
     .open_banks     (open_banks),
     .restore_bank   (restore_bank),
     .restore_row    (restore_row),
diff --git a/rtl/penpont_dmc.sv b/rtl/penpont_dmc.sv
--- a/rtl/penpont_dmc.sv
+++ b/rtl/penpont_dmc.sv
@@ -110,6 +110,14 @@ module penpont_dmc
 
   logic               core_rst_n;
 
+  logic               cmd_ready;
+  logic               wr_ready;
+  logic               rd_valid;
+  logic [127:0]       rd_data;
+  logic               rd_last;
+  logic               rd_err;
+  logic               lockstep_error;
+
   logic [1:0][13:0]   dfi_address_p0;
   logic [1:0][13:0]   dfi_address_p1;
   logic [1:0]         dfi_cs_n_p0;
@@ -161,10 +169,9 @@ module penpont_dmc
   logic [5:0]         read_bist_fail;
 
   // core reset
-  penpont_sync u_reset_sync (
+  penpont_reset_sync u_reset_sync (
     .clk   (clk),
     .rst_n (rst_n),
-    .d     (1'b1),
     .q     (core_rst_n)
   );
 
@@ -176,13 +183,13 @@ module penpont_dmc
     .rst_n            (core_rst_n),
     .test_en          (scan_en),
     .sch_cmd_valid    (sch_cmd_valid),
-    .sch_cmd_ready    (sch_cmd_ready),
+    .sch_cmd_ready    (cmd_ready),
     .sch_cmd_op       (sch_cmd_op),
     .sch_cmd_bank     (sch_cmd_bank),
     .sch_cmd_row      (sch_cmd_row),
     .sch_cmd_col      (sch_cmd_col),
     .sch_wr_valid     (sch_wr_valid),
-    .sch_wr_ready     (sch_wr_ready),
+    .sch_wr_ready     (wr_ready),
     .sch_wr_data      (sch_wr_data),
     .sch_seq_busy     (sch_seq_busy),
     .dfi_address_p0   (dfi_address_p0),
@@ -225,11 +232,11 @@ module penpont_dmc
     .dfi_rddata_w0       ({dfi1_rddata_w0, dfi0_rddata_w0}),
     .dfi_rddata_w1       ({dfi1_rddata_w1, dfi0_rddata_w1}),
     .dfi_rddata_valid_w0 ({dfi1_rddata_valid_w0, dfi0_rddata_valid_w0}),
-    .sch_rd_valid        (sch_rd_valid),
+    .sch_rd_valid        (rd_valid),
     .sch_rd_ready        (sch_rd_ready),
-    .sch_rd_data         (sch_rd_data),
-    .sch_rd_last         (sch_rd_last),
-    .sch_rd_err          (sch_rd_err),
+    .sch_rd_data         (rd_data),
+    .sch_rd_last         (rd_last),
+    .sch_rd_err          (rd_err),
     .read_issue          (read_issue),
     .slot_available      (slot_available),
     .slot_next           (slot_next),
@@ -244,7 +251,7 @@ module penpont_dmc
     .inject_done         (inject_done),
     .lockstep_clear      (lockstep_clear),
     .first_cause         (first_cause),
-    .err_lockstep        (err_lockstep),
+    .err_lockstep        (lockstep_error),
     .bist_request        (bist_request),
     .bist_fail           (read_bist_fail)
   );
@@ -331,32 +338,44 @@ module penpont_dmc
   // scan chains are stitched after placement
   assign scan_out = '0;
 
+  // the core reset's assertion reaches these outputs through the synchronizer's
+  // clear, so no transfer completes and the dfi is idle from the assertion on,
+  // ahead of the synchronous reset that the core's registers take at the next
+  // edge
+  assign sch_cmd_ready = cmd_ready && core_rst_n;
+  assign sch_wr_ready  = wr_ready && core_rst_n;
+  assign sch_rd_valid  = rd_valid && core_rst_n;
+  assign sch_rd_data   = rd_data & {128{core_rst_n}};
+  assign sch_rd_last   = rd_last && core_rst_n;
+  assign sch_rd_err    = rd_err && core_rst_n;
+  assign err_lockstep  = lockstep_error && core_rst_n;
+
   // dfi channel 0
-  assign dfi0_address_p0   = dfi_address_p0[0];
-  assign dfi0_address_p1   = dfi_address_p1[0];
-  assign dfi0_cs_n_p0      = dfi_cs_n_p0[0];
-  assign dfi0_cs_n_p1      = dfi_cs_n_p1[0];
-  assign dfi0_parity_p0    = dfi_parity_p0[0];
-  assign dfi0_parity_p1    = dfi_parity_p1[0];
-  assign dfi0_wrdata_en_p0 = dfi_wrdata_en_p0[0];
-  assign dfi0_wrdata_en_p1 = dfi_wrdata_en_p1[0];
-  assign dfi0_wrdata_p0    = dfi_wrdata_p0[0];
-  assign dfi0_wrdata_p1    = dfi_wrdata_p1[0];
-  assign dfi0_rddata_en_p0 = dfi_rddata_en_p0[0];
-  assign dfi0_rddata_en_p1 = dfi_rddata_en_p1[0];
+  assign dfi0_address_p0   = dfi_address_p0[0] & {14{core_rst_n}};
+  assign dfi0_address_p1   = dfi_address_p1[0] & {14{core_rst_n}};
+  assign dfi0_cs_n_p0      = dfi_cs_n_p0[0] || !core_rst_n;
+  assign dfi0_cs_n_p1      = dfi_cs_n_p1[0] || !core_rst_n;
+  assign dfi0_parity_p0    = dfi_parity_p0[0] && core_rst_n;
+  assign dfi0_parity_p1    = dfi_parity_p1[0] && core_rst_n;
+  assign dfi0_wrdata_en_p0 = dfi_wrdata_en_p0[0] && core_rst_n;
+  assign dfi0_wrdata_en_p1 = dfi_wrdata_en_p1[0] && core_rst_n;
+  assign dfi0_wrdata_p0    = dfi_wrdata_p0[0] & {80{core_rst_n}};
+  assign dfi0_wrdata_p1    = dfi_wrdata_p1[0] & {80{core_rst_n}};
+  assign dfi0_rddata_en_p0 = dfi_rddata_en_p0[0] && core_rst_n;
+  assign dfi0_rddata_en_p1 = dfi_rddata_en_p1[0] && core_rst_n;
 
   // dfi channel 1
-  assign dfi1_address_p0   = dfi_address_p0[1];
-  assign dfi1_address_p1   = dfi_address_p1[1];
-  assign dfi1_cs_n_p0      = dfi_cs_n_p0[1];
-  assign dfi1_cs_n_p1      = dfi_cs_n_p1[1];
-  assign dfi1_parity_p0    = dfi_parity_p0[1];
-  assign dfi1_parity_p1    = dfi_parity_p1[1];
-  assign dfi1_wrdata_en_p0 = dfi_wrdata_en_p0[1];
-  assign dfi1_wrdata_en_p1 = dfi_wrdata_en_p1[1];
-  assign dfi1_wrdata_p0    = dfi_wrdata_p0[1];
-  assign dfi1_wrdata_p1    = dfi_wrdata_p1[1];
-  assign dfi1_rddata_en_p0 = dfi_rddata_en_p0[1];
-  assign dfi1_rddata_en_p1 = dfi_rddata_en_p1[1];
+  assign dfi1_address_p0   = dfi_address_p0[1] & {14{core_rst_n}};
+  assign dfi1_address_p1   = dfi_address_p1[1] & {14{core_rst_n}};
+  assign dfi1_cs_n_p0      = dfi_cs_n_p0[1] || !core_rst_n;
+  assign dfi1_cs_n_p1      = dfi_cs_n_p1[1] || !core_rst_n;
+  assign dfi1_parity_p0    = dfi_parity_p0[1] && core_rst_n;
+  assign dfi1_parity_p1    = dfi_parity_p1[1] && core_rst_n;
+  assign dfi1_wrdata_en_p0 = dfi_wrdata_en_p0[1] && core_rst_n;
+  assign dfi1_wrdata_en_p1 = dfi_wrdata_en_p1[1] && core_rst_n;
+  assign dfi1_wrdata_p0    = dfi_wrdata_p0[1] & {80{core_rst_n}};
+  assign dfi1_wrdata_p1    = dfi_wrdata_p1[1] & {80{core_rst_n}};
+  assign dfi1_rddata_en_p0 = dfi_rddata_en_p0[1] && core_rst_n;
+  assign dfi1_rddata_en_p1 = dfi_rddata_en_p1[1] && core_rst_n;
 
 endmodule
diff --git a/rtl/penpont_host_cmd.sv b/rtl/penpont_host_cmd.sv
--- a/rtl/penpont_host_cmd.sv
+++ b/rtl/penpont_host_cmd.sv
@@ -22,6 +22,7 @@ module penpont_host_cmd
   output logic [4:0]    head_bank,
   output logic [17:0]   head_row,
   output logic [10:0]   head_col,
+  output logic [5:0]    head_gap,
   input  logic          head_pop,
 
   // write beats to the buffer
@@ -40,6 +41,7 @@ module penpont_host_cmd
     logic [4:0]  bank;
     logic [17:0] row;
     logic [10:0] col;
+    logic [5:0]  gap;
   } command_t;
 
   logic          cmd_accept;
@@ -53,6 +55,8 @@ module penpont_host_cmd
   logic          shifted_head_valid;
   logic [1:0]    shifted_spare_valid;
   logic [1:0]    held;
+  logic [5:0]    accept_gap;
+  logic          offer_waits;
 
   // verilator lint_off SYNCASYNCNET
   logic          wr_accept;
@@ -66,7 +70,7 @@ module penpont_host_cmd
   // the issue decision. Two held commands plus one arriving still fit.
   assign cmd_accept = sch_cmd_valid && sch_cmd_ready;
   assign cmd_store  = cmd_accept && (sch_cmd_op != OP_NOP);
-  assign incoming   = '{op: sch_cmd_op, bank: sch_cmd_bank, row: sch_cmd_row, col: sch_cmd_col};
+  assign incoming   = '{op: sch_cmd_op, bank: sch_cmd_bank, row: sch_cmd_row, col: sch_cmd_col, gap: accept_gap};
   assign held       = 2'(head_valid) + 2'(spare_valid[0]) + 2'(spare_valid[1]);
 
   always_comb begin
@@ -104,10 +108,26 @@ module penpont_host_cmd
     spare[1] <= shifted_spare_valid[1] ? shifted_spare[1] : incoming;
   end
 
+  // spacing given by the scheduler
+  // The count stops while a command is offered and not accepted, because the
+  // scheduler wanted it sent then. It saturates at 63 cycles.
+  assign offer_waits = sch_cmd_valid && !sch_cmd_ready && (sch_cmd_op != OP_NOP);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      accept_gap <= '1;
+    end else if (cmd_store) begin
+      accept_gap <= 6'd1;
+    end else if (!offer_waits && (accept_gap != '1)) begin
+      accept_gap <= accept_gap + 6'd1;
+    end
+  end
+
   assign head_op   = head.op;
   assign head_bank = head.bank;
   assign head_row  = head.row;
   assign head_col  = head.col;
+  assign head_gap  = head.gap;
 
   // a buffered command is never overwritten
   always_ff @(posedge clk) begin
diff --git a/rtl/penpont_mbist.sv b/rtl/penpont_mbist.sv
--- a/rtl/penpont_mbist.sv
+++ b/rtl/penpont_mbist.sv
@@ -41,6 +41,8 @@ module penpont_mbist
   logic       running;
   logic       draining;
   logic [2:0] drain_count;
+  logic       drain_end;
+  logic       refuse;
   logic       done;
   logic       refused;
   logic [9:0] fail;
@@ -69,16 +71,16 @@ module penpont_mbist
   logic       check_end;
   logic       start;
 
-  // run request from the tap
+  // run request from the tap, with no core reset, so that only the tap's own
+  // run bit clears the result
   penpont_sync u_run_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (run),
     .q     (run_sync)
   );
 
-  // the synchronizer shows its reset value for two cycles after a core reset,
-  // and a run bit left high across that reset must not look like a new request
+  // a run bit left high across a core reset must not look like a new request
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       sync_filled <= '0;
@@ -111,14 +113,10 @@ module penpont_mbist
       running     <= 1'b0;
       draining    <= 1'b0;
       drain_count <= '0;
-      done        <= 1'b0;
-      refused     <= 1'b0;
     end else if (!run_sync) begin
       // idle, or abort
       if (sync_filled[1]) begin
-        armed   <= 1'b1;
-        done    <= 1'b0;
-        refused <= 1'b0;
+        armed <= 1'b1;
       end
       checking    <= 1'b0;
       bist_active <= 1'b0;
@@ -145,7 +143,6 @@ module penpont_mbist
             bist_active <= 1'b1;
             running     <= 1'b1;
           end else begin
-            refused    <= 1'b1;
             bist_block <= started;
           end
         end
@@ -163,20 +160,34 @@ module penpont_mbist
         if (drain_count == 3'(DRAIN - 1)) begin
           draining    <= 1'b0;
           bist_active <= 1'b0;
-          done        <= 1'b1;
         end
       end
     end
   end
 
-  // sticky fail bits
+  assign drain_end = rst_n && run_sync && draining && (drain_count == 3'(DRAIN - 1));
+  assign refuse    = rst_n && check_end && !start;
+
+  // the result is kept across the core reset that must follow a run, until the
+  // tap writes run as 0, because the tap takes the fail bits up to two tck edges
+  // after done rises
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      fail <= '0;
-    end else if (start) begin
-      fail <= '0;
-    end else if (bist_active) begin
-      fail <= fail | {read_fail, write_fail};
+    if (!run_sync) begin
+      done    <= 1'b0;
+      refused <= 1'b0;
+      fail    <= '0;
+    end else begin
+      if (drain_end) begin
+        done <= 1'b1;
+      end
+      if (refuse) begin
+        refused <= 1'b1;
+      end
+      if (start) begin
+        fail <= '0;
+      end else if (bist_active) begin
+        fail <= fail | {read_fail, write_fail};
+      end
     end
   end
 
diff --git a/rtl/penpont_mirror.sv b/rtl/penpont_mirror.sv
--- a/rtl/penpont_mirror.sv
+++ b/rtl/penpont_mirror.sv
@@ -9,7 +9,9 @@ module penpont_mirror
   input  logic [1:0][5:0]       rden_lat,
   input  logic [9:0]            trfc,
   input  logic [7:0]            seq_quiet,
+  input  logic [5:0]            seq_gap,
   input  logic [1:0]            fenced,
+  input  logic                  stopped,
 
   // head of the command stream
   input  logic                  head_valid,
@@ -17,6 +19,7 @@ module penpont_mirror
   input  logic [4:0]            head_bank,
   input  logic [17:0]           head_row,
   input  logic [10:0]           head_col,
+  input  logic [5:0]            head_gap,
   output logic                  head_pop,
 
   // history
@@ -58,11 +61,15 @@ module penpont_mirror
   output logic [BANKS-1:0]      open_banks,
   input  logic [4:0]            restore_bank,
   output logic [17:0]           restore_row,
+  output logic                  line_hold,
 
   // read path
   output read_issue_t           read_issue,
   input  logic                  slot_available,
   input  logic [3:0]            slot_next,
+  input  logic                  result_done,
+  input  logic [3:0]            result_slot,
+  output logic [29:0]           drop_address,
 
   // DFI, index by channel
   output logic [1:0][13:0]      dfi_address_p0,
@@ -90,6 +97,7 @@ module penpont_mirror
   logic [4:0]       decode_bank;
   logic [17:0]      decode_rowfield;
   logic [10:0]      decode_col;
+  logic [5:0]       decode_gap;
   logic             decode_advance;
 
   // issue stage
@@ -98,6 +106,7 @@ module penpont_mirror
   logic [4:0]       issue_bank;
   logic [17:0]      issue_rowfield;
   logic [10:2]      issue_col;
+  logic [5:0]       issue_gap;
   logic [13:0]      issue_address_p0;
   logic [13:0]      issue_address_p1;
   logic             issue_parity_p0;
@@ -106,6 +115,9 @@ module penpont_mirror
   logic             issue_write;
   logic             issue_ok;
   logic             issue_go;
+  logic             issue_drop;
+  logic             issue_leave;
+  logic             drop_read;
 
   logic [13:0]      next_address_p0;
   logic [13:0]      next_address_p1;
@@ -134,7 +146,8 @@ module penpont_mirror
   end
 
   // pipeline control
-  assign decode_advance = decode_valid && (!issue_valid || issue_go);
+  assign issue_leave    = issue_go || issue_drop;
+  assign decode_advance = decode_valid && (!issue_valid || issue_leave);
   assign head_pop       = head_valid && (!decode_valid || decode_advance);
 
   always_ff @(posedge clk) begin
@@ -145,7 +158,7 @@ module penpont_mirror
       if (!decode_valid || decode_advance) begin
         decode_valid <= head_valid;
       end
-      if (!issue_valid || issue_go) begin
+      if (!issue_valid || issue_leave) begin
         issue_valid <= decode_valid;
       end
     end
@@ -157,12 +170,14 @@ module penpont_mirror
       decode_bank     <= head_bank;
       decode_rowfield <= decode_row;
       decode_col      <= head_col;
+      decode_gap      <= head_gap;
     end
     if (decode_advance) begin
       issue_op         <= decode_op;
       issue_bank       <= decode_bank;
       issue_rowfield   <= decode_rowfield;
       issue_col        <= decode_col[10:2];
+      issue_gap        <= decode_gap;
       issue_address_p0 <= next_address_p0;
       issue_address_p1 <= next_address_p1;
       issue_parity_p0  <= next_parity_p0;
@@ -186,23 +201,121 @@ module penpont_mirror
   assign compare_row  = decode_rowfield;
   assign compare_col  = decode_col[10:4];
 
+  // spacing at the pins
+  // Every hold is a registered flag, computed a cycle ahead, so the issue
+  // decision gains one input of an AND and no compare.
+  logic [5:0] since_issue;
+  logic [5:0] since_next;
+  logic       spaced_next;
+  logic [5:0] sequence_count;
+  logic       sequence_clear_next;
+  logic       may_issue;
+  logic [1:0] line_count;
+  logic       line_load;
+  logic       line_clear;
+
+  // scheduler commands, no closer than they were accepted
+  assign since_next = (since_issue == '1) ? since_issue : since_issue + 6'd1;
+
+  always_comb begin
+    if (issue_go) begin
+      spaced_next = (decode_gap <= 6'd1);
+    end else if (issue_valid) begin
+      spaced_next = (since_next >= issue_gap);
+    end else begin
+      spaced_next = (since_next >= decode_gap);
+    end
+  end
+
+  // SEQ_GAP after the last command of a sequence
+  always_comb begin
+    if (seq_valid) begin
+      sequence_clear_next = (seq_gap <= 6'd1);
+    end else begin
+      sequence_clear_next = (sequence_count <= 6'd1);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      since_issue    <= '1;
+      sequence_count <= 6'd0;
+      may_issue      <= 1'b0;
+    end else begin
+      since_issue <= issue_go ? 6'd1 : since_next;
+      if (seq_valid) begin
+        sequence_count <= (seq_gap == 6'd0) ? 6'd0 : seq_gap - 6'd1;
+      end else if (sequence_count != 6'd0) begin
+        sequence_count <= sequence_count - 6'd1;
+      end
+      may_issue <= spaced_next && sequence_clear_next;
+    end
+  end
+
+  // four cycles from any RD or WR to the next, whichever source
+  assign line_load = (issue_go && (issue_read || issue_write)) || (seq_valid && ((seq_op == OP_RD) || (seq_op == OP_WR))) || drop_read;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      line_count <= 2'd0;
+      line_clear <= 1'b1;
+    end else begin
+      if (line_load) begin
+        line_count <= 2'd3;
+      end else if (line_count != 2'd0) begin
+        line_count <= line_count - 2'd1;
+      end
+      line_clear <= !line_load && (line_count <= 2'd1);
+    end
+  end
+
+  // the sequencer emits two cycles ahead of the pins, the issue stage one
+  assign line_hold = line_count[1];
+
   // issue decision
-  // A new RD right behind another waits one cycle, because slot_available
-  // does not yet count the read that is on the pins.
   assign issue_read  = (issue_op == OP_RD);
   assign issue_write = (issue_op == OP_WR);
 
   always_comb begin
     issue_ok = 1'b1;
     if (issue_read) begin
-      issue_ok = slot_available && !(read_issue.valid && !read_issue.reissue) && !raw_hazard && has_free;
+      issue_ok = slot_available && line_clear && !raw_hazard && has_free;
     end
     if (issue_write) begin
-      issue_ok = line_ready && job_room && !war_hazard && has_free;
+      issue_ok = line_ready && job_room && line_clear && !war_hazard && has_free;
+    end
+  end
+
+  assign issue_go = issue_valid && may_issue && !issue_block && issue_ok;
+
+  // drain after a stop
+  // Commands left in the pipeline are dropped. A RD takes its slot as if it had
+  // issued, one at a time, so that the stop returns it in order with an error.
+  logic        drop_pending;
+  logic [3:0]  drop_slot;
+  logic [29:0] drop_line;
+
+  assign issue_drop = issue_valid && stopped && (!issue_read || (slot_available && line_clear && !drop_pending));
+  assign drop_read  = issue_drop && issue_read;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_pending <= 1'b0;
+    end else if (drop_read) begin
+      drop_pending <= 1'b1;
+    end else if (result_done && (result_slot == drop_slot)) begin
+      drop_pending <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (drop_read) begin
+      drop_slot <= slot_next;
+      drop_line <= {issue_bank, issue_rowfield, issue_col[10:4]};
     end
   end
 
-  assign issue_go = issue_valid && !issue_block && issue_ok;
+  assign drop_address = (drop_pending && (result_slot == drop_slot)) ? drop_line : '0;
 
   assign alloc_valid = issue_go && (issue_read || issue_write);
   assign alloc_write = issue_write;
@@ -280,6 +393,8 @@ module penpont_mirror
   end
 
   // read issue to the read path, valid in the issue cycle
+  // A dropped read is sent with valid low and reissue high: the slots take it,
+  // and the arrival units, which look at valid alone, expect no words.
   assign read_now = (seq_valid && (seq_op == OP_RD)) || (issue_go && issue_read);
 
   always_ff @(posedge clk) begin
@@ -287,7 +402,7 @@ module penpont_mirror
       read_issue <= '0;
     end else begin
       read_issue.valid   <= read_now;
-      read_issue.reissue <= seq_valid && (seq_op == OP_RD);
+      read_issue.reissue <= (seq_valid && (seq_op == OP_RD)) || drop_read;
       read_issue.slot    <= seq_valid ? seq_tag[3:0] : slot_next;
     end
   end
@@ -324,7 +439,8 @@ module penpont_mirror
   end
 
   // open-row table, scheduler commands only
-  assign table_write = issue_go && (issue_op == OP_ACT);
+  // A dropped ACT is written too, so a dropped RD behind it logs its row.
+  assign table_write = issue_leave && (issue_op == OP_ACT);
 
   penpont_clock_gate u_table_gate (
     .clk       (clk),
diff --git a/rtl/penpont_reset_sync.sv b/rtl/penpont_reset_sync.sv
new file mode 100644
--- /dev/null
+++ b/rtl/penpont_reset_sync.sv
@@ -0,0 +1,25 @@
+module penpont_reset_sync (
+  input  logic clk,
+  input  logic rst_n,
+  output logic q
+);
+
+  // both stages clear asynchronously, so q falls with rst_n and rises at the
+  // second edge after its release. they map to the kit's asynchronous-clear
+  // flip-flop, which has no scan twin and so stays out of the chains.
+  logic first;
+  logic second;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      first  <= 1'b0;
+      second <= 1'b0;
+    end else begin
+      first  <= 1'b1;
+      second <= first;
+    end
+  end
+
+  assign q = second;
+
+endmodule
diff --git a/rtl/penpont_retry.sv b/rtl/penpont_retry.sv
--- a/rtl/penpont_retry.sv
+++ b/rtl/penpont_retry.sv
@@ -39,6 +39,7 @@ module penpont_retry
   // command mirror
   input  logic                  refresh_busy,
   input  logic                  quiet,
+  input  logic                  line_hold,
   input  logic [BANKS-1:0]      open_banks,
   output logic [4:0]            restore_bank,
   input  logic [17:0]           restore_row,
@@ -194,7 +195,7 @@ module penpont_retry
         end
       end
       ACCESS: begin
-        if (gap_ok) begin
+        if (gap_ok && !line_hold) begin
           emit       = 1'b1;
           emit_op    = job_replay ? OP_WR : OP_RD;
           state_next = CLOSE;
diff --git a/rtl/penpont_slots.sv b/rtl/penpont_slots.sv
--- a/rtl/penpont_slots.sv
+++ b/rtl/penpont_slots.sv
@@ -45,15 +45,19 @@ module penpont_slots
   logic [SLOTS-1:0]      awaiting;
   logic [1:0][SLOTS-1:0] window_done;
   logic [SLOTS-1:0]      stored;
+  logic                  take;
 
   // ring of slots, allocated at issue, assigned to the line buffer and freed in order
+  // A read dropped at a stop comes with valid low and reissue high, and takes a slot.
+  assign take = read_issue.valid ? !read_issue.reissue : read_issue.reissue;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       allocate_pointer <= 5'd0;
       assign_pointer <= 5'd0;
       free_pointer <= 5'd0;
     end else begin
-      if (read_issue.valid && !read_issue.reissue) begin
+      if (take) begin
         allocate_pointer <= allocate_pointer + 5'd1;
       end
       if (claim) begin
@@ -126,6 +130,6 @@ module penpont_slots
   end
 
   new_read_in_order: assert property (@(posedge clk) disable iff (!rst_n)
-    read_issue.valid && !read_issue.reissue |-> slot_available && (read_issue.slot == slot_next));
+    take |-> slot_available && (read_issue.slot == slot_next));
 
 endmodule
diff --git a/rtl/penpont_tap.sv b/rtl/penpont_tap.sv
--- a/rtl/penpont_tap.sv
+++ b/rtl/penpont_tap.sv
@@ -139,9 +139,8 @@ module penpont_tap
     .q     ({busy_sync, done_sync, refused_sync})
   );
 
-  // keep the last result here, where it survives the core reset that follows
-  // a run. take the fail bits once, at the first sight of done while run is
-  // high, because a core reset clears them in clk before done_sync falls.
+  // keep the last result here, taken once at the first sight of done while run
+  // is high. the core holds done and the fail bits until run falls.
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       result_done    <= 1'b0;
