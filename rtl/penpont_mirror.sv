module penpont_mirror
  import penpont_pkg::*;
#(
  parameter int INDEX_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  logic [1:0][5:0]       rden_lat,
  input  logic [9:0]            trfc,
  input  logic [7:0]            seq_quiet,
  input  logic [1:0]            fenced,

  // head of the command stream
  input  logic                  head_valid,
  input  logic [2:0]            head_op,
  input  logic [4:0]            head_bank,
  input  logic [17:0]           head_row,
  input  logic [10:0]           head_col,
  output logic                  head_pop,

  // history
  output logic                  compare_load,
  output logic [4:0]            compare_bank,
  output logic [17:0]           compare_row,
  output logic [6:0]            compare_col,
  input  logic                  raw_hazard,
  input  logic                  war_hazard,
  input  logic                  has_free,
  input  logic [INDEX_BITS-1:0] free_index,
  output logic                  alloc_valid,
  output logic                  alloc_write,
  output logic [4:0]            alloc_bank,
  output logic [17:0]           alloc_row,
  output logic [8:0]            alloc_col,
  output logic [5:0]            alloc_tag,

  // write buffer
  input  logic                  line_ready,
  input  logic [5:0]            head_line,
  output logic                  claim,
  input  logic                  job_room,
  output logic                  job_valid,
  output logic [5:0]            job_line,
  output logic [INDEX_BITS-1:0] job_entry,

  // sequencer
  input  logic                  issue_block,
  input  logic                  seq_valid,
  input  logic [2:0]            seq_op,
  input  logic [4:0]            seq_bank,
  input  logic [17:0]           seq_row,
  input  logic [10:0]           seq_col,
  input  logic [5:0]            seq_tag,
  input  logic [INDEX_BITS-1:0] seq_entry,
  output logic                  refresh_busy,
  output logic                  quiet,
  output logic [BANKS-1:0]      open_banks,
  input  logic [4:0]            restore_bank,
  output logic [17:0]           restore_row,

  // read path
  output read_issue_t           read_issue,
  input  logic                  slot_available,
  input  logic [3:0]            slot_next,

  // DFI, index by channel
  output logic [1:0][13:0]      dfi_address_p0,
  output logic [1:0][13:0]      dfi_address_p1,
  output logic [1:0]            dfi_cs_n_p0,
  output logic [1:0]            dfi_cs_n_p1,
  output logic [1:0]            dfi_parity_p0,
  output logic [1:0]            dfi_parity_p1,
  output logic [1:0]            dfi_rddata_en_p0,
  output logic [1:0]            dfi_rddata_en_p1,

  output logic                  pipeline_empty
);

  // open-row table
  logic [17:0]      table_row [BANKS];
  logic [17:0]      lookup_row;
  logic [17:0]      decode_row;
  logic             table_write;
  logic             table_clk;

  // decode stage
  logic             decode_valid;
  logic [2:0]       decode_op;
  logic [4:0]       decode_bank;
  logic [17:0]      decode_rowfield;
  logic [10:0]      decode_col;
  logic             decode_advance;

  // issue stage
  logic             issue_valid;
  logic [2:0]       issue_op;
  logic [4:0]       issue_bank;
  logic [17:0]      issue_rowfield;
  logic [10:2]      issue_col;
  logic [13:0]      issue_address_p0;
  logic [13:0]      issue_address_p1;
  logic             issue_parity_p0;
  logic             issue_parity_p1;
  logic             issue_read;
  logic             issue_write;
  logic             issue_ok;
  logic             issue_go;

  logic [13:0]      next_address_p0;
  logic [13:0]      next_address_p1;
  logic             next_parity_p0;
  logic             next_parity_p1;
  logic [13:0]      seq_address_p0;
  logic [13:0]      seq_address_p1;
  logic             seq_parity_p0;
  logic             seq_parity_p1;
  logic             read_now;

  // row of a RD or WR, forwarded from an ACT that has not issued yet
  always_comb begin
    lookup_row = table_row[head_bank];
    if (issue_valid && (issue_op == OP_ACT) && (issue_bank == head_bank)) begin
      lookup_row = issue_rowfield;
    end
    if (decode_valid && (decode_op == OP_ACT) && (decode_bank == head_bank)) begin
      lookup_row = decode_rowfield;
    end
    if ((head_op == OP_RD) || (head_op == OP_WR)) begin
      decode_row = lookup_row;
    end else begin
      decode_row = head_row;
    end
  end

  // pipeline control
  assign decode_advance = decode_valid && (!issue_valid || issue_go);
  assign head_pop       = head_valid && (!decode_valid || decode_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      issue_valid  <= 1'b0;
    end else begin
      if (!decode_valid || decode_advance) begin
        decode_valid <= head_valid;
      end
      if (!issue_valid || issue_go) begin
        issue_valid <= decode_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      decode_op       <= head_op;
      decode_bank     <= head_bank;
      decode_rowfield <= decode_row;
      decode_col      <= head_col;
    end
    if (decode_advance) begin
      issue_op         <= decode_op;
      issue_bank       <= decode_bank;
      issue_rowfield   <= decode_rowfield;
      issue_col        <= decode_col[10:2];
      issue_address_p0 <= next_address_p0;
      issue_address_p1 <= next_address_p1;
      issue_parity_p0  <= next_parity_p0;
      issue_parity_p1  <= next_parity_p1;
    end
  end

  penpont_ca_encode u_encode (
    .op         (decode_op),
    .bank       (decode_bank),
    .row        (decode_rowfield),
    .col        (decode_col),
    .address_p0 (next_address_p0),
    .address_p1 (next_address_p1),
    .parity_p0  (next_parity_p0),
    .parity_p1  (next_parity_p1)
  );

  assign compare_load = decode_advance;
  assign compare_bank = decode_bank;
  assign compare_row  = decode_rowfield;
  assign compare_col  = decode_col[10:4];

  // issue decision
  // A new RD right behind another waits one cycle, because slot_available
  // does not yet count the read that is on the pins.
  assign issue_read  = (issue_op == OP_RD);
  assign issue_write = (issue_op == OP_WR);

  always_comb begin
    issue_ok = 1'b1;
    if (issue_read) begin
      issue_ok = slot_available && !(read_issue.valid && !read_issue.reissue) && !raw_hazard && has_free;
    end
    if (issue_write) begin
      issue_ok = line_ready && job_room && !war_hazard && has_free;
    end
  end

  assign issue_go = issue_valid && !issue_block && issue_ok;

  assign alloc_valid = issue_go && (issue_read || issue_write);
  assign alloc_write = issue_write;
  assign alloc_bank  = issue_bank;
  assign alloc_row   = issue_rowfield;
  assign alloc_col   = issue_col[10:2];
  assign alloc_tag   = issue_write ? head_line : {2'b00, slot_next};
  assign claim       = issue_go && issue_write;

  // write-data jobs from both sources
  always_comb begin
    job_valid = 1'b0;
    job_line  = head_line;
    job_entry = free_index;
    if (seq_valid) begin
      job_valid = (seq_op == OP_WR);
      job_line  = seq_tag;
      job_entry = seq_entry;
    end else if (issue_go && issue_write) begin
      job_valid = 1'b1;
    end
  end

  // sequencer commands
  penpont_ca_encode u_seq_encode (
    .op         (seq_op),
    .bank       (seq_bank),
    .row        (seq_row),
    .col        (seq_col),
    .address_p0 (seq_address_p0),
    .address_p1 (seq_address_p1),
    .parity_p0  (seq_parity_p0),
    .parity_p1  (seq_parity_p1)
  );

  // DFI command registers, both channels in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_address_p0 <= '0;
      dfi_address_p1 <= '0;
      dfi_cs_n_p0    <= 2'b11;
      dfi_cs_n_p1    <= 2'b11;
      dfi_parity_p0  <= 2'b00;
      dfi_parity_p1  <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        dfi_cs_n_p1[c] <= 1'b1;
        if (fenced[c] || !(seq_valid || issue_go)) begin
          dfi_address_p0[c] <= '0;
          dfi_address_p1[c] <= '0;
          dfi_cs_n_p0[c]    <= 1'b1;
          dfi_parity_p0[c]  <= 1'b0;
          dfi_parity_p1[c]  <= 1'b0;
        end else if (seq_valid) begin
          dfi_address_p0[c] <= seq_address_p0;
          dfi_address_p1[c] <= seq_address_p1;
          dfi_cs_n_p0[c]    <= 1'b0;
          dfi_parity_p0[c]  <= seq_parity_p0;
          dfi_parity_p1[c]  <= seq_parity_p1;
        end else begin
          dfi_address_p0[c] <= issue_address_p0;
          dfi_address_p1[c] <= issue_address_p1;
          dfi_cs_n_p0[c]    <= 1'b0;
          dfi_parity_p0[c]  <= issue_parity_p0;
          dfi_parity_p1[c]  <= issue_parity_p1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(seq_valid && issue_go));
    end
  end

  // read issue to the read path, valid in the issue cycle
  assign read_now = (seq_valid && (seq_op == OP_RD)) || (issue_go && issue_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issue <= '0;
    end else begin
      read_issue.valid   <= read_now;
      read_issue.reissue <= seq_valid && (seq_op == OP_RD);
      read_issue.slot    <= seq_valid ? seq_tag[3:0] : slot_next;
    end
  end

  // read-data enables
  // pending[k] asks for the enable k + 1 cycles from now, window[k] marks
  // the cycles RDEN to RDEN + 3 after an issue.
  localparam int AHEAD = 67;

  for (genvar c = 0; c < 2; c++) begin : g_rden
    logic [AHEAD-1:0] window;
    logic [AHEAD-2:0] pending;
    logic             enable;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        window  <= '0;
        pending <= '0;
        enable  <= 1'b0;
      end else begin
        for (int k = 0; k < AHEAD; k++) begin
          window[k] <= (k >= int'(rden_lat[c])) && (k <= int'(rden_lat[c]) + 3);
        end
        enable <= (pending[0] || (read_now && window[0])) && !fenced[c];
        for (int k = 0; k < AHEAD - 2; k++) begin
          pending[k] <= pending[k + 1] || (read_now && window[k + 1]);
        end
        pending[AHEAD-2] <= read_now && window[AHEAD-1];
      end
    end

    assign dfi_rddata_en_p0[c] = enable;
    assign dfi_rddata_en_p1[c] = enable;
  end

  // open-row table, scheduler commands only
  assign table_write = issue_go && (issue_op == OP_ACT);

  penpont_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (table_write),
    .test_en   (test_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_row[issue_bank] <= issue_rowfield;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_banks <= '0;
    end else if (issue_go) begin
      case (issue_op)
        OP_ACT:  open_banks[issue_bank] <= 1'b1;
        OP_PRE:  open_banks[issue_bank] <= 1'b0;
        OP_PREA: open_banks <= '0;
        OP_REF:  open_banks <= '0;
        default: begin
        end
      endcase
    end
  end

  assign restore_row = table_row[restore_bank];

  // refresh busy and quiet timers
  logic [9:0] refresh_count;
  logic [7:0] quiet_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_count <= 10'd0;
      quiet_count   <= 8'd0;
    end else begin
      if (issue_go && (issue_op == OP_REF)) begin
        refresh_count <= trfc;
      end else if (refresh_count != 10'd0) begin
        refresh_count <= refresh_count - 10'd1;
      end
      if (issue_go) begin
        quiet_count <= seq_quiet;
      end else if (quiet_count != 8'd0) begin
        quiet_count <= quiet_count - 8'd1;
      end
    end
  end

  assign refresh_busy   = (refresh_count != 10'd0);
  assign quiet          = (quiet_count == 8'd0);
  assign pipeline_empty = !decode_valid && !issue_valid;

endmodule
