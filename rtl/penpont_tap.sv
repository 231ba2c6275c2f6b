module penpont_tap
  import penpont_pkg::*;
(
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // memory bist
  output logic         run,
  input  bist_status_t bist_status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hf,
    RUN_TEST_IDLE    = 4'hc,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'he,
    SHIFT_IR         = 4'ha,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hb,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hd
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST  = 4'b1000;
  localparam logic [31:0] IDCODE    = 32'h15dc_1001;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;

  logic        busy_sync;
  logic        done_sync;
  logic        refused_sync;
  logic        result_done;
  logic        result_refused;
  logic [9:0]  result_fail;
  logic        update_mbist;
  logic        new_run;

  // state transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction       <= IR_IDCODE;
      instruction_shift <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction       <= IR_IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction       <= instruction_shift;
        default:          ;
      endcase
    end
  end

  // data registers share one shift register, entered at the selected length
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: data_shift <= IDCODE;
        IR_MBIST:  data_shift <= {18'd0, result_refused, busy_sync, result_done, result_fail, run};
        default:   data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: data_shift <= {tdi, data_shift[31:1]};
        IR_MBIST:  data_shift <= {18'd0, tdi, data_shift[13:1]};
        default:   data_shift <= {31'd0, tdi};
      endcase
    end
  end

  assign update_mbist = (state == UPDATE_DR) && (instruction == IR_MBIST);
  assign new_run      = update_mbist && data_shift[0] && !run;

  // run bit
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      run <= 1'b0;
    end else if (update_mbist) begin
      run <= data_shift[0];
    end
  end

  // no reset here, because every use of the status waits for run or a capture
  penpont_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     ({bist_status.busy, bist_status.done, bist_status.refused}),
    .q     ({busy_sync, done_sync, refused_sync})
  );

  // keep the last result here, where it survives the core reset that follows
  // a run. take the fail bits once, at the first sight of done while run is
  // high, because a core reset clears them in clk before done_sync falls.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      result_done    <= 1'b0;
      result_refused <= 1'b0;
      result_fail    <= '0;
    end else if ((state == TEST_LOGIC_RESET) || new_run) begin
      result_done    <= 1'b0;
      result_refused <= 1'b0;
      result_fail    <= '0;
    end else if (run) begin
      if (done_sync && !result_done) begin
        result_done <= 1'b1;
        result_fail <= bist_status.fail;
      end
      if (refused_sync) begin
        result_refused <= 1'b1;
      end
    end
  end

  // tdo changes on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
