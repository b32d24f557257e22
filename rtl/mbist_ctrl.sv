// Memory BIST controller
module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trst_n,
  input  logic        test_mode,

  // run level and result hold from the TAP, tck domain
  input  logic        run,
  input  logic        status_hold,

  // datapath
  input  logic        seq_idle,
  input  logic        fmt_idle,
  output logic        start_wait,
  output logic        mbist_active,
  output logic        flush,
  output logic        run_clear,

  // MBIST bus
  output logic [1:0]  mb_group_en,
  output logic        mb_men,
  output logic        mb_wen,
  output logic        mb_ren,
  output logic [7:0]  mb_addr,
  output logic        mb_data,
  output logic        mb_checker,
  output logic        mb_cmp,
  input  logic [20:0] mb_fail,

  // result for the TAP
  output logic        result_busy,
  output logic        result_done,
  output logic        result_aborted,
  output logic [20:0] result_mask,
  output logic [4:0]  result_page,
  output logic [7:0]  result_addr
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    ENTER,
    MARCH,
    LEAVE,
    DRAIN
  } phase_t;

  // Keep A_BIST_EN low for four cycles after mbist_active rises, because a
  // functional table access issued just before can still be on its way.
  localparam logic [1:0] LEAD_LAST = 2'd3;

  // The fail bit of the last read returns four cycles after it.
  localparam logic [1:0] DRAIN_LAST = 2'd2;

  localparam logic [3:0] LAST_ELEMENT = 4'd9;

  // synchronize the run level
  logic run_sync;
  logic run_prev;
  logic pending;
  logic wanted;
  logic start;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run),
    .q     (run_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_prev <= 1'b1;
    end else begin
      run_prev <= run_sync;
    end
  end

  // A rise waits while a search or the formatter is busy. One that comes
  // during a test is dropped.
  assign wanted = run_sync & (pending | ~run_prev);

  // hold new searches while a start waits, so that the queue is flushed
  assign start_wait = (phase == IDLE) & wanted;

  // sequence state
  phase_t     phase;
  phase_t     phase_next;
  logic       group;
  logic       group_next;
  logic [3:0] element;
  logic [3:0] element_next;
  logic [7:0] count;
  logic [7:0] count_next;
  logic       second;
  logic       second_next;
  logic [1:0] wait_count;
  logic [1:0] wait_next;
  logic       two_ops;

  // Elements 0 to 5 are March C- on the solid background and 6 to 9 the
  // checkerboard pass, in the order of the specification.
  // find two-operation elements
  always_comb begin
    case (element)
      4'd1, 4'd2, 4'd3, 4'd4, 4'd7, 4'd8: two_ops = 1'b1;
      default:                            two_ops = 1'b0;
    endcase
  end

  // step through both groups
  always_comb begin
    phase_next   = phase;
    group_next   = group;
    element_next = element;
    count_next   = count;
    second_next  = second;
    wait_next    = wait_count;
    start        = 1'b0;

    case (phase)
      IDLE: begin
        if (wanted && seq_idle && fmt_idle) begin
          start      = 1'b1;
          phase_next = LEAD;
          group_next = 1'b0;
          wait_next  = 2'd0;
        end
      end

      LEAD: begin
        wait_next = wait_count + 2'd1;
        if (wait_count == LEAD_LAST) begin
          phase_next = ENTER;
        end
      end

      ENTER: begin
        phase_next = MARCH;
      end

      MARCH: begin
        if (two_ops && !second) begin
          second_next = 1'b1;
        end else begin
          second_next = 1'b0;
          count_next  = count + 8'd1;
          if (count == 8'hFF) begin
            element_next = (element == LAST_ELEMENT) ? 4'd0 : element + 4'd1;
            if (element == LAST_ELEMENT) begin
              phase_next = LEAVE;
            end
          end
        end
      end

      LEAVE: begin
        if (group) begin
          phase_next = DRAIN;
          wait_next  = 2'd0;
        end else begin
          phase_next = ENTER;
          group_next = 1'b1;
        end
      end

      DRAIN: begin
        wait_next = wait_count + 2'd1;
        if (wait_count == DRAIN_LAST) begin
          phase_next = IDLE;
        end
      end

      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= IDLE;
      group      <= 1'b0;
      element    <= 4'd0;
      count      <= 8'd0;
      second     <= 1'b0;
      wait_count <= 2'd0;
      pending    <= 1'b0;
    end else begin
      phase      <= phase_next;
      group      <= group_next;
      element    <= element_next;
      count      <= count_next;
      second     <= second_next;
      wait_count <= wait_next;
      pending    <= (phase == IDLE) & wanted & ~start;
    end
  end

  // decode the next operation
  logic       march_next;
  logic       write_next;
  logic       down_next;
  logic       inverse_next;
  logic [1:0] group_en_next;

  always_comb begin
    case (element_next)
      4'd0, 4'd6: write_next = 1'b1;
      default:    write_next = second_next;
    endcase

    case (element_next)
      4'd3, 4'd4, 4'd8: down_next = 1'b1;
      default:          down_next = 1'b0;
    endcase

    case (element_next)
      4'd2, 4'd4, 4'd8: inverse_next = 1'b1;
      default:          inverse_next = 1'b0;
    endcase

    case (phase_next)
      ENTER, MARCH, LEAVE: group_en_next = group_next ? 2'b10 : 2'b01;
      default:             group_en_next = 2'b00;
    endcase
  end

  assign march_next = phase_next == MARCH;

  // register the bus outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_group_en  <= 2'b00;
      mb_men       <= 1'b0;
      mb_wen       <= 1'b0;
      mb_ren       <= 1'b0;
      mb_cmp       <= 1'b0;
      mb_addr      <= 8'd0;
      mb_data      <= 1'b0;
      mb_checker   <= 1'b0;
      mbist_active <= 1'b0;
      flush        <= 1'b0;
      run_clear    <= 1'b0;
    end else begin
      mb_group_en  <= group_en_next;
      mb_men       <= march_next;
      mb_wen       <= march_next & write_next;
      mb_ren       <= march_next & ~write_next;
      mb_cmp       <= march_next & ~write_next;
      mb_addr      <= count_next ^ {8{down_next}};
      mb_data      <= inverse_next ^ second_next;
      mb_checker   <= element_next >= 4'd6;
      mbist_active <= phase_next != IDLE;
      flush        <= start;
      run_clear    <= (phase_next == DRAIN) & (wait_next == DRAIN_LAST);
    end
  end

  // hold done until the next start
  logic done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
    end else if (phase == DRAIN && phase_next == IDLE) begin
      done <= 1'b1;
    end
  end

  // delay the read address
  logic [7:0] addr_delay [4];

  always_ff @(posedge clk) begin
    addr_delay[0] <= mb_addr;
    addr_delay[1] <= addr_delay[0];
    addr_delay[2] <= addr_delay[1];
    addr_delay[3] <= addr_delay[2];
  end

  // encode the lowest failing page
  logic [4:0] fail_page;

  always_comb begin
    fail_page = 5'd0;
    for (int p = 20; p >= 0; p--) begin
      if (mb_fail[p]) begin
        fail_page = 5'(p);
      end
    end
  end

  // Collect the fail bits of the running test. They have no reset, so that
  // rst_n can never change them while the result below copies them.
  logic [20:0] fail_mask;
  logic [4:0]  first_page;
  logic [7:0]  first_addr;

  always_ff @(posedge clk) begin
    if (start) begin
      fail_mask  <= '0;
      first_page <= 5'd0;
      first_addr <= 8'd0;
    end else if (mbist_active) begin
      fail_mask <= fail_mask | mb_fail;
      if (fail_mask == '0 && mb_fail != '0) begin
        first_page <= fail_page;
        first_addr <= addr_delay[3];
      end
    end
  end

  // see the test, rst_n and the TAP's hold in clk
  // rst_n clears mbist_active and done at any time, so these stages have no reset.
  logic active_seen;
  logic done_seen;
  logic reset_seen;
  logic hold_seen;
  logic tap_reset_seen;

  sync_2ff_noreset #(
    .WIDTH (3)
  ) u_level_sync (
    .clk (clk),
    .d   ({mbist_active, done, rst_n}),
    .q   ({active_seen, done_seen, reset_seen})
  );

  sync_2ff_noreset #(
    .WIDTH (1)
  ) u_hold_sync (
    .clk (clk),
    .d   (status_hold),
    .q   (hold_seen)
  );

  reset_sync u_tap_reset (
    .clk       (clk),
    .rst_in_n  (trst_n),
    .test_mode (test_mode),
    .rst_out_n (tap_reset_seen)
  );

  // rst_n and trst_n low together are the power-on reset
  logic power_on;
  logic frozen;
  logic test_seen;
  logic started;
  logic test_done;

  assign power_on = ~reset_seen & ~tap_reset_seen;
  assign frozen   = hold_seen;
  assign started  = active_seen | test_seen | result_busy;

  // Remember a test that starts while the TAP holds the result, so that a
  // test that also ends in that time is still reported.
  always_ff @(posedge clk) begin
    if (power_on) begin
      test_seen <= 1'b0;
    end else if (active_seen) begin
      test_seen <= 1'b1;
    end else if (!frozen) begin
      test_seen <= 1'b0;
    end
  end

  // Decide at its end whether a test finished, because rst_n can clear done
  // before a held result is updated.
  logic finished;

  always_ff @(posedge clk) begin
    if (power_on || active_seen) begin
      finished <= 1'b0;
    end else if (done_seen) begin
      finished <= 1'b1;
    end
  end

  assign test_done = done_seen | finished;

  // Keep the result in clk and change it only when a test starts, ends or is
  // cut short. It holds while the TAP captures it, and neither rst_n nor
  // trst_n alone clears it.
  always_ff @(posedge clk) begin
    if (power_on) begin
      result_busy    <= 1'b0;
      result_done    <= 1'b0;
      result_aborted <= 1'b0;
      result_mask    <= '0;
      result_page    <= 5'd0;
      result_addr    <= 8'd0;
    end else if (!frozen) begin
      if (active_seen) begin
        result_busy    <= 1'b1;
        result_done    <= 1'b0;
        result_aborted <= 1'b0;
        result_mask    <= '0;
        result_page    <= 5'd0;
        result_addr    <= 8'd0;
      end else if (started) begin
        result_busy    <= 1'b0;
        result_done    <= done_seen;
        result_aborted <= ~test_done;
        result_mask    <= test_done ? fail_mask : '0;
        result_page    <= test_done ? first_page : 5'd0;
        result_addr    <= test_done ? first_addr : 8'd0;
      end else if (!done_seen) begin
        result_done <= 1'b0;
      end
    end
  end

endmodule
