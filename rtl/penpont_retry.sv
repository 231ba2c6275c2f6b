module penpont_retry
  import penpont_pkg::*;
#(
  parameter int INDEX_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [7:0]            err_thresh,
  input  logic [5:0]            seq_gap,
  input  logic [1:0]            dfi_alert_n,

  // read path
  input  logic                  result_done,
  input  logic                  result_error,
  input  logic [3:0]            result_slot,
  input  logic [1:0]            ue,
  input  logic [1:0]            missing,

  // history
  input  logic                  writes_unsent,
  input  logic [1:0]            replay_open,
  input  logic                  set_pending,
  output logic                  freeze,
  output logic [5:0]            replay_number,
  input  logic                  replay_hit,
  input  logic [INDEX_BITS-1:0] replay_index,
  input  logic [5:0]            write_head,
  input  logic                  reissue_any,
  input  logic [INDEX_BITS-1:0] reissue_index,
  output logic                  reissue_take,
  output logic                  replay_issue,
  output logic [INDEX_BITS-1:0] read_index,
  input  logic [4:0]            read_bank,
  input  logic [17:0]           read_row,
  input  logic [8:0]            read_col,
  input  logic [5:0]            read_tag,
  input  logic [29:0]           result_address,

  // command mirror
  input  logic                  refresh_busy,
  input  logic                  quiet,
  input  logic [BANKS-1:0]      open_banks,
  output logic [4:0]            restore_bank,
  input  logic [17:0]           restore_row,
  output logic                  seq_valid,
  output logic [2:0]            seq_op,
  output logic [4:0]            seq_bank,
  output logic [17:0]           seq_row,
  output logic [10:0]           seq_col,
  output logic [5:0]            seq_tag,
  output logic [INDEX_BITS-1:0] seq_entry,
  output logic                  seq_active,
  output logic                  alert_now,
  output logic                  sch_seq_busy,

  // fence and stop
  output logic [1:0]            fenced,
  output logic                  stopped,
  output logic                  stop_now,
  output logic                  err_degraded,
  output logic                  err_fatal,

  output cmd_events_t           cmd_events,
  output log_entry_t            log_entry
);

  typedef enum logic [3:0] {
    IDLE,
    WAIT,
    OPEN,
    FIND,
    ACTIVATE,
    ACCESS,
    CLOSE,
    SHUT,
    RESTORE,
    FINISH
  } state_t;

  state_t                state;
  state_t                state_next;
  logic                  job_replay;
  logic                  replay_pending;
  logic [INDEX_BITS-1:0] entry;
  logic [5:0]            number;
  logic [BANKS-1:0]      restored;
  logic [5:0]            gap_count;
  logic                  gap_ok;
  logic                  take_replay;
  logic                  take_reissue;

  // alert detection
  logic [1:0]            alert_sample;
  logic [1:0]            alert_last;
  logic [1:0]            alert_event;
  logic [1:0]            fence_alert;
  logic                  replay_running;
  logic                  new_replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alert_sample <= 2'b11;
      alert_last   <= 2'b11;
    end else begin
      alert_sample <= dfi_alert_n;
      alert_last   <= alert_sample;
    end
  end

  assign alert_event    = alert_last & ~alert_sample & ~fenced & {2{!stopped}};
  assign replay_running = job_replay && (state != IDLE) && (state != WAIT);
  assign fence_alert    = alert_event & ({2{replay_running}} | replay_open);
  assign new_replay     = |(alert_event & ~fence_alert) && !replay_pending && !(job_replay && (state != IDLE));
  assign freeze         = new_replay;
  assign alert_now      = |alert_event;

  // sequencer
  logic                  emit;
  logic [2:0]            emit_op;
  logic [4:0]            emit_bank;
  logic [17:0]           emit_row;
  logic [10:0]           emit_col;
  logic [BANKS-1:0]      candidates;

  assign gap_ok     = (gap_count == 6'd0);
  assign candidates = open_banks & ~restored;
  assign read_index = entry;

  always_comb begin
    restore_bank = 5'd0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (candidates[b]) begin
        restore_bank = 5'(b);
      end
    end
  end

  always_comb begin
    state_next   = state;
    emit         = 1'b0;
    emit_op      = OP_PREA;
    emit_bank    = read_bank;
    emit_row     = read_row;
    emit_col     = {read_col, 2'b00};
    take_replay  = 1'b0;
    take_reissue = 1'b0;
    case (state)
      IDLE: begin
        if (replay_pending) begin
          take_replay = 1'b1;
          state_next  = WAIT;
        end else if (reissue_any) begin
          take_reissue = 1'b1;
          state_next   = WAIT;
        end
      end
      WAIT: begin
        if (gap_ok && !writes_unsent && !refresh_busy && quiet) begin
          state_next = OPEN;
        end
      end
      OPEN: begin
        emit       = 1'b1;
        state_next = job_replay ? FIND : ACTIVATE;
      end
      FIND: begin
        if (replay_hit) begin
          state_next = ACTIVATE;
        end else if (!set_pending) begin
          state_next = SHUT;
        end
      end
      ACTIVATE: begin
        if (gap_ok) begin
          emit       = 1'b1;
          emit_op    = OP_ACT;
          state_next = ACCESS;
        end
      end
      ACCESS: begin
        if (gap_ok) begin
          emit       = 1'b1;
          emit_op    = job_replay ? OP_WR : OP_RD;
          state_next = CLOSE;
        end
      end
      CLOSE: begin
        if (gap_ok) begin
          emit       = 1'b1;
          emit_op    = OP_PRE;
          state_next = job_replay ? FIND : SHUT;
        end
      end
      SHUT: begin
        if (gap_ok) begin
          emit       = 1'b1;
          state_next = RESTORE;
        end
      end
      RESTORE: begin
        if (candidates == '0) begin
          state_next = FINISH;
        end else if (gap_ok) begin
          emit       = 1'b1;
          emit_op    = OP_ACT;
          emit_bank  = restore_bank;
          emit_row   = restore_row;
        end
      end
      FINISH: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (stopped || stop_now) begin
      state_next   = IDLE;
      emit         = 1'b0;
      take_replay  = 1'b0;
      take_reissue = 1'b0;
    end
  end

  assign reissue_take = take_reissue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      job_replay     <= 1'b0;
      replay_pending <= 1'b0;
      entry          <= '0;
      number         <= 6'd0;
      restored       <= '0;
      gap_count      <= 6'd0;
      seq_valid      <= 1'b0;
      sch_seq_busy   <= 1'b0;
    end else begin
      state     <= state_next;
      seq_valid <= emit;

      if (take_replay) begin
        job_replay     <= 1'b1;
        replay_pending <= 1'b0;
      end else if (new_replay) begin
        replay_pending <= 1'b1;
      end
      if (take_reissue) begin
        job_replay <= 1'b0;
        entry      <= reissue_index;
      end
      if (stopped || stop_now) begin
        replay_pending <= 1'b0;
      end

      if ((state == WAIT) && (state_next == OPEN)) begin
        number <= write_head;
      end
      if ((state == FIND) && !replay_hit && set_pending) begin
        number <= number + 6'd1;
      end
      if ((state == FIND) && replay_hit) begin
        number <= number + 6'd1;
        entry  <= replay_index;
      end

      if (state == SHUT) begin
        restored <= '0;
      end
      if ((state == RESTORE) && emit) begin
        restored[restore_bank] <= 1'b1;
      end

      if (emit) begin
        gap_count <= (seq_gap == 6'd0) ? 6'd0 : seq_gap - 6'd1;
      end else if (gap_count != 6'd0) begin
        gap_count <= gap_count - 6'd1;
      end

      sch_seq_busy <= seq_active && !stopped;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      seq_op    <= emit_op;
      seq_bank  <= emit_bank;
      seq_row   <= emit_row;
      seq_col   <= emit_col;
      seq_tag   <= read_tag;
      seq_entry <= entry;
    end
  end

  assign replay_number = number;
  assign replay_issue  = seq_valid && (seq_op == OP_WR);
  assign seq_active    = (state != IDLE) || replay_pending || reissue_any;

  // error counts, fence and stop
  logic [1:0][7:0]       error_count;
  logic [1:0]            threshold_hit;
  logic [1:0]            trigger;
  logic [1:0]            fenced_next;
  logic                  stop_channel;

  logic [1:0][9:0]       error_sum;

  // A threshold of zero turns the count-based fence off.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      threshold_hit[c] = (err_thresh != 8'd0) && (error_count[c] >= err_thresh);
      error_sum[c]     = 10'(error_count[c]) + 10'(ue[c]) + 10'(missing[c]) + 10'(alert_event[c]);
    end
    trigger     = ~fenced & (threshold_hit | fence_alert) & {2{!stopped}};
    fenced_next = fenced;
    stop_now    = 1'b0;
    if ((trigger == 2'b11) || ((trigger != 2'b00) && (fenced != 2'b00))) begin
      stop_now = 1'b1;
    end else begin
      fenced_next = fenced | trigger;
    end
    stop_channel = trigger[1] && !trigger[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count  <= '0;
      fenced       <= 2'b00;
      stopped      <= 1'b0;
      err_degraded <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        error_count[c] <= (error_sum[c] > 10'd255) ? 8'd255 : error_sum[c][7:0];
      end
      fenced       <= fenced_next;
      err_degraded <= |fenced_next;
      if (stop_now) begin
        stopped <= 1'b1;
      end
    end
  end

  assign err_fatal = stopped;

  // event pulses for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_events <= '0;
    end else begin
      cmd_events.alert      <= alert_event;
      cmd_events.reissue    <= seq_valid && (seq_op == OP_RD);
      cmd_events.replay     <= take_replay;
      cmd_events.read_error <= result_done && result_error;
    end
  end

  // error log, one entry a cycle
  // Events that meet in one cycle are held and written in a fixed order, so
  // the newest entry after a burst is the most severe.
  logic                  log_read_error;
  logic [3:0]            log_read_slot;
  logic [29:0]           log_read_address;
  logic                  log_reissue;
  logic [3:0]            log_reissue_slot;
  logic [29:0]           log_reissue_address;
  logic [1:0]            log_alert;
  logic [1:0]            log_fence;
  logic                  log_stop;
  logic                  log_stop_channel;
  logic [6:0]            log_held;
  logic [6:0]            log_pick;
  log_entry_t            log_next;

  assign log_held = {log_stop, log_fence[1], log_fence[0], log_alert[1], log_alert[0], log_reissue, log_read_error};

  always_comb begin
    log_pick = '0;
    for (int k = 6; k >= 0; k--) begin
      if (log_held[k]) begin
        log_pick    = '0;
        log_pick[k] = 1'b1;
      end
    end
    log_next = '0;
    log_next.valid = |log_held;
    case (1'b1)
      log_pick[0]: begin
        log_next.code    = LOG_READ_ERROR;
        log_next.slot    = log_read_slot;
        log_next.address = log_read_address;
      end
      log_pick[1]: begin
        log_next.code    = LOG_REISSUE;
        log_next.slot    = log_reissue_slot;
        log_next.address = log_reissue_address;
      end
      log_pick[2]: begin
        log_next.code    = LOG_ALERT;
      end
      log_pick[3]: begin
        log_next.code    = LOG_ALERT;
        log_next.channel = 1'b1;
      end
      log_pick[4]: begin
        log_next.code    = LOG_FENCE;
      end
      log_pick[5]: begin
        log_next.code    = LOG_FENCE;
        log_next.channel = 1'b1;
      end
      log_pick[6]: begin
        log_next.code    = LOG_FATAL;
        log_next.channel = log_stop_channel;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_read_error   <= 1'b0;
      log_reissue      <= 1'b0;
      log_alert        <= 2'b00;
      log_fence        <= 2'b00;
      log_stop         <= 1'b0;
      log_stop_channel <= 1'b0;
      log_entry        <= '0;
    end else begin
      log_entry      <= log_next;
      log_read_error <= (log_read_error && !log_pick[0]) || (result_done && result_error);
      log_reissue    <= (log_reissue && !log_pick[1]) || (seq_valid && (seq_op == OP_RD));
      log_alert      <= (log_alert & ~log_pick[3:2]) | alert_event;
      log_fence      <= (log_fence & ~log_pick[5:4]) | (fenced_next & ~fenced);
      log_stop       <= (log_stop && !log_pick[6]) || stop_now;
      if (stop_now) begin
        log_stop_channel <= stop_channel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_done && result_error) begin
      log_read_slot    <= result_slot;
      log_read_address <= result_address;
    end
    if (seq_valid && (seq_op == OP_RD)) begin
      log_reissue_slot    <= seq_tag[3:0];
      log_reissue_address <= {seq_bank, seq_row, seq_col[10:4]};
    end
  end

endmodule
