module penpont_dmc
  import penpont_pkg::*;
#(
  parameter int HISTORY_DEPTH = 32
) (
  // core clock and reset
  input  logic          clk,
  input  logic          rst_n,

  // scheduler commands
  input  logic          sch_cmd_valid,
  output logic          sch_cmd_ready,
  input  logic [2:0]    sch_cmd_op,
  input  logic [4:0]    sch_cmd_bank,
  input  logic [17:0]   sch_cmd_row,
  input  logic [10:0]   sch_cmd_col,

  // scheduler write data
  input  logic          sch_wr_valid,
  output logic          sch_wr_ready,
  input  logic [127:0]  sch_wr_data,

  // scheduler read data
  output logic          sch_rd_valid,
  input  logic          sch_rd_ready,
  output logic [127:0]  sch_rd_data,
  output logic          sch_rd_last,
  output logic          sch_rd_err,

  output logic          sch_seq_busy,

  // DFI channel 0
  output logic [13:0]   dfi0_address_p0,
  output logic [13:0]   dfi0_address_p1,
  output logic          dfi0_cs_n_p0,
  output logic          dfi0_cs_n_p1,
  output logic          dfi0_parity_p0,
  output logic          dfi0_parity_p1,
  output logic          dfi0_wrdata_en_p0,
  output logic          dfi0_wrdata_en_p1,
  output logic [79:0]   dfi0_wrdata_p0,
  output logic [79:0]   dfi0_wrdata_p1,
  output logic          dfi0_rddata_en_p0,
  output logic          dfi0_rddata_en_p1,
  input  logic [79:0]   dfi0_rddata_w0,
  input  logic [79:0]   dfi0_rddata_w1,
  input  logic          dfi0_rddata_valid_w0,
  // the phy drives both valids equal and only w0 is read
  // verilator lint_off UNUSEDSIGNAL
  input  logic          dfi0_rddata_valid_w1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          dfi0_alert_n,

  // DFI channel 1
  output logic [13:0]   dfi1_address_p0,
  output logic [13:0]   dfi1_address_p1,
  output logic          dfi1_cs_n_p0,
  output logic          dfi1_cs_n_p1,
  output logic          dfi1_parity_p0,
  output logic          dfi1_parity_p1,
  output logic          dfi1_wrdata_en_p0,
  output logic          dfi1_wrdata_en_p1,
  output logic [79:0]   dfi1_wrdata_p0,
  output logic [79:0]   dfi1_wrdata_p1,
  output logic          dfi1_rddata_en_p0,
  output logic          dfi1_rddata_en_p1,
  input  logic [79:0]   dfi1_rddata_w0,
  input  logic [79:0]   dfi1_rddata_w1,
  input  logic          dfi1_rddata_valid_w0,
  // the phy drives both valids equal and only w0 is read
  // verilator lint_off UNUSEDSIGNAL
  input  logic          dfi1_rddata_valid_w1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          dfi1_alert_n,

  // safety manager
  output logic          err_lockstep,
  output logic          err_degraded,
  output logic          err_fatal,

  // AHB-Lite on the fabric clock
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  // test access port
  input  logic          tck,
  input  logic          trst_n,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,

  // scan
  input  logic          scan_en,
  // read by the chains stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]   scan_out
);

  logic               core_rst_n;

  logic [1:0][13:0]   dfi_address_p0;
  logic [1:0][13:0]   dfi_address_p1;
  logic [1:0]         dfi_cs_n_p0;
  logic [1:0]         dfi_cs_n_p1;
  logic [1:0]         dfi_parity_p0;
  logic [1:0]         dfi_parity_p1;
  logic [1:0]         dfi_wrdata_en_p0;
  logic [1:0]         dfi_wrdata_en_p1;
  logic [1:0][79:0]   dfi_wrdata_p0;
  logic [1:0][79:0]   dfi_wrdata_p1;
  logic [1:0]         dfi_rddata_en_p0;
  logic [1:0]         dfi_rddata_en_p1;

  read_issue_t        read_issue;
  logic               slot_available;
  logic [3:0]         slot_next;
  read_result_t       read_result;
  read_events_t       read_events;
  logic               read_idle;
  logic [1:0]         fenced;
  logic               stopped;

  cfg_t               cfg;
  cmd_events_t        cmd_events;
  log_entry_t         log_entry;
  logic               cmd_idle;
  logic               core_idle;

  logic               inject_arm;
  logic [8:0]         inject_bit;
  logic               inject_done;
  logic               lockstep_clear;
  first_cause_t       first_cause;

  logic               request;
  logic [9:0]         request_address;
  logic               request_write;
  logic [31:0]        request_data;
  logic               acknowledge;
  logic [31:0]        acknowledge_data;
  logic               core_ready;

  logic               bist_run;
  bist_status_t       bist_status;
  logic               bist_block;
  logic               bist_waiting;
  bist_request_t      bist_request;
  logic [3:0]         write_bist_fail;
  logic [5:0]         read_bist_fail;

  // core reset
  penpont_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_rst_n)
  );

  // command and write side
  penpont_cmd_path #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) u_cmd_path (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_en          (scan_en),
    .sch_cmd_valid    (sch_cmd_valid),
    .sch_cmd_ready    (sch_cmd_ready),
    .sch_cmd_op       (sch_cmd_op),
    .sch_cmd_bank     (sch_cmd_bank),
    .sch_cmd_row      (sch_cmd_row),
    .sch_cmd_col      (sch_cmd_col),
    .sch_wr_valid     (sch_wr_valid),
    .sch_wr_ready     (sch_wr_ready),
    .sch_wr_data      (sch_wr_data),
    .sch_seq_busy     (sch_seq_busy),
    .dfi_address_p0   (dfi_address_p0),
    .dfi_address_p1   (dfi_address_p1),
    .dfi_cs_n_p0      (dfi_cs_n_p0),
    .dfi_cs_n_p1      (dfi_cs_n_p1),
    .dfi_parity_p0    (dfi_parity_p0),
    .dfi_parity_p1    (dfi_parity_p1),
    .dfi_wrdata_en_p0 (dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1 (dfi_wrdata_en_p1),
    .dfi_wrdata_p0    (dfi_wrdata_p0),
    .dfi_wrdata_p1    (dfi_wrdata_p1),
    .dfi_rddata_en_p0 (dfi_rddata_en_p0),
    .dfi_rddata_en_p1 (dfi_rddata_en_p1),
    .dfi_alert_n      ({dfi1_alert_n, dfi0_alert_n}),
    .read_issue       (read_issue),
    .slot_available   (slot_available),
    .slot_next        (slot_next),
    .read_result      (read_result),
    .read_events      (read_events),
    .read_idle        (read_idle),
    .fenced           (fenced),
    .stopped          (stopped),
    .cfg              (cfg),
    .cmd_events       (cmd_events),
    .log_entry        (log_entry),
    .cmd_idle         (cmd_idle),
    .err_degraded     (err_degraded),
    .err_fatal        (err_fatal),
    .bist_block       (bist_block),
    .bist_request     (bist_request),
    .bist_fail        (write_bist_fail)
  );

  // read side and lockstep checker
  penpont_read_path u_read_path (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_en             (scan_en),
    .dfi_rddata_w0       ({dfi1_rddata_w0, dfi0_rddata_w0}),
    .dfi_rddata_w1       ({dfi1_rddata_w1, dfi0_rddata_w1}),
    .dfi_rddata_valid_w0 ({dfi1_rddata_valid_w0, dfi0_rddata_valid_w0}),
    .sch_rd_valid        (sch_rd_valid),
    .sch_rd_ready        (sch_rd_ready),
    .sch_rd_data         (sch_rd_data),
    .sch_rd_last         (sch_rd_last),
    .sch_rd_err          (sch_rd_err),
    .read_issue          (read_issue),
    .slot_available      (slot_available),
    .slot_next           (slot_next),
    .read_result         (read_result),
    .read_events         (read_events),
    .read_idle           (read_idle),
    .fenced              (fenced),
    .stopped             (stopped),
    .cfg                 (cfg),
    .inject_arm          (inject_arm),
    .inject_bit          (inject_bit),
    .inject_done         (inject_done),
    .lockstep_clear      (lockstep_clear),
    .first_cause         (first_cause),
    .err_lockstep        (err_lockstep),
    .bist_request        (bist_request),
    .bist_fail           (read_bist_fail)
  );

  assign core_idle = cmd_idle && read_idle;

  // registers
  penpont_regbank u_regbank (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_en          (scan_en),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .core_ready       (core_ready),
    .cfg              (cfg),
    .cmd_events       (cmd_events),
    .read_events      (read_events),
    .log_entry        (log_entry),
    .fenced           (fenced),
    .degraded         (err_degraded),
    .stopped          (stopped),
    .seq_busy         (sch_seq_busy),
    .core_idle        (core_idle),
    .inject_arm       (inject_arm),
    .inject_bit       (inject_bit),
    .inject_done      (inject_done),
    .lockstep_clear   (lockstep_clear),
    .first_cause      (first_cause),
    .bist_status      (bist_status),
    .bist_waiting     (bist_waiting)
  );

  penpont_ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .test_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .core_ready       (core_ready)
  );

  // test access and memory bist
  penpont_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .run         (bist_run),
    .bist_status (bist_status)
  );

  penpont_mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run          (bist_run),
    .bist_status  (bist_status),
    .core_idle    (core_idle),
    .bist_block   (bist_block),
    .bist_waiting (bist_waiting),
    .bist_request (bist_request),
    .write_fail   (write_bist_fail),
    .read_fail    (read_bist_fail)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // dfi channel 0
  assign dfi0_address_p0   = dfi_address_p0[0];
  assign dfi0_address_p1   = dfi_address_p1[0];
  assign dfi0_cs_n_p0      = dfi_cs_n_p0[0];
  assign dfi0_cs_n_p1      = dfi_cs_n_p1[0];
  assign dfi0_parity_p0    = dfi_parity_p0[0];
  assign dfi0_parity_p1    = dfi_parity_p1[0];
  assign dfi0_wrdata_en_p0 = dfi_wrdata_en_p0[0];
  assign dfi0_wrdata_en_p1 = dfi_wrdata_en_p1[0];
  assign dfi0_wrdata_p0    = dfi_wrdata_p0[0];
  assign dfi0_wrdata_p1    = dfi_wrdata_p1[0];
  assign dfi0_rddata_en_p0 = dfi_rddata_en_p0[0];
  assign dfi0_rddata_en_p1 = dfi_rddata_en_p1[0];

  // dfi channel 1
  assign dfi1_address_p0   = dfi_address_p0[1];
  assign dfi1_address_p1   = dfi_address_p1[1];
  assign dfi1_cs_n_p0      = dfi_cs_n_p0[1];
  assign dfi1_cs_n_p1      = dfi_cs_n_p1[1];
  assign dfi1_parity_p0    = dfi_parity_p0[1];
  assign dfi1_parity_p1    = dfi_parity_p1[1];
  assign dfi1_wrdata_en_p0 = dfi_wrdata_en_p0[1];
  assign dfi1_wrdata_en_p1 = dfi_wrdata_en_p1[1];
  assign dfi1_wrdata_p0    = dfi_wrdata_p0[1];
  assign dfi1_wrdata_p1    = dfi_wrdata_p1[1];
  assign dfi1_rddata_en_p0 = dfi_rddata_en_p0[1];
  assign dfi1_rddata_en_p1 = dfi_rddata_en_p1[1];

endmodule
