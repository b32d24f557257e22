// Settings, status and counters
module csr (
  input  logic         clk,
  input  logic         rst_n,

  // access from the bridge
  input  logic         access_start,
  input  logic         access_table,
  input  logic         access_write,
  input  logic [7:0]   access_addr,
  input  logic [4:0]   access_page,
  input  logic [63:0]  access_wdata,
  output logic         access_done,
  output logic [63:0]  access_rdata,

  // table bridge to pos_seq
  output logic         tb_req,
  output logic         tb_we,
  output logic [4:0]   tb_page,
  output logic [7:0]   tb_row,
  output logic [63:0]  tb_wdata,
  input  logic         tb_done,
  input  logic [63:0]  tb_rdata,

  // calibration bridge to evt_fmt
  output logic         cal_req,
  output logic         cal_we,
  output logic [7:0]   cal_row,
  output logic [31:0]  cal_wdata,
  input  logic         cal_done,
  input  logic [31:0]  cal_rdata,

  // MBIST
  input  logic         mbist_active,
  input  logic         run_clear,

  // counter events and status
  input  logic         evt_sent,
  input  logic         drop_inc,
  input  logic         lowe_inc,
  input  logic         mbist_drop_inc,
  input  logic [2:0]   mbist_drop_count,
  input  logic [2:0]   queue_level,

  // settings
  output logic         run,
  output logic [5:0]   window,
  output logic [2:0]   bl_shift,
  output logic [21:0]  emin,
  output logic [191:0] thresh,
  output logic [255:0] tail_decay,
  output logic [255:0] tail_gain,
  output logic [191:0] ref_edge
);

  localparam logic [31:0] BLOCK_ID = 32'h4944_5050;
  localparam int          CHANNELS = 16;
  // the fine-phase search reads phases 0 to 14 only
  localparam int          PHASES   = 15;

  localparam logic [7:0] ID_ADDR          = 8'h00;
  localparam logic [7:0] CTRL_ADDR        = 8'h01;
  localparam logic [7:0] STATUS_ADDR      = 8'h02;
  localparam logic [7:0] WINDOW_ADDR      = 8'h03;
  localparam logic [7:0] BL_SHIFT_ADDR    = 8'h04;
  localparam logic [7:0] EMIN_ADDR        = 8'h05;
  localparam logic [7:0] EVENT_COUNT_ADDR = 8'h08;
  localparam logic [7:0] DROP_COUNT_ADDR  = 8'h09;
  localparam logic [7:0] LOWE_COUNT_ADDR  = 8'h0A;
  localparam logic [7:0] MBIST_DROPS_ADDR = 8'h0B;
  localparam logic [7:0] COUNT_CLEAR_ADDR = 8'h0C;

  localparam logic [3:0] THRESH_GROUP     = 4'h1;
  localparam logic [3:0] TAIL_DECAY_GROUP = 4'h2;
  localparam logic [3:0] TAIL_GAIN_GROUP  = 4'h3;
  localparam logic [3:0] REF_EDGE_GROUP   = 4'h4;

  localparam logic [4:0] CALIBRATION_PAGE = 5'd20;

  logic        table_busy;
  logic [31:0] event_count;
  logic [31:0] drop_count;
  logic [31:0] lowe_count;
  logic [31:0] mbist_drops;
  logic [11:0] thresh_value     [CHANNELS];
  logic [15:0] tail_decay_value [CHANNELS];
  logic [15:0] tail_gain_value  [CHANNELS];
  logic [11:0] ref_edge_value   [PHASES];

  // route the access
  logic register_write;
  logic to_search;
  logic to_calibration;
  logic count_clear;

  assign register_write = access_start && access_write && !access_table;
  assign to_search      = access_start && access_table && !mbist_active
                          && access_page < CALIBRATION_PAGE;
  assign to_calibration = access_start && access_table && !mbist_active
                          && access_page == CALIBRATION_PAGE;
  assign count_clear    = register_write && access_addr == COUNT_CLEAR_ADDR;

  // Registers, MBIST-time table accesses and pages 21 to 31 finish in the
  // cycle they start, table rows when their owner answers.
  assign access_done = (access_start && !to_search && !to_calibration) || tb_done || cal_done;

  // Issue table requests in the cycle mbist_active is checked, so that the
  // owner is not idle in the cycle an MBIST start is decided.
  assign tb_req    = to_search;
  assign cal_req   = to_calibration;

  // table payload, held by the bridge until the next request
  assign tb_we     = access_write;
  assign tb_page   = access_page;
  assign tb_row    = access_addr;
  assign tb_wdata  = access_wdata;
  assign cal_we    = access_write;
  assign cal_row   = access_addr;
  assign cal_wdata = access_wdata[31:0];

  // control and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run        <= 1'b0;
      table_busy <= 1'b0;
      window     <= 6'd32;
      bl_shift   <= 3'd4;
      emin       <= 22'd0;
    end else begin
      if (run_clear) begin
        run <= 1'b0;
      end else if (register_write && access_addr == CTRL_ADDR) begin
        run <= access_wdata[0];
      end

      if (access_start && access_table && mbist_active) begin
        table_busy <= 1'b1;
      end else if (register_write && access_addr == STATUS_ADDR && access_wdata[0]) begin
        table_busy <= 1'b0;
      end

      if (register_write && access_addr == WINDOW_ADDR) begin
        if (access_wdata[5:2] == 4'd0) begin
          window <= 6'd4;
        end else begin
          window <= access_wdata[5:0];
        end
      end

      if (register_write && access_addr == BL_SHIFT_ADDR) begin
        bl_shift <= access_wdata[2:0];
      end

      if (register_write && access_addr == EMIN_ADDR) begin
        emin <= access_wdata[21:0];
      end
    end
  end

  // per-channel settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        thresh_value[c]     <= 12'd64;
        tail_decay_value[c] <= 16'd0;
        tail_gain_value[c]  <= 16'd0;
      end
      for (int k = 0; k < PHASES; k++) begin
        ref_edge_value[k] <= 12'(256 * k + 255);
      end
    end else if (register_write) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (access_addr == {THRESH_GROUP, 4'(c)}) begin
          thresh_value[c] <= access_wdata[11:0];
        end
        if (access_addr == {TAIL_DECAY_GROUP, 4'(c)}) begin
          tail_decay_value[c] <= access_wdata[15:0];
        end
        if (access_addr == {TAIL_GAIN_GROUP, 4'(c)}) begin
          tail_gain_value[c] <= access_wdata[15:0];
        end
      end
      for (int k = 0; k < PHASES; k++) begin
        if (access_addr == {REF_EDGE_GROUP, 4'(k)}) begin
          ref_edge_value[k] <= access_wdata[11:0];
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      thresh[12 * c +: 12]     = thresh_value[c];
      tail_decay[16 * c +: 16] = tail_decay_value[c];
      tail_gain[16 * c +: 16]  = tail_gain_value[c];
    end
    ref_edge = '0;
    for (int k = 0; k < PHASES; k++) begin
      ref_edge[12 * k +: 12] = ref_edge_value[k];
    end
  end

  // count events, saturating; a clear in the same cycle wins
  logic [32:0] mbist_drops_sum;

  assign mbist_drops_sum = {1'b0, mbist_drops} + {30'd0, mbist_drop_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= 32'd0;
      drop_count  <= 32'd0;
      lowe_count  <= 32'd0;
      mbist_drops <= 32'd0;
    end else if (count_clear) begin
      event_count <= 32'd0;
      drop_count  <= 32'd0;
      lowe_count  <= 32'd0;
      mbist_drops <= 32'd0;
    end else begin
      if (evt_sent && event_count != '1) begin
        event_count <= event_count + 32'd1;
      end
      if (drop_inc && drop_count != '1) begin
        drop_count <= drop_count + 32'd1;
      end
      if (lowe_inc && lowe_count != '1) begin
        lowe_count <= lowe_count + 32'd1;
      end
      if (mbist_drop_inc) begin
        mbist_drops <= mbist_drops_sum[32] ? '1 : mbist_drops_sum[31:0];
      end
    end
  end

  // select the register read data
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = 32'd0;
    case (access_addr[7:4])
      4'h0: begin
        case (access_addr)
          ID_ADDR:          register_rdata = BLOCK_ID;
          CTRL_ADDR:        register_rdata = {31'd0, run};
          STATUS_ADDR:      register_rdata = {27'd0, queue_level, mbist_active, table_busy};
          WINDOW_ADDR:      register_rdata = {26'd0, window};
          BL_SHIFT_ADDR:    register_rdata = {29'd0, bl_shift};
          EMIN_ADDR:        register_rdata = {10'd0, emin};
          EVENT_COUNT_ADDR: register_rdata = event_count;
          DROP_COUNT_ADDR:  register_rdata = drop_count;
          LOWE_COUNT_ADDR:  register_rdata = lowe_count;
          MBIST_DROPS_ADDR: register_rdata = mbist_drops;
          default:          register_rdata = 32'd0;
        endcase
      end
      THRESH_GROUP:     register_rdata = {20'd0, thresh_value[access_addr[3:0]]};
      TAIL_DECAY_GROUP: register_rdata = {16'd0, tail_decay_value[access_addr[3:0]]};
      TAIL_GAIN_GROUP:  register_rdata = {16'd0, tail_gain_value[access_addr[3:0]]};
      REF_EDGE_GROUP: begin
        if (access_addr[3:0] != 4'hF) begin
          register_rdata = {20'd0, ref_edge_value[access_addr[3:0]]};
        end
      end
      default:          register_rdata = 32'd0;
    endcase
  end

  // Table rows answer with their owner's done pulse. Table accesses that end
  // at once (MBIST, pages 21 to 31) read 0.
  always_comb begin
    if (tb_done) begin
      access_rdata = tb_rdata;
    end else if (cal_done) begin
      access_rdata = {32'd0, cal_rdata};
    end else if (access_table) begin
      access_rdata = 64'd0;
    end else begin
      access_rdata = {32'd0, register_rdata};
    end
  end

endmodule
