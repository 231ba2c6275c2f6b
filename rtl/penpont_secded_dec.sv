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
  logic        check_bit_error;

  assign syndrome = word[39:32] ^ secded_check(word[31:0]);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = (syndrome == SECDED_COLUMNS[i]);
    end
  end

  assign check_bit_error = (syndrome != 8'd0) && ($countones(syndrome) == 1);
  assign data = word[31:0] ^ flip;
  assign corrected = (|flip) | check_bit_error;
  assign uncorrectable = (syndrome != 8'd0) && !corrected;

endmodule
