module penpont_dmc
  import penpont_pkg::*;
#(
  parameter int HISTORY_DEPTH = 24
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
  input  logic          dfi0_rddata_valid_w1,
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
  input  logic          dfi1_rddata_valid_w1,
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
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

endmodule
