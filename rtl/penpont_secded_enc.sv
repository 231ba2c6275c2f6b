module penpont_secded_enc
  import penpont_pkg::*;
(
  input  logic [31:0] data,
  output logic [39:0] word
);

  assign word = {secded_check(data), data};

endmodule
