`default_nettype none

module prd_hop_gen (
  input  logic        clk,
  input  logic        rst_n,
  // only the assertion reads it: scan shift loads every register
  input  logic        scan_en,

  input  logic        hop_start,
  input  logic [26:0] cell_id,
  input  logic [20:0] rep_index,

  output logic        hop_done,
  output logic [47:0] hop_offsets
);

  localparam logic [10:0] WARMUP_CYCLES = 11'd1600;

  typedef enum logic [1:0] {
    IDLE,
    WARMUP,
    RUN
  } state_t;

  // 2^(digit - 1) mod 11
  function automatic logic [3:0] bit_weight(input logic [3:0] digit);
    case (digit)
      4'd1: bit_weight = 4'd1;
      4'd2: bit_weight = 4'd2;
      4'd3: bit_weight = 4'd4;
      4'd4: bit_weight = 4'd8;
      4'd5: bit_weight = 4'd5;
      4'd6: bit_weight = 4'd10;
      4'd7: bit_weight = 4'd9;
      4'd8: bit_weight = 4'd7;
      4'd9: bit_weight = 4'd3;
      default: bit_weight = 4'd0;
    endcase
  endfunction

  // last repetition needed by any beam
  logic [7:0] first_rep [3];
  logic [7:0] last_rep;
  logic [7:0] max_first_rep;

  always_comb begin
    for (int beam = 0; beam < 3; beam++) begin
      first_rep[beam] = {1'b0, rep_index[7*beam +: 7]};
    end
  end

  assign max_first_rep = (first_rep[0] > first_rep[1])
                       ? ((first_rep[0] > first_rep[2]) ? first_rep[0] : first_rep[2])
                       : ((first_rep[1] > first_rep[2]) ? first_rep[1] : first_rep[2]);
  assign last_rep = max_first_rep + 8'd3;

  state_t      state;
  logic        shifting;
  logic [10:0] warmup_count;
  logic [3:0]  digit;
  logic [7:0]  rep;
  logic [30:0] x1;
  logic [30:0] x2 [3];
  logic [3:0]  residue [3];
  logic [3:0]  hop [3];

  // per-beam sums of this repetition, with the current bit
  logic [3:0] weight;
  logic [4:0] residue_sum [3];
  logic [3:0] residue_next [3];
  logic [4:0] hop_sum [3];
  logic [3:0] hop_next [3];
  logic [7:0] rep_offset [3];

  assign weight = bit_weight(digit);

  always_comb begin
    for (int beam = 0; beam < 3; beam++) begin
      residue_sum[beam] = {1'b0, residue[beam]} + ((x1[0] ^ x2[beam][0]) ? {1'b0, weight} : 5'd0);
      residue_next[beam] = (residue_sum[beam] >= 5'd11) ? 4'(residue_sum[beam] - 5'd11) : residue_sum[beam][3:0];
      hop_sum[beam] = {1'b0, hop[beam]} + {1'b0, residue_next[beam]} + 5'd1;
      hop_next[beam] = (hop_sum[beam] >= 5'd12) ? 4'(hop_sum[beam] - 5'd12) : hop_sum[beam][3:0];
      rep_offset[beam] = rep - first_rep[beam];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      shifting <= 1'b0;
      hop_done <= 1'b0;
      warmup_count <= '0;
      digit <= '0;
      rep <= '0;
      x1 <= '0;
      for (int beam = 0; beam < 3; beam++) begin
        x2[beam] <= '0;
        residue[beam] <= '0;
        hop[beam] <= '0;
      end
      hop_offsets <= '0;
    end else begin
      // shifting is state != IDLE in a flop of its own, so the 124 sequence
      // flops do not load the state register
      if (shifting) begin
        x1 <= {x1[3] ^ x1[0], x1[30:1]};
        for (int beam = 0; beam < 3; beam++) begin
          x2[beam] <= {x2[beam][3] ^ x2[beam][2] ^ x2[beam][1] ^ x2[beam][0], x2[beam][30:1]};
        end
      end else if (hop_start) begin
        x1 <= 31'd1;
        for (int beam = 0; beam < 3; beam++) begin
          x2[beam] <= {22'd0, cell_id[9*beam +: 9]};
        end
      end
      if (!scan_en) begin
        assert (shifting == (state != IDLE));
      end

      case (state)
        WARMUP: begin
          warmup_count <= warmup_count + 11'd1;
          if (warmup_count == WARMUP_CYCLES - 11'd1) begin
            state <= RUN;
          end
        end

        // bit n is 10 rep + digit, and digit 0 is unused
        RUN: begin
          digit <= (digit == 4'd9) ? 4'd0 : digit + 4'd1;
          for (int beam = 0; beam < 3; beam++) begin
            residue[beam] <= residue_next[beam];
          end
          if (digit == 4'd9) begin
            rep <= rep + 8'd1;
            for (int beam = 0; beam < 3; beam++) begin
              residue[beam] <= '0;
              hop[beam] <= hop_next[beam];
              for (int r = 0; r < 4; r++) begin
                if (rep_offset[beam] == 8'(r)) begin
                  hop_offsets[16*beam + 4*r +: 4] <= (rep == 8'd0) ? 4'd0 : hop_next[beam];
                end
              end
            end
            if (rep == last_rep) begin
              hop_done <= 1'b1;
              shifting <= 1'b0;
              state <= IDLE;
            end
          end
        end

        default: begin
          if (hop_start) begin
            hop_done <= 1'b0;
            for (int beam = 0; beam < 3; beam++) begin
              residue[beam] <= '0;
              hop[beam] <= '0;
            end
            warmup_count <= '0;
            digit <= '0;
            rep <= '0;
            shifting <= 1'b1;
            state <= WARMUP;
          end
        end
      endcase
    end
  end

endmodule

`default_nettype wire
