// Depth bin tables
module tab_bin #(
  parameter int BIN = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // table command from the sequencer
  input  logic         tab_read,
  input  logic         tab_write,
  input  logic [4:0]   tab_page,
  input  logic [7:0]   tab_addr,
  input  logic [63:0]  tab_wdata,

  // MBIST bus
  input  logic [1:0]   mb_group_en,
  input  logic         mb_men,
  input  logic         mb_wen,
  input  logic         mb_ren,
  input  logic [7:0]   mb_addr,
  input  logic         mb_data,
  input  logic         mb_checker,
  input  logic         mb_cmp,

  // read capture
  output logic [255:0] row_data,
  output logic [15:0]  row_lv,
  output logic [63:0]  bridge_rdata,

  output logic [4:0]   mb_fail
);

  localparam int GROUP = BIN / 2;
  localparam int LV = 4;

  // decode the page of each macro, LV last
  logic [4:0] page_hit;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      page_hit[m] = tab_page == 5'(4 * BIN + m);
    end
    page_hit[LV] = tab_page == 5'(16 + BIN);
  end

  // functional field register
  logic [4:0]  field_men;
  logic [4:0]  field_wen;
  logic        field_ren;
  logic [4:0]  field_hit;
  logic [7:0]  field_addr;
  logic [63:0] field_din;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_men <= '0;
      field_wen <= '0;
      field_ren <= 1'b0;
    end else begin
      field_men <= {5{tab_read}} | ({5{tab_write}} & page_hit);
      field_wen <= {5{tab_write}} & page_hit;
      field_ren <= tab_read;
    end
  end

  always_ff @(posedge clk) begin
    field_hit  <= page_hit;
    field_addr <= tab_addr;
    field_din  <= tab_wdata;
  end

  // MBIST field register
  logic       bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic       bist_check;
  logic [7:0] bist_addr;
  logic       bist_even;
  logic       bist_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en    <= 1'b0;
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      bist_en    <= mb_group_en[GROUP];
      bist_men   <= mb_men;
      bist_wen   <= mb_wen;
      bist_ren   <= mb_ren;
      bist_check <= mb_cmp & mb_group_en[GROUP];
    end
  end

  // Resolve the checkerboard ahead of the field register, so that the BIST
  // data pins see register outputs only.
  always_ff @(posedge clk) begin
    bist_addr <= mb_addr;
    bist_even <= mb_data ^ (mb_checker & mb_addr[0]);
    bist_odd  <= mb_data ^ (mb_checker & ~mb_addr[0]);
  end

  // macros
  logic [63:0] dout [4];
  logic [15:0] lv_dout;

  for (genvar m = 0; m < 4; m++) begin : g_row
    sram_256x64 u_sram (
      .clk       (clk),
      .men       (field_men[m]),
      .wen       (field_wen[m]),
      .ren       (field_ren),
      .addr      (field_addr),
      .din       (field_din),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  ({32{bist_odd, bist_even}}),
      .dout      (dout[m])
    );
  end

  sram_256x16 u_lv_sram (
    .clk       (clk),
    .men       (field_men[LV]),
    .wen       (field_wen[LV]),
    .ren       (field_ren),
    .addr      (field_addr),
    .din       (field_din[15:0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({8{bist_odd, bist_even}}),
    .dout      (lv_dout)
  );

  // Load A_DOUT every cycle with no enable: the macro holds A_DOUT between
  // reads, and a mux here would sit in the read path's last 0.8 ns.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      row_data[64*m +: 64] <= dout[m];
    end
    row_lv <= lv_dout;
  end

  // select the bridge page
  always_comb begin
    bridge_rdata = {{48{1'b0}}, row_lv & {16{field_hit[LV]}}};
    for (int m = 0; m < 4; m++) begin
      bridge_rdata = bridge_rdata | (row_data[64*m +: 64] & {64{field_hit[m]}});
    end
  end

  // delay the expected word to the capture
  logic [1:0] check_delay;
  logic [1:0] even_delay;
  logic [1:0] odd_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_delay <= '0;
    end else begin
      check_delay <= {check_delay[0], bist_check};
    end
  end

  always_ff @(posedge clk) begin
    even_delay <= {even_delay[0], bist_even};
    odd_delay  <= {odd_delay[0], bist_odd};
  end

  // compare the capture
  logic [63:0] expected;

  assign expected = {32{odd_delay[1], even_delay[1]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_fail <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        mb_fail[m] <= check_delay[1] & (row_data[64*m +: 64] != expected);
      end
      mb_fail[LV] <= check_delay[1] & (row_lv != expected[15:0]);
    end
  end

endmodule
