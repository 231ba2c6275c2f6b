module penpont_line_buffer
  import penpont_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  logic [2:0]            reissue_max,
  input  logic [1:0]            fenced,
  input  logic                  stopped,

  // beat in the compare and select register
  input  logic                  result_valid,
  input  logic [3:0]            result_slot,
  input  logic [1:0]            result_beat,
  input  logic                  result_recompare,
  input  logic                  result_entry,
  input  logic [HOST_BITS-1:0]  result_data,
  input  logic [1:0]            result_corrected,
  input  logic [1:0]            result_uncorrectable,
  input  logic [1:0]            result_select,
  input  logic                  compare_busy,
  input  logic [3:0]            decoded_slot,

  // slots
  input  logic                  assign_valid,
  input  logic [3:0]            assign_slot,
  input  logic [SLOTS-1:0][2:0] reissue_count,
  input  logic [1:0][SLOTS-1:0] missing,
  input  logic [1:0][SLOTS-1:0] lost,
  output logic                  claim,
  output logic                  retry,
  output logic [3:0]            retry_slot,
  output logic                  release_line,
  output logic                  wait_valid,
  output logic [3:0]            wait_slot,
  output logic                  wait_entry,
  output logic                  tail_free,
  output logic                  empty,

  // scheduler read data
  output logic                  sch_rd_valid,
  input  logic                  sch_rd_ready,
  output logic [HOST_BITS-1:0]  sch_rd_data,
  output logic                  sch_rd_last,
  output logic                  sch_rd_err,

  output read_result_t          read_result,
  output logic [1:0]            ce_event,
  output logic [1:0]            ue_event
);

  typedef enum logic [2:0] {
    FREE,
    FILL,
    WAIT,
    READY,
    ERROR
  } entry_state_t;

  entry_state_t [1:0]             state;
  logic [1:0][3:0]                entry_slot;
  logic [1:0][3:0]                withheld;
  logic [1:0][3:0][HOST_BITS-1:0] beat_data;
  logic [1:0][3:0]                beat_clk;
  logic                           head;
  logic                           tail;
  entry_state_t [1:0]             state_next;
  logic [1:0][3:0]                entry_slot_next;
  logic                           head_next;
  logic                           tail_next;
  logic                           wait_entry_next;
  logic [1:0]                     output_beat;

  logic                           stream_ok;
  logic                           stream_entry;
  logic                           first_beat;
  logic                           claim_ok;
  logic                           write;
  logic                           write_entry;
  logic                           last_beat;
  logic                           line_withheld;
  logic                           result_missing;
  logic                           result_below_max;
  logic [1:0]                     result_lost;
  logic                           retry_allowed;
  logic                           verdict_clean;
  logic                           verdict_retry;
  logic                           verdict_error;

  logic                           stop_action;
  logic                           stop_wait;
  logic                           stop_flush;

  logic                           head_verdict;
  logic                           head_ready;
  logic                           head_error;
  logic                           output_load;
  logic                           send;
  logic [HOST_BITS-1:0]           beat_out;

  // claim an entry with beat 0, or drop the line for a compare from the macros
  assign first_beat = result_valid && (result_beat == 2'd0);
  assign claim_ok = result_recompare || (state[tail] == FREE);
  assign write = result_valid && (first_beat ? claim_ok : stream_ok);
  assign write_entry = first_beat ? (result_recompare ? result_entry : tail) : stream_entry;
  assign claim = (first_beat && !result_recompare && claim_ok) || stop_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_ok <= 1'b0;
      stream_entry <= 1'b0;
    end else if (first_beat) begin
      stream_ok <= claim_ok;
      stream_entry <= write_entry;
    end
  end

  // slot lookups while the beat is in the decode register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_missing <= 1'b0;
      result_below_max <= 1'b0;
      result_lost <= 2'b00;
    end else begin
      result_lost <= {lost[1][decoded_slot], lost[0][decoded_slot]};
      result_missing <= (missing[0][decoded_slot] && !fenced[0]) || (missing[1][decoded_slot] && !fenced[1]);
      result_below_max <= reissue_count[decoded_slot] < reissue_max;
    end
  end

  // verdict with beat 3
  assign last_beat = write && (result_beat == 2'd3);
  assign line_withheld = (|withheld[write_entry][2:0]) || (result_select == 2'b00) || result_missing;
  assign retry_allowed = result_below_max && !stopped;
  assign verdict_clean = last_beat && !line_withheld && !stopped;
  assign verdict_retry = last_beat && line_withheld && retry_allowed;
  assign verdict_error = last_beat && (stopped || (line_withheld && !retry_allowed));

  assign retry = verdict_retry;
  assign retry_slot = result_slot;

  assign wait_slot = entry_slot[wait_entry];
  assign tail_free = state[tail] == FREE;
  assign empty = (state[0] == FREE) && (state[1] == FREE) && !sch_rd_valid;

  // after a stop, every line not yet accepted is returned with an error, in order
  assign stop_action = stopped && !compare_busy;
  assign stop_wait = stop_action && wait_valid;
  assign stop_flush = stop_action && !stop_wait && assign_valid && tail_free;

  // beat storage
  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar k = 0; k < BEATS; k++) begin : g_beat
      penpont_clock_gate u_gate (
        .clk       (clk),
        .enable    (write && (write_entry == 1'(e)) && (result_beat == 2'(k))),
        .test_en   (test_en),
        .gated_clk (beat_clk[e][k])
      );

      logic [HOST_BITS-1:0] stored;

      always_ff @(posedge beat_clk[e][k]) begin
        stored <= result_data;
      end

      assign beat_data[e][k] = stored;
    end
  end

  // host read-data port
  assign head_verdict = last_beat && (write_entry == head);
  assign head_ready = (state[head] == READY) || (state[head] == ERROR) || (head_verdict && !verdict_retry);
  assign head_error = (state[head] == ERROR) || (head_verdict && verdict_error);
  assign output_load = !sch_rd_valid || sch_rd_ready;
  assign send = output_load && head_ready;
  assign release_line = sch_rd_valid && sch_rd_ready && sch_rd_last;
  assign beat_out = (head_ready && !head_error) ? beat_data[head][output_beat] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sch_rd_valid <= 1'b0;
      sch_rd_data <= '0;
      sch_rd_last <= 1'b0;
      sch_rd_err <= 1'b0;
      output_beat <= 2'd0;
    end else if (output_load) begin
      sch_rd_valid <= head_ready;
      sch_rd_data <= beat_out;
      sch_rd_last <= head_ready && (output_beat == 2'd3);
      sch_rd_err <= head_error;
      if (head_ready) begin
        output_beat <= output_beat + 2'd1;
      end
    end
  end

  // entry states
  always_comb begin
    state_next = state;
    entry_slot_next = entry_slot;
    head_next = head;
    tail_next = tail;
    if (first_beat && claim_ok) begin
      state_next[write_entry] = FILL;
      entry_slot_next[write_entry] = result_slot;
      if (!result_recompare) begin
        tail_next = !tail;
      end
    end
    if (verdict_clean) begin
      state_next[write_entry] = READY;
    end
    if (verdict_retry) begin
      state_next[write_entry] = WAIT;
    end
    if (verdict_error) begin
      state_next[write_entry] = ERROR;
    end
    if (stop_wait) begin
      state_next[wait_entry] = ERROR;
    end
    if (stop_flush) begin
      state_next[tail] = ERROR;
      entry_slot_next[tail] = assign_slot;
      tail_next = !tail;
    end
    if (send && (output_beat == 2'd3)) begin
      state_next[head] = FREE;
      head_next = !head;
    end
  end

  // the waiting line is registered from the next state to keep it off the compare start path
  assign wait_entry_next = (state_next[head_next] == WAIT) ? head_next : !head_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {FREE, FREE};
      entry_slot <= '0;
      head <= 1'b0;
      tail <= 1'b0;
      withheld <= '0;
      wait_valid <= 1'b0;
      wait_entry <= 1'b0;
    end else begin
      state <= state_next;
      entry_slot <= entry_slot_next;
      head <= head_next;
      tail <= tail_next;
      if (write) begin
        withheld[write_entry][result_beat] <= result_select == 2'b00;
      end
      wait_valid <= (state_next[0] == WAIT) || (state_next[1] == WAIT);
      wait_entry <= wait_entry_next;
    end
  end

  // completions and per-beat events
  // a lost window leaves an older read's words in the macros, so its events are masked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_result <= '0;
      ce_event <= 2'b00;
      ue_event <= 2'b00;
    end else begin
      read_result.done <= verdict_clean || verdict_error || stop_wait || stop_flush;
      read_result.error <= verdict_error || stop_wait || stop_flush;
      read_result.retry <= verdict_retry;
      if (last_beat) begin
        read_result.slot <= result_slot;
      end else if (stop_wait) begin
        read_result.slot <= entry_slot[wait_entry];
      end else if (stop_flush) begin
        read_result.slot <= assign_slot;
      end else begin
        read_result.slot <= 4'd0;
      end
      ce_event <= write ? (result_corrected & ~result_lost) : 2'b00;
      ue_event <= write ? (result_uncorrectable & ~result_lost) : 2'b00;
    end
  end

  one_result_per_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    !(last_beat && (stop_wait || stop_flush)));

endmodule
