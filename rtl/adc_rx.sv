// ADC input registers
module adc_rx (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [191:0] adc_data,
  input  logic         adc_valid,

  output logic         smp_valid,
  output logic [191:0] smp_data
);

  // The bus is registered with no enable, so that nothing stands between the
  // pins and the flops of the 3.77 ns input path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= adc_valid;
    end
  end

  always_ff @(posedge clk) begin
    smp_data <= adc_data;
  end

endmodule
