module penpont_mbist
  import penpont_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // tap
  input  logic          run,
  output bist_status_t  bist_status,

  // core
  input  logic          core_idle,
  output logic          bist_block,
  output logic          bist_waiting,

  // memory wrappers
  output bist_request_t bist_request,
  input  logic [3:0]    write_fail,
  input  logic [5:0]    read_fail
);

  // wait this long before judging core_idle, because a command or write beat
  // accepted just before bist_block rose takes a few cycles to show in it
  localparam int IDLE_WAIT = 8;

  // collect fail bits this long after the last read, to cover any register
  // between the wrappers and this module
  localparam int DRAIN = 6;

  localparam logic [6:0] LAST_STEP = 7'd127;

  logic       run_sync;
  logic [1:0] sync_filled;
  logic       armed;

  logic       checking;
  logic [3:0] check_count;
  logic       started;

  logic       bist_active;
  logic       running;
  logic       draining;
  logic [2:0] drain_count;
  logic       done;
  logic       refused;
  logic [9:0] fail;

  logic [2:0] element;
  logic       phase;
  logic [6:0] step;

  logic       request_write;
  logic       request_read;
  logic [6:0] request_address;
  logic       request_write_value;
  logic       request_read_value;

  logic       check;
  logic [6:0] check_address;
  logic       check_value;

  logic       op_read;
  logic       op_write;
  logic       read_value;
  logic       write_value;
  logic       address_done;
  logic       descending;
  logic       element_last;
  logic       check_end;
  logic       start;

  // run request from the tap
  penpont_sync u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run),
    .q     (run_sync)
  );

  // the synchronizer shows its reset value for two cycles after a core reset,
  // and a run bit left high across that reset must not look like a new request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_filled <= '0;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
    end
  end

  assign check_end = checking && (check_count == 4'(IDLE_WAIT - 1));
  assign start     = run_sync && check_end && core_idle;

  // march c- sequence
  assign op_read      = (element != 3'd0) && !phase;
  assign op_write     = (element == 3'd0) || phase;
  assign read_value   = (element == 3'd2) || (element == 3'd4);
  assign write_value  = (element == 3'd1) || (element == 3'd3);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign address_done = (element == 3'd0) || (element == 3'd5) || phase;
  assign element_last = (step == LAST_STEP);

  // handshake and control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      checking    <= 1'b0;
      check_count <= '0;
      started     <= 1'b0;
      bist_block  <= 1'b0;
      bist_active <= 1'b0;
      running     <= 1'b0;
      draining    <= 1'b0;
      drain_count <= '0;
      done        <= 1'b0;
      refused     <= 1'b0;
    end else if (!run_sync) begin
      // idle, or abort
      if (sync_filled[1]) begin
        armed   <= 1'b1;
        done    <= 1'b0;
        refused <= 1'b0;
      end
      checking    <= 1'b0;
      bist_active <= 1'b0;
      running     <= 1'b0;
      draining    <= 1'b0;
      if (checking) begin
        bist_block <= started;
      end
    end else begin
      if (armed) begin
        armed       <= 1'b0;
        checking    <= 1'b1;
        check_count <= '0;
        bist_block  <= 1'b1;
      end

      // start or refuse
      if (checking) begin
        check_count <= check_count + 4'd1;
        if (check_end) begin
          checking <= 1'b0;
          if (start) begin
            started     <= 1'b1;
            bist_active <= 1'b1;
            running     <= 1'b1;
          end else begin
            refused    <= 1'b1;
            bist_block <= started;
          end
        end
      end

      // march end and drain
      if (running && address_done && element_last && (element == 3'd5)) begin
        running     <= 1'b0;
        draining    <= 1'b1;
        drain_count <= '0;
      end

      if (draining) begin
        drain_count <= drain_count + 3'd1;
        if (drain_count == 3'(DRAIN - 1)) begin
          draining    <= 1'b0;
          bist_active <= 1'b0;
          done        <= 1'b1;
        end
      end
    end
  end

  // sticky fail bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start) begin
      fail <= '0;
    end else if (bist_active) begin
      fail <= fail | {read_fail, write_fail};
    end
  end

  // march position, the address is the step count or its complement
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element <= '0;
      phase   <= 1'b0;
      step    <= '0;
    end else if (!running) begin
      element <= '0;
      phase   <= 1'b0;
      step    <= '0;
    end else if (!address_done) begin
      phase <= 1'b1;
    end else begin
      phase <= 1'b0;
      step  <= step + 7'd1;
      if (element_last) begin
        element <= element + 3'd1;
      end
    end
  end

  // request and compare stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_write       <= 1'b0;
      request_read        <= 1'b0;
      request_address     <= '0;
      request_write_value <= 1'b0;
      request_read_value  <= 1'b0;
      check               <= 1'b0;
      check_address       <= '0;
      check_value         <= 1'b0;
    end else begin
      request_write       <= running && run_sync && op_write;
      request_read        <= running && run_sync && op_read;
      request_address     <= descending ? ~step : step;
      request_write_value <= write_value;
      request_read_value  <= read_value;
      check               <= request_read && bist_active;
      check_address       <= request_address;
      check_value         <= request_read_value;
    end
  end

  always_comb begin
    bist_request.active        = bist_active;
    bist_request.write         = request_write;
    bist_request.write_address = request_address;
    bist_request.write_data    = {64{request_write_value}};
    bist_request.read          = request_read;
    bist_request.read_address  = request_address;
    bist_request.check         = check;
    bist_request.check_address = check_address;
    bist_request.expect_data   = {64{check_value}};
  end

  assign bist_status.busy    = bist_active;
  assign bist_status.done    = done;
  assign bist_status.refused = refused;
  assign bist_status.fail    = fail;
  assign bist_waiting        = started && !bist_active;

endmodule
