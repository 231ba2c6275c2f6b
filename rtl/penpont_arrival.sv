module penpont_arrival
  import penpont_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [6:0] cycle,
  input  logic [5:0] rd_lat,
  input  logic       fenced,
  input  logic       issue,
  input  logic [3:0] issue_slot,

  // word expected at the pins in this cycle
  output logic       expect_valid,
  output logic [3:0] expect_slot,
  output logic [1:0] expect_word,

  // word in the dfi input register
  input  logic       word_valid,
  output logic       write_enable,
  output logic [5:0] write_address,

  // end of one read's window
  output logic       window_end,
  output logic [3:0] window_slot,
  output logic       window_missing,
  output logic       window_lost,

  output logic       missing_event,
  output logic       dropped_event,
  output logic       pending
);

  // the head register holds the sixteenth outstanding read
  localparam int DEPTH = SLOTS - 1;

  logic [DEPTH-1:0][3:0] queue_slot;
  logic [DEPTH-1:0][6:0] queue_due;
  logic [3:0]            write_pointer;
  logic [3:0]            read_pointer;
  logic [3:0]            queue_count;

  logic                  head_valid;
  logic [3:0]            head_slot;
  logic [6:0]            elapsed;
  logic                  head_fresh;
  logic                  overdue;
  logic                  pop;
  logic                  head_open;
  logic                  load_queue;
  logic                  load_issue;

  logic                  stage_expect;
  logic                  stage_overdue;
  logic [3:0]            stage_slot;
  logic [1:0]            stage_word;
  logic                  missing_so_far;
  logic                  window_missing_next;

  // elapsed counts cycles from word 0 at the pins and is negative (bit 6 set) until then
  assign expect_valid = head_valid && (elapsed[6:2] == 5'd0);
  assign expect_slot = head_slot;
  assign expect_word = elapsed[1:0];

  // a read that reaches the head after its word 0 is dropped whole as missing
  assign overdue = head_valid && !elapsed[6] && ((elapsed[5:2] != 4'd0) || (head_fresh && (elapsed[1:0] != 2'd0)));
  assign pop = (expect_valid && (elapsed[1:0] == 2'd3)) || overdue;

  // reads waiting behind the head, in issue order
  assign head_open = !head_valid || pop;
  assign load_queue = head_open && (queue_count != 4'd0);
  assign load_issue = head_open && (queue_count == 4'd0) && issue;

  always_ff @(posedge clk) begin
    if (issue && !load_issue) begin
      queue_slot[write_pointer] <= issue_slot;
      queue_due[write_pointer] <= cycle + 7'(rd_lat);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      queue_count <= 4'd0;
    end else begin
      if (issue && !load_issue) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (load_queue) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      queue_count <= queue_count + 4'(issue && !load_issue) - 4'(load_queue);
    end
  end

  // head of the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_fresh <= 1'b0;
      head_slot <= 4'd0;
      elapsed <= 7'd0;
    end else if (load_queue) begin
      head_valid <= 1'b1;
      head_fresh <= 1'b1;
      head_slot <= queue_slot[read_pointer];
      elapsed <= cycle + 7'd1 - queue_due[read_pointer];
    end else if (load_issue) begin
      head_valid <= 1'b1;
      head_fresh <= 1'b1;
      head_slot <= issue_slot;
      elapsed <= 7'd1 - 7'(rd_lat);
    end else begin
      head_valid <= head_valid && !pop;
      head_fresh <= 1'b0;
      elapsed <= elapsed + 7'd1;
    end
  end

  // stage of the dfi input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_expect <= 1'b0;
      stage_overdue <= 1'b0;
      stage_slot <= 4'd0;
      stage_word <= 2'd0;
    end else begin
      stage_expect <= expect_valid;
      stage_overdue <= overdue;
      stage_slot <= expect_slot;
      stage_word <= expect_word;
    end
  end

  // every expected word is written, present or not, so the macro holds its valid bit
  assign write_enable = stage_expect && !fenced;
  assign write_address = {stage_slot, stage_word};

  assign window_missing_next = ((stage_word != 2'd0) && missing_so_far) || !word_valid;
  assign window_end = (stage_expect && (stage_word == 2'd3)) || stage_overdue;
  assign window_slot = stage_slot;
  assign window_missing = stage_overdue || window_missing_next;
  assign window_lost = stage_overdue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missing_so_far <= 1'b0;
      missing_event <= 1'b0;
      dropped_event <= 1'b0;
    end else begin
      if (stage_expect) begin
        missing_so_far <= window_missing_next;
      end
      missing_event <= window_end && window_missing && !fenced;
      dropped_event <= word_valid && !stage_expect && !fenced;
    end
  end

  assign pending = head_valid;

  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(issue && !load_issue && !load_queue && (queue_count == 4'(DEPTH))));

endmodule
