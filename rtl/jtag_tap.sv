// JTAG test access port
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // MBIST run level and result hold, to the clk domain
  output logic        mbist_run,
  output logic        status_hold,

  // MBIST result, clk domain
  input  logic        result_busy,
  input  logic        result_done,
  input  logic        result_aborted,
  input  logic [20:0] result_mask,
  input  logic [4:0]  result_page,
  input  logic [7:0]  result_addr
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL   = 4'b0100;
  localparam logic [3:0]  MBIST_STATUS = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D9D_0001;

  // step the controller
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // shift and update the instruction
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // select the data register, BYPASS by default
  logic select_idcode;
  logic select_ctrl;
  logic select_status;

  assign select_idcode = instruction == IDCODE;
  assign select_ctrl   = instruction == MBIST_CTRL;
  assign select_status = instruction == MBIST_STATUS;

  // Ask the core to hold its result for the whole of Capture-DR. The hold
  // reaches clk within three clk cycles, well before the capture edge one tck
  // period later, so every bit is captured from one result.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_hold <= 1'b0;
    end else begin
      status_hold <= (state_next == CAPTURE_DR) && select_status;
    end
  end

  // assemble MBIST_STATUS
  logic [39:0] status_word;

  assign status_word = {2'b00, result_addr, result_page, result_mask, result_aborted, |result_mask,
                        result_done, result_busy};

  // shift 40, 32 or 1 bits through one register
  logic [39:0] dr_shift;
  logic [39:0] dr_shifted;

  always_comb begin
    dr_shifted = {1'b0, dr_shift[39:1]};
    if (select_status) begin
      dr_shifted[39] = tdi;
    end else if (select_idcode) begin
      dr_shifted[31] = tdi;
    end else begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_status) begin
        dr_shift <= status_word;
      end else if (select_idcode) begin
        dr_shift <= {8'd0, IDCODE_VALUE};
      end else if (select_ctrl) begin
        dr_shift <= {39'd0, mbist_run};
      end else begin
        dr_shift <= 40'd0;
      end
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // Update the run level on the falling edge in Update-DR, as 1149.1 does.
  // trst_n clears it, which a running self-test ignores because only a rise
  // starts one. The synchronizer in mbist_ctrl resets to 1, so the level that
  // rst_n leaves behind starts no test.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_run <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      mbist_run <= dr_shift[0];
    end
  end

  // Drive tdo and its enable from falling-edge stages. They stay out of the
  // scan chains, because the kit has no falling-edge scan flip-flop.
  logic tdo_stage;
  logic tdo_en_stage;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_stage    <= 1'b0;
      tdo_en_stage <= 1'b0;
    end else begin
      tdo_en_stage <= (state == SHIFT_IR) || (state == SHIFT_DR);
      if (state == SHIFT_IR) begin
        tdo_stage <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo_stage <= dr_shift[0];
      end else begin
        tdo_stage <= 1'b0;
      end
    end
  end

  assign tdo    = tdo_stage;
  assign tdo_en = tdo_en_stage;

endmodule
