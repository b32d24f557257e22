// Event builder
module evt_build (
  input  logic         clk,
  input  logic         sample_clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // samples and MBIST
  input  logic         smp_valid,
  input  logic         mbist_active,
  input  logic         flush,

  // settings
  input  logic         run,
  input  logic [5:0]   window,
  input  logic [21:0]  emin,
  input  logic [191:0] ref_edge,

  // front ends
  input  logic [15:0]  fe_trig,
  input  logic [191:0] fe_edge_prev,
  input  logic [191:0] fe_edge_curr,
  input  logic [287:0] fe_energy,
  output logic         win_step,
  output logic         win_open,
  output logic         win_first,
  output logic         win_last,

  // queue head
  output logic         ev_valid,
  output logic [127:0] ev_norm,
  output logic [7:0]   ev_start,
  output logic [21:0]  ev_energy,
  output logic [23:0]  ev_time,
  output logic         ev_queued,
  input  logic         ev_take,

  // counters
  output logic         drop_inc,
  output logic         lowe_inc,
  output logic         mbist_drop_inc,
  output logic [2:0]   mbist_drop_count,
  output logic [2:0]   queue_level
);

  localparam int CHANNELS = 16;
  localparam int STAGES = 11;

  // reciprocal seed table
  function automatic logic [1023:0] seed_table();
    logic [1023:0] table_bits;
    logic [63:0]   quotient;
    for (int i = 0; i < 64; i++) begin
      quotient = 64'h8000_0000 / 64'(32768 + 512 * i + 256);
      table_bits[16*i +: 16] = (quotient > 64'hFFFF) ? 16'hFFFF : quotient[15:0];
    end
    return table_bits;
  endfunction

  localparam logic [1023:0] SEED = seed_table();

  // Trigger and window. Each sample is seen here in the cycle after the front
  // ends registered its trigger, and its window state goes back to them one
  // cycle later.
  logic        sample_taken;
  logic        win_active;
  logic [5:0]  remain;
  logic [19:0] sample_count;
  logic [19:0] open_count;
  logic        opening;
  logic        closing;

  assign opening = sample_taken && !flush && !win_active && run && (fe_trig != '0);
  assign closing = sample_taken && !flush && win_active && remain == 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_taken <= 1'b0;
      win_active   <= 1'b0;
      remain       <= '0;
      win_step     <= 1'b0;
      win_open     <= 1'b0;
      win_first    <= 1'b0;
      win_last     <= 1'b0;
    end else begin
      sample_taken <= smp_valid && !mbist_active;
      win_step     <= sample_taken;
      win_first    <= opening;
      win_last     <= closing;
      if (flush) begin
        win_active <= 1'b0;
        win_open   <= 1'b0;
      end else if (opening) begin
        win_active <= 1'b1;
        win_open   <= 1'b1;
        remain     <= window - 6'd1;
      end else if (sample_taken) begin
        win_open <= win_active;
        if (win_active) begin
          remain <= remain - 6'd1;
        end
        if (closing) begin
          win_active <= 1'b0;
        end
      end
    end
  end

  // count samples and note the window start
  // The count runs on the free clock and counts every valid sample, so event
  // times stay on the module's time base across a self-test.
  logic sample_seen;
  logic sample_count_clk;
  logic open_count_clk;

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_seen <= 1'b0;
    end else begin
      sample_seen <= smp_valid;
    end
  end

  clk_gate u_sample_count_gate (
    .clk         (sample_clk),
    .enable      (sample_seen),
    .test_enable (test_enable),
    .gclk        (sample_count_clk)
  );

  clk_gate u_open_count_gate (
    .clk         (clk),
    .enable      (opening),
    .test_enable (test_enable),
    .gclk        (open_count_clk)
  );

  always_ff @(posedge sample_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_count + 20'd1;
    end
  end

  always_ff @(posedge open_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_count <= '0;
    end else begin
      open_count <= sample_count;
    end
  end

  // pick the edge points of the lowest triggered channel
  logic [15:0] trig_lowest;
  logic [11:0] fit_prev;
  logic [11:0] fit_curr;

  assign trig_lowest = fe_trig & (~fe_trig + 16'd1);

  always_comb begin
    fit_prev = '0;
    fit_curr = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      fit_prev = fit_prev | (fe_edge_prev[12*c +: 12] & {12{trig_lowest[c]}});
      fit_curr = fit_curr | (fe_edge_curr[12*c +: 12] & {12{trig_lowest[c]}});
    end
  end

  logic [3:0] phase;

  edge_fit u_edge_fit (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (opening),
    .edge_prev   (fit_prev),
    .edge_curr   (fit_curr),
    .ref_edge    (ref_edge),
    .phase       (phase)
  );

  // Event pipeline, one valid bit per register stage. An event is born with
  // the window state of its last sample and enters the queue eleven cycles
  // later. Events are at least eight cycles apart, so every stage register
  // holds its value for as long as the later stages read it.
  logic [STAGES-1:0] stage;
  logic [STAGES-1:0] stage_next;
  logic              keep;

  always_comb begin
    stage_next = {stage[STAGES-2:0], closing};
    stage_next[5] = stage[4] && keep;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (flush) begin
      stage <= '0;
    end else begin
      stage <= stage_next;
    end
  end

  // gate each stage by its valid bit
  logic time_born_clk;
  logic energy_part_clk;
  logic energy_sum_clk;
  logic seed_clk;
  logic scale_clk;
  logic newton_clk;
  logic recip_clk;
  logic normalize_clk;
  logic centroid_clk;

  clk_gate u_time_born_gate (
    .clk         (clk),
    .enable      (closing),
    .test_enable (test_enable),
    .gclk        (time_born_clk)
  );

  clk_gate u_energy_part_gate (
    .clk         (clk),
    .enable      (stage[2]),
    .test_enable (test_enable),
    .gclk        (energy_part_clk)
  );

  clk_gate u_energy_sum_gate (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (test_enable),
    .gclk        (energy_sum_clk)
  );

  clk_gate u_seed_gate (
    .clk         (clk),
    .enable      (stage[4]),
    .test_enable (test_enable),
    .gclk        (seed_clk)
  );

  clk_gate u_scale_gate (
    .clk         (clk),
    .enable      (stage[5]),
    .test_enable (test_enable),
    .gclk        (scale_clk)
  );

  clk_gate u_newton_gate (
    .clk         (clk),
    .enable      (stage[6]),
    .test_enable (test_enable),
    .gclk        (newton_clk)
  );

  clk_gate u_recip_gate (
    .clk         (clk),
    .enable      (stage[7]),
    .test_enable (test_enable),
    .gclk        (recip_clk)
  );

  clk_gate u_normalize_gate (
    .clk         (clk),
    .enable      (stage[8]),
    .test_enable (test_enable),
    .gclk        (normalize_clk)
  );

  clk_gate u_centroid_gate (
    .clk         (clk),
    .enable      (stage[9]),
    .test_enable (test_enable),
    .gclk        (centroid_clk)
  );

  // event time
  logic [23:0] time_born;
  logic [23:0] time_kept;

  always_ff @(posedge time_born_clk) begin
    time_born <= {open_count, 4'h0} - {20'h00000, phase};
  end

  always_ff @(posedge seed_clk) begin
    time_kept <= time_born;
  end

  // sum the channel energies, four channels at a time
  logic [19:0] energy_part [4];
  logic [21:0] energy_sum;

  always_ff @(posedge energy_part_clk) begin
    for (int g = 0; g < 4; g++) begin
      energy_part[g] <= 20'(fe_energy[72*g +: 18]) + 20'(fe_energy[72*g+18 +: 18])
                      + 20'(fe_energy[72*g+36 +: 18]) + 20'(fe_energy[72*g+54 +: 18]);
    end
  end

  always_ff @(posedge energy_sum_clk) begin
    energy_sum <= 22'(energy_part[0]) + 22'(energy_part[1])
                + 22'(energy_part[2]) + 22'(energy_part[3]);
  end

  // discard low energy
  assign keep = energy_sum != '0 && energy_sum >= emin;

  // normalize the energy and look up the seed
  logic [4:0]  lead;
  // verilator lint_off UNUSEDSIGNAL
  // the mantissa keeps the upper 16 bits only
  logic [21:0] energy_norm;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    lead = '0;
    for (int i = 0; i < 22; i++) begin
      if (energy_sum[i]) begin
        lead = 5'(i);
      end
    end
  end

  assign energy_norm = energy_sum << (5'd21 - lead);

  logic [4:0]  shift;
  logic [15:0] mantissa;
  logic [15:0] seed;

  always_ff @(posedge seed_clk) begin
    shift    <= 5'd21 - lead;
    mantissa <= energy_norm[21:6];
    seed     <= SEED[16*energy_norm[20:15] +: 16];
  end

  // Newton step: y0 * (2^32 - m * y0) is taken as y0 * ~(m * y0) + y0, in
  // two halves, so that every stage holds one 16 x 16 product
  logic [31:0] guess_product;
  logic [15:0] guess_high_inv;
  logic [15:0] guess_low_inv;
  logic [31:0] half_high;
  logic [31:0] half_low;
  // verilator lint_off UNUSEDSIGNAL
  // the Newton result is the sum shifted right by 31
  logic [47:0] newton_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [8:0]  recip;

  assign guess_high_inv = ~guess_product[31:16];
  assign guess_low_inv = ~guess_product[15:0];
  assign newton_sum = {half_high, 16'h0000} + 48'(half_low) + 48'(seed);

  always_ff @(posedge scale_clk) begin
    guess_product <= mantissa * seed;
  end

  always_ff @(posedge newton_clk) begin
    half_high <= seed * guess_high_inv;
    half_low  <= seed * guess_low_inv;
  end

  always_ff @(posedge recip_clk) begin
    recip <= (newton_sum[47:31] > 17'h0FFFF) ? 9'h1FF : newton_sum[46:38];
  end

  // Shift each channel energy by the same amount as the event energy and
  // keep its upper 11 bits, which is (E_c << 10) >> k. E_c <= E keeps it
  // within 11 bits.
  logic [21:0] energy_shifted [CHANNELS];
  logic [10:0] energy_scaled [CHANNELS];
  logic [7:0]  norm [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      energy_shifted[c] = 22'(fe_energy[18*c +: 18]) << shift;
    end
  end

  always_ff @(posedge scale_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      energy_scaled[c] <= energy_shifted[c][21:11];
    end
  end

  // normalize with the upper 9 bits of the reciprocal
  logic [19:0] norm_product [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      norm_product[c] = energy_scaled[c] * recip;
    end
  end

  always_ff @(posedge normalize_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      norm[c] <= norm_product[c][19] ? 8'hFF : norm_product[c][18:11];
    end
  end

  // centroid, column and row sums first
  logic [9:0] column_sum [4];
  logic [9:0] row_sum [4];

  always_ff @(posedge centroid_clk) begin
    for (int j = 0; j < 4; j++) begin
      column_sum[j] <= 10'(norm[j]) + 10'(norm[4+j]) + 10'(norm[8+j]) + 10'(norm[12+j]);
      row_sum[j]    <= 10'(norm[4*j]) + 10'(norm[4*j+1]) + 10'(norm[4*j+2]) + 10'(norm[4*j+3]);
    end
  end

  // Weights 8 j + 3 of column or row j
  // verilator lint_off UNUSEDSIGNAL
  // the start crystal is the moment shifted right by 9
  logic [16:0] column_moment;
  logic [16:0] row_moment;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]  column_start;
  logic [3:0]  row_start;

  assign column_moment = 17'(column_sum[0]) * 17'd3 + 17'(column_sum[1]) * 17'd11
                       + 17'(column_sum[2]) * 17'd19 + 17'(column_sum[3]) * 17'd27;
  assign row_moment = 17'(row_sum[0]) * 17'd3 + 17'(row_sum[1]) * 17'd11
                    + 17'(row_sum[2]) * 17'd19 + 17'(row_sum[3]) * 17'd27;
  assign column_start = (column_moment[16:13] != 4'h0) ? 4'hF : column_moment[12:9];
  assign row_start = (row_moment[16:13] != 4'h0) ? 4'hF : row_moment[12:9];

  // queue
  logic         push;
  logic [127:0] norm_flat;
  logic         queue_dropped;
  logic [2:0]   queue_flushed;

  assign push = stage[10] && !mbist_active;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      norm_flat[8*c +: 8] = norm[c];
    end
  end

  evt_queue #(
    .WIDTH (182)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (push),
    .push_data   ({norm_flat, row_start, column_start, energy_sum, time_kept}),
    .take        (ev_take),
    .flush       (flush),
    .head_valid  (ev_valid),
    .head_data   ({ev_norm, ev_start, ev_energy, ev_time}),
    .head_queued (ev_queued),
    .level       (queue_level),
    .dropped     (queue_dropped),
    .flushed     (queue_flushed)
  );

  // counter pulses
  logic [2:0] in_flight;

  always_comb begin
    in_flight = '0;
    for (int i = 0; i < STAGES; i++) begin
      in_flight = in_flight + 3'(stage[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_inc         <= 1'b0;
      lowe_inc         <= 1'b0;
      mbist_drop_inc   <= 1'b0;
      mbist_drop_count <= '0;
    end else begin
      drop_inc <= queue_dropped;
      lowe_inc <= stage[4] && !keep && !flush;
      if (flush) begin
        mbist_drop_inc   <= (in_flight != '0) || (queue_flushed != '0);
        mbist_drop_count <= in_flight + queue_flushed;
      end else begin
        mbist_drop_inc   <= stage[10] && mbist_active;
        mbist_drop_count <= {2'b00, stage[10] && mbist_active};
      end
    end
  end

  // the fine phase and the energy latency need windows of four samples
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n)
                   opening |-> window >= 6'd4);
  // verilator lint_on SYNCASYNCNET

endmodule
