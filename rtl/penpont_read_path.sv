module penpont_read_path
  import penpont_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_en,

  // DFI read data, index 0 and 1 by channel
  input  logic [1:0][79:0] dfi_rddata_w0,
  input  logic [1:0][79:0] dfi_rddata_w1,
  input  logic [1:0]       dfi_rddata_valid_w0,

  // scheduler read data
  output logic          sch_rd_valid,
  input  logic          sch_rd_ready,
  output logic [127:0]  sch_rd_data,
  output logic          sch_rd_last,
  output logic          sch_rd_err,

  // command path
  input  read_issue_t   read_issue,
  output logic          slot_available,
  output logic [3:0]    slot_next,
  output read_result_t  read_result,
  output read_events_t  read_events,
  output logic          read_idle,
  input  logic [1:0]    fenced,
  input  logic          stopped,

  // register bank
  input  cfg_t          cfg,
  input  logic          inject_arm,
  input  logic [8:0]    inject_bit,
  output logic          inject_done,
  input  logic          lockstep_clear,
  output first_cause_t  first_cause,

  // safety manager
  output logic          err_lockstep,

  // memory BIST
  input  bist_request_t bist_request,
  output logic [5:0]    bist_fail
);

endmodule
