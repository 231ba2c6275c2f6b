module penpont_regbank
  import penpont_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_en,

  // ahb crossing
  input  logic          request,
  input  logic [9:0]    request_address,
  input  logic          request_write,
  input  logic [31:0]   request_data,
  output logic          acknowledge,
  output logic [31:0]   acknowledge_data,
  output logic          core_ready,

  // command and read paths
  output cfg_t          cfg,
  input  cmd_events_t   cmd_events,
  input  read_events_t  read_events,
  input  log_entry_t    log_entry,
  input  logic [1:0]    fenced,
  input  logic          degraded,
  input  logic          stopped,
  input  logic          seq_busy,
  input  logic          core_idle,

  // lockstep checker
  output logic          inject_arm,
  output logic [8:0]    inject_bit,
  input  logic          inject_done,
  output logic          lockstep_clear,
  input  first_cause_t  first_cause,

  // memory bist
  input  bist_status_t  bist_status,
  input  logic          bist_waiting
);

  localparam int COUNTERS = 13;

  localparam logic [9:0] ADDRESS_ID      = 10'h000;
  localparam logic [9:0] ADDRESS_RDLAT0  = 10'h001;
  localparam logic [9:0] ADDRESS_RDLAT1  = 10'h002;
  localparam logic [9:0] ADDRESS_WRLAT   = 10'h003;
  localparam logic [9:0] ADDRESS_ALERT   = 10'h004;
  localparam logic [9:0] ADDRESS_ERRCFG  = 10'h005;
  localparam logic [9:0] ADDRESS_SEQCFG  = 10'h006;
  localparam logic [9:0] ADDRESS_STATUS  = 10'h008;
  localparam logic [9:0] ADDRESS_LSFC    = 10'h009;
  localparam logic [9:0] ADDRESS_LSCLR   = 10'h00a;
  localparam logic [9:0] ADDRESS_INJECT  = 10'h00b;
  localparam logic [9:0] ADDRESS_ERRLOG  = 10'h00c;
  localparam logic [9:0] ADDRESS_ERRADDR = 10'h00d;
  localparam logic [9:0] ADDRESS_BIST    = 10'h00e;
  localparam logic [9:0] ADDRESS_COUNT   = 10'h010;

  localparam logic [31:0] ID = 32'h5044_4d01;

  logic        request_sync;
  logic [1:0]  sync_filled;
  logic        start;
  logic        access;
  logic [9:0]  access_address;
  logic        access_write;
  // no register has a field in bits 30 to 26
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] access_data;
  // verilator lint_on UNUSEDSIGNAL
  logic        access_clk;
  logic        write;
  logic [31:0] read_data;

  logic        config_write;
  logic        config_enable;
  logic        config_clk;

  logic        inject_armed;
  logic        inject_lock;
  logic        inject_write;

  logic        log_valid;
  logic [3:0]  log_code;
  logic        log_channel;
  logic [3:0]  log_slot;
  logic [29:0] log_address;

  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0][15:0] count;
  logic [7:0]                status;
  first_cause_t              first_cause_q;

  // request from the fabric clock
  penpont_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_filled <= '0;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
    end
  end

  // after a core reset, keep core_ready low until a request raised before the
  // reset has been withdrawn, to avoid carrying out a stale request
  assign start = core_ready && request_sync && !acknowledge && !access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready  <= 1'b0;
      access      <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (sync_filled[1] && !request_sync) begin
        core_ready <= 1'b1;
      end
      access <= start;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // held request and response data, qualified by the handshake
  penpont_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (start || access),
    .test_en   (test_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (start) begin
      access_address <= request_address;
      access_write   <= request_write;
      access_data    <= request_data;
    end
  end

  always_ff @(posedge access_clk) begin
    if (access) begin
      acknowledge_data <= read_data;
    end
  end

  assign write = access && access_write;

  // configuration
  assign config_write  = write && (access_address >= ADDRESS_RDLAT0) && (access_address <= ADDRESS_SEQCFG);
  assign config_enable = config_write || !rst_n;

  penpont_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_enable),
    .test_en   (test_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg.rd_lat      <= {6'd28, 6'd28};
      cfg.rden_lat    <= {6'd18, 6'd18};
      cfg.wr_lat      <= 6'd16;
      cfg.alert_win   <= 7'd40;
      cfg.err_thresh  <= 8'd8;
      cfg.reissue_max <= 3'd2;
      cfg.seq_gap     <= 6'd8;
      cfg.seq_quiet   <= 8'd16;
      cfg.trfc        <= 10'd315;
    end else if (config_write) begin
      case (access_address)
        ADDRESS_RDLAT0: begin
          cfg.rd_lat[0]   <= access_data[5:0];
          cfg.rden_lat[0] <= access_data[13:8];
        end
        ADDRESS_RDLAT1: begin
          cfg.rd_lat[1]   <= access_data[5:0];
          cfg.rden_lat[1] <= access_data[13:8];
        end
        ADDRESS_WRLAT: begin
          cfg.wr_lat <= (access_data[5:0] < 6'd4) ? 6'd4 : access_data[5:0];
        end
        ADDRESS_ALERT: begin
          cfg.alert_win <= access_data[6:0];
        end
        ADDRESS_ERRCFG: begin
          cfg.err_thresh  <= access_data[7:0];
          cfg.reissue_max <= access_data[10:8];
        end
        // seqcfg
        default: begin
          cfg.seq_gap   <= (access_data[5:0] == 6'd0) ? 6'd1 : access_data[5:0];
          cfg.seq_quiet <= access_data[15:8];
          cfg.trfc      <= access_data[25:16];
        end
      endcase
    end
  end

  // lockstep injection and clear
  assign inject_write = write && (access_address == ADDRESS_INJECT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_bit     <= '0;
      inject_armed   <= 1'b0;
      inject_lock    <= 1'b0;
      inject_arm     <= 1'b0;
      lockstep_clear <= 1'b0;
    end else begin
      inject_arm     <= 1'b0;
      lockstep_clear <= write && (access_address == ADDRESS_LSCLR) && access_data[0];

      if (inject_done) begin
        inject_armed <= 1'b0;
      end

      if (inject_write) begin
        if (!inject_lock) begin
          inject_bit <= access_data[8:0];
          if (access_data[16]) begin
            inject_armed <= 1'b1;
            inject_arm   <= 1'b1;
          end
        end
        if (access_data[31]) begin
          inject_lock <= 1'b1;
        end
      end
    end
  end

  // error log, newest entry wins over a clearing write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid   <= 1'b0;
      log_code    <= '0;
      log_channel <= 1'b0;
      log_slot    <= '0;
      log_address <= '0;
    end else if (log_entry.valid) begin
      log_valid   <= 1'b1;
      log_code    <= log_entry.code;
      log_channel <= log_entry.channel;
      log_slot    <= log_entry.slot;
      log_address <= log_entry.address;
    end else if (write && (access_address == ADDRESS_ERRLOG)) begin
      log_valid   <= 1'b0;
      log_code    <= '0;
      log_channel <= 1'b0;
      log_slot    <= '0;
    end
  end

  // status and event inputs, registered once for the long wires
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event   <= '0;
      status        <= '0;
      first_cause_q <= '0;
    end else begin
      count_event <= {cmd_events.read_error, cmd_events.replay, cmd_events.reissue,
                      cmd_events.alert, read_events.dropped, read_events.missing,
                      read_events.ue, read_events.ce};
      status <= {core_idle, bist_waiting, bist_status.busy, seq_busy,
                 stopped, degraded, fenced};
      first_cause_q <= first_cause;
    end
  end

  // counters, an event that meets a clearing write is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (write && (access_address == ADDRESS_COUNT + 10'(i))) begin
          count[i] <= {15'd0, count_event[i]};
        end else if (count_event[i] && (count[i] != 16'hffff)) begin
          count[i] <= count[i] + 16'd1;
        end
      end
    end
  end

  // read multiplexer
  always_comb begin
    read_data = '0;
    case (access_address)
      ADDRESS_ID:      read_data = ID;
      ADDRESS_RDLAT0:  read_data = {18'd0, cfg.rden_lat[0], 2'd0, cfg.rd_lat[0]};
      ADDRESS_RDLAT1:  read_data = {18'd0, cfg.rden_lat[1], 2'd0, cfg.rd_lat[1]};
      ADDRESS_WRLAT:   read_data = {26'd0, cfg.wr_lat};
      ADDRESS_ALERT:   read_data = {25'd0, cfg.alert_win};
      ADDRESS_ERRCFG:  read_data = {21'd0, cfg.reissue_max, cfg.err_thresh};
      ADDRESS_SEQCFG:  read_data = {6'd0, cfg.trfc, cfg.seq_quiet, 2'd0, cfg.seq_gap};
      ADDRESS_STATUS:  read_data = {24'd0, status};
      ADDRESS_LSFC:    read_data = {24'd0, first_cause_q.beat, first_cause_q.cause,
                                    first_cause_q.later, first_cause_q.injected, first_cause_q.valid};
      ADDRESS_INJECT:  read_data = {inject_lock, 14'd0, inject_armed, 7'd0, inject_bit};
      ADDRESS_ERRLOG:  read_data = {22'd0, log_slot, log_channel, log_code, log_valid};
      ADDRESS_ERRADDR: read_data = {2'd0, log_address};
      ADDRESS_BIST:    read_data = {13'd0, bist_status.refused, bist_status.done, bist_status.busy,
                                    6'd0, bist_status.fail};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (access_address == ADDRESS_COUNT + 10'(i)) begin
            read_data = {16'd0, count[i]};
          end
        end
      end
    endcase
  end

endmodule
