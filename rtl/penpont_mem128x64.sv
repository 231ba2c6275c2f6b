module penpont_mem128x64
  import penpont_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          read_enable,
  input  logic [6:0]    read_address,
  output logic [63:0]   read_data,
  input  logic          write_enable,
  input  logic [6:0]    write_address,
  input  logic [63:0]   write_data,
  // every address exists here, so check_address is not needed
  // verilator lint_off UNUSEDSIGNAL
  input  bist_request_t bist_request,
  // verilator lint_on UNUSEDSIGNAL
  output logic          bist_fail
);

  logic         macro_read;
  logic [6:0]   macro_read_address;
  logic         macro_write;
  logic [6:0]   macro_write_address;
  logic [63:0]  macro_write_data;

  // bist multiplexer
  always_comb begin
    if (bist_request.active) begin
      macro_read          = bist_request.read;
      macro_read_address  = bist_request.read_address;
      macro_write         = bist_request.write;
      macro_write_address = bist_request.write_address;
      macro_write_data    = bist_request.write_data;
    end else begin
      macro_read          = read_enable;
      macro_read_address  = read_address;
      macro_write         = write_enable;
      macro_write_address = write_address;
      macro_write_data    = write_data;
    end
  end

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (macro_read_address),
    .ren_in    (macro_read),
    .rclk      (clk),
    .wdata_in  (macro_write_data),
    .waddr_in  (macro_write_address),
    .wen_in    (macro_write),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

  // bist compare, one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= bist_request.check && (read_data != bist_request.expect_data);
    end
  end

endmodule
