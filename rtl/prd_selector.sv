`default_nettype none

module prd_selector #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [31:0]         threshold,
  input  logic                sweep_start,

  input  logic [LANES-1:0]    res_valid,
  input  logic [2*LANES-1:0]  res_beam,
  input  logic [6*LANES-1:0]  res_preamble,
  input  logic [3*LANES-1:0]  res_shift,
  input  logic [9*LANES-1:0]  res_h,
  input  logic [32*LANES-1:0] res_score,
  input  logic [LANES-1:0]    res_upper,
  input  logic [LANES-1:0]    res_flag,

  output logic [23:0]         list_valid,
  output logic [23:0]         list_flag,
  output logic [143:0]        list_preamble,
  output logic [71:0]         list_shift,
  output logic [215:0]        list_h,
  output logic [767:0]        list_score
);

  localparam int BEAMS   = 3;
  localparam int RANKS   = 8;
  localparam int ENTRIES = BEAMS * RANKS;

  // entry data: {flag, preamble, shift, h, score}
  localparam int WIDTH = 1 + 6 + 3 + 9 + 32;

  // eligibility and the best lane, the lower lane on a tie
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] best;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      eligible[i] = res_valid[i] && res_upper[i] && (res_score[32*i +: 32] >= threshold);
    end

    for (int i = 0; i < LANES; i++) begin
      best[i] = eligible[i];
      for (int j = 0; j < LANES; j++) begin
        if (j < i && eligible[j] && (res_score[32*j +: 32] >= res_score[32*i +: 32])) begin
          best[i] = 1'b0;
        end
        if (j > i && eligible[j] && !(res_score[32*i +: 32] >= res_score[32*j +: 32])) begin
          best[i] = 1'b0;
        end
      end
    end
  end

  logic [31:0] best_score;
  logic [8:0]  best_h;
  logic        best_flag;

  always_comb begin
    best_score = '0;
    best_h     = '0;
    best_flag  = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      best_score = best_score | ({32{best[i]}} & res_score[32*i +: 32]);
      best_h     = best_h | ({9{best[i]}} & res_h[9*i +: 9]);
      best_flag  = best_flag | (best[i] & res_flag[i]);
    end
  end

  // best result of the readout
  logic        candidate;
  logic [31:0] score_q;
  logic [8:0]  h_q;
  logic        flag_q;
  logic [1:0]  beam_q;
  logic [5:0]  preamble_q;
  logic [2:0]  shift_q;
  logic        result_clk;

  prd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (|res_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // every lane of a step reads out the same beam, shift and preamble
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_q    <= '0;
      h_q        <= '0;
      flag_q     <= 1'b0;
      beam_q     <= '0;
      preamble_q <= '0;
      shift_q    <= '0;
    end else begin
      score_q    <= best_score;
      h_q        <= best_h;
      flag_q     <= best_flag;
      beam_q     <= res_beam[1:0];
      preamble_q <= res_preamble[5:0];
      shift_q    <= res_shift[2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= 1'b0;
    end else begin
      candidate <= |eligible;

      // assertions on functional state hold outside scan shift, which loads
      // every register
      for (int i = 1; i < LANES; i++) begin
        if (res_valid[i] && !scan_en) begin
          assert (res_valid[0]);
          assert (res_beam[2*i +: 2] == res_beam[1:0]);
          assert (res_preamble[6*i +: 6] == res_preamble[5:0]);
          assert (res_shift[3*i +: 3] == res_shift[2:0]);
        end
      end
    end
  end

  // the candidate's own list
  // candidates come at most every second cycle, so the list read here already
  // holds the previous insert
  logic [ENTRIES-1:0]  entry_valid;
  logic [BEAMS-1:0]    beam_select;
  logic [RANKS-1:0]    view_valid;
  logic [32*RANKS-1:0] view_score;
  logic [6*RANKS-1:0]  view_preamble;

  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      beam_select[b] = beam_q == 2'(b);
    end

    view_valid    = '0;
    view_score    = '0;
    view_preamble = '0;
    for (int k = 0; k < RANKS; k++) begin
      for (int b = 0; b < BEAMS; b++) begin
        view_valid[k] = view_valid[k] | (beam_select[b] & entry_valid[RANKS*b + k] & !sweep_start);

        view_score[32*k +: 32] = view_score[32*k +: 32]
                                 | ({32{beam_select[b]}} & list_score[32*(RANKS*b + k) +: 32]);

        view_preamble[6*k +: 6] = view_preamble[6*k +: 6]
                                  | ({6{beam_select[b]}} & list_preamble[6*(RANKS*b + k) +: 6]);
      end
    end
  end

  // insert position
  logic [RANKS-1:0] higher;
  logic [RANKS-1:0] above;
  logic [RANKS-1:0] match;
  logic [RANKS-1:0] at_or_above_match;
  logic [RANKS-1:0] place;
  logic [RANKS-1:0] move;
  logic             listed;
  logic             insert;

  always_comb begin
    for (int k = 0; k < RANKS; k++) begin
      higher[k] = score_q > view_score[32*k +: 32];
      above[k]  = view_valid[k] && !higher[k];
      match[k]  = view_valid[k] && (view_preamble[6*k +: 6] == preamble_q);
    end

    listed = |match;
    insert = candidate && (listed ? |(match & higher) : !above[RANKS-1]);

    for (int k = 0; k < RANKS; k++) begin
      at_or_above_match[k] = |(match >> k);
      place[k] = !above[k] && (k == 0 || above[k - 1]);
      move[k]  = insert && !above[k] && (!listed || at_or_above_match[k]);
    end
  end

  // candidate register with its insert decision
  logic               cand_valid;
  logic [ENTRIES-1:0] cand_load;
  logic [RANKS-1:0]   cand_place;
  logic [WIDTH-1:0]   cand_data;
  logic               candidate_clk;

  prd_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_load  <= '0;
    end else begin
      cand_valid <= candidate;
      for (int b = 0; b < BEAMS; b++) begin
        for (int k = 0; k < RANKS; k++) begin
          cand_load[RANKS*b + k] <= beam_select[b] && move[k];
        end
      end

      if (!scan_en) begin
        assert ((match & (match - 1'b1)) == '0);
        if (cand_valid) begin
          assert (!candidate);
        end
      end
    end
  end

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_place <= '0;
      cand_data  <= '0;
    end else begin
      cand_place <= place;
      cand_data  <= {flag_q, preamble_q, shift_q, h_q, score_q};
    end
  end

  // entry registers, rank 0 first
  logic [WIDTH-1:0]   entry [ENTRIES];
  logic [ENTRIES-1:0] entry_clk;

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    for (genvar k = 0; k < RANKS; k++) begin : g_rank
      localparam int E = RANKS * b + k;

      logic [WIDTH-1:0] data;

      prd_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (cand_load[E]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[E])
      );

      if (k == 0) begin : g_top
        always_ff @(posedge entry_clk[E] or negedge rst_n) begin
          if (!rst_n) begin
            data <= '0;
          end else begin
            data <= cand_data;
          end
        end
      end else begin : g_lower
        always_ff @(posedge entry_clk[E] or negedge rst_n) begin
          if (!rst_n) begin
            data <= '0;
          end else begin
            data <= cand_place[k] ? cand_data : entry[E - 1];
          end
        end
      end

      assign entry[E] = data;
    end
  end

  // valid bit of the entry one rank up, set for rank 0
  logic [ENTRIES-1:0] valid_above;

  for (genvar b = 0; b < BEAMS; b++) begin : g_valid_above
    assign valid_above[RANKS*b +: RANKS] = {entry_valid[RANKS*b +: RANKS-1], 1'b1};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (sweep_start) begin
      entry_valid <= '0;
    end else begin
      for (int b = 0; b < BEAMS; b++) begin
        for (int k = 0; k < RANKS; k++) begin
          if (cand_load[RANKS*b + k]) begin
            entry_valid[RANKS*b + k] <= cand_place[k] || valid_above[RANKS*b + k];
          end
        end
      end
    end
  end

  // outputs
  for (genvar e = 0; e < ENTRIES; e++) begin : g_out
    assign list_valid[e]           = entry_valid[e];
    assign list_flag[e]            = entry[e][50];
    assign list_preamble[6*e +: 6] = entry[e][49:44];
    assign list_shift[3*e +: 3]    = entry[e][43:41];
    assign list_h[9*e +: 9]        = entry[e][40:32];
    assign list_score[32*e +: 32]  = entry[e][31:0];
  end

endmodule

`default_nettype wire
