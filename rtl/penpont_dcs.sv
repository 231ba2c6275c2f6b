module penpont_dcs
  import penpont_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,

  input  logic                     in_valid,
  input  logic [1:0][DFI_BITS-1:0] in_word,
  input  logic [1:0]               in_present,
  input  logic [1:0]               in_fenced,

  output logic                     out_valid,
  output logic [HOST_BITS-1:0]     out_data,
  output logic [1:0]               out_corrected,
  output logic [1:0]               out_uncorrectable,
  output logic [1:0]               out_select
);

  logic [1:0][HOST_BITS-1:0] beat_data;
  logic [1:0][3:0]           beat_corrected;
  logic [1:0][3:0]           beat_uncorrectable;

  logic                      gated_clk;
  logic                      decoded_valid;
  logic [1:0][HOST_BITS-1:0] decoded_data;
  logic [1:0][3:0]           decoded_corrected;
  logic [1:0][3:0]           decoded_uncorrectable;
  logic [1:0]                decoded_present;
  logic [1:0]                decoded_fenced;

  logic [1:0]                live;
  logic [1:0]                usable;
  logic                      absent;
  logic                      equal;
  logic [1:0]                select;

  // per-beat decode
  for (genvar c = 0; c < 2; c++) begin : g_channel
    for (genvar j = 0; j < BEATS; j++) begin : g_beat
      penpont_secded_dec u_decoder (
        .word          (in_word[c][40*j +: 40]),
        .data          (beat_data[c][32*j +: 32]),
        .corrected     (beat_corrected[c][j]),
        .uncorrectable (beat_uncorrectable[c][j])
      );
    end
  end

  penpont_clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid || decoded_valid),
    .test_en   (test_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      decoded_valid <= in_valid;
      out_valid <= decoded_valid;
    end
  end

  // decode register
  always_ff @(posedge gated_clk) begin
    decoded_data <= beat_data;
    decoded_corrected <= beat_corrected;
    decoded_uncorrectable <= beat_uncorrectable;
    decoded_present <= in_present;
    decoded_fenced <= in_fenced;
  end

  // compare and select
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      live[c] = decoded_present[c] && !decoded_fenced[c];
      usable[c] = live[c] && !(|decoded_uncorrectable[c]);
    end
  end

  assign absent = (!decoded_fenced[0] && !decoded_present[0]) || (!decoded_fenced[1] && !decoded_present[1]);
  assign equal = decoded_data[0] == decoded_data[1];

  // select: 01 channel 0, 10 channel 1, 00 withheld
  always_comb begin
    if (absent) begin
      select = 2'b00;
    end else if (usable[0] && usable[1]) begin
      select = equal ? 2'b01 : 2'b00;
    end else if (usable[0]) begin
      select = 2'b01;
    end else if (usable[1]) begin
      select = 2'b10;
    end else begin
      select = 2'b00;
    end
  end

  // the multiplexer takes channel 1 only when channel 0 is unusable, so it does not wait for the compare
  always_ff @(posedge gated_clk) begin
    out_data <= usable[0] ? decoded_data[0] : decoded_data[1];
    out_select <= select;
    for (int c = 0; c < 2; c++) begin
      out_corrected[c] <= live[c] && (|decoded_corrected[c]) && !(|decoded_uncorrectable[c]);
      out_uncorrectable[c] <= live[c] && (|decoded_uncorrectable[c]);
    end
  end

endmodule
