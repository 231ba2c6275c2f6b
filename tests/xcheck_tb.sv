`timescale 1ns/1ps

module xcheck_tb;
  logic          clk = 0;
  logic          rst_n = 0;
  logic          hclk = 0;
  logic          hresetn = 0;
  logic          tck = 0;
  logic          trst_n = 0;

  logic          sch_cmd_ready;
  logic          sch_wr_ready;
  logic          sch_rd_valid;
  logic [127:0]  sch_rd_data;
  logic          sch_rd_last;
  logic          sch_rd_err;
  logic          sch_seq_busy;
  logic [13:0]   dfi_address_p0 [2];
  logic [13:0]   dfi_address_p1 [2];
  logic          dfi_cs_n_p0 [2];
  logic          dfi_cs_n_p1 [2];
  logic          dfi_parity_p0 [2];
  logic          dfi_parity_p1 [2];
  logic          dfi_wrdata_en_p0 [2];
  logic          dfi_wrdata_en_p1 [2];
  logic [79:0]   dfi_wrdata_p0 [2];
  logic [79:0]   dfi_wrdata_p1 [2];
  logic          dfi_rddata_en_p0 [2];
  logic          dfi_rddata_en_p1 [2];
  logic          err_lockstep;
  logic          err_degraded;
  logic          err_fatal;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;
  logic          tdo;
  logic [15:0]   scan_out;

  real clk_period = 0.938;
  int errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #0.113;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.347;
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    #3.171;
    forever #10 tck = ~tck;
  end

  // every input idle and known
  penpont_dmc dut (
    .clk(clk),
    .rst_n(rst_n),
    .sch_cmd_valid(1'b0),
    .sch_cmd_ready(sch_cmd_ready),
    .sch_cmd_op(3'd7),
    .sch_cmd_bank(5'd0),
    .sch_cmd_row(18'd0),
    .sch_cmd_col(11'd0),
    .sch_wr_valid(1'b0),
    .sch_wr_ready(sch_wr_ready),
    .sch_wr_data(128'd0),
    .sch_rd_valid(sch_rd_valid),
    .sch_rd_ready(1'b1),
    .sch_rd_data(sch_rd_data),
    .sch_rd_last(sch_rd_last),
    .sch_rd_err(sch_rd_err),
    .sch_seq_busy(sch_seq_busy),
    .dfi0_address_p0(dfi_address_p0[0]),
    .dfi0_address_p1(dfi_address_p1[0]),
    .dfi0_cs_n_p0(dfi_cs_n_p0[0]),
    .dfi0_cs_n_p1(dfi_cs_n_p1[0]),
    .dfi0_parity_p0(dfi_parity_p0[0]),
    .dfi0_parity_p1(dfi_parity_p1[0]),
    .dfi0_wrdata_en_p0(dfi_wrdata_en_p0[0]),
    .dfi0_wrdata_en_p1(dfi_wrdata_en_p1[0]),
    .dfi0_wrdata_p0(dfi_wrdata_p0[0]),
    .dfi0_wrdata_p1(dfi_wrdata_p1[0]),
    .dfi0_rddata_en_p0(dfi_rddata_en_p0[0]),
    .dfi0_rddata_en_p1(dfi_rddata_en_p1[0]),
    .dfi0_rddata_w0(80'd0),
    .dfi0_rddata_w1(80'd0),
    .dfi0_rddata_valid_w0(1'b0),
    .dfi0_rddata_valid_w1(1'b0),
    .dfi0_alert_n(1'b1),
    .dfi1_address_p0(dfi_address_p0[1]),
    .dfi1_address_p1(dfi_address_p1[1]),
    .dfi1_cs_n_p0(dfi_cs_n_p0[1]),
    .dfi1_cs_n_p1(dfi_cs_n_p1[1]),
    .dfi1_parity_p0(dfi_parity_p0[1]),
    .dfi1_parity_p1(dfi_parity_p1[1]),
    .dfi1_wrdata_en_p0(dfi_wrdata_en_p0[1]),
    .dfi1_wrdata_en_p1(dfi_wrdata_en_p1[1]),
    .dfi1_wrdata_p0(dfi_wrdata_p0[1]),
    .dfi1_wrdata_p1(dfi_wrdata_p1[1]),
    .dfi1_rddata_en_p0(dfi_rddata_en_p0[1]),
    .dfi1_rddata_en_p1(dfi_rddata_en_p1[1]),
    .dfi1_rddata_w0(80'd0),
    .dfi1_rddata_w1(80'd0),
    .dfi1_rddata_valid_w0(1'b0),
    .dfi1_rddata_valid_w1(1'b0),
    .dfi1_alert_n(1'b1),
    .err_lockstep(err_lockstep),
    .err_degraded(err_degraded),
    .err_fatal(err_fatal),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .tck(tck),
    .trst_n(trst_n),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  task automatic expect_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      errors++;
      $display("BENCH FAIL %s is %b after reset", name, value);
      $error("%s unknown after reset", name);
    end
  endtask

  initial begin
    #200.7;
    trst_n = 1;
    @(posedge hclk);
    hresetn <= 1;
    #20.3;
    rst_n = 1;
    repeat (10) @(posedge clk);

    repeat (40) begin
      @(posedge clk);
      expect_known("sch_cmd_ready", sch_cmd_ready);
      expect_known("sch_wr_ready", sch_wr_ready);
      expect_known("sch_rd_valid", sch_rd_valid);
      expect_known("sch_rd_last", sch_rd_last);
      expect_known("sch_rd_err", sch_rd_err);
      expect_known("sch_seq_busy", sch_seq_busy);
      for (int c = 0; c < 2; c++) begin
        expect_known($sformatf("dfi%0d_address_p0", c), dfi_address_p0[c]);
        expect_known($sformatf("dfi%0d_address_p1", c), dfi_address_p1[c]);
        expect_known($sformatf("dfi%0d_cs_n_p0", c), dfi_cs_n_p0[c]);
        expect_known($sformatf("dfi%0d_cs_n_p1", c), dfi_cs_n_p1[c]);
        expect_known($sformatf("dfi%0d_parity_p0", c), dfi_parity_p0[c]);
        expect_known($sformatf("dfi%0d_parity_p1", c), dfi_parity_p1[c]);
        expect_known($sformatf("dfi%0d_wrdata_en_p0", c), dfi_wrdata_en_p0[c]);
        expect_known($sformatf("dfi%0d_wrdata_en_p1", c), dfi_wrdata_en_p1[c]);
        expect_known($sformatf("dfi%0d_rddata_en_p0", c), dfi_rddata_en_p0[c]);
        expect_known($sformatf("dfi%0d_rddata_en_p1", c), dfi_rddata_en_p1[c]);
      end
      expect_known("err_lockstep", err_lockstep);
      expect_known("err_degraded", err_degraded);
      expect_known("err_fatal", err_fatal);
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
      expect_known("tdo", tdo);
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end
endmodule
