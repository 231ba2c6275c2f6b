module penpont_lockstep
  import penpont_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,

  // main copy inputs
  input  logic                     main_in_valid,
  input  logic [1:0][DFI_BITS-1:0] main_in_word,
  input  logic [1:0]               main_in_present,
  input  logic [1:0]               main_in_fenced,

  // main copy outputs
  input  logic                     main_out_valid,
  input  logic [HOST_BITS-1:0]     main_out_data,
  input  logic [1:0]               main_out_corrected,
  input  logic [1:0]               main_out_uncorrectable,
  input  logic [1:0]               main_out_select,
  input  logic [1:0]               main_out_beat,

  // register bank
  input  logic                     inject_arm,
  input  logic [8:0]               inject_bit,
  output logic                     inject_done,
  input  logic                     lockstep_clear,
  output first_cause_t             first_cause,

  output logic                     err_lockstep
);

  localparam logic [2:0] CAUSE_DATA     = 3'd1;
  localparam logic [2:0] CAUSE_FLAGS    = 3'd2;
  localparam logic [2:0] CAUSE_SELECT   = 3'd3;
  localparam logic [2:0] CAUSE_VALID    = 3'd4;

  logic                          input_clk;
  logic [1:0]                    input_valid;
  logic [1:0][1:0][DFI_BITS-1:0] input_word;
  logic [1:0][1:0]               input_present;
  logic [1:0][1:0]               input_fenced;

  logic                          output_clk;
  logic [1:0]                    output_valid;
  logic [1:0][HOST_BITS-1:0]     output_data;
  logic [1:0][1:0]               output_corrected;
  logic [1:0][1:0]               output_uncorrectable;
  logic [1:0][1:0]               output_select;
  logic [1:0][1:0]               output_beat;

  logic                          inject_armed;
  logic [8:0]                    inject_index;
  logic [319:0]                  inject_mask;
  logic                          inject_now;
  logic [2:0]                    inject_tag;

  logic                          checker_valid;
  logic [HOST_BITS-1:0]          checker_data;
  logic [1:0]                    checker_corrected;
  logic [1:0]                    checker_uncorrectable;
  logic [1:0]                    checker_select;

  logic                          both_valid;
  logic [2:0]                    cause;
  logic                          clear_allowed;

  // main inputs, two cycles late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 2'b00;
    end else begin
      input_valid <= {input_valid[0], main_in_valid};
    end
  end

  penpont_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (main_in_valid || input_valid[0]),
    .test_en   (test_en),
    .gated_clk (input_clk)
  );

  // the flip enters the second delay register, so it adds no logic ahead of the checker's decoders
  always_ff @(posedge input_clk) begin
    input_word[0] <= main_in_word;
    input_word[1] <= input_word[0] ^ inject_mask;
    input_present[0] <= main_in_present;
    input_present[1] <= input_present[0];
    input_fenced[0] <= main_in_fenced;
    input_fenced[1] <= input_fenced[0];
  end

  // injection of one bit flip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
      inject_index <= 9'd0;
      inject_tag <= 3'b000;
      inject_done <= 1'b0;
    end else begin
      if (inject_arm) begin
        inject_armed <= 1'b1;
        inject_index <= inject_bit;
      end else if (inject_now) begin
        inject_armed <= 1'b0;
      end
      inject_tag <= {inject_tag[1:0], inject_now};
      inject_done <= inject_tag[2];
    end
  end

  assign inject_now = inject_armed && input_valid[0];

  always_comb begin
    for (int i = 0; i < 320; i++) begin
      inject_mask[i] = inject_now && (inject_index == 9'(i));
    end
  end

  penpont_dcs u_checker (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (test_en),
    .in_valid          (input_valid[1]),
    .in_word           (input_word[1]),
    .in_present        (input_present[1]),
    .in_fenced         (input_fenced[1]),
    .out_valid         (checker_valid),
    .out_data          (checker_data),
    .out_corrected     (checker_corrected),
    .out_uncorrectable (checker_uncorrectable),
    .out_select        (checker_select)
  );

  // main outputs, two cycles late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 2'b00;
    end else begin
      output_valid <= {output_valid[0], main_out_valid};
    end
  end

  penpont_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (main_out_valid || output_valid[0]),
    .test_en   (test_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data[0] <= main_out_data;
    output_data[1] <= output_data[0];
    output_corrected[0] <= main_out_corrected;
    output_corrected[1] <= output_corrected[0];
    output_uncorrectable[0] <= main_out_uncorrectable;
    output_uncorrectable[1] <= output_uncorrectable[0];
    output_select[0] <= main_out_select;
    output_select[1] <= output_select[0];
    output_beat[0] <= main_out_beat;
    output_beat[1] <= output_beat[0];
  end

  // comparator, the most basic disagreement first
  assign both_valid = output_valid[1] && checker_valid;

  always_comb begin
    if (output_valid[1] != checker_valid) begin
      cause = CAUSE_VALID;
    end else if (both_valid && (output_select[1] != checker_select)) begin
      cause = CAUSE_SELECT;
    end else if (both_valid && ((output_corrected[1] != checker_corrected) || (output_uncorrectable[1] != checker_uncorrectable))) begin
      cause = CAUSE_FLAGS;
    end else if (both_valid && (output_data[1] != checker_data)) begin
      cause = CAUSE_DATA;
    end else begin
      cause = 3'd0;
    end
  end

  // first-cause latch
  assign clear_allowed = lockstep_clear && first_cause.injected && !first_cause.later;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_cause <= '0;
    end else if ((cause != 3'd0) && (!first_cause.valid || clear_allowed)) begin
      first_cause.valid <= 1'b1;
      first_cause.injected <= inject_tag[2];
      first_cause.later <= 1'b0;
      first_cause.cause <= cause;
      first_cause.beat <= output_beat[1];
    end else if (cause != 3'd0) begin
      first_cause.later <= 1'b1;
    end else if (clear_allowed) begin
      first_cause <= '0;
    end
  end

  assign err_lockstep = first_cause.valid;

endmodule
