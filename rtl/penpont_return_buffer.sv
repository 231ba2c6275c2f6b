module penpont_return_buffer
  import penpont_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  // word in the dfi input register
  input  logic [DFI_BITS-1:0]   word,
  input  logic                  word_valid,
  input  logic                  write_enable,
  input  logic [5:0]            write_address,

  input  logic                  read_enable,
  input  logic [5:0]            read_address,

  // one-hot staging select per DRAM beat: input register, newer bypass word, older bypass word, macro
  input  logic [BEATS-1:0][3:0] source,
  output logic [DFI_BITS-1:0]   staged_word,
  output logic                  staged_present,

  input  bist_request_t         bist_request,
  output logic [2:0]            bist_fail
);

  logic [191:0]             entry_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [191:0]             entry_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]               bypass_valid;
  logic [1:0][DFI_BITS-1:0] bypass_word;
  logic                     bypass_clk;

  // entry = {valid, word}, upper bits unused
  assign entry_write = {31'd0, word_valid, word};

  for (genvar m = 0; m < RB_MACROS; m++) begin : g_macro
    penpont_mem64x64 u_mem (
      .clk           (clk),
      .rst_n         (rst_n),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (entry_read[64*m +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (entry_write[64*m +: 64]),
      .bist_request  (bist_request),
      .bist_fail     (bist_fail[m])
    );
  end

  // two most recent words behind the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 2'b00;
    end else begin
      bypass_valid <= {bypass_valid[0], word_valid};
    end
  end

  penpont_clock_gate u_bypass_gate (
    .clk       (clk),
    .enable    (word_valid || bypass_valid[0]),
    .test_en   (test_en),
    .gated_clk (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_word[0] <= word;
    bypass_word[1] <= bypass_word[0];
  end

  always_comb begin
    for (int j = 0; j < BEATS; j++) begin
      staged_word[40*j +: 40] = ({40{source[j][0]}} & word[40*j +: 40])
                              | ({40{source[j][1]}} & bypass_word[0][40*j +: 40])
                              | ({40{source[j][2]}} & bypass_word[1][40*j +: 40])
                              | ({40{source[j][3]}} & entry_read[40*j +: 40]);
    end
  end

  assign staged_present = (source[0][0] && word_valid) || (source[0][1] && bypass_valid[0])
                       || (source[0][2] && bypass_valid[1]) || (source[0][3] && entry_read[160]);

endmodule
