package penpont_pkg;

  // scheduler command codes
  localparam logic [2:0] OP_ACT  = 3'd0;
  localparam logic [2:0] OP_RD   = 3'd1;
  localparam logic [2:0] OP_WR   = 3'd2;
  localparam logic [2:0] OP_PRE  = 3'd3;
  localparam logic [2:0] OP_PREA = 3'd4;
  localparam logic [2:0] OP_REF  = 3'd5;
  localparam logic [2:0] OP_MRW  = 3'd6;
  localparam logic [2:0] OP_NOP  = 3'd7;

  // sizes
  localparam int LINES       = 64;
  localparam int SLOTS       = 16;
  localparam int BEATS       = 4;
  localparam int HOST_BITS   = 128;
  localparam int DFI_BITS    = 160;
  localparam int CA_BITS     = 14;
  localparam int BANKS       = 32;
  localparam int ROW_BITS    = 18;
  localparam int COL_BITS    = 11;
  localparam int WB_MACROS   = 4;
  localparam int RB_MACROS   = 3;
  localparam int MACROS      = WB_MACROS + 2 * RB_MACROS;

  // configuration held by the register bank
  typedef struct packed {
    logic [1:0][5:0] rd_lat;
    logic [1:0][5:0] rden_lat;
    logic [5:0]      wr_lat;
    logic [6:0]      alert_win;
    logic [7:0]      err_thresh;
    logic [2:0]      reissue_max;
    logic [5:0]      seq_gap;
    logic [7:0]      seq_quiet;
    logic [9:0]      trfc;
  } cfg_t;

  // one-cycle event pulses counted by the register bank
  typedef struct packed {
    logic [1:0] ce;
    logic [1:0] ue;
    logic [1:0] missing;
    logic [1:0] dropped;
  } read_events_t;

  typedef struct packed {
    logic [1:0] alert;
    logic       reissue;
    logic       replay;
    logic       read_error;
  } cmd_events_t;

  // error log entry written by the command path
  typedef struct packed {
    logic        valid;
    logic [3:0]  code;
    logic        channel;
    logic [3:0]  slot;
    logic [29:0] address;
  } log_entry_t;

  localparam logic [3:0] LOG_ALERT      = 4'd1;
  localparam logic [3:0] LOG_REISSUE    = 4'd2;
  localparam logic [3:0] LOG_READ_ERROR = 4'd3;
  localparam logic [3:0] LOG_FENCE      = 4'd4;
  localparam logic [3:0] LOG_FATAL      = 4'd5;

  // read issue from the command path to the read path
  typedef struct packed {
    logic       valid;
    logic       reissue;
    logic [3:0] slot;
  } read_issue_t;

  // read completion from the read path to the command path
  typedef struct packed {
    logic       done;
    logic       error;
    logic       retry;
    logic [3:0] slot;
  } read_result_t;

  // lockstep first-cause latch as seen by the register bank
  typedef struct packed {
    logic       valid;
    logic       injected;
    logic       later;
    logic [2:0] cause;
    logic [1:0] beat;
  } first_cause_t;

  // memory BIST broadcast to every memory wrapper
  typedef struct packed {
    logic        active;
    logic        write;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic        read;
    logic [6:0]  read_address;
    logic        check;
    logic [6:0]  check_address;
    logic [63:0] expect_data;
  } bist_request_t;

  typedef struct packed {
    logic       busy;
    logic       done;
    logic       refused;
    logic [9:0] fail;
  } bist_status_t;

  // (40,32) odd-weight-column SEC-DED: data bit i feeds the check bits set in column i,
  // all columns of weight three and every check bit fed by twelve data bits
  localparam logic [31:0][7:0] SECDED_COLUMNS = {
    8'he0, 8'hd0, 8'hc8, 8'hc4, 8'hc2, 8'hc1, 8'hb0, 8'ha2,
    8'ha1, 8'h98, 8'h89, 8'h83, 8'h68, 8'h64, 8'h58, 8'h51,
    8'h4a, 8'h45, 8'h38, 8'h34, 8'h32, 8'h2a, 8'h26, 8'h25,
    8'h1c, 8'h16, 8'h15, 8'h13, 8'h0e, 8'h0d, 8'h0b, 8'h07
  };

  function automatic logic [7:0] secded_check(input logic [31:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 32; i++) begin
      if (data[i]) begin
        check ^= SECDED_COLUMNS[i];
      end
    end
    return check;
  endfunction

endpackage
