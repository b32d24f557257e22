`timescale 1ns/1ps
// MBIST result hold bench
module mbist_hold_tb;

  // register map
  localparam logic [11:0] STATUS = 12'h002;

  // TAP instructions
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;

  // limits of the specification
  localparam int MBIST_LIMIT     = 10000;
  localparam real RST_NS         = 160.0;
  localparam int REG_HOLD_CYCLES = 16;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic [63:0]  evt_data;
  logic         evt_valid;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         tdo_en;
  logic [15:0]  scan_out;

  irkutskel_dpp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .tck       (tck),
    .trst_n    (trst_n),
    .adc_data  (192'h0),
    .adc_valid (1'b0),
    .evt_data  (evt_data),
    .evt_valid (evt_valid),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .tdo_en    (tdo_en),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  // run options
  string test = "";
  real clk_period = 6.666;
  real reg_period = 40.0;
  real tck_period = 50.0;
  longint watchdog_ns = 1_000_000;

  // clocks
  initial begin
    #1.3;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  // tck_stop holds tck at 0 from its next fall, and tck restarts on the same grid
  bit tck_stop = 1'b0;

  initial begin
    #11.1;
    forever begin
      #(tck_period / 2.0);
      if (tck || !tck_stop) tck = ~tck;
    end
  end

  // edge count
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // checking

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %s (at %0t, clk cycle %0d)", text, $time, cycle);
  endfunction

  function automatic void check(string id, bit ok, string text);
    if (!ok) fail({id, ": ", text});
  endfunction

  function automatic void check_equal(string id, logic [63:0] got, logic [63:0] want, string what);
    if (got !== want) fail($sformatf("%s: %s is %h, expected %h", id, what, got, want));
  endfunction

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test);
    $finish(0);
  endtask

  // watchdog
  initial begin
    #1;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    while ($time < watchdog_ns) #1000;
    fail($sformatf("watchdog: test %s still running after %0d ns", test, $time));
    finish_bench();
  end

  // ---------------------------------------------------------------------------
  // register port

  longint last_ack_cycle = 0;

  // one four-phase read, inputs driven on the falling edge of clk_reg
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    data = '0;
    @(negedge clk_reg);
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;

    // wait for the acknowledge
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && waited <= 3000);
    if (reg_ack) begin
      data = reg_rdata;
      last_ack_cycle = cycle;
    end else begin
      fail($sformatf("reg_timeout: no reg_ack for a read of %h", address));
    end
    reg_req = 1'b0;

    // wait for the acknowledge to fall
    waited = 0;
    while (reg_ack && waited <= 3000) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack) fail($sformatf("reg_timeout: reg_ack stuck high after %h", address));
  endtask

  // ---------------------------------------------------------------------------
  // TAP driver

  longint tap_update_cycle = 0;

  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_idle(int count);
    logic unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle through a shift state and back
  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in,
                           output logic [63:0] data_out);
    logic out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    if (instruction) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_update_cycle = cycle;
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, {60'h0, code}, captured);
    check_equal("ir_capture", captured[3:0], 4'b0001, "IR capture value");
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_shift(1'b0, length, data_in, data_out);
  endtask

  // a rise of the run level starts a self-test
  task automatic mbist_start();
    logic [63:0] unused;
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 64'h0, unused);
    tap_data(1, 64'h1, unused);
  endtask

  // ---------------------------------------------------------------------------
  // TAP monitor

  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE,
    TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR,
    TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // follow the controller
  tap_state_t tap_state = TAP_RESET;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) tap_state <= TAP_RESET;
    else tap_state <= tap_next(tap_state, tms);
  end

  // ---------------------------------------------------------------------------
  // resets and waits

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset(real length);
    @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    wait_clk(4);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    trst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    trst_n = 1'b1;
    repeat (REG_HOLD_CYCLES + 4) @(negedge clk_reg);
    tap_idle(1);
  endtask

  // poll STATUS until mbist_active has been seen and is low again
  task automatic wait_mbist(output longint done, output bit seen_active);
    logic [31:0] status;
    longint start = cycle;
    seen_active = 1'b0;
    forever begin
      reg_read(STATUS, status);
      if (status[1]) seen_active = 1'b1;
      if (!status[1] && (seen_active || cycle > start + 300)) break;
      if (cycle > start + 3 * MBIST_LIMIT) begin
        fail("mbist_end: STATUS.mbist_active still set");
        break;
      end
    end
    done = last_ack_cycle;
  endtask

  // ---------------------------------------------------------------------------
  // held capture

  // Stop tck in Capture-DR of MBIST_STATUS while a self-test runs, and run it again once
  // the test has ended, in full or cut short by rst_n. The capture at the first rising edge
  // must read the result from the entry, busy alone, and the next capture the ended test.
  task automatic status_held_in_capture(bit cut_short);
    logic [63:0] shifted;
    logic [39:0] held;
    logic [31:0] value;
    logic out;
    longint update;
    longint done;
    bit active;
    string ending = cut_short ? "a test cut short by rst_n" : "a finished test";

    // start a test and select MBIST_STATUS
    mbist_start();
    update = tap_update_cycle;
    tap_instruction(IR_MBIST_STATUS);
    while (cycle < update + 3000) @(negedge clk);

    // go from Run-Test/Idle to Capture-DR, then hold tck at its next fall
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tck_stop = 1'b1;
    @(negedge tck);
    tms = 1'b0;
    check("held_capture_state", tap_state == TAP_CAPTURE_DR,
          $sformatf("TAP in %s, not Capture-DR", tap_state.name()));
    $display("hold: tck stopped in Capture-DR %0d clk cycles after the update that started the test",
             cycle - update);
    reg_read(STATUS, value);
    check("held_capture_running", value[1], "STATUS.mbist_active 0 with tck stopped in Capture-DR");

    // end the test, then leave some margin
    if (cut_short) begin
      wait_clk(1000);
      $display("hold: rst_n %0d clk cycles after the update", cycle - update);
      core_reset(RST_NS);
    end else begin
      wait_mbist(done, active);
      $display("hold: STATUS.mbist_active read 0 %0d clk cycles after the update", done - update);
    end
    wait_clk(500);
    reg_read(STATUS, value);
    check("held_capture_ended", !value[1], "STATUS.mbist_active still 1 before tck runs again");
    check("held_capture_stopped", tap_state == TAP_CAPTURE_DR && !tck, "tck did not stay at 0 in Capture-DR");
    $display("hold: tck runs again %0d clk cycles after the update", cycle - update);

    // capture on the first rising edge, which moves to Shift-DR
    tck_stop = 1'b0;
    @(posedge tck);
    for (int i = 0; i < 40; i++) begin
      tap_step(i == 39, 1'b0, out);
      held[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    check_equal("held_capture_busy", held, 40'h00_0000_0001,
                {"MBIST_STATUS held from the entry to Capture-DR, for ", ending});
    $display("hold: held capture %h", held);

    // read how the test ended with a fresh capture
    tap_data(40, 64'h0, shifted);
    check_equal("held_capture_after", shifted[39:0], cut_short ? 40'h00_0000_0008 : 40'h00_0000_0002,
                {"MBIST_STATUS captured after the held one, for ", ending});
    $display("hold: next capture %h", shifted[39:0]);
  endtask

  // ---------------------------------------------------------------------------
  // run

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", clk_period));
    $display("test %s: clk %0.3f ns, clk_reg %0.1f ns, tck %0.1f ns", test, clk_period, reg_period,
             tck_period);

    power_on();
    case (test)
      "finished": begin
        $display("hold: MBIST_STATUS held in Capture-DR while a self-test ends");
        status_held_in_capture(1'b0);
      end
      "cut_short": begin
        $display("hold: MBIST_STATUS held in Capture-DR while rst_n cuts a self-test short");
        status_held_in_capture(1'b1);
      end
      default: fail({"unknown test ", test});
    endcase
    finish_bench();
  end

endmodule
