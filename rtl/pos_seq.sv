// Search sequencer
module pos_seq #(
  parameter int ENGINES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // event queue head
  input  logic                   ev_valid,
  input  logic [127:0]           ev_norm,
  input  logic [7:0]             ev_start,
  input  logic [21:0]            ev_energy,
  input  logic [23:0]            ev_time,
  input  logic                   ev_queued,
  output logic                   ev_take,

  // result to the formatter
  output logic                   res_valid,
  output logic [7:0]             res_crystal,
  output logic [1:0]             res_depth,
  output logic [28:0]            res_score,
  output logic [21:0]            res_energy,
  output logic [23:0]            res_time,
  output logic                   res_queued,

  // table bridge
  input  logic                   tb_req,
  input  logic                   tb_we,
  input  logic [4:0]             tb_page,
  input  logic [7:0]             tb_row,
  input  logic [63:0]            tb_wdata,
  output logic                   tb_done,
  output logic [63:0]            tb_rdata,

  // MBIST
  input  logic                   mbist_active,
  input  logic                   take_hold,
  output logic                   seq_idle,

  // table command to every bin
  output logic                   tab_read,
  output logic                   tab_write,
  output logic [4:0]             tab_page,
  output logic [7:0]             tab_addr,
  output logic [63:0]            tab_wdata,
  input  logic [255:0]           bin_rdata,

  // engines
  output logic                   norm_load,
  output logic [127:0]           norm,
  output logic                   cand_valid,
  output logic                   cand_first,
  output logic [3:0]             cand_k,
  input  logic [29*ENGINES-1:0]  engine_score,
  input  logic [4*ENGINES-1:0]   engine_k
);

  // Each engine scores one depth bin, so the search needs all four.
  if (ENGINES != 4) begin : g_engines_unsupported
    $error("pos_seq supports ENGINES = 4 only");
  end

  // The loop's next-address cycle issues the first read of the next step,
  // so a step's first read comes LOOP cycles after the last read before it.
  // Phases count from the cycle of ev_take, which is the table slot.
  localparam int LOOP  = 10;
  localparam int STEP1 = 1;
  localparam int STEP2 = STEP1 + 9 - 1 + LOOP;
  localparam int STEP3 = STEP2 + 8 - 1 + LOOP;
  localparam int DONE  = STEP3 + 8 - 1 + LOOP;

  logic       busy;
  logic [5:0] phase;

  // take the event when free
  logic take;

  assign take      = ev_valid & ~busy & ~mbist_active & ~take_hold;
  assign ev_take   = take;
  assign norm_load = take;
  assign norm      = ev_norm;

  // decode the schedule
  logic read_step1;
  logic read_later;
  logic read_issue;
  logic read_first;
  logic pick;
  logic pick_first;
  logic move;
  logic finish;

  always_comb begin
    read_step1 = busy && phase >= 6'(STEP1) && phase < 6'(STEP1 + 9);
    read_later = busy && ((phase >= 6'(STEP2) && phase < 6'(STEP2 + 8))
                       || (phase >= 6'(STEP3) && phase < 6'(STEP3 + 8)));
    read_issue = read_step1 || read_later;
    read_first = busy && (phase == 6'(STEP1) || phase == 6'(STEP2) || phase == 6'(STEP3));
    pick_first = busy && phase == 6'(STEP2 - 1);
    pick       = pick_first || (busy && (phase == 6'(STEP3 - 1) || phase == 6'(DONE - 1)));
    move       = busy && (phase == 6'(STEP2) || phase == 6'(STEP3) || phase == 6'(DONE));
    finish     = busy && phase == 6'(DONE);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      phase <= '0;
    end else if (take) begin
      busy  <= 1'b1;
      phase <= 6'(STEP1);
    end else if (busy) begin
      busy  <= ~finish;
      phase <= phase + 6'd1;
    end
  end

  // hold the event's fields
  logic [21:0] event_energy;
  logic [23:0] event_time;
  logic        event_queued;

  always_ff @(posedge clk) begin
    if (take) begin
      event_energy <= ev_energy;
      event_time   <= ev_time;
      event_queued <= ev_queued;
    end
  end

  // step a coordinate by the stride, clamped to the array
  function automatic logic [3:0] offset(input logic [3:0] centre, input logic [2:0] stride,
                                        input logic [1:0] direction);
    logic [4:0] sum;
    logic [3:0] result;
    sum = {1'b0, centre} + {2'b00, stride};
    case (direction)
      2'd0:    result = centre >= {1'b0, stride} ? centre - {1'b0, stride} : 4'd0;
      2'd2:    result = sum[4] ? 4'd15 : sum[3:0];
      default: result = centre;
    endcase
    return result;
  endfunction

  // address of candidate k around a centre
  function automatic logic [7:0] candidate(input logic [7:0] centre, input logic [2:0] stride,
                                           input logic [3:0] k);
    logic [1:0] row_direction;
    logic [1:0] col_direction;
    case (k)
      4'd0, 4'd1, 4'd2: row_direction = 2'd0;
      4'd3, 4'd4, 4'd5: row_direction = 2'd1;
      default:          row_direction = 2'd2;
    endcase
    case (k)
      4'd0, 4'd3, 4'd6: col_direction = 2'd0;
      4'd1, 4'd4, 4'd7: col_direction = 2'd1;
      default:          col_direction = 2'd2;
    endcase
    return {offset(centre[7:4], stride, row_direction), offset(centre[3:0], stride, col_direction)};
  endfunction

  // best of the engines: lowest score, then lower depth bin
  logic [28:0] score [ENGINES];
  logic [3:0]  score_k [ENGINES];
  logic        less [ENGINES][ENGINES];
  logic        wins [ENGINES];
  logic        beats_centre;
  logic [28:0] pick_score;
  logic [3:0]  pick_k;
  logic [1:0]  pick_depth;

  logic [28:0] centre_score;

  always_comb begin
    for (int d = 0; d < ENGINES; d++) begin
      score[d]   = engine_score[29*d +: 29];
      score_k[d] = engine_k[4*d +: 4];
    end
    for (int d = 0; d < ENGINES; d++) begin
      for (int e = 0; e < ENGINES; e++) begin
        less[d][e] = score[d] < score[e];
      end
    end
    beats_centre = 1'b0;
    pick_score   = '0;
    pick_k       = '0;
    pick_depth   = '0;
    for (int d = 0; d < ENGINES; d++) begin
      wins[d] = 1'b1;
      for (int e = 0; e < ENGINES; e++) begin
        if (e < d) begin
          wins[d] = wins[d] & less[d][e];
        end else if (e > d) begin
          wins[d] = wins[d] & ~less[e][d];
        end
      end
      beats_centre = beats_centre | (score[d] < centre_score);
      pick_score   = pick_score | (score[d] & {29{wins[d]}});
      pick_k       = pick_k | (score_k[d] & {4{wins[d]}});
      pick_depth   = pick_depth | (2'(d) & {2{wins[d]}});
    end
  end

  // The centre of steps 2 and 3 was scored in the step before, and keeps
  // its place unless a candidate scores strictly lower.
  logic [28:0] best_score;
  logic [3:0]  best_k;
  logic [1:0]  best_depth;
  logic        best_beat;

  always_ff @(posedge clk) begin
    if (pick) begin
      best_score <= pick_score;
      best_k     <= pick_k;
      best_depth <= pick_depth;
      best_beat  <= pick_first | beats_centre;
    end
  end

  // move the centre to the winner
  logic [7:0]  centre;
  logic [1:0]  centre_depth;
  logic [2:0]  stride;
  logic        moved;
  logic [7:0]  centre_now;
  logic [1:0]  depth_now;
  logic [28:0] score_now;
  logic [2:0]  read_stride;

  always_comb begin
    moved       = move && best_beat;
    centre_now  = moved ? candidate(centre, stride, best_k) : centre;
    depth_now   = moved ? best_depth : centre_depth;
    score_now   = moved ? best_score : centre_score;
    read_stride = move ? stride >> 1 : stride;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      centre <= ev_start;
      stride <= 3'd4;
    end else if (move) begin
      centre       <= centre_now;
      centre_depth <= depth_now;
      centre_score <= score_now;
      stride       <= read_stride;
    end
  end

  // count candidates, skipping the centre after step 1
  logic [3:0] read_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_k <= '0;
    end else if (read_issue) begin
      if (read_k == 4'd8) begin
        read_k <= '0;
      end else if (read_k == 4'd3 && !read_step1) begin
        read_k <= 4'd5;
      end else begin
        read_k <= read_k + 4'd1;
      end
    end
  end

  // tag each read for the engines' minimum, eight cycles later
  logic [7:0] tag_valid;
  logic [7:0] tag_first;
  logic [3:0] tag_k [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[6:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_first <= {tag_first[6:0], read_first};
    tag_k[0]  <= read_k;
    for (int i = 1; i < 8; i++) begin
      tag_k[i] <= tag_k[i-1];
    end
  end

  assign cand_valid = tag_valid[7];
  assign cand_first = tag_first[7];
  assign cand_k     = tag_k[7];

  // table bridge: performed in the slot or at once when idle
  logic       pending;
  logic       request;
  logic       bridge_go;
  logic [3:0] bridge_stage;

  assign request   = tb_req | pending;
  assign bridge_go = request & ~busy & ~mbist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      bridge_stage <= '0;
      tb_done      <= 1'b0;
    end else begin
      pending      <= request & ~bridge_go;
      bridge_stage <= {bridge_stage[2:0], bridge_go};
      tb_done      <= bridge_stage[3];
    end
  end

  // return the capture of the page, which only one bin selects
  always_ff @(posedge clk) begin
    if (bridge_stage[3]) begin
      tb_rdata <= bin_rdata[63:0] | bin_rdata[127:64] | bin_rdata[191:128] | bin_rdata[255:192];
    end
  end

  // sequencer address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tab_read  <= 1'b0;
      tab_write <= 1'b0;
    end else begin
      tab_read  <= (read_issue & ~mbist_active) | (bridge_go & ~tb_we);
      tab_write <= bridge_go & tb_we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      tab_addr <= candidate(centre_now, read_stride, read_k);
    end else if (bridge_go) begin
      tab_addr <= tb_row;
    end
    if (bridge_go) begin
      tab_page  <= tb_page;
      tab_wdata <= tb_wdata;
    end
  end

  // result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      res_crystal <= centre_now;
      res_depth   <= depth_now;
      res_score   <= score_now;
      res_energy  <= event_energy;
      res_time    <= event_time;
      res_queued  <= event_queued;
    end
  end

  // Idle only when nothing is in flight and nothing starts in this cycle,
  // so MBIST can start at the next edge without meeting a search. A waiting
  // event does not count while takes are held for MBIST.
  assign seq_idle = ~busy & ~request & ~(ev_valid & ~take_hold) & ~|bridge_stage & ~res_valid;

endmodule
