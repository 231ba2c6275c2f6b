module penpont_history
  import penpont_pkg::*;
#(
  parameter int DEPTH      = 24,
  parameter int INDEX_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  logic [6:0]            alert_win,
  input  logic [1:0]            fenced,

  // hazard compare for the command moving into the issue stage
  input  logic                  compare_load,
  input  logic [4:0]            compare_bank,
  input  logic [17:0]           compare_row,
  input  logic [6:0]            compare_col,
  output logic                  raw_hazard,
  output logic                  war_hazard,

  // allocation at issue
  output logic                  has_free,
  output logic [INDEX_BITS-1:0] free_index,
  input  logic                  alloc_valid,
  input  logic                  alloc_write,
  input  logic [4:0]            alloc_bank,
  input  logic [17:0]           alloc_row,
  input  logic [8:0]            alloc_col,
  input  logic [5:0]            alloc_tag,

  // write data and line release
  input  logic                  data_left_valid,
  input  logic [INDEX_BITS-1:0] data_left_entry,
  output logic                  free_valid,
  output logic [5:0]            free_line,

  // read results
  input  logic                  result_done,
  input  logic                  result_retry,
  input  logic [3:0]            result_slot,
  output logic [29:0]           result_address,

  // retry controller
  input  logic                  freeze,
  input  logic [5:0]            replay_number,
  output logic                  replay_hit,
  output logic [INDEX_BITS-1:0] replay_index,
  output logic [5:0]            write_head,
  output logic                  set_pending,
  output logic                  reissue_any,
  output logic [INDEX_BITS-1:0] reissue_index,
  input  logic                  reissue_take,
  input  logic [INDEX_BITS-1:0] reissue_take_index,
  input  logic                  replay_issue,
  input  logic [INDEX_BITS-1:0] replay_issue_index,
  input  logic [INDEX_BITS-1:0] read_index,
  output logic [4:0]            read_bank,
  output logic [17:0]           read_row,
  output logic [8:0]            read_col,
  output logic [5:0]            read_tag,
  output logic                  writes_unsent,
  output logic [1:0]            replay_open,
  output logic                  empty
);

  // entry payload, written once at allocation
  logic                  is_write [DEPTH];
  logic [4:0]            bank     [DEPTH];
  logic [17:0]           row      [DEPTH];
  logic [8:0]            col      [DEPTH];
  logic [5:0]            tag      [DEPTH];
  logic [5:0]            number   [DEPTH];

  // entry state
  logic [DEPTH-1:0]      valid;
  logic [DEPTH-1:0]      data_left;
  logic [DEPTH-1:0]      in_set;
  logic [DEPTH-1:0]      replayed;
  logic [DEPTH-1:0]      reissue_req;
  logic [DEPTH-1:0]      match;
  logic [1:0]            retired  [DEPTH];
  logic [6:0]            window   [DEPTH];

  logic [DEPTH-1:0]      allocate;
  logic [DEPTH-1:0]      writes;
  logic [DEPTH-1:0]      releasable;
  logic [DEPTH-1:0]      read_done;
  logic [DEPTH-1:0]      read_retry;
  logic [DEPTH-1:0]      head_match;
  logic [DEPTH-1:0]      replay_match;
  logic [5:0]            write_tail;
  logic [6:0]            window_load;
  logic                  compare_alloc;
  logic                  release_valid;
  logic [INDEX_BITS-1:0] release_index;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      allocate[i]     = alloc_valid && (free_index == INDEX_BITS'(i));
      writes[i]       = valid[i] && is_write[i];
      releasable[i]   = writes[i] && retired[i][0] && retired[i][1];
      read_done[i]    = valid[i] && !is_write[i] && result_done && (tag[i][3:0] == result_slot);
      read_retry[i]   = valid[i] && !is_write[i] && result_retry && (tag[i][3:0] == result_slot);
      head_match[i]   = writes[i] && (number[i] == write_head);
      replay_match[i] = writes[i] && in_set[i] && (number[i] == replay_number);
    end
  end

  // payload registers, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        is_write_q;
    logic [4:0]  bank_q;
    logic [17:0] row_q;
    logic [8:0]  col_q;
    logic [5:0]  tag_q;
    logic [5:0]  number_q;

    penpont_clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate[i]),
      .test_en   (test_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      is_write_q <= alloc_write;
      bank_q     <= alloc_bank;
      row_q      <= alloc_row;
      col_q      <= alloc_col;
      tag_q      <= alloc_tag;
      number_q   <= write_tail;
    end

    assign is_write[i] = is_write_q;
    assign bank[i]     = bank_q;
    assign row[i]      = row_q;
    assign col[i]      = col_q;
    assign tag[i]      = tag_q;
    assign number[i]   = number_q;
  end

  // hazard compare, registered for the issue stage
  assign compare_alloc = ({alloc_bank, alloc_row, alloc_col[8:2]} == {compare_bank, compare_row, compare_col});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= '0;
    end else if (compare_load) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (allocate[i]) begin
          match[i] <= compare_alloc;
        end else begin
          match[i] <= ({bank[i], row[i], col[i][8:2]} == {compare_bank, compare_row, compare_col});
        end
      end
    end
  end

  assign raw_hazard = |(match & writes);
  assign war_hazard = |(match & valid & ~writes);

  // free entry, found one cycle ahead
  logic [DEPTH-1:0]      free_now;
  logic [DEPTH-1:0]      free_after;
  logic                  free_now_any;
  logic                  free_after_any;
  logic [INDEX_BITS-1:0] free_now_index;
  logic [INDEX_BITS-1:0] free_after_index;

  always_comb begin
    free_now   = ~valid;
    for (int i = 0; i < DEPTH; i++) begin
      free_after[i] = free_now[i] && (free_index != INDEX_BITS'(i));
    end
    free_now_any     = 1'b0;
    free_after_any   = 1'b0;
    free_now_index   = '0;
    free_after_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (free_now[i]) begin
        free_now_any   = 1'b1;
        free_now_index = INDEX_BITS'(i);
      end
      if (free_after[i]) begin
        free_after_any   = 1'b1;
        free_after_index = INDEX_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_free   <= 1'b0;
      free_index <= '0;
    end else if (alloc_valid) begin
      has_free   <= free_after_any;
      free_index <= free_after_index;
    end else begin
      has_free   <= free_now_any;
      free_index <= free_now_index;
    end
  end

  // one write released per cycle
  logic [5:0] release_line;

  always_comb begin
    release_valid = 1'b0;
    release_index = '0;
    release_line  = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (releasable[i]) begin
        release_valid = 1'b1;
        release_index = INDEX_BITS'(i);
        release_line  = tag[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_line  <= 6'd0;
    end else begin
      free_valid <= release_valid;
      free_line  <= release_line;
    end
  end

  // A line retires at the end of the cycle after the ALERT_WIN-th cycle past its
  // last beat, so an alert at the pins in that ALERT_WIN-th cycle still freezes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_load <= 7'd0;
    end else begin
      window_load <= alert_win;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid       <= '0;
      data_left   <= '0;
      in_set      <= '0;
      replayed    <= '0;
      reissue_req <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        retired[i] <= 2'b00;
        window[i]  <= 7'd0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (allocate[i]) begin
          valid[i]       <= 1'b1;
          data_left[i]   <= 1'b0;
          in_set[i]      <= 1'b0;
          replayed[i]    <= 1'b0;
          reissue_req[i] <= 1'b0;
          retired[i]     <= fenced;
          window[i]      <= 7'd0;
        end else begin
          if (release_valid && (release_index == INDEX_BITS'(i))) begin
            valid[i] <= 1'b0;
          end
          if (read_done[i]) begin
            valid[i] <= 1'b0;
          end

          // retirement, frozen for the replay set
          if (replay_issue && (replay_issue_index == INDEX_BITS'(i))) begin
            data_left[i] <= 1'b0;
            in_set[i]    <= 1'b0;
            replayed[i]  <= 1'b1;
            retired[i]   <= fenced;
          end else begin
            if (data_left_valid && (data_left_entry == INDEX_BITS'(i))) begin
              data_left[i] <= 1'b1;
              window[i]    <= window_load;
            end else if (data_left[i] && !in_set[i] && (window[i] != 7'd0)) begin
              window[i] <= window[i] - 7'd1;
            end
            if (writes[i] && data_left[i] && !in_set[i] && (window[i] == 7'd0) && !freeze) begin
              retired[i] <= 2'b11;
            end else begin
              retired[i] <= retired[i] | fenced;
            end
            if (freeze && writes[i] && !releasable[i]) begin
              in_set[i]   <= 1'b1;
              replayed[i] <= 1'b0;
            end
          end

          // read re-issue requests
          if (read_retry[i]) begin
            reissue_req[i] <= 1'b1;
          end
          if (reissue_take && (reissue_take_index == INDEX_BITS'(i))) begin
            reissue_req[i] <= 1'b0;
          end
        end
      end
    end
  end

  // write numbers in issue order, for the replay walk
  // The head search is registered and so steps at most every other cycle;
  // a number is passed only if it was already behind the tail when looked up.
  logic head_hit;
  logic head_behind;
  logic head_checked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_tail   <= 6'd0;
      write_head   <= 6'd0;
      head_hit     <= 1'b0;
      head_behind  <= 1'b0;
      head_checked <= 1'b0;
    end else begin
      if (alloc_valid && alloc_write) begin
        write_tail <= write_tail + 6'd1;
      end
      head_hit     <= |head_match;
      head_behind  <= (write_head != write_tail);
      head_checked <= !(head_checked && !head_hit && head_behind);
      if (head_checked && !head_hit && head_behind) begin
        write_head <= write_head + 6'd1;
      end
    end
  end

  // lookups for the sequencer and the log
  always_comb begin
    replay_hit    = 1'b0;
    replay_index  = '0;
    reissue_any   = 1'b0;
    reissue_index = '0;
    result_address = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (replay_match[i]) begin
        replay_hit   = 1'b1;
        replay_index = INDEX_BITS'(i);
      end
      if (valid[i] && reissue_req[i]) begin
        reissue_any   = 1'b1;
        reissue_index = INDEX_BITS'(i);
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i] && !is_write[i] && (tag[i][3:0] == result_slot)) begin
        result_address = result_address | {bank[i], row[i], col[i][8:2]};
      end
    end
  end

  always_comb begin
    read_bank = '0;
    read_row  = '0;
    read_col  = '0;
    read_tag  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_index == INDEX_BITS'(i)) begin
        read_bank = bank[i];
        read_row  = row[i];
        read_col  = col[i];
        read_tag  = tag[i];
      end
    end
  end

  always_comb begin
    replay_open = 2'b00;
    for (int i = 0; i < DEPTH; i++) begin
      if (writes[i] && replayed[i]) begin
        replay_open = replay_open | ~retired[i];
      end
    end
  end

  assign set_pending   = |(in_set & valid);
  assign writes_unsent = |(writes & ~data_left);
  assign empty         = !(|valid);

  // A re-issued read never finds an unretired write to its line: a newer
  // write waits for the read to complete, and the read waited for older ones.
  logic [29:0] take_address;

  always_comb begin
    take_address = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (reissue_take_index == INDEX_BITS'(i)) begin
        take_address = {bank[i], row[i], col[i][8:2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reissue_take) begin
      for (int i = 0; i < DEPTH; i++) begin
        assert (!(writes[i] && ({bank[i], row[i], col[i][8:2]} == take_address)));
      end
    end
  end

endmodule
