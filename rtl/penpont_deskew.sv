module penpont_deskew
  import penpont_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0][5:0]            rd_lat,
  input  logic [1:0]                 fenced,
  input  logic                       stopped,

  // words expected at the pins in this cycle
  input  logic [1:0]                 expect_valid,
  input  logic [1:0][3:0]            expect_slot,
  input  logic [1:0][1:0]            expect_word,

  // next line to compare
  input  logic                       candidate_valid,
  input  logic [3:0]                 candidate_slot,
  input  logic                       candidate_recompare,
  input  logic                       candidate_entry,
  input  logic                       candidate_stored,

  // return buffers
  output logic [1:0]                 read_enable,
  output logic [1:0][5:0]            read_address,
  output logic [1:0][BEATS-1:0][3:0] source,

  // beat tags along the decode and compare pipeline
  output logic                       staged_valid,
  output logic [3:0]                 decoded_slot,
  output logic                       result_valid,
  output logic [3:0]                 result_slot,
  output logic [1:0]                 result_beat,
  output logic                       result_recompare,
  output logic                       result_entry,

  output logic                       busy
);

  localparam logic [1:0] FROM_INPUT = 2'd0;
  localparam logic [1:0] FROM_MACRO = 2'd3;

  logic            later;
  logic [1:0]      skew_source;
  logic [6:0]      skew;
  logic            trigger;
  logic            trigger_first;

  logic            start_on_time;
  logic            start_stored;
  logic            launch;
  logic [3:0]      launch_slot;
  logic [1:0]      launch_beat;
  logic [1:0][1:0] launch_source;

  logic            stream_active;
  logic [3:0]      stream_slot;
  logic [1:0]      stream_beat;
  logic            stream_recompare;
  logic            stream_entry;
  logic [1:0][1:0] stream_source;

  logic [3:0]      staged_slot;
  logic [1:0]      staged_beat;
  logic            staged_recompare;
  logic            staged_entry;
  logic            decoded_valid;
  logic [1:0]      decoded_beat;
  logic            decoded_recompare;
  logic            decoded_entry;

  // the later unfenced channel paces an on-time line
  assign skew = 7'(rd_lat[1]) - 7'(rd_lat[0]);
  assign later = !skew[6] && (skew != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger <= 1'b0;
      skew_source <= FROM_INPUT;
    end else begin
      trigger <= fenced[0] || (!fenced[1] && later);
      if (skew[6]) begin
        skew_source <= (-skew > 7'd2) ? FROM_MACRO : 2'(-skew);
      end else begin
        skew_source <= (skew > 7'd2) ? FROM_MACRO : skew[1:0];
      end
    end
  end

  assign trigger_first = expect_valid[trigger] && (expect_word[trigger] == 2'd0);

  assign start_on_time = !stream_active && !stopped && candidate_valid && trigger_first
                      && (expect_slot[trigger] == candidate_slot);

  // a stored line starts in a cycle without a first word and reads the macros from the next cycle,
  // so the macro address never waits for the candidate lookup
  assign start_stored = !stream_active && !stopped && candidate_valid && candidate_stored && !trigger_first;

  assign launch = stream_active || start_on_time;
  assign launch_slot = stream_active ? stream_slot : expect_slot[trigger];
  assign launch_beat = stream_active ? stream_beat : 2'd0;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (stream_active) begin
        launch_source[c] = stream_source[c];
      end else if (c == int'(trigger)) begin
        launch_source[c] = FROM_INPUT;
      end else begin
        launch_source[c] = skew_source;
      end
    end
  end

  // the earlier channel's macro is read at every first word, before the slot compare is known
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (stream_active) begin
        read_enable[c] = stream_source[c] == FROM_MACRO;
      end else begin
        read_enable[c] = trigger_first && (c != int'(trigger)) && (skew_source == FROM_MACRO);
      end
      read_address[c] = {launch_slot, launch_beat};
    end
  end

  // remaining beats of a line, one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_slot <= 4'd0;
      stream_beat <= 2'd0;
      stream_recompare <= 1'b0;
      stream_entry <= 1'b0;
      stream_source <= '0;
    end else if (stream_active) begin
      stream_beat <= stream_beat + 2'd1;
      if (stream_beat == 2'd3) begin
        stream_active <= 1'b0;
      end
    end else if (start_on_time) begin
      stream_active <= 1'b1;
      stream_slot <= candidate_slot;
      stream_beat <= 2'd1;
      stream_recompare <= candidate_recompare;
      stream_entry <= candidate_entry;
      stream_source <= launch_source;
    end else if (start_stored) begin
      stream_active <= 1'b1;
      stream_slot <= candidate_slot;
      stream_beat <= 2'd0;
      stream_recompare <= candidate_recompare;
      stream_entry <= candidate_entry;
      stream_source <= {FROM_MACRO, FROM_MACRO};
    end
  end

  // one source register per DRAM beat keeps the select fanout off the decode path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_slot <= 4'd0;
      staged_beat <= 2'd0;
      staged_recompare <= 1'b0;
      staged_entry <= 1'b0;
      source <= '0;
      decoded_valid <= 1'b0;
      decoded_slot <= 4'd0;
      decoded_beat <= 2'd0;
      decoded_recompare <= 1'b0;
      decoded_entry <= 1'b0;
      result_valid <= 1'b0;
      result_slot <= 4'd0;
      result_beat <= 2'd0;
      result_recompare <= 1'b0;
      result_entry <= 1'b0;
    end else begin
      staged_valid <= launch;
      staged_slot <= launch_slot;
      staged_beat <= launch_beat;
      staged_recompare <= stream_active ? stream_recompare : candidate_recompare;
      staged_entry <= stream_active ? stream_entry : candidate_entry;
      for (int c = 0; c < 2; c++) begin
        source[c] <= {BEATS{4'b0001 << launch_source[c]}};
      end
      decoded_valid <= staged_valid;
      decoded_slot <= staged_slot;
      decoded_beat <= staged_beat;
      decoded_recompare <= staged_recompare;
      decoded_entry <= staged_entry;
      result_valid <= decoded_valid;
      result_slot <= decoded_slot;
      result_beat <= decoded_beat;
      result_recompare <= decoded_recompare;
      result_entry <= decoded_entry;
    end
  end

  assign busy = stream_active || staged_valid || decoded_valid || result_valid;

endmodule
