# fails with: ready signals did not fall after the BIST request
s/\.Y\(sch_cmd_ready\)/.Y(sch_cmd_ready_cut)/
/^endmodule/i assign sch_cmd_ready = rst_n;
