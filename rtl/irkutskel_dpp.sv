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

  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
