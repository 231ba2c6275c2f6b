module penpont_write_buffer
  import penpont_pkg::*;
#(
  parameter int INDEX_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  logic [5:0]            wr_lat,

  // beats from the host port
  input  logic                  beat_valid,
  input  logic [1:0]            beat_index,
  input  logic [127:0]          beat_data,
  output logic                  line_room,
  output logic                  lines_free,

  // completed lines, claimed by WR commands in order
  output logic                  line_ready,
  output logic [5:0]            head_line,
  input  logic                  claim,

  // line release once both channels retired it
  input  logic                  free_valid,
  input  logic [5:0]            free_line,

  // write-data jobs, one per issued WR
  input  logic                  job_valid,
  input  logic [5:0]            job_line,
  input  logic [INDEX_BITS-1:0] job_entry,
  output logic                  job_room,

  // centre register to both encoders
  output logic                  centre_valid,
  output logic [127:0]          centre_data,

  // last beat on the pins
  output logic                  data_left_valid,
  output logic [INDEX_BITS-1:0] data_left_entry,

  input  bist_request_t         bist_request,
  output logic [3:0]            bist_fail
);

  localparam int JOBS = 16;

  // free list
  logic [LINES-1:0] free_map;
  logic [6:0]       free_count;
  logic [6:0]       free_count_next;
  logic [5:0]       next_free;
  logic [5:0]       current_line;
  logic [5:0]       write_line;
  logic             allocate;

  assign allocate  = beat_valid && (beat_index == 2'd0);
  assign write_line = allocate ? next_free : current_line;

  always_comb begin
    free_count_next = free_count;
    if (allocate) begin
      free_count_next = free_count_next - 7'd1;
    end
    if (free_valid) begin
      free_count_next = free_count_next + 7'd1;
    end
  end

  assign line_room  = (free_count_next != 7'd0);
  assign lines_free = (free_count == 7'(LINES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map     <= '1;
      free_count   <= 7'(LINES);
      next_free    <= 6'd0;
      current_line <= 6'd0;
    end else begin
      for (int i = 0; i < LINES; i++) begin
        if (allocate && (next_free == 6'(i))) begin
          free_map[i] <= 1'b0;
        end
        if (free_valid && (free_line == 6'(i))) begin
          free_map[i] <= 1'b1;
        end
      end
      free_count <= free_count_next;
      for (int i = LINES - 1; i >= 0; i--) begin
        if (free_map[i]) begin
          next_free <= 6'(i);
        end
      end
      if (allocate) begin
        current_line <= next_free;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(allocate && (free_count == 7'd0)));
      assert (!(free_valid && free_map[free_line]));
    end
  end

  // queue of completed lines
  logic [5:0] complete_fifo [LINES];
  logic [5:0] complete_write;
  logic [5:0] complete_read;
  logic [6:0] complete_count;
  logic       complete_push;

  assign complete_push = beat_valid && (beat_index == 2'd3);

  always_ff @(posedge clk) begin
    if (complete_push) begin
      complete_fifo[complete_write] <= current_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_write <= 6'd0;
      complete_read  <= 6'd0;
      complete_count <= 7'd0;
    end else begin
      if (complete_push) begin
        complete_write <= complete_write + 6'd1;
      end
      if (claim) begin
        complete_read <= complete_read + 6'd1;
      end
      complete_count <= complete_count + 7'(complete_push) - 7'(claim);
    end
  end

  assign line_ready = (complete_count != 7'd0);
  assign head_line  = complete_fifo[complete_read];

  // job queue, in issue order
  logic [5:0]            job_fifo_line  [JOBS];
  logic [INDEX_BITS-1:0] job_fifo_entry [JOBS];
  logic [6:0]            job_fifo_due   [JOBS];
  logic [3:0]            job_write;
  logic [3:0]            job_read;
  logic [4:0]            job_count;
  logic [6:0]            now;
  logic [5:0]            read_lead;
  logic                  job_start;
  logic                  job_due;

  // The read starts three cycles ahead of the enable: request, macro, centre.
  assign read_lead = (wr_lat < 6'd4) ? 6'd1 : wr_lat - 6'd3;

  always_ff @(posedge clk) begin
    if (job_valid) begin
      job_fifo_line[job_write]  <= job_line;
      job_fifo_entry[job_write] <= job_entry;
      job_fifo_due[job_write]   <= now + 7'(read_lead);
    end
  end

  assign job_due  = (7'(now - job_fifo_due[job_read]) < 7'd64);
  assign job_room = (job_count != 5'(JOBS));

  // burst request register, drives the macro pins
  logic                  request_valid;
  logic [5:0]            request_line;
  logic [1:0]            request_beat;
  logic [INDEX_BITS-1:0] request_entry;
  logic                  burst_free;

  assign burst_free = !request_valid || (request_beat == 2'd3);
  assign job_start  = burst_free && (job_count != 5'd0) && job_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now           <= 7'd0;
      job_write     <= 4'd0;
      job_read      <= 4'd0;
      job_count     <= 5'd0;
      request_valid <= 1'b0;
      request_beat  <= 2'd0;
      request_line  <= 6'd0;
      request_entry <= '0;
    end else begin
      now <= now + 7'd1;
      if (job_valid) begin
        job_write <= job_write + 4'd1;
      end
      if (job_start) begin
        job_read <= job_read + 4'd1;
      end
      job_count <= job_count + 5'(job_valid) - 5'(job_start);
      if (job_start) begin
        request_valid <= 1'b1;
        request_beat  <= 2'd0;
        request_line  <= job_fifo_line[job_read];
        request_entry <= job_fifo_entry[job_read];
      end else if (request_valid) begin
        request_valid <= (request_beat != 2'd3);
        request_beat  <= request_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(job_valid && !job_room));
    end
  end

  // macros: beat b of line L sits in pair b mod 2 at address 2L + b/2
  logic [3:0][63:0] macro_data;

  for (genvar m = 0; m < WB_MACROS; m++) begin : g_macro
    localparam logic PAIR = 1'(m / 2);

    penpont_mem128x64 u_mem (
      .clk           (clk),
      .rst_n         (rst_n),
      .read_enable   (request_valid && (request_beat[0] == PAIR)),
      .read_address  ({request_line, request_beat[1]}),
      .read_data     (macro_data[m]),
      .write_enable  (beat_valid && (beat_index[0] == PAIR)),
      .write_address ({write_line, beat_index[1]}),
      .write_data    (beat_data[64 * (m % 2) +: 64]),
      .bist_request  (bist_request),
      .bist_fail     (bist_fail[m])
    );
  end

  // macro output stage
  // verilator lint_off SYNCASYNCNET
  logic                  read_valid;
  // verilator lint_on SYNCASYNCNET
  logic                  read_pair;
  logic [1:0]            read_beat;
  logic [INDEX_BITS-1:0] read_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_pair  <= 1'b0;
      read_beat  <= 2'd0;
      read_entry <= '0;
    end else begin
      read_valid <= request_valid;
      read_pair  <= request_beat[0];
      read_beat  <= request_beat;
      read_entry <= request_entry;
    end
  end

  // centre register
  logic                  centre_last;
  logic [INDEX_BITS-1:0] centre_entry;
  logic                  centre_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid    <= 1'b0;
      centre_last     <= 1'b0;
      centre_entry    <= '0;
      data_left_valid <= 1'b0;
      data_left_entry <= '0;
    end else begin
      centre_valid    <= read_valid;
      centre_last     <= read_valid && (read_beat == 2'd3);
      centre_entry    <= read_entry;
      data_left_valid <= centre_last;
      data_left_entry <= centre_entry;
    end
  end

  penpont_clock_gate u_centre_gate (
    .clk       (clk),
    .enable    (read_valid),
    .test_en   (test_en),
    .gated_clk (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    if (read_pair) begin
      centre_data <= {macro_data[3], macro_data[2]};
    end else begin
      centre_data <= {macro_data[1], macro_data[0]};
    end
  end

endmodule
