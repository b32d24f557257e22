// JTAG test access port
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // MBIST run level, to the clk domain
  output logic        mbist_run,

  // MBIST status, clk domain
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [20:0] mbist_fail_mask,
  input  logic [4:0]  mbist_first_page,
  input  logic [7:0]  mbist_first_addr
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

  // synchronize busy and done
  logic busy_sync;
  logic done_sync;

  sync_2ff #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({mbist_done, mbist_busy}),
    .q     ({done_sync, busy_sync})
  );

  // Sample the status while done is seen high, and clear it once a new test
  // is seen running. It is held stable in clk while done is high.
  logic [20:0] held_mask;
  logic [4:0]  held_page;
  logic [7:0]  held_addr;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      held_mask <= '0;
      held_page <= 5'd0;
      held_addr <= 8'd0;
    end else if (busy_sync) begin
      held_mask <= '0;
      held_page <= 5'd0;
      held_addr <= 8'd0;
    end else if (done_sync) begin
      held_mask <= mbist_fail_mask;
      held_page <= mbist_first_page;
      held_addr <= mbist_first_addr;
    end
  end

  // A test cut short by rst_n ends with busy low and done still low. Busy
  // must be seen low twice, because done rises in the clk cycle in which
  // busy falls and its synchronizer may resolve one tck cycle later.
  logic busy_delay;
  logic test_seen;
  logic aborted;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      busy_delay <= 1'b0;
      test_seen  <= 1'b0;
      aborted    <= 1'b0;
    end else begin
      busy_delay <= busy_sync;
      if (busy_sync) begin
        test_seen <= 1'b1;
        aborted   <= 1'b0;
      end else if (done_sync) begin
        test_seen <= 1'b0;
      end else if (test_seen && !busy_delay) begin
        test_seen <= 1'b0;
        aborted   <= 1'b1;
      end
    end
  end

  logic [39:0] status_word;

  // assemble MBIST_STATUS
  assign status_word = {2'b00, held_addr, held_page, held_mask, aborted, |held_mask, done_sync, busy_sync};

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

  // trst_n clears the run level, which a running self-test ignores because
  // only a rise starts one. The synchronizer in mbist_ctrl resets to 1, so
  // the level that rst_n leaves behind starts no test.
  always_ff @(posedge tck or negedge trst_n) begin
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
