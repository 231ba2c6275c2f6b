module penpont_secded_dec
  import penpont_pkg::*;
(
  input  logic [39:0] word,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [7:0]  syndrome;
  logic [31:0] flip;
  logic [7:0]  check_flip;

  assign syndrome = word[39:32] ^ secded_check(word[31:0]);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = (syndrome == SECDED_COLUMNS[i]);
    end
    for (int i = 0; i < 8; i++) begin
      check_flip[i] = (syndrome == (8'd1 << i));
    end
  end

  assign data = word[31:0] ^ flip;
  assign corrected = (|flip) | (|check_flip);
  assign uncorrectable = (syndrome != 8'd0) && !corrected;

endmodule
