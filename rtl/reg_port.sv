// Register port, clk_reg side
module reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // host handshake
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // bridge to clk
  output logic        bridge_req,
  output logic        bridge_table,
  output logic        bridge_write,
  output logic [7:0]  bridge_addr,
  output logic [4:0]  bridge_page,
  output logic [63:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [63:0] bridge_rdata
);

  localparam logic [11:0] PAGE_ADDR = 12'h0FF;
  localparam int          HOLD_CYCLES = 16;

  logic        port_rst_n;
  logic        core_ready;
  logic        ack_seen;
  logic [4:0]  hold_count;
  logic [4:0]  page;
  logic [31:0] staged_low;
  logic [31:0] held_high;

  // synchronize the port reset
  reset_sync port_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  // Take the core reset on both edges and use it only as a synchronous
  // clear, so that its assertion never lands inside a setup window here.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) core_sync (
    .clk   (clk_reg),
    .rst_n (port_rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) ack_sync (
    .clk   (clk_reg),
    .rst_n (port_rst_n),
    .d     (bridge_ack),
    .q     (ack_seen)
  );

  // decode the host address
  logic window;
  logic window_row;
  logic row_high;
  logic page_access;
  logic mapped_register;
  logic goes_over_bridge;
  logic ready;
  logic accept;
  logic launch;
  logic bridge_done;

  assign window           = reg_addr[11];
  assign window_row       = window && reg_addr[10:9] == 2'b00;
  assign row_high         = reg_addr[0];
  assign page_access      = reg_addr == PAGE_ADDR;
  assign mapped_register  = !window && reg_addr[10:8] == 3'b000 && !page_access;
  assign goes_over_bridge = mapped_register || (window_row && (row_high == reg_we));

  // take a request once the clk side is out of reset and idle
  assign ready       = core_ready && !ack_seen && hold_count == 5'd0;
  assign accept      = reg_req && !reg_ack && !bridge_req && ready;
  assign launch      = accept && goes_over_bridge;
  assign bridge_done = bridge_req && core_ready && ack_seen;

  // After a port reset an old access can still finish in clk, so hold
  // the request low for longer than the slowest access takes.
  always_ff @(posedge clk_reg or negedge port_rst_n) begin
    if (!port_rst_n) begin
      hold_count <= 5'(HOLD_CYCLES);
    end else if (hold_count != 5'd0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  // run the four-phase handshakes
  always_ff @(posedge clk_reg or negedge port_rst_n) begin
    if (!port_rst_n) begin
      bridge_req <= 1'b0;
      reg_ack    <= 1'b0;
    end else if (reg_ack) begin
      if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end else if (bridge_req) begin
      if (!core_ready) begin
        bridge_req <= 1'b0;
      end else if (ack_seen) begin
        bridge_req <= 1'b0;
        reg_ack    <= 1'b1;
      end
    end else if (accept) begin
      if (goes_over_bridge) begin
        bridge_req <= 1'b1;
      end else begin
        reg_ack <= 1'b1;
      end
    end
  end

  // keep the page and the window words
  always_ff @(posedge clk_reg or negedge port_rst_n) begin
    if (!port_rst_n) begin
      page       <= 5'd0;
      staged_low <= 32'd0;
      held_high  <= 32'd0;
    end else begin
      if (accept && reg_we && page_access) begin
        page <= reg_wdata[4:0];
      end
      if (accept && reg_we && window_row && !row_high) begin
        staged_low <= reg_wdata;
      end
      if (bridge_done && bridge_table && !bridge_write) begin
        held_high <= bridge_rdata[63:32];
      end
    end
  end

  // load the bridge payload with each new request
  always_ff @(posedge clk_reg) begin
    if (launch) begin
      bridge_table        <= window;
      bridge_write        <= reg_we;
      bridge_addr         <= window ? reg_addr[8:1] : reg_addr[7:0];
      bridge_page         <= page;
      bridge_wdata[63:32] <= reg_wdata;
      bridge_wdata[31:0]  <= window ? staged_low : reg_wdata;
    end
  end

  // return the read data with the acknowledge
  always_ff @(posedge clk_reg) begin
    if (bridge_done) begin
      reg_rdata <= bridge_rdata[31:0];
    end else if (accept && !goes_over_bridge) begin
      if (page_access) begin
        reg_rdata <= {27'd0, page};
      end else if (window_row && row_high) begin
        reg_rdata <= held_high;
      end else begin
        reg_rdata <= 32'd0;
      end
    end
  end

endmodule
