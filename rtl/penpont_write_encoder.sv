module penpont_write_encoder
  import penpont_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_en,
  input  logic          fenced,

  input  logic          beat_valid,
  input  logic [127:0]  beat_data,

  output logic          wrdata_en,
  output logic [79:0]   wrdata_p0,
  output logic [79:0]   wrdata_p1
);

  logic [3:0][39:0] word;
  logic             load;
  logic             data_clk;

  for (genvar j = 0; j < 4; j++) begin : g_beat
    penpont_secded_enc u_enc (
      .data (beat_data[32 * j +: 32]),
      .word (word[j])
    );
  end

  assign load = beat_valid && !fenced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrdata_en <= 1'b0;
    end else begin
      wrdata_en <= load;
    end
  end

  // the data register also opens once after a burst to return to zero
  penpont_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load || wrdata_en || !rst_n),
    .test_en   (test_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n || !load) begin
      wrdata_p0 <= '0;
      wrdata_p1 <= '0;
    end else begin
      wrdata_p0 <= {word[1], word[0]};
      wrdata_p1 <= {word[3], word[2]};
    end
  end

endmodule
