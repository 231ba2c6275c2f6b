module penpont_slots
  import penpont_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  read_issue_t           read_issue,
  input  logic [1:0]            fenced,
  output logic                  slot_available,
  output logic [3:0]            slot_next,

  // ends of read windows, per channel
  input  logic [1:0]            window_end,
  input  logic [1:0][3:0]       window_slot,
  input  logic [1:0]            window_missing,
  input  logic [1:0]            window_lost,

  // line buffer
  input  logic                  claim,
  input  logic                  retry,
  input  logic [3:0]            retry_slot,
  input  logic                  release_line,
  input  logic                  wait_valid,
  input  logic [3:0]            wait_slot,
  input  logic                  wait_entry,
  input  logic                  tail_free,

  // next line to compare
  output logic                  candidate_valid,
  output logic [3:0]            candidate_slot,
  output logic                  candidate_recompare,
  output logic                  candidate_entry,
  output logic                  candidate_stored,

  output logic                  assign_valid,
  output logic [3:0]            assign_slot,
  output logic [SLOTS-1:0][2:0] reissue_count,
  output logic [1:0][SLOTS-1:0] missing,
  output logic [1:0][SLOTS-1:0] lost,
  output logic                  held
);

  logic [4:0]            allocate_pointer;
  logic [4:0]            assign_pointer;
  logic [4:0]            free_pointer;
  logic [SLOTS-1:0]      awaiting;
  logic [1:0][SLOTS-1:0] window_done;
  logic [SLOTS-1:0]      stored;

  // ring of slots, allocated at issue, assigned to the line buffer and freed in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= 5'd0;
      assign_pointer <= 5'd0;
      free_pointer <= 5'd0;
    end else begin
      if (read_issue.valid && !read_issue.reissue) begin
        allocate_pointer <= allocate_pointer + 5'd1;
      end
      if (claim) begin
        assign_pointer <= assign_pointer + 5'd1;
      end
      if (release_line) begin
        free_pointer <= free_pointer + 5'd1;
      end
    end
  end

  assign slot_next = allocate_pointer[3:0];
  assign slot_available = (allocate_pointer ^ free_pointer) != 5'b10000;
  assign held = allocate_pointer != free_pointer;
  assign assign_valid = assign_pointer != allocate_pointer;
  assign assign_slot = assign_pointer[3:0];

  // per-slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reissue_count <= '0;
      awaiting <= '0;
      window_done <= '0;
      missing <= '0;
      lost <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (read_issue.valid && (read_issue.slot == 4'(s))) begin
          awaiting[s] <= 1'b0;
          if (!read_issue.reissue) begin
            reissue_count[s] <= 3'd0;
          end
        end else if (retry && (retry_slot == 4'(s))) begin
          awaiting[s] <= 1'b1;
          reissue_count[s] <= reissue_count[s] + 3'd1;
        end
        for (int c = 0; c < 2; c++) begin
          if (read_issue.valid && (read_issue.slot == 4'(s))) begin
            window_done[c][s] <= 1'b0;
            missing[c][s] <= 1'b0;
            lost[c][s] <= 1'b0;
          end else if (window_end[c] && (window_slot[c] == 4'(s))) begin
            window_done[c][s] <= 1'b1;
            missing[c][s] <= missing[c][s] || window_missing[c];
            lost[c][s] <= lost[c][s] || window_lost[c];
          end
        end
      end
    end
  end

  // both windows over, so the line can be compared from the macros
  assign stored = (window_done[0] | {SLOTS{fenced[0]}}) & (window_done[1] | {SLOTS{fenced[1]}}) & ~awaiting;

  // a line waiting for its re-issue goes before every younger line
  always_comb begin
    if (wait_valid) begin
      candidate_valid = !awaiting[wait_slot];
      candidate_slot = wait_slot;
      candidate_recompare = 1'b1;
      candidate_entry = wait_entry;
      candidate_stored = stored[wait_slot];
    end else begin
      candidate_valid = assign_valid;
      candidate_slot = assign_slot;
      candidate_recompare = 1'b0;
      candidate_entry = 1'b0;
      candidate_stored = stored[assign_slot] && tail_free;
    end
  end

  new_read_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    read_issue.valid && !read_issue.reissue |-> slot_available && (read_issue.slot == slot_next));

endmodule
