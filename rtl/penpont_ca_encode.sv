module penpont_ca_encode
  import penpont_pkg::*;
(
  input  logic [2:0]  op,
  input  logic [4:0]  bank,
  input  logic [17:0] row,
  input  logic [10:0] col,
  output logic [13:0] address_p0,
  output logic [13:0] address_p1,
  output logic        parity_p0,
  output logic        parity_p1
);

  always_comb begin
    address_p0 = '0;
    address_p1 = '0;
    case (op)
      OP_ACT: begin
        address_p0[5:2]  = row[3:0];
        address_p0[7:6]  = bank[1:0];
        address_p0[10:8] = bank[4:2];
        address_p1       = row[17:4];
      end
      OP_RD: begin
        address_p0[5:0]  = 6'b111101;
        address_p0[7:6]  = bank[1:0];
        address_p0[10:8] = bank[4:2];
        address_p1[8:0]  = col[10:2];
        address_p1[11:9] = 3'b111;
      end
      OP_WR: begin
        address_p0[5:0]  = 6'b101101;
        address_p0[7:6]  = bank[1:0];
        address_p0[10:8] = bank[4:2];
        address_p1[8:1]  = col[10:3];
        address_p1[11:9] = 3'b111;
      end
      OP_PRE: begin
        address_p0[4:0]  = 5'b01011;
        address_p0[7:6]  = bank[1:0];
        address_p0[10:8] = bank[4:2];
      end
      OP_PREA: begin
        address_p0[5:0]  = 6'b101011;
      end
      OP_REF: begin
        address_p0[4:0]  = 5'b10011;
      end
      OP_MRW: begin
        address_p0[4:0]  = 5'b00101;
        address_p0[12:5] = row[7:0];
        address_p1[7:0]  = col[7:0];
      end
      default: begin
      end
    endcase
  end

  assign parity_p0 = ^address_p0;
  assign parity_p1 = ^address_p1;

endmodule
