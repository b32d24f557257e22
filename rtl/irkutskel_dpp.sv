// Irkutskel-DPP top level
module irkutskel_dpp #(
  parameter int ENGINES = 4
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         tck,
  input  logic         trst_n,

  // ADC bus
  input  logic [191:0] adc_data,
  input  logic         adc_valid,

  // event bus
  output logic [63:0]  evt_data,
  output logic         evt_valid,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TAP
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  // scan_in drives nothing until the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // core reset
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // settings and status
  logic         run;
  logic [5:0]   window;
  logic [2:0]   bl_shift;
  logic [21:0]  emin;
  logic [191:0] thresh;
  logic [255:0] tail_decay;
  logic [255:0] tail_gain;
  logic [191:0] ref_edge;

  // MBIST bus
  logic         mbist_active;
  logic         mbist_flush;
  logic         mbist_run_clear;
  logic         mbist_start_wait;
  logic [1:0]   mb_group_en;
  logic         mb_men;
  logic         mb_wen;
  logic         mb_ren;
  logic [7:0]   mb_addr;
  logic         mb_data;
  logic         mb_checker;
  logic         mb_cmp;
  logic [20:0]  mb_fail;

  // datapath clock gate
  // The gate closes two cycles after MBIST starts, so the event builder still
  // sees the flush and drops its window before its clock stops.
  logic [1:0] mbist_delay;
  logic       datapath_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mbist_delay <= '0;
    end else begin
      mbist_delay <= {mbist_delay[0], mbist_active};
    end
  end

  clk_gate u_datapath_gate (
    .clk         (clk),
    .enable      (~mbist_delay[1]),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // ADC input
  logic         smp_valid;
  logic [191:0] smp_data;

  adc_rx u_adc_rx (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .smp_valid (smp_valid),
    .smp_data  (smp_data)
  );

  // channel front ends
  logic         win_step;
  logic         win_open;
  logic         win_first;
  logic         win_last;
  logic [15:0]  fe_trig;
  logic [191:0] fe_edge_prev;
  logic [191:0] fe_edge_curr;
  logic [287:0] fe_energy;

  for (genvar c = 0; c < 16; c++) begin : g_chan
    chan_fe u_chan_fe (
      .clk          (datapath_clk),
      .rst_n        (core_rst_n),
      .test_enable  (scan_en),
      .smp_valid    (smp_valid),
      .smp_data     (smp_data[12*c +: 12]),
      .mbist_active (mbist_active),
      .bl_shift     (bl_shift),
      .thresh       (thresh[12*c +: 12]),
      .tail_decay   (tail_decay[16*c +: 16]),
      .tail_gain    (tail_gain[16*c +: 16]),
      .win_step     (win_step),
      .win_open     (win_open),
      .win_first    (win_first),
      .win_last     (win_last),
      .trig         (fe_trig[c]),
      .edge_prev    (fe_edge_prev[12*c +: 12]),
      .edge_curr    (fe_edge_curr[12*c +: 12]),
      .energy       (fe_energy[18*c +: 18])
    );
  end

  // event builder
  logic         ev_valid;
  logic [127:0] ev_norm;
  logic [7:0]   ev_start;
  logic [21:0]  ev_energy;
  logic [23:0]  ev_time;
  logic         ev_queued;
  logic         ev_take;
  logic         drop_inc;
  logic         lowe_inc;
  logic         mbist_drop_inc;
  logic [2:0]   mbist_drop_count;
  logic [2:0]   queue_level;

  evt_build u_evt_build (
    .clk              (datapath_clk),
    .sample_clk       (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .smp_valid        (smp_valid),
    .mbist_active     (mbist_active),
    .flush            (mbist_flush),
    .run              (run),
    .window           (window),
    .emin             (emin),
    .ref_edge         (ref_edge),
    .fe_trig          (fe_trig),
    .fe_edge_prev     (fe_edge_prev),
    .fe_edge_curr     (fe_edge_curr),
    .fe_energy        (fe_energy),
    .win_step         (win_step),
    .win_open         (win_open),
    .win_first        (win_first),
    .win_last         (win_last),
    .ev_valid         (ev_valid),
    .ev_norm          (ev_norm),
    .ev_start         (ev_start),
    .ev_energy        (ev_energy),
    .ev_time          (ev_time),
    .ev_queued        (ev_queued),
    .ev_take          (ev_take),
    .drop_inc         (drop_inc),
    .lowe_inc         (lowe_inc),
    .mbist_drop_inc   (mbist_drop_inc),
    .mbist_drop_count (mbist_drop_count),
    .queue_level      (queue_level)
  );

  // search sequencer
  logic          res_valid;
  logic [7:0]    res_crystal;
  logic [1:0]    res_depth;
  logic [28:0]   res_score;
  logic [21:0]   res_energy;
  logic [23:0]   res_time;
  logic          res_queued;
  logic          tb_req;
  logic          tb_we;
  logic [4:0]    tb_page;
  logic [7:0]    tb_row;
  logic [63:0]   tb_wdata;
  logic          tb_done;
  logic [63:0]   tb_rdata;
  logic          seq_idle;
  logic          tab_read;
  logic          tab_write;
  logic [4:0]    tab_page;
  logic [7:0]    tab_addr;
  logic [63:0]   tab_wdata;
  logic [255:0]  bin_rdata;
  logic          norm_load;
  logic [127:0]  norm;
  logic          cand_valid;
  logic          cand_first;
  logic [3:0]    cand_k;
  logic [29*ENGINES-1:0] engine_score;
  logic [4*ENGINES-1:0]  engine_k;

  pos_seq #(
    .ENGINES (ENGINES)
  ) u_pos_seq (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ev_valid     (ev_valid),
    .ev_norm      (ev_norm),
    .ev_start     (ev_start),
    .ev_energy    (ev_energy),
    .ev_time      (ev_time),
    .ev_queued    (ev_queued),
    .ev_take      (ev_take),
    .res_valid    (res_valid),
    .res_crystal  (res_crystal),
    .res_depth    (res_depth),
    .res_score    (res_score),
    .res_energy   (res_energy),
    .res_time     (res_time),
    .res_queued   (res_queued),
    .tb_req       (tb_req),
    .tb_we        (tb_we),
    .tb_page      (tb_page),
    .tb_row       (tb_row),
    .tb_wdata     (tb_wdata),
    .tb_done      (tb_done),
    .tb_rdata     (tb_rdata),
    .mbist_active (mbist_active),
    .take_hold    (mbist_start_wait),
    .seq_idle     (seq_idle),
    .tab_read     (tab_read),
    .tab_write    (tab_write),
    .tab_page     (tab_page),
    .tab_addr     (tab_addr),
    .tab_wdata    (tab_wdata),
    .bin_rdata    (bin_rdata),
    .norm_load    (norm_load),
    .norm         (norm),
    .cand_valid   (cand_valid),
    .cand_first   (cand_first),
    .cand_k       (cand_k),
    .engine_score (engine_score),
    .engine_k     (engine_k)
  );

  // depth bins and their engines
  for (genvar d = 0; d < 4; d++) begin : g_bin
    logic [255:0] row_data;
    logic [15:0]  row_lv;
    logic [4:0]   bin_fail;

    tab_bin #(
      .BIN (d)
    ) u_tab_bin (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .tab_read     (tab_read),
      .tab_write    (tab_write),
      .tab_page     (tab_page),
      .tab_addr     (tab_addr),
      .tab_wdata    (tab_wdata),
      .mb_group_en  (mb_group_en),
      .mb_men       (mb_men),
      .mb_wen       (mb_wen),
      .mb_ren       (mb_ren),
      .mb_addr      (mb_addr),
      .mb_data      (mb_data),
      .mb_checker   (mb_checker),
      .mb_cmp       (mb_cmp),
      .row_data     (row_data),
      .row_lv       (row_lv),
      .bridge_rdata (bin_rdata[64*d +: 64]),
      .mb_fail      (bin_fail)
    );

    assign mb_fail[4*d +: 4] = bin_fail[3:0];
    assign mb_fail[16 + d]   = bin_fail[4];

    // engine clock
    // The engine runs at norm_load and at the five edges behind every read,
    // from the square three cycles after tab_read to the minimum at
    // cand_valid. Bridge reads open it too, which costs power only. The gate
    // stands on clk, because no search runs while MBIST stops datapath_clk.
    logic [5:0] read_delay;
    logic       engine_window;
    logic       engine_load;
    logic       engine_clk;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        read_delay    <= '0;
        engine_window <= 1'b0;
      end else begin
        read_delay    <= {read_delay[4:0], tab_read};
        engine_window <= |read_delay[5:1];
      end
    end

    assign engine_load = engine_window | norm_load;

    clk_gate u_engine_gate (
      .clk         (clk),
      .enable      (engine_load),
      .test_enable (scan_en),
      .gclk        (engine_clk)
    );

    lk_engine u_lk_engine (
      .clk       (engine_clk),
      .norm_load (norm_load),
      .norm      (norm),
      .row_data  (row_data),
      .row_lv    (row_lv),
      .cand_valid(cand_valid),
      .cand_first(cand_first),
      .cand_k    (cand_k),
      .min_score (engine_score[29*d +: 29]),
      .min_k     (engine_k[4*d +: 4])
    );

    // verilator lint_off SYNCASYNCNET
    // the minimum sees every candidate
    assert property (@(posedge clk) disable iff (!core_rst_n)
                     cand_valid |-> engine_load);
    // verilator lint_on SYNCASYNCNET
  end

  // formatter and calibration table
  logic        cal_req;
  logic        cal_we;
  logic [7:0]  cal_row;
  logic [31:0] cal_wdata;
  logic        cal_done;
  logic [31:0] cal_rdata;
  logic        evt_sent;
  logic        fmt_idle;

  evt_fmt u_evt_fmt (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .res_valid    (res_valid),
    .res_crystal  (res_crystal),
    .res_depth    (res_depth),
    .res_score    (res_score),
    .res_energy   (res_energy),
    .res_time     (res_time),
    .res_queued   (res_queued),
    .cal_req      (cal_req),
    .cal_we       (cal_we),
    .cal_row      (cal_row),
    .cal_wdata    (cal_wdata),
    .cal_done     (cal_done),
    .cal_rdata    (cal_rdata),
    .mbist_active (mbist_active),
    .mb_group_en  (mb_group_en),
    .mb_men       (mb_men),
    .mb_wen       (mb_wen),
    .mb_ren       (mb_ren),
    .mb_addr      (mb_addr),
    .mb_data      (mb_data),
    .mb_checker   (mb_checker),
    .mb_cmp       (mb_cmp),
    .mb_fail      (mb_fail[20]),
    .evt_data     (evt_data),
    .evt_valid    (evt_valid),
    .evt_sent     (evt_sent),
    .fmt_idle     (fmt_idle)
  );

  // register port in clk_reg
  logic        bridge_req;
  logic        bridge_table;
  logic        bridge_write;
  logic [7:0]  bridge_addr;
  logic [4:0]  bridge_page;
  logic [63:0] bridge_wdata;
  logic        bridge_ack;
  logic [63:0] bridge_rdata;

  reg_port u_reg_port (
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .bridge_req   (bridge_req),
    .bridge_table (bridge_table),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_page  (bridge_page),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata)
  );

  // register bridge in clk
  logic        access_start;
  logic        access_table;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [4:0]  access_page;
  logic [63:0] access_wdata;
  logic        access_done;
  logic [63:0] access_rdata;

  reg_bridge u_reg_bridge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .bridge_req   (bridge_req),
    .bridge_table (bridge_table),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_page  (bridge_page),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata),
    .access_start (access_start),
    .access_table (access_table),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_page  (access_page),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // settings, status and counters
  csr u_csr (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .access_start     (access_start),
    .access_table     (access_table),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_page      (access_page),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .tb_req           (tb_req),
    .tb_we            (tb_we),
    .tb_page          (tb_page),
    .tb_row           (tb_row),
    .tb_wdata         (tb_wdata),
    .tb_done          (tb_done),
    .tb_rdata         (tb_rdata),
    .cal_req          (cal_req),
    .cal_we           (cal_we),
    .cal_row          (cal_row),
    .cal_wdata        (cal_wdata),
    .cal_done         (cal_done),
    .cal_rdata        (cal_rdata),
    .mbist_active     (mbist_active),
    .run_clear        (mbist_run_clear),
    .evt_sent         (evt_sent),
    .drop_inc         (drop_inc),
    .lowe_inc         (lowe_inc),
    .mbist_drop_inc   (mbist_drop_inc),
    .mbist_drop_count (mbist_drop_count),
    .queue_level      (queue_level),
    .run              (run),
    .window           (window),
    .bl_shift         (bl_shift),
    .emin             (emin),
    .thresh           (thresh),
    .tail_decay       (tail_decay),
    .tail_gain        (tail_gain),
    .ref_edge         (ref_edge)
  );

  // memory BIST
  logic        mbist_run;
  logic        mbist_status_hold;
  logic        mbist_result_busy;
  logic        mbist_result_done;
  logic        mbist_result_aborted;
  logic [20:0] mbist_result_mask;
  logic [4:0]  mbist_result_page;
  logic [7:0]  mbist_result_addr;

  mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .trst_n       (trst_n),
    .test_mode    (test_mode),
    .run          (mbist_run),
    .status_hold  (mbist_status_hold),
    .seq_idle     (seq_idle),
    .fmt_idle     (fmt_idle),
    .start_wait   (mbist_start_wait),
    .mbist_active (mbist_active),
    .flush        (mbist_flush),
    .run_clear    (mbist_run_clear),
    .mb_group_en  (mb_group_en),
    .mb_men       (mb_men),
    .mb_wen       (mb_wen),
    .mb_ren       (mb_ren),
    .mb_addr      (mb_addr),
    .mb_data      (mb_data),
    .mb_checker   (mb_checker),
    .mb_cmp       (mb_cmp),
    .mb_fail      (mb_fail),
    .result_busy    (mbist_result_busy),
    .result_done    (mbist_result_done),
    .result_aborted (mbist_result_aborted),
    .result_mask    (mbist_result_mask),
    .result_page    (mbist_result_page),
    .result_addr    (mbist_result_addr)
  );

  // test access port
  jtag_tap u_jtag_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .tdo_en           (tdo_en),
    .mbist_run        (mbist_run),
    .status_hold      (mbist_status_hold),
    .result_busy      (mbist_result_busy),
    .result_done      (mbist_result_done),
    .result_aborted   (mbist_result_aborted),
    .result_mask      (mbist_result_mask),
    .result_page      (mbist_result_page),
    .result_addr      (mbist_result_addr)
  );

endmodule
