module penpont_read_path
  import penpont_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_en,

  // DFI read data, index 0 and 1 by channel
  input  logic [1:0][79:0] dfi_rddata_w0,
  input  logic [1:0][79:0] dfi_rddata_w1,
  input  logic [1:0]       dfi_rddata_valid_w0,

  // scheduler read data
  output logic          sch_rd_valid,
  input  logic          sch_rd_ready,
  output logic [127:0]  sch_rd_data,
  output logic          sch_rd_last,
  output logic          sch_rd_err,

  // command path
  input  read_issue_t   read_issue,
  output logic          slot_available,
  output logic [3:0]    slot_next,
  output read_result_t  read_result,
  output read_events_t  read_events,
  output logic          read_idle,
  input  logic [1:0]    fenced,
  input  logic          stopped,

  // register bank
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t          cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          inject_arm,
  input  logic [8:0]    inject_bit,
  output logic          inject_done,
  input  logic          lockstep_clear,
  output first_cause_t  first_cause,

  // safety manager
  output logic          err_lockstep,

  // memory BIST
  input  bist_request_t bist_request,
  output logic [5:0]    bist_fail
);

  logic [6:0]                 cycle;

  logic [1:0][DFI_BITS-1:0]   word;
  logic [1:0]                 word_valid;
  logic [1:0]                 expect_valid;
  logic [1:0][3:0]            expect_slot;
  logic [1:0][1:0]            expect_word;
  logic [1:0]                 write_enable;
  logic [1:0][5:0]            write_address;
  logic [1:0]                 window_end;
  logic [1:0][3:0]            window_slot;
  logic [1:0]                 window_missing;
  logic [1:0]                 window_lost;
  logic [1:0]                 missing_event;
  logic [1:0]                 dropped_event;
  logic [1:0]                 pending;

  logic [1:0]                 read_enable;
  logic [1:0][5:0]            read_address;
  logic [1:0][BEATS-1:0][3:0] source;
  logic [1:0][DFI_BITS-1:0]   staged_word;
  logic [1:0]                 staged_present;
  logic                       staged_valid;

  logic                       candidate_valid;
  logic [3:0]                 candidate_slot;
  logic                       candidate_recompare;
  logic                       candidate_entry;
  logic                       candidate_stored;
  logic                       assign_valid;
  logic [3:0]                 assign_slot;
  logic [SLOTS-1:0][2:0]      reissue_count;
  logic [1:0][SLOTS-1:0]      missing;
  logic [1:0][SLOTS-1:0]      lost;
  logic                       held;

  logic [3:0]                 decoded_slot;
  logic                       result_valid;
  logic [3:0]                 result_slot;
  logic [1:0]                 result_beat;
  logic                       result_recompare;
  logic                       result_entry;
  logic                       compare_busy;

  logic                       out_valid;
  logic [HOST_BITS-1:0]       out_data;
  logic [1:0]                 out_corrected;
  logic [1:0]                 out_uncorrectable;
  logic [1:0]                 out_select;

  logic                       claim;
  logic                       retry;
  logic [3:0]                 retry_slot;
  logic                       release_line;
  logic                       wait_valid;
  logic [3:0]                 wait_slot;
  logic                       wait_entry;
  logic                       tail_free;
  logic                       line_buffer_empty;
  logic [1:0]                 ce_event;
  logic [1:0]                 ue_event;

  // cycle count for expected arrivals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 7'd0;
    end else begin
      cycle <= cycle + 7'd1;
    end
  end

  // per channel: input register, arrival matching, return buffer
  for (genvar c = 0; c < 2; c++) begin : g_channel
    penpont_dfi_input u_dfi_input (
      .clk          (clk),
      .rst_n        (rst_n),
      .rddata_w0    (dfi_rddata_w0[c]),
      .rddata_w1    (dfi_rddata_w1[c]),
      .rddata_valid (dfi_rddata_valid_w0[c]),
      .word         (word[c]),
      .word_valid   (word_valid[c])
    );

    penpont_arrival u_arrival (
      .clk            (clk),
      .rst_n          (rst_n),
      .cycle          (cycle),
      .rd_lat         (cfg.rd_lat[c]),
      .fenced         (fenced[c]),
      .issue          (read_issue.valid),
      .issue_slot     (read_issue.slot),
      .expect_valid   (expect_valid[c]),
      .expect_slot    (expect_slot[c]),
      .expect_word    (expect_word[c]),
      .word_valid     (word_valid[c]),
      .write_enable   (write_enable[c]),
      .write_address  (write_address[c]),
      .window_end     (window_end[c]),
      .window_slot    (window_slot[c]),
      .window_missing (window_missing[c]),
      .window_lost    (window_lost[c]),
      .missing_event  (missing_event[c]),
      .dropped_event  (dropped_event[c]),
      .pending        (pending[c])
    );

    penpont_return_buffer u_return_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_en        (test_en),
      .word           (word[c]),
      .word_valid     (word_valid[c]),
      .write_enable   (write_enable[c]),
      .write_address  (write_address[c]),
      .read_enable    (read_enable[c]),
      .read_address   (read_address[c]),
      .source         (source[c]),
      .staged_word    (staged_word[c]),
      .staged_present (staged_present[c]),
      .bist_request   (bist_request),
      .bist_fail      (bist_fail[3*c +: 3])
    );
  end

  penpont_slots u_slots (
    .clk                 (clk),
    .rst_n               (rst_n),
    .read_issue          (read_issue),
    .fenced              (fenced),
    .slot_available      (slot_available),
    .slot_next           (slot_next),
    .window_end          (window_end),
    .window_slot         (window_slot),
    .window_missing      (window_missing),
    .window_lost         (window_lost),
    .claim               (claim),
    .retry               (retry),
    .retry_slot          (retry_slot),
    .release_line        (release_line),
    .wait_valid          (wait_valid),
    .wait_slot           (wait_slot),
    .wait_entry          (wait_entry),
    .tail_free           (tail_free),
    .candidate_valid     (candidate_valid),
    .candidate_slot      (candidate_slot),
    .candidate_recompare (candidate_recompare),
    .candidate_entry     (candidate_entry),
    .candidate_stored    (candidate_stored),
    .assign_valid        (assign_valid),
    .assign_slot         (assign_slot),
    .reissue_count       (reissue_count),
    .missing             (missing),
    .lost                (lost),
    .held                (held)
  );

  penpont_deskew u_deskew (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rd_lat              (cfg.rd_lat),
    .fenced              (fenced),
    .stopped             (stopped),
    .expect_valid        (expect_valid),
    .expect_slot         (expect_slot),
    .expect_word         (expect_word),
    .candidate_valid     (candidate_valid),
    .candidate_slot      (candidate_slot),
    .candidate_recompare (candidate_recompare),
    .candidate_entry     (candidate_entry),
    .candidate_stored    (candidate_stored),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .source              (source),
    .staged_valid        (staged_valid),
    .decoded_slot        (decoded_slot),
    .result_valid        (result_valid),
    .result_slot         (result_slot),
    .result_beat         (result_beat),
    .result_recompare    (result_recompare),
    .result_entry        (result_entry),
    .busy                (compare_busy)
  );

  // decode, compare and select, main copy
  penpont_dcs u_dcs (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (test_en),
    .in_valid          (staged_valid),
    .in_word           (staged_word),
    .in_present        (staged_present),
    .in_fenced         (fenced),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_corrected     (out_corrected),
    .out_uncorrectable (out_uncorrectable),
    .out_select        (out_select)
  );

  penpont_lockstep u_lockstep (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_en                (test_en),
    .main_in_valid          (staged_valid),
    .main_in_word           (staged_word),
    .main_in_present        (staged_present),
    .main_in_fenced         (fenced),
    .main_out_valid         (out_valid),
    .main_out_data          (out_data),
    .main_out_corrected     (out_corrected),
    .main_out_uncorrectable (out_uncorrectable),
    .main_out_select        (out_select),
    .main_out_beat          (result_beat),
    .inject_arm             (inject_arm),
    .inject_bit             (inject_bit),
    .inject_done            (inject_done),
    .lockstep_clear         (lockstep_clear),
    .first_cause            (first_cause),
    .err_lockstep           (err_lockstep)
  );

  penpont_line_buffer u_line_buffer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_en              (test_en),
    .reissue_max          (cfg.reissue_max),
    .fenced               (fenced),
    .stopped              (stopped),
    .result_valid         (out_valid),
    .result_slot          (result_slot),
    .result_beat          (result_beat),
    .result_recompare     (result_recompare),
    .result_entry         (result_entry),
    .result_data          (out_data),
    .result_corrected     (out_corrected),
    .result_uncorrectable (out_uncorrectable),
    .result_select        (out_select),
    .compare_busy         (compare_busy),
    .decoded_slot         (decoded_slot),
    .assign_valid         (assign_valid),
    .assign_slot          (assign_slot),
    .reissue_count        (reissue_count),
    .missing              (missing),
    .lost                 (lost),
    .claim                (claim),
    .retry                (retry),
    .retry_slot           (retry_slot),
    .release_line         (release_line),
    .wait_valid           (wait_valid),
    .wait_slot            (wait_slot),
    .wait_entry           (wait_entry),
    .tail_free            (tail_free),
    .empty                (line_buffer_empty),
    .sch_rd_valid         (sch_rd_valid),
    .sch_rd_ready         (sch_rd_ready),
    .sch_rd_data          (sch_rd_data),
    .sch_rd_last          (sch_rd_last),
    .sch_rd_err           (sch_rd_err),
    .read_result          (read_result),
    .ce_event             (ce_event),
    .ue_event             (ue_event)
  );

  assign read_events.ce = ce_event;
  assign read_events.ue = ue_event;
  assign read_events.missing = missing_event;
  assign read_events.dropped = dropped_event;
  assign read_idle = !held && line_buffer_empty && (pending == 2'b00);

  tags_follow_data: assert property (@(posedge clk) disable iff (!rst_n) out_valid == result_valid);

endmodule
