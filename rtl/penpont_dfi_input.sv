module penpont_dfi_input
  import penpont_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [79:0]         rddata_w0,
  input  logic [79:0]         rddata_w1,
  input  logic                rddata_valid,
  output logic [DFI_BITS-1:0] word,
  output logic                word_valid
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rddata_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= {rddata_w1, rddata_w0};
  end

endmodule
