`timescale 1ns/1ps

module netlist_tb;

  localparam logic [31:0] IDCODE = 32'h15dc_1001;
  localparam logic [31:0] CHIP_ID = 32'h5044_4d01;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int MBIST_BITS = 14;
  localparam int MACROS = 10;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_RDLAT0 = 12'h004;
  localparam logic [11:0] REG_RDLAT1 = 12'h008;
  localparam logic [11:0] REG_WRLAT = 12'h00c;
  localparam logic [11:0] REG_ALERT = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_ERRLOG = 12'h030;
  localparam logic [11:0] REG_BIST = 12'h038;
  localparam logic [11:0] REG_COUNTERS = 12'h040;
  localparam int COUNTERS = 13;

  localparam logic [2:0] OP_ACT = 3'd0;
  localparam logic [2:0] OP_RD = 3'd1;
  localparam logic [2:0] OP_WR = 3'd2;

  // check-bit columns of data bits 0 to 31
  localparam logic [7:0] COLUMNS [32] = '{
    8'h07, 8'h0b, 8'h0d, 8'h0e, 8'h13, 8'h15, 8'h16, 8'h1c, 8'h25, 8'h26, 8'h2a, 8'h32, 8'h34, 8'h38, 8'h45, 8'h4a,
    8'h51, 8'h58, 8'h64, 8'h68, 8'h83, 8'h89, 8'h98, 8'ha1, 8'ha2, 8'hb0, 8'hc1, 8'hc2, 8'hc4, 8'hc8, 8'hd0, 8'he0};

  // clocks and resets
  real clk_period;
  real hclk_period;
  real tck_period;

  // a longer tck low phase, taken once, moves the TAP's edges against the core clock
  real tck_stretch = 0.0;

  // +bist_result_kept: the core holds done and the fail bits across a core reset until run falls
  bit result_kept = 1'b0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  // scheduler
  logic sch_cmd_valid = 1'b0;
  logic [2:0] sch_cmd_op = 3'd7;
  logic [4:0] sch_cmd_bank = '0;
  logic [17:0] sch_cmd_row = '0;
  logic [10:0] sch_cmd_col = '0;
  logic sch_wr_valid = 1'b0;
  logic [127:0] sch_wr_data = '0;
  logic sch_rd_ready = 1'b1;
  wire sch_cmd_ready;
  wire sch_wr_ready;
  wire sch_rd_valid;
  wire [127:0] sch_rd_data;
  wire sch_rd_last;
  wire sch_rd_err;
  wire sch_seq_busy;

  // DFI, one index a channel
  wire [13:0] address_p0 [2];
  wire [13:0] address_p1 [2];
  wire cs_n_p0 [2];
  wire cs_n_p1 [2];
  wire parity_p0 [2];
  wire parity_p1 [2];
  wire wrdata_en_p0 [2];
  wire wrdata_en_p1 [2];
  wire [79:0] wrdata_p0 [2];
  wire [79:0] wrdata_p1 [2];
  wire rddata_en_p0 [2];
  wire rddata_en_p1 [2];
  logic [79:0] rddata_w0 [2] = '{default: '0};
  logic [79:0] rddata_w1 [2] = '{default: '0};
  logic rddata_valid [2] = '{default: 1'b0};

  wire err_lockstep;
  wire err_degraded;
  wire err_fatal;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  // test access port and scan
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire [15:0] scan_out;

  penpont_dmc dut (
    .clk(clk),
    .rst_n(rst_n),
    .sch_cmd_valid(sch_cmd_valid),
    .sch_cmd_ready(sch_cmd_ready),
    .sch_cmd_op(sch_cmd_op),
    .sch_cmd_bank(sch_cmd_bank),
    .sch_cmd_row(sch_cmd_row),
    .sch_cmd_col(sch_cmd_col),
    .sch_wr_valid(sch_wr_valid),
    .sch_wr_ready(sch_wr_ready),
    .sch_wr_data(sch_wr_data),
    .sch_rd_valid(sch_rd_valid),
    .sch_rd_ready(sch_rd_ready),
    .sch_rd_data(sch_rd_data),
    .sch_rd_last(sch_rd_last),
    .sch_rd_err(sch_rd_err),
    .sch_seq_busy(sch_seq_busy),
    .dfi0_address_p0(address_p0[0]),
    .dfi0_address_p1(address_p1[0]),
    .dfi0_cs_n_p0(cs_n_p0[0]),
    .dfi0_cs_n_p1(cs_n_p1[0]),
    .dfi0_parity_p0(parity_p0[0]),
    .dfi0_parity_p1(parity_p1[0]),
    .dfi0_wrdata_en_p0(wrdata_en_p0[0]),
    .dfi0_wrdata_en_p1(wrdata_en_p1[0]),
    .dfi0_wrdata_p0(wrdata_p0[0]),
    .dfi0_wrdata_p1(wrdata_p1[0]),
    .dfi0_rddata_en_p0(rddata_en_p0[0]),
    .dfi0_rddata_en_p1(rddata_en_p1[0]),
    .dfi0_rddata_w0(rddata_w0[0]),
    .dfi0_rddata_w1(rddata_w1[0]),
    .dfi0_rddata_valid_w0(rddata_valid[0]),
    .dfi0_rddata_valid_w1(rddata_valid[0]),
    .dfi0_alert_n(1'b1),
    .dfi1_address_p0(address_p0[1]),
    .dfi1_address_p1(address_p1[1]),
    .dfi1_cs_n_p0(cs_n_p0[1]),
    .dfi1_cs_n_p1(cs_n_p1[1]),
    .dfi1_parity_p0(parity_p0[1]),
    .dfi1_parity_p1(parity_p1[1]),
    .dfi1_wrdata_en_p0(wrdata_en_p0[1]),
    .dfi1_wrdata_en_p1(wrdata_en_p1[1]),
    .dfi1_wrdata_p0(wrdata_p0[1]),
    .dfi1_wrdata_p1(wrdata_p1[1]),
    .dfi1_rddata_en_p0(rddata_en_p0[1]),
    .dfi1_rddata_en_p1(rddata_en_p1[1]),
    .dfi1_rddata_w0(rddata_w0[1]),
    .dfi1_rddata_w1(rddata_w1[1]),
    .dfi1_rddata_valid_w0(rddata_valid[1]),
    .dfi1_rddata_valid_w1(rddata_valid[1]),
    .dfi1_alert_n(1'b1),
    .err_lockstep(err_lockstep),
    .err_degraded(err_degraded),
    .err_fatal(err_fatal),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Each clock starts with its own phase, since the three are asynchronous.
  initial begin
    if (!$value$plusargs("clk_ns=%f", clk_period) || !$value$plusargs("hclk_ns=%f", hclk_period)
        || !$value$plusargs("tck_ns=%f", tck_period)) begin
      $display("missing +clk_ns, +hclk_ns or +tck_ns");
      $display("NETLIST FAIL");
      $error("clock periods not given");
      $finish;
    end
    fork
      begin
        #0.113;
        forever #(clk_period / 2.0) clk = ~clk;
      end
      begin
        #0.347;
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
      begin
        #3.171;
        forever begin
          #(tck_period / 2.0) tck = ~tck;
          if (!tck && tck_stretch > 0.0) begin
            #(tck_stretch);
            tck_stretch = 0.0;
          end
        end
      end
    join_none
  end

  // messages
  int errors = 0;
  bit verbose = $test$plusargs("verbose");
  int cycle = 0;
  string test;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("error at cycle %0d (%0t ps): %s", cycle, $time, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("NETLIST PASS");
    end else begin
      $display("%0d errors", errors);
      $display("NETLIST FAIL");
      $error("%s: %0d errors", test, errors);
    end
    $finish;
  endtask

  real limit_us = 200.0;

  initial begin
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("time limit of %0.1f us reached", limit_us));
    finish_run();
  end

  // SEC-DED encoding of one host beat into one DFI word
  function automatic logic [39:0] encode_beat(logic [31:0] data);
    logic [7:0] check = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (data[bit_index]) check ^= COLUMNS[bit_index];
    end
    return {check, data};
  endfunction

  function automatic logic [159:0] encode_word(logic [127:0] beat);
    logic [159:0] word;
    for (int j = 0; j < 4; j++) begin
      word[40 * j +: 40] = encode_beat(beat[32 * j +: 32]);
    end
    return word;
  endfunction

  // test access port
  typedef enum int {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = RESET;

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      RESET: return mode ? RESET : IDLE;
      IDLE: return mode ? SELECT_DR : IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : IDLE;
      SELECT_IR: return mode ? RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : IDLE;
    endcase
  endfunction

  // Inputs change a quarter period after the rising edge, and tdo is sampled at the rising edge.
  task automatic tap_cycle(logic mode, logic data, output logic out);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    if ($isunknown(tdo)) begin
      fail($sformatf("tdo is %b in TAP state %s", tdo, tap_state.name()));
    end else if (tdo !== 1'b0 && tap_state != SHIFT_DR && tap_state != SHIFT_IR) begin
      fail($sformatf("tdo is high in TAP state %s", tap_state.name()));
    end
    tap_state = tap_next(tap_state, mode);
    #(tck_period / 4.0);
  endtask

  task automatic tap_move(logic mode);
    logic out;
    tap_cycle(mode, 1'b0, out);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5) tap_move(1'b1);
    if (tap_state != RESET) fail("TAP model not in Test-Logic-Reset after five TMS-high cycles");
  endtask

  task automatic tap_reset_by_trst();
    @(posedge tck);
    #(tck_period / 4.0);
    tms = 1'b1;
    trst_n = 1'b0;
    tap_state = RESET;
    #(tck_period * 2.0);
    trst_n = 1'b1;
  endtask

  // From Run-Test/Idle or Test-Logic-Reset through Shift-IR or Shift-DR, ending in Run-Test/Idle,
  // or in Pause-DR when pause is set.
  task automatic tap_shift(bit instruction, int length, logic [127:0] in, output logic [127:0] out, input bit pause = 0);
    logic bit_out;
    out = '0;
    if (tap_state == RESET) tap_move(1'b0);
    if (tap_state != IDLE) fail($sformatf("TAP shift started in state %s", tap_state.name()));
    tap_move(1'b1);
    if (instruction) tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, in[i], bit_out);
      out[i] = bit_out;
    end
    if (pause) begin
      tap_move(1'b0);
    end else begin
      tap_move(1'b1);
      tap_move(1'b0);
    end
  endtask

  // Pause-DR to Update-DR and Run-Test/Idle
  task automatic tap_update_from_pause();
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // An instruction is shifted with four more bits behind it, which come out again after exactly four cycles.
  task automatic tap_instruction(logic [3:0] code, output logic [3:0] captured);
    logic [127:0] out;
    logic [3:0] probe;
    probe = 4'b0110 ^ code;
    tap_shift(1'b1, 8, {code, probe}, out);
    captured = out[3:0];
    if (out[7:4] !== probe) begin
      fail($sformatf("instruction register is not 4 bits: %b shifted in, %b came out four cycles later", probe, out[7:4]));
    end
  endtask

  task automatic tap_load(logic [3:0] code);
    logic [3:0] captured;
    tap_instruction(code, captured);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR loaded %b, not 0001", captured));
  endtask

  task automatic tap_check_idcode(string when);
    logic [127:0] out;
    logic [31:0] probe;
    probe = 32'h9e37_79b9;
    tap_shift(1'b0, 64, {32'h0, probe}, out);
    if (out[31:0] !== IDCODE) fail($sformatf("IDCODE %h %s, not %h", out[31:0], when, IDCODE));
    if (out[63:32] !== probe) fail($sformatf("IDCODE register %s is not 32 bits", when));
  endtask

  task automatic tap_check_bypass(logic [3:0] code);
    logic [127:0] in;
    logic [127:0] out;
    in = {$urandom, $urandom};
    tap_load(code);
    tap_shift(1'b0, 40, in, out);
    if (out[0] !== 1'b0) fail($sformatf("BYPASS by %b captured %b, not 0", code, out[0]));
    if (out[39:1] !== in[38:0]) fail($sformatf("BYPASS by %b is not a one-cycle delay: in %h, out %h", code, in[38:0], out[39:1]));
  endtask

  // The MBIST register is shifted with the run bit and fourteen more bits, so its length is checked
  // on every access. The captured word is {refused, busy, done, fail[9:0], run}.
  task automatic tap_mbist(logic run, output logic [MBIST_BITS-1:0] captured, input bit pause = 0);
    logic [127:0] in;
    logic [127:0] out;
    logic [MBIST_BITS-1:0] probe;
    probe = 14'h2a5c;
    in = '0;
    in[MBIST_BITS-1:0] = probe;
    in[MBIST_BITS] = run;
    tap_shift(1'b0, 2 * MBIST_BITS, in, out, pause);
    captured = out[MBIST_BITS-1:0];
    if (out[2*MBIST_BITS-1:MBIST_BITS] !== probe) fail("MBIST register is not 14 bits");
  endtask

  function automatic string mbist_text(logic [MBIST_BITS-1:0] value);
    return $sformatf("refused %b busy %b done %b fail %b run %b", value[13], value[12], value[11], value[10:1], value[0]);
  endfunction

  // AHB-Lite, one word transfer at a time. Inputs change and outputs are sampled at the falling edge.
  task automatic ahb_access(logic write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output logic response);
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = write ? wdata : 32'h0;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    rdata = ahb_hrdata;
    response = ahb_hresp;
    ahb_hwdata = 32'h0;
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    logic response;
    ahb_access(1'b0, address, 32'h0, value, response);
    if (response !== 1'b0) fail($sformatf("register read at %h answered ERROR", address));
    if ($isunknown(value)) fail($sformatf("register read at %h gave %h", address, value));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    logic response;
    ahb_access(1'b1, address, value, rdata, response);
    if (response !== 1'b0) fail($sformatf("register write at %h answered ERROR", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %h under mask %h, expected %h", name, value & mask, mask, expected & mask));
    end
  endtask

  // scheduler commands and write lines
  typedef struct {
    logic [2:0] op;
    logic [4:0] bank;
    logic [17:0] row;
    logic [10:0] col;
  } command_t;

  command_t command_queue [$];
  logic [127:0] beat_queue [$];
  int commands_accepted = 0;
  logic cmd_ready_seen = 1'b0;
  logic wr_ready_seen = 1'b0;

  // expected traffic
  logic [17:0] host_rows [32];
  logic [127:0] host_lines [logic [29:0]][4];
  logic [127:0] unclaimed_lines [$][4];
  command_t expected_ca [2][$];
  logic [127:0] expected_writes [2][$][4];
  logic [127:0] expected_reads [$][4];
  int lines_returned = 0;
  int host_beat = 0;

  function automatic logic [29:0] line_key(logic [4:0] bank, logic [17:0] row, logic [10:0] col);
    return {bank, row, col[10:4]};
  endfunction

  task automatic send_command(logic [2:0] op, logic [4:0] bank, logic [17:0] row, logic [10:0] col);
    command_t command;
    command.op = op;
    command.bank = bank;
    command.row = row;
    command.col = col;
    command_queue.push_back(command);
  endtask

  task automatic send_line(output logic [127:0] line [4]);
    for (int k = 0; k < 4; k++) begin
      line[k] = {$urandom, $urandom, $urandom, $urandom};
      beat_queue.push_back(line[k]);
    end
    unclaimed_lines.push_back(line);
  endtask

  task automatic write_line(logic [4:0] bank, logic [17:0] row, logic [10:0] col);
    logic [127:0] line [4];
    send_line(line);
    send_command(OP_WR, bank, row, col);
  endtask

  // A command sent at one falling edge is accepted at the rising edge that follows when ready was high.
  function automatic void accept_command(command_t command);
    logic [127:0] line [4];
    commands_accepted++;
    if (verbose) $display("cycle %0d: accepted %s", cycle, command_text(command));
    case (command.op)
      OP_ACT: host_rows[command.bank] = command.row;
      OP_WR: begin
        if (unclaimed_lines.size() == 0) begin
          fail("WR accepted with no write line sent");
          return;
        end
        line = unclaimed_lines.pop_front();
        host_lines[line_key(command.bank, host_rows[command.bank], command.col)] = line;
        expected_writes[0].push_back(line);
        expected_writes[1].push_back(line);
      end
      OP_RD: begin
        if (!host_lines.exists(line_key(command.bank, host_rows[command.bank], command.col))) begin
          fail("bench reads a line it never wrote");
          return;
        end
        expected_reads.push_back(host_lines[line_key(command.bank, host_rows[command.bank], command.col)]);
      end
      default: ;
    endcase
    if (command.op != 3'd7) begin
      expected_ca[0].push_back(command);
      expected_ca[1].push_back(command);
    end
  endfunction

  // RD and WR are sent at least four cycles apart, as DRAM timing requires.
  int last_access = -100;

  always @(negedge clk) begin
    bit hold;
    if (sch_cmd_valid && cmd_ready_seen) begin
      if (command_queue[0].op inside {OP_RD, OP_WR}) last_access = cycle;
      accept_command(command_queue.pop_front());
    end
    if (sch_wr_valid && wr_ready_seen) void'(beat_queue.pop_front());
    hold = command_queue.size() > 0 && command_queue[0].op inside {OP_RD, OP_WR} && cycle + 1 - last_access < 4;
    sch_cmd_valid <= command_queue.size() > 0 && !hold;
    if (command_queue.size() > 0) begin
      sch_cmd_op <= command_queue[0].op;
      sch_cmd_bank <= command_queue[0].bank;
      sch_cmd_row <= command_queue[0].row;
      sch_cmd_col <= command_queue[0].col;
    end else begin
      sch_cmd_op <= 3'd7;
    end
    sch_wr_valid <= beat_queue.size() > 0;
    sch_wr_data <= beat_queue.size() > 0 ? beat_queue[0] : '0;
    cmd_ready_seen <= sch_cmd_ready;
    wr_ready_seen <= sch_wr_ready;
  end

  // register copies taken after reset
  int rdlat [2];
  int rden [2];
  int wrlat;

  task automatic read_latencies();
    logic [31:0] value;
    reg_read(REG_RDLAT0, value);
    rdlat[0] = value[5:0];
    rden[0] = value[13:8];
    reg_read(REG_RDLAT1, value);
    rdlat[1] = value[5:0];
    rden[1] = value[13:8];
    reg_read(REG_WRLAT, value);
    wrlat = value[5:0];
  endtask

  // DRAM and PHY of each channel. Outputs seen at a falling edge are sampled by the PHY at the next
  // rising edge, which is the cycle that they belong to.
  bit checking = 0;
  logic [17:0] dram_rows [2][32];
  logic [159:0] dram_lines [2][logic [29:0]][4];
  int write_due [2][$];
  logic [29:0] write_key [2][$];
  int read_due [2][$];
  int enable_due [2][$];
  logic [29:0] read_key [2][$];
  int ca_commands [2] = '{0, 0};
  int words_written [2] = '{0, 0};
  int words_returned [2] = '{0, 0};
  int last_write_cycle = 0;

  function automatic string command_text(command_t command);
    return $sformatf("op %0d bank %0d row %h col %h", command.op, command.bank, command.row, command.col);
  endfunction

  function automatic void dfi_command(int channel, int now);
    logic [13:0] first;
    logic [13:0] second;
    command_t seen;
    command_t expected;
    bit same;
    first = address_p0[channel];
    second = address_p1[channel];
    seen.row = '0;
    seen.col = '0;
    seen.bank = {first[10:8], first[7:6]};
    if (first[1:0] == 2'b00) begin
      seen.op = OP_ACT;
      seen.row = {second, first[5:2]};
    end else if (first[4:0] == 5'b11101 && first[5]) begin
      seen.op = OP_RD;
      seen.col = {second[8:0], 2'b00};
    end else if (first[4:0] == 5'b01101 && first[5]) begin
      seen.op = OP_WR;
      seen.col = {second[8:1], 3'b000};
    end else begin
      fail($sformatf("channel %0d CA %h %h is not a command the bench sends", channel, first, second));
      return;
    end
    if (expected_ca[channel].size() == 0) begin
      fail($sformatf("channel %0d issued %s with no command outstanding", channel, command_text(seen)));
      return;
    end
    expected = expected_ca[channel].pop_front();
    case (expected.op)
      OP_ACT: same = seen.op == OP_ACT && seen.bank == expected.bank && seen.row == expected.row;
      OP_RD: same = seen.op == OP_RD && seen.bank == expected.bank && seen.col[10:2] == expected.col[10:2];
      OP_WR: same = seen.op == OP_WR && seen.bank == expected.bank && seen.col[10:3] == expected.col[10:3];
      default: same = 0;
    endcase
    if (!same) begin
      fail($sformatf("channel %0d issued %s, expected %s", channel, command_text(seen), command_text(expected)));
      return;
    end
    ca_commands[channel]++;
    if (verbose) $display("cycle %0d: channel %0d issued %s", now, channel, command_text(seen));
    case (seen.op)
      OP_ACT: dram_rows[channel][seen.bank] = seen.row;
      OP_WR: begin
        for (int k = 0; k < 4; k++) write_due[channel].push_back(now + wrlat + k);
        write_key[channel].push_back(line_key(seen.bank, dram_rows[channel][seen.bank], seen.col));
      end
      OP_RD: begin
        for (int k = 0; k < 4; k++) begin
          read_due[channel].push_back(now + rdlat[channel] + k);
          enable_due[channel].push_back(now + rden[channel] + k);
        end
        read_key[channel].push_back(line_key(seen.bank, dram_rows[channel][seen.bank], seen.col));
      end
      default: ;
    endcase
  endfunction

  always @(negedge clk) begin
    int now;
    now = cycle + 1;
    for (int channel = 0; channel < 2; channel++) begin
      rddata_valid[channel] <= 1'b0;
      rddata_w0[channel] <= '0;
      rddata_w1[channel] <= '0;
    end
    if (checking) begin
      if (address_p0[0] !== address_p0[1] || address_p1[0] !== address_p1[1] || cs_n_p0[0] !== cs_n_p0[1]
          || cs_n_p1[0] !== cs_n_p1[1]) begin
        fail("the two channels' CA buses differ");
      end
      if ({err_lockstep, err_degraded, err_fatal, sch_seq_busy, sch_rd_err} !== 5'b0) begin
        fail($sformatf("err_lockstep %b err_degraded %b err_fatal %b sch_seq_busy %b sch_rd_err %b",
                       err_lockstep, err_degraded, err_fatal, sch_seq_busy, sch_rd_err));
      end
      for (int channel = 0; channel < 2; channel++) begin
        logic [159:0] word;
        if (parity_p0[channel] !== ^address_p0[channel] || parity_p1[channel] !== ^address_p1[channel]) begin
          fail($sformatf("channel %0d CA parity %b %b for address %h %h", channel, parity_p0[channel],
                         parity_p1[channel], address_p0[channel], address_p1[channel]));
        end
        if (cs_n_p1[channel] !== 1'b1) fail($sformatf("channel %0d cs_n_p1 is %b", channel, cs_n_p1[channel]));
        if (cs_n_p0[channel] === 1'b0) begin
          dfi_command(channel, now);
        end else if (cs_n_p0[channel] !== 1'b1 || address_p0[channel] !== '0 || address_p1[channel] !== '0) begin
          fail($sformatf("channel %0d idle CA is cs_n %b address %h %h", channel, cs_n_p0[channel],
                         address_p0[channel], address_p1[channel]));
        end

        // write data
        if (write_due[channel].size() > 0 && write_due[channel][0] == now) begin
          int beat;
          beat = 3 - (write_due[channel].size() - 1) % 4;
          void'(write_due[channel].pop_front());
          word = {wrdata_p1[channel], wrdata_p0[channel]};
          if (wrdata_en_p0[channel] !== 1'b1 || wrdata_en_p1[channel] !== 1'b1) begin
            fail($sformatf("channel %0d write enables %b %b in a write-data cycle", channel, wrdata_en_p0[channel],
                           wrdata_en_p1[channel]));
          end
          if (expected_writes[channel].size() == 0) begin
            fail($sformatf("channel %0d write data with no WR accepted", channel));
          end else if (word !== encode_word(expected_writes[channel][0][beat])) begin
            fail($sformatf("channel %0d write word %0d is %h, expected %h", channel, beat, word,
                           encode_word(expected_writes[channel][0][beat])));
          end
          dram_lines[channel][write_key[channel][0]][beat] = word;
          words_written[channel]++;
          if (beat == 3) begin
            last_write_cycle = now;
            void'(expected_writes[channel].pop_front());
            void'(write_key[channel].pop_front());
          end
        end else if (wrdata_en_p0[channel] !== 1'b0 || wrdata_en_p1[channel] !== 1'b0
                     || wrdata_p0[channel] !== '0 || wrdata_p1[channel] !== '0) begin
          fail($sformatf("channel %0d write data or enable outside a write burst", channel));
        end

        // read enables and returned words
        if (enable_due[channel].size() > 0 && enable_due[channel][0] == now) begin
          void'(enable_due[channel].pop_front());
          if (rddata_en_p0[channel] !== 1'b1 || rddata_en_p1[channel] !== 1'b1) begin
            fail($sformatf("channel %0d read enables %b %b at RDEN", channel, rddata_en_p0[channel],
                           rddata_en_p1[channel]));
          end
        end else if (rddata_en_p0[channel] !== 1'b0 || rddata_en_p1[channel] !== 1'b0) begin
          fail($sformatf("channel %0d read enable outside RDEN", channel));
        end
        if (read_due[channel].size() > 0 && read_due[channel][0] == now) begin
          int beat;
          beat = 3 - (read_due[channel].size() - 1) % 4;
          void'(read_due[channel].pop_front());
          if (!dram_lines[channel].exists(read_key[channel][0])) begin
            fail($sformatf("channel %0d reads line %h, which it never received", channel, read_key[channel][0]));
          end else begin
            word = dram_lines[channel][read_key[channel][0]][beat];
            rddata_w0[channel] <= word[79:0];
            rddata_w1[channel] <= word[159:80];
          end
          rddata_valid[channel] <= 1'b1;
          words_returned[channel]++;
          if (beat == 3) void'(read_key[channel].pop_front());
        end
      end

      // host read port, ready held high
      if (sch_rd_valid === 1'b1) begin
        if (expected_reads.size() == 0) begin
          fail("read beat with no RD outstanding");
        end else begin
          if (sch_rd_data !== expected_reads[0][host_beat]) begin
            fail($sformatf("read beat %0d is %h, expected %h", host_beat, sch_rd_data, expected_reads[0][host_beat]));
          end
          if (sch_rd_last !== (host_beat == 3)) fail($sformatf("sch_rd_last %b on beat %0d", sch_rd_last, host_beat));
          host_beat++;
          if (host_beat == 4) begin
            host_beat = 0;
            lines_returned++;
            void'(expected_reads.pop_front());
          end
        end
      end else if (sch_rd_valid !== 1'b0 || sch_rd_data !== '0 || sch_rd_last !== 1'b0) begin
        fail($sformatf("read port valid %b last %b data %h", sch_rd_valid, sch_rd_last, sch_rd_data));
      end
    end
  end

  // March C- at the register-file ports: every word sees w0, r0 w1, r1 w0, r0 w1, r1 w0, r0 in that
  // order, with the second and third elements in ascending and the fourth and fifth in descending address order.
  localparam int MARCH_STEPS = 10;
  localparam int ELEMENT_OF_STEP [MARCH_STEPS] = '{0, 1, 1, 2, 2, 3, 3, 4, 4, 5};

  int march_step [MACROS][128];
  realtime march_time [MACROS][128][MARCH_STEPS];
  logic [63:0] march_background [MACROS][128];
  int march_errors [MACROS];
  bit watching = 0;

  function automatic void march_fault(int macro, string message);
    march_errors[macro]++;
    if (march_errors[macro] == 1) fail($sformatf("macro %0d: %s", macro, message));
  endfunction

  task automatic watch_macro(int macro, logic write_enable, logic [6:0] write_address, logic [63:0] write_data,
                             logic [63:0] write_mask);
    int step;
    if (!watching || write_enable === 1'b0) return;
    if ($isunknown({write_enable, write_address})) begin
      march_fault(macro, $sformatf("write enable %b, address %h", write_enable, write_address));
      return;
    end
    step = march_step[macro][write_address];
    if (step >= MARCH_STEPS || step % 2 == 1) begin
      march_fault(macro, $sformatf("word %0d written at step %0d of the march", write_address, step));
      return;
    end
    if (step == 0) march_background[macro][write_address] = write_data;
    if (write_mask !== '1 || write_data !== (step % 4 == 0 ? march_background[macro][write_address]
                                                             : ~march_background[macro][write_address])) begin
      march_fault(macro, $sformatf("word %0d written %h under mask %h at step %0d", write_address, write_data,
                                   write_mask, step));
    end
    march_time[macro][write_address][step] = $realtime;
    march_step[macro][write_address]++;
  endtask

  task automatic watch_read(int macro, logic read_enable, logic [6:0] read_address);
    int step;
    if (!watching || read_enable === 1'b0) return;
    if ($isunknown({read_enable, read_address})) begin
      march_fault(macro, $sformatf("read enable %b, address %h", read_enable, read_address));
      return;
    end
    step = march_step[macro][read_address];
    if (step >= MARCH_STEPS || step % 2 == 0) begin
      march_fault(macro, $sformatf("word %0d read at step %0d of the march", read_address, step));
      return;
    end
    march_time[macro][read_address][step] = $realtime;
    march_step[macro][read_address]++;
  endtask

  always @(posedge dut.\u_cmd_path.u_write_buffer.g_macro[0].u_mem.u_macro .wclk)
    watch_macro(0, dut.\u_cmd_path.u_write_buffer.g_macro[0].u_mem.u_macro .wen_in,
      dut.\u_cmd_path.u_write_buffer.g_macro[0].u_mem.u_macro .waddr_in,
      dut.\u_cmd_path.u_write_buffer.g_macro[0].u_mem.u_macro .wdata_in,
      dut.\u_cmd_path.u_write_buffer.g_macro[0].u_mem.u_macro .wmask_in);
  always @(posedge dut.\u_cmd_path.u_write_buffer.g_macro[0].u_mem.u_macro .rclk)
    watch_read(0, dut.\u_cmd_path.u_write_buffer.g_macro[0].u_mem.u_macro .ren_in,
      dut.\u_cmd_path.u_write_buffer.g_macro[0].u_mem.u_macro .raddr_in);

  always @(posedge dut.\u_cmd_path.u_write_buffer.g_macro[1].u_mem.u_macro .wclk)
    watch_macro(1, dut.\u_cmd_path.u_write_buffer.g_macro[1].u_mem.u_macro .wen_in,
      dut.\u_cmd_path.u_write_buffer.g_macro[1].u_mem.u_macro .waddr_in,
      dut.\u_cmd_path.u_write_buffer.g_macro[1].u_mem.u_macro .wdata_in,
      dut.\u_cmd_path.u_write_buffer.g_macro[1].u_mem.u_macro .wmask_in);
  always @(posedge dut.\u_cmd_path.u_write_buffer.g_macro[1].u_mem.u_macro .rclk)
    watch_read(1, dut.\u_cmd_path.u_write_buffer.g_macro[1].u_mem.u_macro .ren_in,
      dut.\u_cmd_path.u_write_buffer.g_macro[1].u_mem.u_macro .raddr_in);

  always @(posedge dut.\u_cmd_path.u_write_buffer.g_macro[2].u_mem.u_macro .wclk)
    watch_macro(2, dut.\u_cmd_path.u_write_buffer.g_macro[2].u_mem.u_macro .wen_in,
      dut.\u_cmd_path.u_write_buffer.g_macro[2].u_mem.u_macro .waddr_in,
      dut.\u_cmd_path.u_write_buffer.g_macro[2].u_mem.u_macro .wdata_in,
      dut.\u_cmd_path.u_write_buffer.g_macro[2].u_mem.u_macro .wmask_in);
  always @(posedge dut.\u_cmd_path.u_write_buffer.g_macro[2].u_mem.u_macro .rclk)
    watch_read(2, dut.\u_cmd_path.u_write_buffer.g_macro[2].u_mem.u_macro .ren_in,
      dut.\u_cmd_path.u_write_buffer.g_macro[2].u_mem.u_macro .raddr_in);

  always @(posedge dut.\u_cmd_path.u_write_buffer.g_macro[3].u_mem.u_macro .wclk)
    watch_macro(3, dut.\u_cmd_path.u_write_buffer.g_macro[3].u_mem.u_macro .wen_in,
      dut.\u_cmd_path.u_write_buffer.g_macro[3].u_mem.u_macro .waddr_in,
      dut.\u_cmd_path.u_write_buffer.g_macro[3].u_mem.u_macro .wdata_in,
      dut.\u_cmd_path.u_write_buffer.g_macro[3].u_mem.u_macro .wmask_in);
  always @(posedge dut.\u_cmd_path.u_write_buffer.g_macro[3].u_mem.u_macro .rclk)
    watch_read(3, dut.\u_cmd_path.u_write_buffer.g_macro[3].u_mem.u_macro .ren_in,
      dut.\u_cmd_path.u_write_buffer.g_macro[3].u_mem.u_macro .raddr_in);

  always @(posedge dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[0].u_mem.u_macro .wclk)
    watch_macro(4, dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[0].u_mem.u_macro .wen_in,
      {1'b0, dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[0].u_mem.u_macro .waddr_in},
      dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[0].u_mem.u_macro .wdata_in,
      dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[0].u_mem.u_macro .wmask_in);
  always @(posedge dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[0].u_mem.u_macro .rclk)
    watch_read(4, dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[0].u_mem.u_macro .ren_in,
      {1'b0, dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[0].u_mem.u_macro .raddr_in});

  always @(posedge dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[1].u_mem.u_macro .wclk)
    watch_macro(5, dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[1].u_mem.u_macro .wen_in,
      {1'b0, dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[1].u_mem.u_macro .waddr_in},
      dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[1].u_mem.u_macro .wdata_in,
      dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[1].u_mem.u_macro .wmask_in);
  always @(posedge dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[1].u_mem.u_macro .rclk)
    watch_read(5, dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[1].u_mem.u_macro .ren_in,
      {1'b0, dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[1].u_mem.u_macro .raddr_in});

  always @(posedge dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[2].u_mem.u_macro .wclk)
    watch_macro(6, dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[2].u_mem.u_macro .wen_in,
      {1'b0, dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[2].u_mem.u_macro .waddr_in},
      dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[2].u_mem.u_macro .wdata_in,
      dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[2].u_mem.u_macro .wmask_in);
  always @(posedge dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[2].u_mem.u_macro .rclk)
    watch_read(6, dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[2].u_mem.u_macro .ren_in,
      {1'b0, dut.\u_read_path.g_channel[0].u_return_buffer.g_macro[2].u_mem.u_macro .raddr_in});

  always @(posedge dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[0].u_mem.u_macro .wclk)
    watch_macro(7, dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[0].u_mem.u_macro .wen_in,
      {1'b0, dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[0].u_mem.u_macro .waddr_in},
      dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[0].u_mem.u_macro .wdata_in,
      dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[0].u_mem.u_macro .wmask_in);
  always @(posedge dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[0].u_mem.u_macro .rclk)
    watch_read(7, dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[0].u_mem.u_macro .ren_in,
      {1'b0, dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[0].u_mem.u_macro .raddr_in});

  always @(posedge dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[1].u_mem.u_macro .wclk)
    watch_macro(8, dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[1].u_mem.u_macro .wen_in,
      {1'b0, dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[1].u_mem.u_macro .waddr_in},
      dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[1].u_mem.u_macro .wdata_in,
      dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[1].u_mem.u_macro .wmask_in);
  always @(posedge dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[1].u_mem.u_macro .rclk)
    watch_read(8, dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[1].u_mem.u_macro .ren_in,
      {1'b0, dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[1].u_mem.u_macro .raddr_in});

  always @(posedge dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[2].u_mem.u_macro .wclk)
    watch_macro(9, dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[2].u_mem.u_macro .wen_in,
      {1'b0, dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[2].u_mem.u_macro .waddr_in},
      dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[2].u_mem.u_macro .wdata_in,
      dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[2].u_mem.u_macro .wmask_in);
  always @(posedge dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[2].u_mem.u_macro .rclk)
    watch_read(9, dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[2].u_mem.u_macro .ren_in,
      {1'b0, dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[2].u_mem.u_macro .raddr_in});

`ifdef NETLIST_STUCK_AT
  // Cell 37, bit 21 of channel 1's second return-buffer macro (macro 8) holds 0 whatever is written.
  localparam int STUCK_MACRO = 8;
  localparam int STUCK_WORD = 37;
  localparam int STUCK_BIT = 21;

  always @(dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[1].u_mem.u_macro .mem[STUCK_WORD]) begin
    if (dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[1].u_mem.u_macro .mem[STUCK_WORD][STUCK_BIT] !== 1'b0) begin
      dut.\u_read_path.g_channel[1].u_return_buffer.g_macro[1].u_mem.u_macro .mem[STUCK_WORD][STUCK_BIT] = 1'b0;
    end
  end

  localparam logic [9:0] EXPECTED_FAIL = 10'(1 << STUCK_MACRO);
`else
  localparam logic [9:0] EXPECTED_FAIL = 10'h000;
`endif

  function automatic void check_march();
    for (int macro = 0; macro < MACROS; macro++) begin
      int words;
      realtime element_end [6];
      realtime element_start [6];
      words = macro < 4 ? 128 : 64;
      for (int word = 0; word < words; word++) begin
        if (march_step[macro][word] != MARCH_STEPS) begin
          march_fault(macro, $sformatf("word %0d stopped at step %0d of the march", word, march_step[macro][word]));
        end
      end
      if (march_errors[macro] > 0) continue;
      for (int element = 0; element < 6; element++) begin
        element_start[element] = march_time[macro][0][element == 0 ? 0 : 2 * element - 1];
        element_end[element] = element_start[element];
      end
      for (int word = 0; word < words; word++) begin
        for (int step = 0; step < MARCH_STEPS; step++) begin
          int element;
          element = ELEMENT_OF_STEP[step];
          if (march_time[macro][word][step] < element_start[element]) element_start[element] = march_time[macro][word][step];
          if (march_time[macro][word][step] > element_end[element]) element_end[element] = march_time[macro][word][step];
          if (word > 0 && step >= 1 && step <= 4 && march_time[macro][word][step] <= march_time[macro][word - 1][step]) begin
            march_fault(macro, $sformatf("word %0d reached step %0d before word %0d", word - 1, step, word));
          end
          if (word > 0 && step >= 5 && step <= 8 && march_time[macro][word][step] >= march_time[macro][word - 1][step]) begin
            march_fault(macro, $sformatf("word %0d reached step %0d before word %0d", word, step, word - 1));
          end
        end
      end
      for (int element = 1; element < 6; element++) begin
        if (element_start[element] <= element_end[element - 1]) begin
          march_fault(macro, $sformatf("march element %0d started before element %0d had ended", element, element - 1));
        end
      end
    end
  endfunction

  // resets
  task automatic reset_all();
    checking = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tap_state = RESET;
    #(tck_period * 3.0);
    trst_n = 1'b1;
    @(posedge hclk);
    #(hclk_period / 4.0);
    hresetn = 1'b1;
    core_reset();
  endtask

  // The ready signals must rise two or three cycles after rst_n rises.
  task automatic core_reset();
    int waited;
    checking = 0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    waited = 0;
    @(negedge clk);
    while (sch_cmd_ready !== 1'b1 && waited < 8) begin
      waited++;
      @(negedge clk);
    end
    if (sch_cmd_ready !== 1'b1 || sch_wr_ready !== 1'b1) begin
      fail($sformatf("ready signals %b %b eight cycles after the core reset", sch_cmd_ready, sch_wr_ready));
    end else if (waited + 1 < 2 || waited + 1 > 3) begin
      fail($sformatf("ready signals rose %0d cycles after rst_n", waited + 1));
    end
  endtask

  task automatic start_checking();
    read_latencies();
    @(negedge clk);
    checking = 1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((command_queue.size() > 0 || beat_queue.size() > 0 || expected_reads.size() > 0
            || expected_ca[0].size() > 0 || expected_ca[1].size() > 0 || expected_writes[0].size() > 0
            || expected_writes[1].size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited == limit) begin
      fail($sformatf("traffic not finished after %0d cycles: %0d commands and %0d beats unsent, %0d lines unreturned",
                     limit, command_queue.size(), beat_queue.size(), expected_reads.size()));
    end
  endtask

  // stretches of low ready signals
  int ready_low_cycles = 0;
  int ready_low_start = 0;
  int ready_low_runs = 0;
  int ready_low_last = 0;
  bit ready_watch = 0;
  bit ready_differ = 0;

  task automatic watch_ready();
    ready_low_cycles = 0;
    ready_low_runs = 0;
    ready_low_last = 0;
    ready_watch = 1;
  endtask

  always @(negedge clk) begin
    if (ready_watch) begin
      if (sch_cmd_ready !== sch_wr_ready && !ready_differ) begin
        fail($sformatf("sch_cmd_ready %b and sch_wr_ready %b differ", sch_cmd_ready, sch_wr_ready));
      end
      ready_differ = sch_cmd_ready !== sch_wr_ready;
      if (sch_cmd_ready === 1'b0) begin
        if (ready_low_cycles == 0) begin
          ready_low_runs++;
          ready_low_start = cycle;
        end
        ready_low_cycles++;
      end else if (sch_cmd_ready === 1'b1) begin
        if (ready_low_cycles > 0) begin
          $display("ready signals low for %0d cycles from cycle %0d", ready_low_cycles, ready_low_start);
          ready_low_last = ready_low_cycles;
        end
        ready_low_cycles = 0;
      end else begin
        fail($sformatf("sch_cmd_ready is %b", sch_cmd_ready));
      end
    end
  end

  // runs
  task automatic run_tap();
    logic [3:0] captured;
    logic [MBIST_BITS-1:0] mbist;

    reset_all();
    tap_move(1'b0);
    tap_check_idcode("after trst_n, with no instruction loaded");

    tap_instruction(IR_BYPASS, captured);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR loaded %b, not 0001", captured));
    tap_instruction(IR_IDCODE, captured);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR loaded %b, not 0001, with BYPASS selected", captured));
    tap_check_idcode("by the IDCODE instruction");

    for (int code = 0; code < 16; code++) begin
      if (code != IR_IDCODE && code != IR_MBIST) tap_check_bypass(code);
    end

    tap_load(IR_MBIST);
    tap_mbist(1'b0, mbist);
    if (mbist !== '0) fail($sformatf("MBIST captured %s before any request", mbist_text(mbist)));

    // five TMS-high cycles from Run-Test/Idle, and from within a shift
    tap_load(IR_BYPASS);
    tap_reset_by_tms();
    tap_check_idcode("after five TMS-high cycles from Run-Test/Idle");
    tap_load(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    repeat (3) tap_move(1'b0);
    tap_reset_by_tms();
    tap_check_idcode("after five TMS-high cycles from Shift-DR");
    tap_load(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_reset_by_tms();
    tap_check_idcode("after five TMS-high cycles from Pause-DR");

    // trst_n in the middle of a shift
    tap_load(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    repeat (5) tap_move(1'b0);
    tap_reset_by_trst();
    tap_move(1'b0);
    tap_check_idcode("after trst_n in Shift-DR");
    tap_load(IR_BYPASS);
    tap_reset_by_trst();
    tap_move(1'b0);
    tap_check_idcode("after trst_n in Run-Test/Idle");
  endtask

  // A run on the idle block: the ready signals fall and stay low until the core reset.
  task automatic run_bist();
    logic [MBIST_BITS-1:0] mbist;
    logic [MBIST_BITS-1:0] expected;
    logic [31:0] value;
    int requested;
    int done_cycle;
    bit seen_busy;
    bit seen_running;

    reset_all();
    start_checking();
    reg_expect(REG_ID, '1, CHIP_ID, "ID");
    reg_expect(REG_BIST, '1, 32'h0, "BIST before the run");
    reg_expect(REG_STATUS, 32'h0000_00ff, 32'h0000_0080, "STATUS before the run");

    // some traffic first, so the buffers hold data that the march overwrites
    send_command(OP_ACT, 5'd6, 18'h01234, 11'd0);
    write_line(5'd6, 18'h01234, 11'h040);
    send_command(OP_RD, 5'd6, 18'h01234, 11'h040);
    drain(2000);
    wait_cycles(20);

    tap_load(IR_MBIST);
    tap_mbist(1'b0, mbist);
    if (mbist !== '0) fail($sformatf("MBIST captured %s before the request", mbist_text(mbist)));
    watch_ready();
    watching = 1;
    tap_mbist(1'b1, mbist);
    requested = cycle;
    wait_cycles(12);
    if (ready_low_runs != 1 || ready_low_cycles == 0) fail("ready signals did not fall after the BIST request");

    seen_busy = 0;
    seen_running = 0;
    done_cycle = 0;
    while (done_cycle == 0 && cycle - requested < 20000) begin
      reg_read(REG_BIST, value);
      if (value[16]) seen_busy = 1;
      if (value[17]) begin
        done_cycle = cycle;
        if (value[9:0] !== EXPECTED_FAIL || value[16] !== 1'b0 || value[18] !== 1'b0) begin
          fail($sformatf("BIST register %h at done, expected fail bits %h, busy and refused 0", value, EXPECTED_FAIL));
        end
      end
      reg_read(REG_STATUS, value);
      if (value[5]) seen_running = 1;
    end
    if (done_cycle == 0) fail("BIST not done 20000 cycles after the request");
    if (!seen_busy) fail("BIST busy was never read as 1");
    if (!seen_running) fail("STATUS never showed the BIST running");
    $display("BIST done %0d cycles after the run bit was updated", done_cycle - requested);
    reg_expect(REG_STATUS, 32'h0000_0060, 32'h0000_0040, "STATUS after the run");

    expected = {1'b0, 1'b0, 1'b1, EXPECTED_FAIL, 1'b1};
    tap_mbist(1'b1, mbist);
    if (mbist !== expected) fail($sformatf("MBIST captured %s, expected %s", mbist_text(mbist), mbist_text(expected)));
    wait_cycles(200);
    watching = 0;
    check_march();
    if (ready_low_runs != 1 || ready_low_cycles == 0) fail("ready signals rose before the core reset");

    // The core reset ends the run. The TAP's copy keeps the result, and so does BIST where the core holds it
    // until run falls. The run bit, still 1, requests nothing.
    ready_watch = 0;
    core_reset();
    watch_ready();
    start_checking();
    reg_expect(REG_BIST, '1, result_kept ? {14'd0, 1'b1, 7'd0, EXPECTED_FAIL} : 32'h0, "BIST after the core reset");
    reg_expect(REG_STATUS, 32'h0000_00e0, 32'h0000_0080, "STATUS after the core reset");
    tap_mbist(1'b1, mbist);
    if (mbist !== expected) fail($sformatf("MBIST captured %s after the core reset, expected %s", mbist_text(mbist),
                                           mbist_text(expected)));
    ready_watch = 0;
    if (ready_low_runs != 0) fail("ready signals fell after the core reset with run still 1");

    send_command(OP_ACT, 5'd21, 18'h2fedc, 11'd0);
    write_line(5'd21, 18'h2fedc, 11'h3f0);
    write_line(5'd21, 18'h2fedc, 11'h010);
    send_command(OP_RD, 5'd21, 18'h2fedc, 11'h3f0);
    send_command(OP_RD, 5'd21, 18'h2fedc, 11'h010);
    drain(2000);
    if (lines_returned != 3) fail($sformatf("%0d lines returned, expected 3", lines_returned));
  endtask

  // A request while lines are held is refused, and the traffic goes on as if there had been none.
  task automatic run_refuse();
    logic [MBIST_BITS-1:0] mbist;
    logic [MBIST_BITS-1:0] expected;
    int requested;

    reset_all();
    reg_write(REG_ALERT, 32'd127);
    start_checking();
    tap_load(IR_MBIST);
    tap_mbist(1'b1, mbist, 1);

    // Every line stays held for ALERT_WIN = 127 cycles after its data has left.
    send_command(OP_ACT, 5'd3, 18'h01234, 11'd0);
    send_command(OP_ACT, 5'd17, 18'h2abcd, 11'd0);
    write_line(5'd3, 18'h01234, 11'h010);
    write_line(5'd17, 18'h2abcd, 11'h7f0);
    write_line(5'd3, 18'h01234, 11'h020);
    write_line(5'd17, 18'h2abcd, 11'h030);
    while (command_queue.size() > 0 || beat_queue.size() > 0) @(negedge clk);

    // the scheduler stays quiet until the request has been answered
    watch_ready();
    tap_update_from_pause();
    requested = cycle;
    wait_cycles(40);
    ready_watch = 0;
    if (ready_low_runs != 1) begin
      fail($sformatf("ready signals fell %0d times after the request, expected once", ready_low_runs));
    end else if (ready_low_cycles != 0) begin
      fail("ready signals still low 40 cycles after the request");
    end else if (ready_low_last < 8 || ready_low_last > 16) begin
      fail($sformatf("ready signals low for %0d cycles on the refused request, expected about ten", ready_low_last));
    end
    if (requested > last_write_cycle + 100) begin
      fail($sformatf("the request came %0d cycles after the last write data, so the block may have been idle",
                     requested - last_write_cycle));
    end
    reg_expect(REG_BIST, '1, 32'h0004_0000, "BIST after the refused request");
    reg_expect(REG_STATUS, 32'h0000_0078, 32'h0, "STATUS after the refused request");
    expected = {1'b1, 1'b0, 1'b0, 10'h000, 1'b1};
    tap_mbist(1'b1, mbist);
    if (mbist !== expected) fail($sformatf("MBIST captured %s, expected %s", mbist_text(mbist), mbist_text(expected)));

    send_command(OP_RD, 5'd3, 18'h01234, 11'h010);
    send_command(OP_RD, 5'd17, 18'h2abcd, 11'h7f0);
    send_command(OP_RD, 5'd3, 18'h01234, 11'h020);
    send_command(OP_RD, 5'd17, 18'h2abcd, 11'h030);
    write_line(5'd3, 18'h01234, 11'h7c0);
    send_command(OP_RD, 5'd3, 18'h01234, 11'h7c0);
    drain(4000);
    if (lines_returned != 5) fail($sformatf("%0d lines returned, expected 5", lines_returned));
    reg_expect(REG_STATUS, 32'h0000_00ff, 32'h0000_0080, "STATUS after the traffic");
    reg_expect(REG_ERRLOG, 32'h1, 32'h0, "ERRLOG valid");
    for (int counter = 0; counter < COUNTERS; counter++) begin
      reg_expect(REG_COUNTERS + 12'(4 * counter), 32'hffff, 32'h0, $sformatf("counter at %h", REG_COUNTERS + 4 * counter));
    end

    // Writing run as 0 clears refused.
    tap_mbist(1'b0, mbist);
    wait_cycles(20);
    reg_expect(REG_BIST, '1, 32'h0, "BIST after run was written 0");
  endtask

  // A failing run whose core reset follows done as soon as a register read shows it. One longer tck low phase
  // during each march moves the TAP's edges against done, so the reset falls at each point of the TAP's status
  // synchronizer. The MBIST capture must show the failing macro after every reset.
  task automatic run_reset_after_done();
    localparam int RUNS = 10;
    logic [MBIST_BITS-1:0] mbist;
    logic [MBIST_BITS-1:0] expected;
    logic [31:0] value;
    int requested;
    int reported;
    real stretch;
    reset_all();
    start_checking();
    tap_load(IR_MBIST);
    expected = {1'b0, 1'b0, 1'b1, EXPECTED_FAIL, 1'b1};
    reported = 0;
    for (int run = 0; run < RUNS; run++) begin
      tap_mbist(1'b0, mbist);
      tap_mbist(1'b1, mbist);
      stretch = tck_period * run / RUNS;
      tck_stretch = stretch;
      requested = cycle;
      value = '0;
      while (!value[17] && cycle - requested < 20000) reg_read(REG_BIST, value);
      if (!value[17]) begin
        fail($sformatf("BIST not done 20000 cycles after request %0d", run));
        return;
      end
      if (value[9:0] !== EXPECTED_FAIL) fail($sformatf("BIST register %h at done, expected fail bits %h", value, EXPECTED_FAIL));
      core_reset();
      start_checking();
      tap_mbist(1'b1, mbist);
      if (mbist === expected) reported++;
      else fail($sformatf("tck stretched %0.1f ns: MBIST captured %s after a core reset that followed done, expected %s",
                          stretch, mbist_text(mbist), mbist_text(expected)));
      reg_expect(REG_BIST, '1, {14'd0, 1'b1, 7'd0, EXPECTED_FAIL}, "BIST after the core reset");
    end
    $display("failing macro reported after %0d of %0d core resets that followed done", reported, RUNS);
    tap_mbist(1'b0, mbist);
    wait_cycles(20);
    reg_expect(REG_BIST, '1, 32'h0, "BIST after run was written 0");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "";
    result_kept = $test$plusargs("bist_result_kept");
    #1;
    case (test)
      "tap": run_tap();
      "bist": run_bist();
      "refuse": run_refuse();
      "reset_after_done": begin
        if (EXPECTED_FAIL == 0) fail("the run needs a planted fault (NETLIST_STUCK_AT)");
        else if (!result_kept) fail("the run needs +bist_result_kept");
        else run_reset_after_done();
      end
      default: fail($sformatf("no run named '%s'", test));
    endcase
    $display("%s: %0d commands accepted, %0d and %0d issued, %0d and %0d words written, %0d and %0d returned, %0d lines read",
             test, commands_accepted, ca_commands[0], ca_commands[1], words_written[0], words_written[1], words_returned[0],
             words_returned[1], lines_returned);
    finish_run();
  end

endmodule
