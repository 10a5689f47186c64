`default_nettype none

module prd_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  // reset of the falling-edge registers at the macro inputs
  input  logic        rst_fall_n,
  input  logic        scan_en,
  input  logic        clock_en,

  input  logic        bc_acc,
  input  logic [12:0] bc_di,
  input  logic [12:0] bc_dq,
  input  logic        bc_neg,
  input  logic [3:0]  bc_pair,
  input  logic [5:0]  bc_preamble,
  input  logic        bc_buf,
  input  logic [2:0]  bc_shift,
  input  logic [8:0]  bc_hbase,
  input  logic        bc_ro,
  input  logic        bc_ro_live,
  input  logic [5:0]  bc_ro_preamble,
  input  logic        bc_ro_class6,
  input  logic [1:0]  bc_ro_beam,
  input  logic [2:0]  bc_ro_shift,
  input  logic [8:0]  bc_ro_hbase,
  input  logic        bc_inject,
  input  logic [2:0]  bc_inject_lane,
  input  logic [4:0]  bc_inject_bit,

  output logic        res_valid,
  output logic [1:0]  res_beam,
  output logic [5:0]  res_preamble,
  output logic [2:0]  res_shift,
  output logic [8:0]  res_h,
  output logic [31:0] res_score,
  output logic        res_upper,
  output logic        res_flag,
  output logic        mismatch
);

  localparam logic [9:0] LANE_OFFSET = 10'(LANE);
  localparam logic [2:0] LANE_INDEX = 3'(LANE);

  // round(1024 cos(2 pi k / 256)) for k = 0 to 64
  function automatic logic [10:0] quarter_cos(input logic [6:0] k);
    case (k)
      7'd0: quarter_cos = 11'd1024;
      7'd1: quarter_cos = 11'd1024;
      7'd2: quarter_cos = 11'd1023;
      7'd3: quarter_cos = 11'd1021;
      7'd4: quarter_cos = 11'd1019;
      7'd5: quarter_cos = 11'd1016;
      7'd6: quarter_cos = 11'd1013;
      7'd7: quarter_cos = 11'd1009;
      7'd8: quarter_cos = 11'd1004;
      7'd9: quarter_cos = 11'd999;
      7'd10: quarter_cos = 11'd993;
      7'd11: quarter_cos = 11'd987;
      7'd12: quarter_cos = 11'd980;
      7'd13: quarter_cos = 11'd972;
      7'd14: quarter_cos = 11'd964;
      7'd15: quarter_cos = 11'd955;
      7'd16: quarter_cos = 11'd946;
      7'd17: quarter_cos = 11'd936;
      7'd18: quarter_cos = 11'd926;
      7'd19: quarter_cos = 11'd915;
      7'd20: quarter_cos = 11'd903;
      7'd21: quarter_cos = 11'd891;
      7'd22: quarter_cos = 11'd878;
      7'd23: quarter_cos = 11'd865;
      7'd24: quarter_cos = 11'd851;
      7'd25: quarter_cos = 11'd837;
      7'd26: quarter_cos = 11'd822;
      7'd27: quarter_cos = 11'd807;
      7'd28: quarter_cos = 11'd792;
      7'd29: quarter_cos = 11'd775;
      7'd30: quarter_cos = 11'd759;
      7'd31: quarter_cos = 11'd742;
      7'd32: quarter_cos = 11'd724;
      7'd33: quarter_cos = 11'd706;
      7'd34: quarter_cos = 11'd688;
      7'd35: quarter_cos = 11'd669;
      7'd36: quarter_cos = 11'd650;
      7'd37: quarter_cos = 11'd630;
      7'd38: quarter_cos = 11'd610;
      7'd39: quarter_cos = 11'd590;
      7'd40: quarter_cos = 11'd569;
      7'd41: quarter_cos = 11'd548;
      7'd42: quarter_cos = 11'd526;
      7'd43: quarter_cos = 11'd505;
      7'd44: quarter_cos = 11'd483;
      7'd45: quarter_cos = 11'd460;
      7'd46: quarter_cos = 11'd438;
      7'd47: quarter_cos = 11'd415;
      7'd48: quarter_cos = 11'd392;
      7'd49: quarter_cos = 11'd369;
      7'd50: quarter_cos = 11'd345;
      7'd51: quarter_cos = 11'd321;
      7'd52: quarter_cos = 11'd297;
      7'd53: quarter_cos = 11'd273;
      7'd54: quarter_cos = 11'd249;
      7'd55: quarter_cos = 11'd224;
      7'd56: quarter_cos = 11'd200;
      7'd57: quarter_cos = 11'd175;
      7'd58: quarter_cos = 11'd150;
      7'd59: quarter_cos = 11'd125;
      7'd60: quarter_cos = 11'd100;
      7'd61: quarter_cos = 11'd75;
      7'd62: quarter_cos = 11'd50;
      7'd63: quarter_cos = 11'd25;
      7'd64: quarter_cos = 11'd0;
      default: quarter_cos = 11'd0;
    endcase
  endfunction

  // earlier group of each pair
  function automatic logic [3:0] pair_group(input logic [3:0] pair);
    case (pair)
      4'd1: pair_group = 4'd1;
      4'd2: pair_group = 4'd2;
      4'd3: pair_group = 4'd4;
      4'd4: pair_group = 4'd5;
      4'd5: pair_group = 4'd6;
      4'd6: pair_group = 4'd8;
      4'd7: pair_group = 4'd9;
      4'd8: pair_group = 4'd10;
      4'd9: pair_group = 4'd12;
      4'd10: pair_group = 4'd13;
      4'd11: pair_group = 4'd14;
      default: pair_group = 4'd0;
    endcase
  endfunction

  function automatic logic [12:0] saturate_term(input logic [15:0] scaled);
    if (!scaled[15] && scaled > 16'd4095) begin
      saturate_term = 13'd4095;
    end else if (scaled[15] && scaled < 16'hf001) begin
      saturate_term = 13'h1001;
    end else begin
      saturate_term = scaled[12:0];
    end
  endfunction

  // each cross product appears once, doubled by its weight
  function automatic logic [15:0] square8(input logic [7:0] value);
    logic [15:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      result = result + (16'(value[i]) << (2 * i));
      for (int j = i + 1; j < 8; j++) begin
        result = result + (16'(value[i] & value[j]) << (i + j + 1));
      end
    end
    return result;
  endfunction

  typedef struct packed {
    logic       acc;
    logic       neg;
    logic       class6;
    logic       first;
    logic       flag_first;
    logic [5:0] preamble;
    logic       buffer;
    logic       inject;
    logic       ro;
    logic       ro_ok;
    logic       ro_class6;
    logic [5:0] ro_preamble;
  } tag_t;

  logic gclk;

  prd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_en),
    .test_enable(scan_en),
    .gated_clk(gclk)
  );

  // lane input register
  logic        in_acc;
  logic [12:0] in_di;
  logic [12:0] in_dq;
  logic        in_neg;
  logic [3:0]  in_pair;
  logic [5:0]  in_preamble;
  logic        in_buf;
  // the phase needs the shift only modulo 4
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  in_shift;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  in_hbase;
  logic        in_ro;
  logic        in_ro_live;
  logic [5:0]  in_ro_preamble;
  logic        in_ro_class6;
  logic [1:0]  in_ro_beam;
  logic [2:0]  in_ro_shift;
  logic [8:0]  in_ro_hbase;
  logic        in_inject;
  logic [2:0]  in_inject_lane;
  logic [4:0]  in_inject_bit;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_acc <= 1'b0;
      in_di <= '0;
      in_dq <= '0;
      in_neg <= 1'b0;
      in_pair <= '0;
      in_preamble <= '0;
      in_buf <= 1'b0;
      in_shift <= '0;
      in_hbase <= '0;
      in_ro <= 1'b0;
      in_ro_live <= 1'b0;
      in_ro_preamble <= '0;
      in_ro_class6 <= 1'b0;
      in_ro_beam <= '0;
      in_ro_shift <= '0;
      in_ro_hbase <= '0;
      in_inject <= 1'b0;
      in_inject_lane <= '0;
      in_inject_bit <= '0;
    end else begin
      in_acc <= bc_acc;
      in_di <= bc_di;
      in_dq <= bc_dq;
      in_neg <= bc_neg;
      in_pair <= bc_pair;
      in_preamble <= bc_preamble;
      in_buf <= bc_buf;
      in_shift <= bc_shift;
      in_hbase <= bc_hbase;
      in_ro <= bc_ro;
      in_ro_live <= bc_ro_live;
      in_ro_preamble <= bc_ro_preamble;
      in_ro_class6 <= bc_ro_class6;
      in_ro_beam <= bc_ro_beam;
      in_ro_shift <= bc_ro_shift;
      in_ro_hbase <= bc_ro_hbase;
      in_inject <= bc_inject;
      in_inject_lane <= bc_inject_lane;
      in_inject_bit <= bc_inject_bit;
    end
  end

  // hypothesis and phase
  logic [8:0]        hypothesis;
  logic [9:0]        ro_hypothesis;
  logic [4:0]        coarse_phase;
  logic signed [7:0] drift;
  logic signed [7:0] group;
  logic [7:0]        drift_phase;
  logic [7:0]        theta;
  tag_t              in_tag;

  assign hypothesis = in_hbase + LANE_OFFSET[8:0];
  assign ro_hypothesis = {1'b0, in_ro_hbase} + LANE_OFFSET;
  assign coarse_phase = {in_shift[1:0], 3'b000} + hypothesis[8:4];
  assign drift = {{5{~hypothesis[3]}}, hypothesis[2:0]};
  assign group = {4'b0000, pair_group(in_pair)};
  assign drift_phase = 8'(drift * group);
  assign theta = {coarse_phase, 3'b000} + drift_phase;

  assign in_tag.acc = in_acc;
  assign in_tag.neg = in_neg;
  assign in_tag.class6 = (in_pair == 4'd1) || (in_pair == 4'd4) || (in_pair == 4'd7) || (in_pair == 4'd10);
  assign in_tag.first = (in_pair < 4'd2);
  assign in_tag.flag_first = (in_pair == 4'd0);
  assign in_tag.preamble = in_preamble;
  assign in_tag.buffer = in_buf;
  assign in_tag.inject = in_acc && in_inject && (in_inject_lane == LANE_INDEX);
  assign in_tag.ro = in_ro;
  assign in_tag.ro_ok = in_ro && in_ro_live && !ro_hypothesis[9];
  assign in_tag.ro_class6 = in_ro_class6;
  assign in_tag.ro_preamble = in_ro_preamble;

  // tags of each stage
  tag_t [9:1] tags;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 9; stage++) begin
        tags[stage] <= '0;
      end
    end else begin
      tags[1] <= in_tag;
      for (int stage = 2; stage <= 9; stage++) begin
        tags[stage] <= tags[stage-1];
      end
    end
  end

  // bit to invert, held until the term reaches the adder
  logic [4:0] inject_bit;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      inject_bit <= '0;
    end else if (in_inject) begin
      inject_bit <= in_inject_bit;
    end
  end

  // phase, then coefficient magnitudes
  logic [7:0]         s1_theta;
  logic signed [12:0] s1_di;
  logic signed [12:0] s1_dq;
  logic [10:0]        s2_cos;
  logic [10:0]        s2_sin;
  logic [1:0]         s2_quadrant;
  logic signed [12:0] s2_di;
  logic signed [12:0] s2_dq;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1_theta <= '0;
      s1_di <= '0;
      s1_dq <= '0;
      s2_cos <= '0;
      s2_sin <= '0;
      s2_quadrant <= '0;
      s2_di <= '0;
      s2_dq <= '0;
    end else begin
      s1_theta <= theta;
      s1_di <= in_di;
      s1_dq <= in_dq;
      s2_cos <= quarter_cos({1'b0, s1_theta[5:0]});
      s2_sin <= quarter_cos(7'd64 - {1'b0, s1_theta[5:0]});
      s2_quadrant <= s1_theta[7:6];
      s2_di <= s1_di;
      s2_dq <= s1_dq;
    end
  end

  // rotation by three products: C (DI + DQ), DI (-S - C) and DQ (C - S)
  logic signed [11:0] magnitude_sum;
  logic signed [11:0] magnitude_difference;
  logic signed [11:0] coefficient_c;
  logic signed [11:0] coefficient_p;
  logic signed [11:0] coefficient_m;

  assign magnitude_sum = {1'b0, s2_cos} + {1'b0, s2_sin};
  assign magnitude_difference = {1'b0, s2_cos} - {1'b0, s2_sin};

  always_comb begin
    case (s2_quadrant)
      2'd0: begin
        coefficient_c = {1'b0, s2_cos};
        coefficient_p = magnitude_difference;
        coefficient_m = -magnitude_sum;
      end
      2'd1: begin
        coefficient_c = -{1'b0, s2_sin};
        coefficient_p = -magnitude_sum;
        coefficient_m = -magnitude_difference;
      end
      2'd2: begin
        coefficient_c = -{1'b0, s2_cos};
        coefficient_p = -magnitude_difference;
        coefficient_m = magnitude_sum;
      end
      default: begin
        coefficient_c = {1'b0, s2_sin};
        coefficient_p = magnitude_sum;
        coefficient_m = magnitude_difference;
      end
    endcase
  end

  logic signed [11:0] s3_c;
  logic signed [11:0] s3_p;
  logic signed [11:0] s3_m;
  logic signed [12:0] s3_di;
  logic signed [12:0] s3_dq;
  logic signed [13:0] s3_dsum;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s3_c <= '0;
      s3_p <= '0;
      s3_m <= '0;
      s3_di <= '0;
      s3_dq <= '0;
      s3_dsum <= '0;
    end else begin
      s3_c <= coefficient_c;
      s3_p <= coefficient_p;
      s3_m <= coefficient_m;
      s3_di <= s2_di;
      s3_dq <= s2_dq;
      s3_dsum <= 14'(s2_di) + 14'(s2_dq);
    end
  end

  // products split at bit 7 of the difference operand, summed in the next stage
  logic signed [6:0]  dsum_high;
  logic signed [7:0]  dsum_low;
  logic signed [5:0]  di_high;
  logic signed [7:0]  di_low;
  logic signed [5:0]  dq_high;
  logic signed [7:0]  dq_low;

  assign dsum_high = s3_dsum[13:7];
  assign dsum_low = {1'b0, s3_dsum[6:0]};
  assign di_high = s3_di[12:7];
  assign di_low = {1'b0, s3_di[6:0]};
  assign dq_high = s3_dq[12:7];
  assign dq_low = {1'b0, s3_dq[6:0]};

  logic signed [18:0] s4_k1_high;
  logic signed [19:0] s4_k1_low;
  logic signed [17:0] s4_k2_high;
  logic signed [19:0] s4_k2_low;
  logic signed [17:0] s4_k3_high;
  logic signed [19:0] s4_k3_low;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s4_k1_high <= '0;
      s4_k1_low <= '0;
      s4_k2_high <= '0;
      s4_k2_low <= '0;
      s4_k3_high <= '0;
      s4_k3_low <= '0;
    end else begin
      s4_k1_high <= s3_c * dsum_high;
      s4_k1_low <= s3_c * dsum_low;
      s4_k2_high <= di_high * s3_m;
      s4_k2_low <= di_low * s3_m;
      s4_k3_high <= dq_high * s3_p;
      s4_k3_low <= dq_low * s3_p;
    end
  end

  // rounded and scaled by 1/1024, exact because the true sums fit 24 bits
  logic [25:0] k1;
  logic [25:0] k2;
  logic [25:0] k3;
  logic [15:0] s5_rotated_i;
  logic [15:0] s5_rotated_q;

  assign k1 = (26'(s4_k1_high) << 7) + 26'(s4_k1_low);
  assign k2 = (26'(s4_k2_high) << 7) + 26'(s4_k2_low);
  assign k3 = (26'(s4_k3_high) << 7) + 26'(s4_k3_low);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s5_rotated_i <= '0;
      s5_rotated_q <= '0;
    end else begin
      s5_rotated_i <= 16'((k1 - k3 + 26'd512) >> 10);
      s5_rotated_q <= 16'((k1 + k2 + 26'd512) >> 10);
    end
  end

  logic [12:0] term_i;
  logic [12:0] term_q;

  assign term_i = saturate_term(s5_rotated_i);
  assign term_q = tags[5].neg ? -saturate_term(s5_rotated_q) : saturate_term(s5_rotated_q);

  // accumulator read, issued so that the word arrives with the term
  logic       read_en;
  logic [7:0] read_addr;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      read_addr <= '0;
    end else begin
      read_en <= tags[3].ro || (tags[3].acc && !tags[3].first);
      if (tags[3].ro) begin
        read_addr <= {!tags[3].buffer, tags[3].ro_class6, tags[3].ro_preamble};
      end else begin
        read_addr <= {tags[3].buffer, tags[3].class6, tags[3].preamble};
      end
    end
  end

  logic [31:0] read_data;
  logic [31:0] s6_word;
  logic [12:0] s6_ti;
  logic [12:0] s6_tq;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s6_word <= '0;
      s6_ti <= '0;
      s6_tq <= '0;
    end else begin
      s6_word <= read_data;
      s6_ti <= term_i;
      s6_tq <= term_q;
    end
  end

  // checked accumulation
  logic [31:0] operand_x;
  logic [31:0] operand_y;
  logic [31:0] sum;
  logic [31:0] inject_mask;

  assign operand_x = tags[6].first ? 32'd0 : s6_word;
  assign operand_y = {{3{s6_tq[12]}}, s6_tq, {3{s6_ti[12]}}, s6_ti};
  assign sum[15:0] = operand_x[15:0] + operand_y[15:0];
  assign sum[31:16] = operand_x[31:16] + operand_y[31:16];
  assign inject_mask = tags[6].inject ? (32'd1 << inject_bit) : 32'd0;

  logic [31:0] s7_x;
  logic [31:0] s7_y;
  logic [31:0] s7_z;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s7_x <= '0;
      s7_y <= '0;
      s7_z <= '0;
    end else begin
      s7_x <= operand_x;
      s7_y <= operand_y;
      s7_z <= sum ^ inject_mask;
    end
  end

  // the check subtracts on its own path, so it must stay apart from the adder
  logic [15:0] check_i;
  logic [15:0] check_q;
  logic        s8_mismatch;
  logic [7:0]  write_addr;

  assign check_i = s7_z[15:0] - s7_y[15:0];
  assign check_q = s7_z[31:16] - s7_y[31:16];
  assign write_addr = {tags[7].buffer, tags[7].class6, tags[7].preamble};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s8_mismatch <= 1'b0;
    end else begin
      s8_mismatch <= tags[7].acc && ((check_i != s7_x[15:0]) || (check_q != s7_x[31:16]));

      // the schedule keeps the two ports on different words (outside scan
      // shift, which loads every register)
      if (!scan_en) begin
        assert (!(read_en && tags[7].acc && (read_addr == write_addr)));
      end
    end
  end

  assign mismatch = s8_mismatch;

  // flags, one per buffer and preamble
  logic [1:0][47:0] flags;
  logic [1:0][47:0] flag_select;
  logic [1:0][47:0] flag_clear;
  logic [1:0][47:0] flag_set;
  logic             flag_buffer;
  logic [5:0]       flag_preamble;
  logic             result_buffer;
  logic [5:0]       result_preamble;

  assign flag_buffer = tags[8].buffer;
  assign flag_preamble = tags[8].preamble;
  assign result_buffer = !tags[9].buffer;
  assign result_preamble = tags[9].ro_preamble;

  always_comb begin
    flag_select = '0;
    if (flag_buffer) begin
      flag_select[1][flag_preamble] = tags[8].acc;
    end else begin
      flag_select[0][flag_preamble] = tags[8].acc;
    end
  end

  assign flag_clear = tags[8].flag_first ? flag_select : '0;
  assign flag_set = s8_mismatch ? flag_select : '0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
    end
  end

  // readout squares from byte halves: x^2 = h^2 2^16 + h l 2^9 + l^2
  logic signed [15:0] word_i;
  logic signed [15:0] word_q;
  logic signed [7:0]  i_high;
  logic signed [7:0]  q_high;
  logic signed [8:0]  i_low;
  logic signed [8:0]  q_low;
  logic [7:0]         i_high_magnitude;
  logic [7:0]         q_high_magnitude;

  assign word_i = s6_word[15:0];
  assign word_q = s6_word[31:16];
  assign i_high = s6_word[15:8];
  assign q_high = s6_word[31:24];
  assign i_low = {1'b0, s6_word[7:0]};
  assign q_low = {1'b0, s6_word[23:16]};
  assign i_high_magnitude = i_high[7] ? -i_high : i_high;
  assign q_high_magnitude = q_high[7] ? -q_high : q_high;

  logic [15:0]        s7_i_high;
  logic signed [16:0] s7_i_cross;
  logic [15:0]        s7_i_low;
  logic [15:0]        s7_q_high;
  logic signed [16:0] s7_q_cross;
  logic [15:0]        s7_q_low;
  logic [3:0]         upper;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s7_i_high <= '0;
      s7_i_cross <= '0;
      s7_i_low <= '0;
      s7_q_high <= '0;
      s7_q_cross <= '0;
      s7_q_low <= '0;
      upper <= '0;
    end else begin
      s7_i_high <= square8(i_high_magnitude);
      s7_i_cross <= i_high * i_low;
      s7_i_low <= square8(s6_word[7:0]);
      s7_q_high <= square8(q_high_magnitude);
      s7_q_cross <= q_high * q_low;
      s7_q_low <= square8(s6_word[23:16]);
      upper <= {upper[2:0], word_i > word_q};
    end
  end

  // I^2 + Q^2 of each word, then the class-6 word's squares added to the
  // class-1 word's on the next cycle
  logic [31:0] s8_square;
  logic [32:0] score_sum;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s8_square <= '0;
      score_sum <= '0;
    end else begin
      s8_square <= 32'((33'(s7_i_high) << 16) + (33'(s7_i_cross) << 9) + 33'(s7_i_low)
                     + (33'(s7_q_high) << 16) + (33'(s7_q_cross) << 9) + 33'(s7_q_low));
      score_sum <= {1'b0, s8_square} + (tags[8].ro_class6 ? {1'b0, score_sum[31:0]} : 33'd0);
    end
  end

  // upper[k] is I > Q of the word in stage 7 + k, so upper[3] belongs to the
  // class-1 word when tags[9] holds the class-6 word
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_beam <= '0;
      res_preamble <= '0;
      res_shift <= '0;
      res_h <= '0;
      res_score <= '0;
      res_upper <= 1'b0;
      res_flag <= 1'b0;
    end else begin
      res_valid <= tags[9].ro_ok && tags[9].ro_class6;
      res_beam <= in_ro_beam;
      res_preamble <= result_preamble;
      res_shift <= in_ro_shift;
      res_h <= ro_hypothesis[8:0];
      res_score <= score_sum[32] ? 32'hffffffff : score_sum[31:0];
      res_upper <= upper[3];
      res_flag <= result_buffer ? flags[1][result_preamble] : flags[0][result_preamble];
    end
  end

  // accumulator
  prd_sram_acc u_acc (
    .clk(gclk),
    .rst_n(rst_fall_n),
    .scan_en(scan_en),
    .a_en(read_en),
    .a_addr(read_addr),
    .a_dout(read_data),
    .b_en(tags[7].acc),
    .b_addr(write_addr),
    .b_din(s7_z)
  );

endmodule

`default_nettype wire
