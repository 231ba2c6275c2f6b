module activity_top;
  penpont_dmc_tb bench ();

  string dump;
  initial begin
    if ($value$plusargs("dump=%s", dump)) begin
      $dumpfile(dump);
      $dumpvars(0, bench.dut);
    end
  end
endmodule
