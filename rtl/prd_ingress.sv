`default_nettype none

module prd_ingress (
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // bits 63:60 are ignored in every packet type
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        clk,
  input  logic        rst_n,

  output logic        tone_wr_en,
  output logic        tone_wr_pair,
  output logic        tone_wr_bank,
  output logic [8:0]  tone_wr_addr,
  output logic [1:0]  tone_wr_beam,
  output logic [19:0] tone_wr_data,

  output logic        cfg_wr_en,
  output logic [7:0]  cfg_wr_addr,
  output logic [31:0] cfg_wr_data,
  output logic        cfg_commit,
  output logic        cfg_abort,

  output logic        win_pending,
  output logic        win_pending_pair,
  input  logic        win_take,
  input  logic        sweep_busy,
  input  logic        sweep_pair,
  output logic        win_drop
);

  localparam int DEPTH = 8;

  // fifo word: {tuser, tlast, tdata[59:0]}, tdata[63:60] carries nothing
  localparam int WIDTH = 2 + 1 + 60;

  function automatic logic [3:0] gray(input logic [3:0] value);
    gray = value ^ (value >> 1);
  endfunction

  // front-end resets
  logic fe_reset_n;
  logic ingress_enable;

  // the falling-edge reset output is unused here
  /* verilator lint_off PINCONNECTEMPTY */
  prd_reset_sync u_fe_reset_sync (
    .clk       (fe_clk),
    .rst_in_n  (fe_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fe_reset_n),
    .rst_fall_n()
  );

  // Either reset lowers the ingress enable at once. The enable is released
  // from fe_reset_n, not from the port, so it leaves reset two fe_clk edges
  // after the write pointer and no beat is accepted while the pointer is
  // held: fe_rst_n has one synchronizer, whose output orders both.
  prd_reset_sync u_enable_reset_sync (
    .clk       (fe_clk),
    .rst_in_n  (fe_reset_n & core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ingress_enable),
    .rst_fall_n()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // pointers
  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray;
  logic [3:0] rd_gray_fe;
  logic       full;
  logic       wr_fire;

  for (genvar b = 0; b < 4; b++) begin : g_rd_sync
    prd_sync #(
      .STAGES      (2),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (fe_clk),
      .rst_n (fe_reset_n),
      .d     (rd_gray[b]),
      .q     (rd_gray_fe[b])
    );
  end

  // write side
  assign full          = wr_gray == {~rd_gray_fe[3:2], rd_gray_fe[1:0]};
  assign s_axis_tready = ingress_enable && !full;
  assign wr_fire       = s_axis_tvalid && s_axis_tready;

  always_ff @(posedge fe_clk or negedge fe_reset_n) begin
    if (!fe_reset_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (!ingress_enable) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_fire) begin
      wr_bin  <= wr_bin + 4'd1;
      wr_gray <= gray(wr_bin + 4'd1);
    end
  end

  // storage, no reset: an entry is always written before it is read
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    prd_clock_gate u_gate (
      .clk         (fe_clk),
      .enable      (wr_fire && (wr_bin[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {s_axis_tuser, s_axis_tlast, s_axis_tdata[59:0]};
    end

    assign storage[i] = word;
  end

  // core side synchronizers
  logic       enable_core;
  logic       clear;
  logic [3:0] wr_gray_core;

  prd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ingress_enable),
    .q     (enable_core)
  );

  assign clear = !enable_core;

  // two stages more than the enable, so a front-end reset is seen first
  for (genvar b = 0; b < 4; b++) begin : g_wr_sync
    prd_sync #(
      .STAGES      (4),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_gray[b]),
      .q     (wr_gray_core[b])
    );
  end

  // read pointer
  logic [3:0] rd_bin;
  logic       not_empty;
  logic       load;

  assign not_empty = wr_gray_core != rd_gray;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (load) begin
      rd_bin  <= rd_bin + 4'd1;
      rd_gray <= gray(rd_bin + 4'd1);
    end
  end

  logic [WIDTH-1:0] read_word;

  always_comb begin
    read_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_word = read_word | ({WIDTH{rd_bin[2:0] == 3'(i)}} & storage[i]);
    end
  end

  // beat register
  logic        beat_valid;
  logic [1:0]  beat_user;
  logic        beat_last;
  logic [59:0] beat_data;
  logic        beat_clk;

  prd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_user <= '0;
      beat_last <= 1'b0;
      beat_data <= '0;
    end else begin
      {beat_user, beat_last, beat_data} <= read_word;
    end
  end

  // parser
  typedef enum logic [2:0] {
    PACKET_HUNT,
    PACKET_IDLE,
    PACKET_TONE,
    PACKET_CONFIG,
    PACKET_SKIP
  } packet_t;

  packet_t    state;
  logic [1:0] phase;
  logic [5:0] tone_base;
  logic       win_open;
  logic       win_pair;
  logic [3:0] win_group;
  logic [1:0] win_beam;

  logic       beat_active;
  logic       first;
  logic       beat_start;
  logic       marked;
  logic       window_start;
  logic       tone_beat;
  logic       config_beat;
  logic       new_packet;
  logic [5:0] tone_base_now;
  logic [3:0] packet_group;
  logic [1:0] packet_beam;
  logic       chosen_pair;
  logic       packet_pair;
  logic       last_phase;
  logic       consume;
  logic       packet_end;
  logic       window_end;
  logic       closing;
  logic       closed;
  logic       cut_window;
  logic       bad_length;

  assign beat_active  = beat_valid && !clear;
  assign first        = phase == 2'd0;
  assign marked       = beat_user != 2'b00;
  assign window_start = beat_user == 2'b10;

  always_comb begin
    if (marked) begin
      tone_beat   = window_start;
      config_beat = beat_user == 2'b01;
    end else begin
      tone_beat   = (state == PACKET_TONE) || (state == PACKET_IDLE && win_open);
      config_beat = state == PACKET_CONFIG;
    end
  end

  assign new_packet    = marked || state == PACKET_IDLE;
  assign tone_base_now = new_packet ? 6'd0 : tone_base;
  assign packet_group  = window_start ? 4'd0 : win_group;
  assign packet_beam   = window_start ? 2'd0 : win_beam;

  // write permission, taken from core_clk state at the first write of a
  // window; the parser runs only while no window waits, so only the pair
  // being swept is excluded
  assign chosen_pair = sweep_busy ? !sweep_pair : !win_pair;
  assign packet_pair = (window_start && first) ? chosen_pair : win_pair;

  assign last_phase = !tone_beat || phase == 2'd2 || tone_base_now == 6'd63;
  assign consume    = beat_active && last_phase;

  // packet and window ends of a tone beat
  assign packet_end = tone_base_now == 6'd63;
  assign bad_length = beat_last != packet_end;
  assign window_end = packet_group == 4'd15 && packet_beam == 2'd2;
  assign closing    = consume && tone_beat && packet_end && beat_last && window_end;

  // a marked beat ends an open tone packet, a window start ends an open window
  assign beat_start = beat_active && first;
  assign cut_window = beat_start && marked && win_open && (state == PACKET_TONE || window_start);

  assign load = not_empty && !clear && !win_pending && !closing && !closed
                && (!beat_valid || consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (clear) begin
      beat_valid <= 1'b0;
    end else if (load) begin
      beat_valid <= 1'b1;
    end else if (consume) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (clear || consume) begin
      phase <= '0;
    end else if (beat_active) begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= PACKET_HUNT;
      tone_base <= '0;
    end else if (clear) begin
      state     <= PACKET_HUNT;
      tone_base <= '0;
    end else if (consume) begin
      tone_base <= tone_base_now + 6'd3;
      if (tone_beat) begin
        if (beat_last) begin
          state <= PACKET_IDLE;
        end else if (packet_end) begin
          state <= PACKET_SKIP;
        end else begin
          state <= PACKET_TONE;
        end
      end else if (config_beat) begin
        if (beat_last) begin
          state <= PACKET_IDLE;
        end else begin
          state <= PACKET_CONFIG;
        end
      end else if (!marked && state == PACKET_HUNT) begin
        state <= PACKET_HUNT;
      end else if (beat_last) begin
        state <= PACKET_IDLE;
      end else begin
        state <= PACKET_SKIP;
      end
    end
  end

  // window bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_open  <= 1'b0;
      win_pair  <= 1'b1;
      win_group <= '0;
      win_beam  <= '0;
    end else if (clear) begin
      win_open <= 1'b0;
    end else begin
      if (cut_window) begin
        win_open <= 1'b0;
      end

      if (beat_start && window_start) begin
        win_open  <= 1'b1;
        win_pair  <= chosen_pair;
        win_group <= '0;
        win_beam  <= '0;
      end

      if (consume && tone_beat) begin
        if (bad_length || closing) begin
          win_open <= 1'b0;
        end else if (packet_end) begin
          win_group <= packet_group + {3'd0, packet_beam == 2'd2};
          win_beam  <= (packet_beam == 2'd2) ? 2'd0 : packet_beam + 2'd1;
        end
      end
    end
  end

  // the window waits from the cycle after its last tone write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed <= 1'b0;
    end else begin
      closed <= closing;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_pending      <= 1'b0;
      win_pending_pair <= 1'b0;
    end else if (closed) begin
      win_pending      <= 1'b1;
      win_pending_pair <= win_pair;
    end else if (win_take) begin
      win_pending      <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_drop <= 1'b0;
    end else begin
      win_drop <= (clear && win_open)
                  || cut_window
                  || (consume && tone_beat && bad_length);
    end
  end

  // configuration writes, committed the cycle after the last beat
  assign cfg_wr_en   = beat_active && config_beat;
  assign cfg_wr_addr = beat_data[39:32];
  assign cfg_wr_data = beat_data[31:0];
  assign cfg_abort   = clear || (beat_start && marked && state == PACKET_CONFIG);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_commit <= 1'b0;
    end else begin
      cfg_commit <= beat_active && config_beat && beat_last;
    end
  end

  // tone writes
  logic [5:0]  tone_index;
  logic [19:0] tone_slot;

  assign tone_index = tone_base_now + {4'd0, phase};

  always_comb begin
    case (phase)
      2'd1:    tone_slot = beat_data[39:20];
      2'd2:    tone_slot = beat_data[59:40];
      default: tone_slot = beat_data[19:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_wr_en   <= 1'b0;
      tone_wr_pair <= 1'b0;
      tone_wr_bank <= 1'b0;
      tone_wr_addr <= '0;
      tone_wr_beam <= '0;
      tone_wr_data <= '0;
    end else begin
      tone_wr_en   <= beat_active && tone_beat;
      tone_wr_pair <= packet_pair;
      tone_wr_bank <= packet_group[0];
      tone_wr_addr <= {packet_group[3:1], tone_index};
      tone_wr_beam <= packet_beam;
      tone_wr_data <= tone_slot;

      // never into the pair being swept or the waiting pair; no assertion
      // on functional state holds while scan_en loads every register
      if (tone_wr_en && !scan_en) begin
        assert (!(sweep_busy && sweep_pair == tone_wr_pair));
        assert (!(win_pending && win_pending_pair == tone_wr_pair));
      end
    end
  end

endmodule

`default_nettype wire
