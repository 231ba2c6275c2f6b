module penpont_cmd_path
  import penpont_pkg::*;
#(
  parameter int HISTORY_DEPTH = 32
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_en,

  // scheduler
  input  logic          sch_cmd_valid,
  output logic          sch_cmd_ready,
  input  logic [2:0]    sch_cmd_op,
  input  logic [4:0]    sch_cmd_bank,
  input  logic [17:0]   sch_cmd_row,
  input  logic [10:0]   sch_cmd_col,
  input  logic          sch_wr_valid,
  output logic          sch_wr_ready,
  input  logic [127:0]  sch_wr_data,
  output logic          sch_seq_busy,

  // DFI commands and write data, index 0 and 1 by channel
  output logic [1:0][13:0] dfi_address_p0,
  output logic [1:0][13:0] dfi_address_p1,
  output logic [1:0]       dfi_cs_n_p0,
  output logic [1:0]       dfi_cs_n_p1,
  output logic [1:0]       dfi_parity_p0,
  output logic [1:0]       dfi_parity_p1,
  output logic [1:0]       dfi_wrdata_en_p0,
  output logic [1:0]       dfi_wrdata_en_p1,
  output logic [1:0][79:0] dfi_wrdata_p0,
  output logic [1:0][79:0] dfi_wrdata_p1,
  output logic [1:0]       dfi_rddata_en_p0,
  output logic [1:0]       dfi_rddata_en_p1,
  input  logic [1:0]       dfi_alert_n,

  // read path
  output read_issue_t   read_issue,
  input  logic          slot_available,
  input  logic [3:0]    slot_next,
  input  read_result_t  read_result,
  input  read_events_t  read_events,
  input  logic          read_idle,
  output logic [1:0]    fenced,
  output logic          stopped,

  // register bank
  input  cfg_t          cfg,
  output cmd_events_t   cmd_events,
  output log_entry_t    log_entry,
  output logic          cmd_idle,

  // safety manager
  output logic          err_degraded,
  output logic          err_fatal,

  // memory BIST
  input  logic          bist_block,
  input  bist_request_t bist_request,
  output logic [3:0]    bist_fail
);

  localparam int INDEX_BITS = $clog2(HISTORY_DEPTH);

  // host port
  logic                  head_valid;
  logic [2:0]            head_op;
  logic [4:0]            head_bank;
  logic [17:0]           head_row;
  logic [10:0]           head_col;
  logic                  head_pop;
  logic                  beat_valid;
  logic [1:0]            beat_index;
  logic [127:0]          beat_data;
  logic                  host_empty;

  // write buffer
  logic                  line_room;
  logic                  lines_free;
  logic                  line_ready;
  logic [5:0]            head_line;
  logic                  claim;
  logic                  job_valid;
  logic [5:0]            job_line;
  logic [INDEX_BITS-1:0] job_entry;
  logic                  job_room;
  logic                  centre_valid;
  logic [127:0]          centre_data;
  logic                  data_left_valid;
  logic [INDEX_BITS-1:0] data_left_entry;

  // history
  logic                  compare_load;
  logic [4:0]            compare_bank;
  logic [17:0]           compare_row;
  logic [6:0]            compare_col;
  logic                  raw_hazard;
  logic                  war_hazard;
  logic                  has_free;
  logic [INDEX_BITS-1:0] free_index;
  logic                  alloc_valid;
  logic                  alloc_write;
  logic [4:0]            alloc_bank;
  logic [17:0]           alloc_row;
  logic [8:0]            alloc_col;
  logic [5:0]            alloc_tag;
  logic                  free_valid;
  logic [5:0]            free_line;
  logic [29:0]           result_address;
  logic                  history_empty;

  // sequencer
  logic                  freeze;
  logic [5:0]            replay_number;
  logic                  replay_hit;
  logic [INDEX_BITS-1:0] replay_index;
  logic [5:0]            write_head;
  logic                  set_pending;
  logic                  reissue_any;
  logic [INDEX_BITS-1:0] reissue_index;
  logic                  reissue_take;
  logic                  replay_issue;
  logic [INDEX_BITS-1:0] read_index;
  logic [4:0]            read_bank;
  logic [17:0]           read_row;
  logic [8:0]            read_col;
  logic [5:0]            read_tag;
  logic                  writes_unsent;
  logic [1:0]            replay_open;
  logic                  refresh_busy;
  logic                  quiet;
  logic [BANKS-1:0]      open_banks;
  logic [4:0]            restore_bank;
  logic [17:0]           restore_row;
  logic                  seq_valid;
  logic [2:0]            seq_op;
  logic [4:0]            seq_bank;
  logic [17:0]           seq_row;
  logic [10:0]           seq_col;
  logic [5:0]            seq_tag;
  logic [INDEX_BITS-1:0] seq_entry;
  logic                  seq_active;
  logic                  alert_now;
  logic                  stop_now;
  logic                  pipeline_empty;

  penpont_host_cmd u_host_cmd (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .sch_cmd_valid (sch_cmd_valid),
    .sch_cmd_ready (sch_cmd_ready),
    .sch_cmd_op    (sch_cmd_op),
    .sch_cmd_bank  (sch_cmd_bank),
    .sch_cmd_row   (sch_cmd_row),
    .sch_cmd_col   (sch_cmd_col),
    .sch_wr_valid  (sch_wr_valid),
    .sch_wr_ready  (sch_wr_ready),
    .sch_wr_data   (sch_wr_data),
    .head_valid    (head_valid),
    .head_op       (head_op),
    .head_bank     (head_bank),
    .head_row      (head_row),
    .head_col      (head_col),
    .head_pop      (head_pop),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .line_room     (line_room),
    .cmd_hold      (seq_active || alert_now || stopped || stop_now || bist_block),
    .wr_hold       (stopped || stop_now || bist_block),
    .empty         (host_empty)
  );

  penpont_mirror #(
    .INDEX_BITS (INDEX_BITS)
  ) u_mirror (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (test_en),
    .rden_lat         (cfg.rden_lat),
    .trfc             (cfg.trfc),
    .seq_quiet        (cfg.seq_quiet),
    .fenced           (fenced),
    .head_valid       (head_valid),
    .head_op          (head_op),
    .head_bank        (head_bank),
    .head_row         (head_row),
    .head_col         (head_col),
    .head_pop         (head_pop),
    .compare_load     (compare_load),
    .compare_bank     (compare_bank),
    .compare_row      (compare_row),
    .compare_col      (compare_col),
    .raw_hazard       (raw_hazard),
    .war_hazard       (war_hazard),
    .has_free         (has_free),
    .free_index       (free_index),
    .alloc_valid      (alloc_valid),
    .alloc_write      (alloc_write),
    .alloc_bank       (alloc_bank),
    .alloc_row        (alloc_row),
    .alloc_col        (alloc_col),
    .alloc_tag        (alloc_tag),
    .line_ready       (line_ready),
    .head_line        (head_line),
    .claim            (claim),
    .job_room         (job_room),
    .job_valid        (job_valid),
    .job_line         (job_line),
    .job_entry        (job_entry),
    .issue_block      (seq_active || alert_now || stopped || bist_block),
    .seq_valid        (seq_valid),
    .seq_op           (seq_op),
    .seq_bank         (seq_bank),
    .seq_row          (seq_row),
    .seq_col          (seq_col),
    .seq_tag          (seq_tag),
    .seq_entry        (seq_entry),
    .refresh_busy     (refresh_busy),
    .quiet            (quiet),
    .open_banks       (open_banks),
    .restore_bank     (restore_bank),
    .restore_row      (restore_row),
    .read_issue       (read_issue),
    .slot_available   (slot_available),
    .slot_next        (slot_next),
    .dfi_address_p0   (dfi_address_p0),
    .dfi_address_p1   (dfi_address_p1),
    .dfi_cs_n_p0      (dfi_cs_n_p0),
    .dfi_cs_n_p1      (dfi_cs_n_p1),
    .dfi_parity_p0    (dfi_parity_p0),
    .dfi_parity_p1    (dfi_parity_p1),
    .dfi_rddata_en_p0 (dfi_rddata_en_p0),
    .dfi_rddata_en_p1 (dfi_rddata_en_p1),
    .pipeline_empty   (pipeline_empty)
  );

  penpont_history #(
    .DEPTH      (HISTORY_DEPTH),
    .INDEX_BITS (INDEX_BITS)
  ) u_history (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_en            (test_en),
    .alert_win          (cfg.alert_win),
    .fenced             (fenced),
    .compare_load       (compare_load),
    .compare_bank       (compare_bank),
    .compare_row        (compare_row),
    .compare_col        (compare_col),
    .raw_hazard         (raw_hazard),
    .war_hazard         (war_hazard),
    .has_free           (has_free),
    .free_index         (free_index),
    .alloc_valid        (alloc_valid),
    .alloc_write        (alloc_write),
    .alloc_bank         (alloc_bank),
    .alloc_row          (alloc_row),
    .alloc_col          (alloc_col),
    .alloc_tag          (alloc_tag),
    .data_left_valid    (data_left_valid),
    .data_left_entry    (data_left_entry),
    .free_valid         (free_valid),
    .free_line          (free_line),
    .result_done        (read_result.done),
    .result_retry       (read_result.retry),
    .result_slot        (read_result.slot),
    .result_address     (result_address),
    .freeze             (freeze),
    .replay_number      (replay_number),
    .replay_hit         (replay_hit),
    .replay_index       (replay_index),
    .write_head         (write_head),
    .set_pending        (set_pending),
    .reissue_any        (reissue_any),
    .reissue_index      (reissue_index),
    .reissue_take       (reissue_take),
    .reissue_take_index (reissue_index),
    .replay_issue       (replay_issue),
    .replay_issue_index (seq_entry),
    .read_index         (read_index),
    .read_bank          (read_bank),
    .read_row           (read_row),
    .read_col           (read_col),
    .read_tag           (read_tag),
    .writes_unsent      (writes_unsent),
    .replay_open        (replay_open),
    .empty              (history_empty)
  );

  penpont_write_buffer #(
    .INDEX_BITS (INDEX_BITS)
  ) u_write_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .wr_lat          (cfg.wr_lat),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .line_room       (line_room),
    .lines_free      (lines_free),
    .line_ready      (line_ready),
    .head_line       (head_line),
    .claim           (claim),
    .free_valid      (free_valid),
    .free_line       (free_line),
    .job_valid       (job_valid),
    .job_line        (job_line),
    .job_entry       (job_entry),
    .job_room        (job_room),
    .centre_valid    (centre_valid),
    .centre_data     (centre_data),
    .data_left_valid (data_left_valid),
    .data_left_entry (data_left_entry),
    .bist_request    (bist_request),
    .bist_fail       (bist_fail)
  );

  for (genvar c = 0; c < 2; c++) begin : g_encoder
    penpont_write_encoder u_encoder (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_en    (test_en),
      .fenced     (fenced[c]),
      .beat_valid (centre_valid),
      .beat_data  (centre_data),
      .wrdata_en  (dfi_wrdata_en_p0[c]),
      .wrdata_p0  (dfi_wrdata_p0[c]),
      .wrdata_p1  (dfi_wrdata_p1[c])
    );

    assign dfi_wrdata_en_p1[c] = dfi_wrdata_en_p0[c];
  end

  penpont_retry #(
    .INDEX_BITS (INDEX_BITS)
  ) u_retry (
    .clk            (clk),
    .rst_n          (rst_n),
    .err_thresh     (cfg.err_thresh),
    .seq_gap        (cfg.seq_gap),
    .dfi_alert_n    (dfi_alert_n),
    .result_done    (read_result.done),
    .result_error   (read_result.error),
    .result_slot    (read_result.slot),
    .ue             (read_events.ue),
    .missing        (read_events.missing),
    .writes_unsent  (writes_unsent),
    .replay_open    (replay_open),
    .set_pending    (set_pending),
    .freeze         (freeze),
    .replay_number  (replay_number),
    .replay_hit     (replay_hit),
    .replay_index   (replay_index),
    .write_head     (write_head),
    .reissue_any    (reissue_any),
    .reissue_index  (reissue_index),
    .reissue_take   (reissue_take),
    .replay_issue   (replay_issue),
    .read_index     (read_index),
    .read_bank      (read_bank),
    .read_row       (read_row),
    .read_col       (read_col),
    .read_tag       (read_tag),
    .result_address (result_address),
    .refresh_busy   (refresh_busy),
    .quiet          (quiet),
    .open_banks     (open_banks),
    .restore_bank   (restore_bank),
    .restore_row    (restore_row),
    .seq_valid      (seq_valid),
    .seq_op         (seq_op),
    .seq_bank       (seq_bank),
    .seq_row        (seq_row),
    .seq_col        (seq_col),
    .seq_tag        (seq_tag),
    .seq_entry      (seq_entry),
    .seq_active     (seq_active),
    .alert_now      (alert_now),
    .sch_seq_busy   (sch_seq_busy),
    .fenced         (fenced),
    .stopped        (stopped),
    .stop_now       (stop_now),
    .err_degraded   (err_degraded),
    .err_fatal      (err_fatal),
    .cmd_events     (cmd_events),
    .log_entry      (log_entry)
  );

  // idle for the memory BIST start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_idle <= 1'b0;
    end else begin
      cmd_idle <= host_empty && pipeline_empty && lines_free && history_empty && !seq_active && !seq_valid;
    end
  end

  // The read path keeps its own idle flag, counts its own corrected and dropped
  // words, and holds the re-issue limit and read latencies.
  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = ^{read_idle, cfg.rd_lat, cfg.reissue_max, read_events.ce, read_events.dropped};
  // verilator lint_on UNUSEDSIGNAL

endmodule
