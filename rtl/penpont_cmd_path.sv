module penpont_cmd_path
  import penpont_pkg::*;
#(
  parameter int HISTORY_DEPTH = 24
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

endmodule
