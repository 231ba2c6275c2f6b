module penpont_host_cmd
  import penpont_pkg::*;
(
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

  // head of the command stream
  output logic          head_valid,
  output logic [2:0]    head_op,
  output logic [4:0]    head_bank,
  output logic [17:0]   head_row,
  output logic [10:0]   head_col,
  input  logic          head_pop,

  // write beats to the buffer
  output logic          beat_valid,
  output logic [1:0]    beat_index,
  output logic [127:0]  beat_data,
  input  logic          line_room,

  input  logic          cmd_hold,
  input  logic          wr_hold,
  output logic          empty
);

  typedef struct packed {
    logic [2:0]  op;
    logic [4:0]  bank;
    logic [17:0] row;
    logic [10:0] col;
  } command_t;

  logic          cmd_accept;
  logic          cmd_store;
  command_t      incoming;
  command_t      head;
  command_t      spare [2];
  logic [1:0]    spare_valid;
  command_t      shifted_head;
  command_t      shifted_spare [2];
  logic          shifted_head_valid;
  logic [1:0]    shifted_spare_valid;
  logic [1:0]    held;

  // verilator lint_off SYNCASYNCNET
  logic          wr_accept;
  // verilator lint_on SYNCASYNCNET
  logic [1:0]    beat_count;
  logic [1:0]    beat_count_next;
  logic          data_clk;

  // command buffer
  // Three places let the ready register ignore the pop, which comes late from
  // the issue decision. Two held commands plus one arriving still fit.
  assign cmd_accept = sch_cmd_valid && sch_cmd_ready;
  assign cmd_store  = cmd_accept && (sch_cmd_op != OP_NOP);
  assign incoming   = '{op: sch_cmd_op, bank: sch_cmd_bank, row: sch_cmd_row, col: sch_cmd_col};
  assign held       = 2'(head_valid) + 2'(spare_valid[0]) + 2'(spare_valid[1]);

  always_comb begin
    if (head_pop) begin
      shifted_head_valid  = spare_valid[0];
      shifted_head        = spare[0];
      shifted_spare_valid = {1'b0, spare_valid[1]};
      shifted_spare[0]    = spare[1];
      shifted_spare[1]    = spare[1];
    end else begin
      shifted_head_valid  = head_valid;
      shifted_head        = head;
      shifted_spare_valid = spare_valid;
      shifted_spare[0]    = spare[0];
      shifted_spare[1]    = spare[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      spare_valid   <= 2'b00;
      sch_cmd_ready <= 1'b0;
    end else begin
      head_valid     <= shifted_head_valid || cmd_store;
      spare_valid[0] <= shifted_spare_valid[0] || (cmd_store && shifted_head_valid);
      spare_valid[1] <= shifted_spare_valid[1] || (cmd_store && shifted_spare_valid[0]);
      sch_cmd_ready  <= ((3'(held) + 3'(cmd_store)) <= 3'd2) && !cmd_hold;
    end
  end

  always_ff @(posedge clk) begin
    head     <= shifted_head_valid ? shifted_head : incoming;
    spare[0] <= shifted_spare_valid[0] ? shifted_spare[0] : incoming;
    spare[1] <= shifted_spare_valid[1] ? shifted_spare[1] : incoming;
  end

  assign head_op   = head.op;
  assign head_bank = head.bank;
  assign head_row  = head.row;
  assign head_col  = head.col;

  // a buffered command is never overwritten
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cmd_store && shifted_spare_valid[1]));
    end
  end

  // write beats
  // The ready register looks one beat ahead: a line is taken from the free
  // list only for a first beat, so the buffer reports whether one will be left.
  assign wr_accept       = sch_wr_valid && sch_wr_ready;
  assign beat_count_next = wr_accept ? beat_count + 2'd1 : beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count   <= 2'd0;
      beat_valid   <= 1'b0;
      beat_index   <= 2'd0;
      sch_wr_ready <= 1'b0;
    end else begin
      beat_count   <= beat_count_next;
      beat_valid   <= wr_accept;
      beat_index   <= beat_count;
      sch_wr_ready <= !wr_hold && ((beat_count_next != 2'd0) || line_room);
    end
  end

  penpont_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (wr_accept),
    .test_en   (test_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= sch_wr_data;
  end

  assign empty = !head_valid && (spare_valid == 2'b00) && !beat_valid && (beat_count == 2'd0);

endmodule
