// Likelihood engine of one depth bin
module lk_engine (
  input  logic         clk,

  // signals of the current event
  input  logic         norm_load,
  input  logic [127:0] norm,

  // read capture of the bin
  input  logic [255:0] row_data,
  input  logic [15:0]  row_lv,

  // candidate tag, aligned with the score
  input  logic         cand_valid,
  input  logic         cand_first,
  input  logic [3:0]   cand_k,

  output logic [28:0]  min_score,
  output logic [3:0]   min_k
);

  // hold the event's signals
  logic [7:0] signal [16];

  always_ff @(posedge clk) begin
    if (norm_load) begin
      for (int c = 0; c < 16; c++) begin
        signal[c] <= norm[8*c +: 8];
      end
    end
  end

  // squared error
  // The error is limited to 63 before it is squared, so that errors near the
  // best candidate keep their full resolution in 12 bits.
  logic signed [8:0]  error [16];
  logic signed [6:0]  error_limited [16];
  // verilator lint_off UNUSEDSIGNAL
  // the square of a 7-bit error needs only 12 bits
  logic signed [13:0] error_square [16];
  // verilator lint_on UNUSEDSIGNAL
  logic [11:0] square [16];
  logic [7:0]  weight [16];
  logic [15:0] lv_square;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      error[c] = $signed({1'b0, signal[c]}) - $signed({1'b0, row_data[16*c +: 8]});
      if (error[c] > 9'sd63) begin
        error_limited[c] = 7'sd63;
      end else if (error[c] < -9'sd63) begin
        error_limited[c] = -7'sd63;
      end else begin
        error_limited[c] = error[c][6:0];
      end
      error_square[c] = error_limited[c] * error_limited[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      square[c] <= error_square[c][11:0];
      weight[c] <= row_data[16*c + 8 +: 8];
    end
    lv_square <= row_lv;
  end

  // weighting
  logic [19:0] product [16];
  logic [15:0] lv_product;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      product[c] <= weight[c] * square[c];
    end
    lv_product <= lv_square;
  end

  // partial sums, one per macro
  logic [21:0] partial [4];
  logic [15:0] lv_partial;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      partial[m] <= 22'(product[4*m]) + 22'(product[4*m + 1])
                  + 22'(product[4*m + 2]) + 22'(product[4*m + 3]);
    end
    lv_partial <= lv_product;
  end

  // tree and log term
  logic [28:0] score;

  always_ff @(posedge clk) begin
    score <= 29'(lv_partial) + 29'(partial[0]) + 29'(partial[1])
           + 29'(partial[2]) + 29'(partial[3]);
  end

  // Keep the first of equal scores, so that the lower k wins a tie.
  always_ff @(posedge clk) begin
    if (cand_valid && (cand_first || score < min_score)) begin
      min_score <= score;
      min_k     <= cand_k;
    end
  end

endmodule
