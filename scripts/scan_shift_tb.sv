`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 256;
  localparam real PERIOD = 10.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Every clock runs at the shift period in phase, as the shift mode constrains them.
  // Functional inputs are left open, since with scan_en high no chained register reads them.
  penpont_dmc dut (
    .clk      (clock),
    .hclk     (clock),
    .tck      (clock),
    .rst_n    (1'b1),
    .hresetn  (1'b1),
    .trst_n   (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  int length [CHAINS];
  bit parity [CHAINS];
  bit sent [CHAINS][$];

  // chain table: chain position flop clock inverted, the last row of a chain being its output
  task automatic read_chains(string path);
    int handle;
    int chain;
    int position;
    int inverted;
    string flop;
    string clock_name;
    string header;
    int rows [CHAINS];
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN FAIL cannot open %s", path);
      $finish;
    end
    void'($fgets(header, handle));
    while ($fscanf(handle, "%d %d %s %s %d", chain, position, flop, clock_name, inverted) == 5) begin
      if (chain < 0 || chain >= CHAINS) begin
        $display("SCAN FAIL chain %0d in %s", chain, path);
        $finish;
      end
      rows[chain]++;
      parity[chain] ^= inverted[0];
    end
    $fclose(handle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = rows[chain] - 1;
    end
  endtask

  initial begin
    string path;
    int longest;
    int cycles;
    int errors [CHAINS];
    int checked [CHAINS];
    int failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains=FILE");
      $finish;
    end
    read_chains(path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("SCAN FAIL chain %0d has no flip-flop in %s", chain, path);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + EXTRA;

    // At each falling edge the output shows the bit sent one chain length earlier,
    // inverted once for every inverting stage on the way.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ parity[chain])) begin
            errors[chain]++;
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flip-flops, %s, %0d bits checked, %0d wrong", chain, length[chain],
               parity[chain] ? "inverting" : "non-inverting", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < EXTRA) begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
