`default_nettype none

module prd #(
  parameter int LANES = 3
) (
  input  logic [63:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        core_clk,
  input  logic        fe_clk,
  input  logic        core_rst_n,
  input  logic        fe_rst_n,

  input  logic        test_mode,
  input  logic        scan_en,
  // scan_in and scan_out are rewired by the scan stage of the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // core reset
  logic rst_n;
  logic rst_fall_n;

  prd_reset_sync #(.FALL_STAGE(1'b1)) u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n),
    .rst_fall_n(rst_fall_n)
  );

  // ingress
  logic        tone_wr_en;
  logic        tone_wr_pair;
  logic        tone_wr_bank;
  logic [8:0]  tone_wr_addr;
  logic [1:0]  tone_wr_beam;
  logic [19:0] tone_wr_data;
  logic        cfg_wr_en;
  logic [7:0]  cfg_wr_addr;
  logic [31:0] cfg_wr_data;
  logic        cfg_commit;
  logic        cfg_abort;
  logic        win_pending;
  logic        win_pending_pair;
  logic        win_take;
  logic        win_drop;
  logic        sweep_busy;
  logic        sweep_pair;

  prd_ingress u_ingress (
    .fe_clk           (fe_clk),
    .fe_rst_n         (fe_rst_n),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .clk              (core_clk),
    .rst_n            (rst_n),
    .tone_wr_en       (tone_wr_en),
    .tone_wr_pair     (tone_wr_pair),
    .tone_wr_bank     (tone_wr_bank),
    .tone_wr_addr     (tone_wr_addr),
    .tone_wr_beam     (tone_wr_beam),
    .tone_wr_data     (tone_wr_data),
    .cfg_wr_en        (cfg_wr_en),
    .cfg_wr_addr      (cfg_wr_addr),
    .cfg_wr_data      (cfg_wr_data),
    .cfg_commit       (cfg_commit),
    .cfg_abort        (cfg_abort),
    .win_pending      (win_pending),
    .win_pending_pair (win_pending_pair),
    .win_take         (win_take),
    .sweep_busy       (sweep_busy),
    .sweep_pair       (sweep_pair),
    .win_drop         (win_drop)
  );

  // configuration
  logic [31:0] threshold;
  logic [26:0] cell_id;
  logic [20:0] rep_index;
  logic [2:0]  beam_enable;
  logic [2:0]  shift_first;
  logic [2:0]  shift_last;
  logic        inject_enable;
  logic [2:0]  inject_lane;
  logic [3:0]  inject_pair;
  logic [5:0]  inject_preamble;
  logic [4:0]  inject_bit;
  logic [11:0] inject_step;

  prd_config u_config (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_wr_en       (cfg_wr_en),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .cfg_commit      (cfg_commit),
    .cfg_abort       (cfg_abort),
    .win_take        (win_take),
    .threshold       (threshold),
    .cell_id         (cell_id),
    .rep_index       (rep_index),
    .beam_enable     (beam_enable),
    .shift_first     (shift_first),
    .shift_last      (shift_last),
    .inject_enable   (inject_enable),
    .inject_lane     (inject_lane),
    .inject_pair     (inject_pair),
    .inject_preamble (inject_preamble),
    .inject_bit      (inject_bit),
    .inject_step     (inject_step)
  );

  // sweep control and hop generator
  logic        sweep_start;
  logic        sweep_done;
  logic        sweep_run;
  logic        report_done;
  logic        hop_start;
  logic        hop_done;
  logic [47:0] hop_offsets;
  logic        tone_rd_en;
  logic        tone_rd_pair;
  logic [8:0]  tone_rd_addr_even;
  logic [8:0]  tone_rd_addr_odd;
  logic [1:0]  sel_beam;
  logic        sel_swap;
  logic        tag_acc;
  logic        tag_neg;
  logic [3:0]  tag_pair;
  logic [5:0]  tag_preamble;
  logic        tag_buf;
  logic [2:0]  tag_shift;
  logic [8:0]  tag_hbase;
  logic        tag_ro;
  logic        tag_ro_live;
  logic [5:0]  tag_ro_preamble;
  logic        tag_ro_class6;
  logic [1:0]  tag_ro_beam;
  logic [2:0]  tag_ro_shift;
  logic [8:0]  tag_ro_hbase;
  logic        tag_inject;
  logic [2:0]  tag_inject_lane;
  logic [4:0]  tag_inject_bit;

  prd_sweep_ctrl #(
    .LANES (LANES)
  ) u_sweep_ctrl (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .win_pending       (win_pending),
    .win_pending_pair  (win_pending_pair),
    .win_take          (win_take),
    .sweep_busy        (sweep_busy),
    .sweep_pair        (sweep_pair),
    .sweep_start       (sweep_start),
    .sweep_done        (sweep_done),
    .sweep_run         (sweep_run),
    .report_done       (report_done),
    .beam_enable       (beam_enable),
    .shift_first       (shift_first),
    .shift_last        (shift_last),
    .inject_enable     (inject_enable),
    .inject_lane       (inject_lane),
    .inject_pair       (inject_pair),
    .inject_preamble   (inject_preamble),
    .inject_bit        (inject_bit),
    .inject_step       (inject_step),
    .hop_start         (hop_start),
    .hop_done          (hop_done),
    .hop_offsets       (hop_offsets),
    .tone_rd_en        (tone_rd_en),
    .tone_rd_pair      (tone_rd_pair),
    .tone_rd_addr_even (tone_rd_addr_even),
    .tone_rd_addr_odd  (tone_rd_addr_odd),
    .sel_beam          (sel_beam),
    .sel_swap          (sel_swap),
    .tag_acc           (tag_acc),
    .tag_neg           (tag_neg),
    .tag_pair          (tag_pair),
    .tag_preamble      (tag_preamble),
    .tag_buf           (tag_buf),
    .tag_shift         (tag_shift),
    .tag_hbase         (tag_hbase),
    .tag_ro            (tag_ro),
    .tag_ro_live       (tag_ro_live),
    .tag_ro_preamble   (tag_ro_preamble),
    .tag_ro_class6     (tag_ro_class6),
    .tag_ro_beam       (tag_ro_beam),
    .tag_ro_shift      (tag_ro_shift),
    .tag_ro_hbase      (tag_ro_hbase),
    .tag_inject        (tag_inject),
    .tag_inject_lane   (tag_inject_lane),
    .tag_inject_bit    (tag_inject_bit)
  );

  prd_hop_gen u_hop_gen (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .hop_start   (hop_start),
    .cell_id     (cell_id),
    .rep_index   (rep_index),
    .hop_done    (hop_done),
    .hop_offsets (hop_offsets)
  );

  // tone buffer
  logic [63:0] tone_even;
  logic [63:0] tone_odd;

  prd_tone_buffer u_tone_buffer (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .rst_fall_n        (rst_fall_n),
    .scan_en           (scan_en),
    .tone_wr_en        (tone_wr_en),
    .tone_wr_pair      (tone_wr_pair),
    .tone_wr_bank      (tone_wr_bank),
    .tone_wr_addr      (tone_wr_addr),
    .tone_wr_beam      (tone_wr_beam),
    .tone_wr_data      (tone_wr_data),
    .tone_rd_en        (tone_rd_en),
    .tone_rd_pair      (tone_rd_pair),
    .tone_rd_addr_even (tone_rd_addr_even),
    .tone_rd_addr_odd  (tone_rd_addr_odd),
    .tone_even         (tone_even),
    .tone_odd          (tone_odd)
  );

  // difference former
  logic        bc_acc;
  logic [12:0] bc_di;
  logic [12:0] bc_dq;
  logic        bc_neg;
  logic [3:0]  bc_pair;
  logic [5:0]  bc_preamble;
  logic        bc_buf;
  logic [2:0]  bc_shift;
  logic [8:0]  bc_hbase;
  logic        bc_ro;
  logic        bc_ro_live;
  logic [5:0]  bc_ro_preamble;
  logic        bc_ro_class6;
  logic [1:0]  bc_ro_beam;
  logic [2:0]  bc_ro_shift;
  logic [8:0]  bc_ro_hbase;
  logic        bc_inject;
  logic [2:0]  bc_inject_lane;
  logic [4:0]  bc_inject_bit;

  prd_diff_former u_diff_former (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clock_en        (sweep_run),
    .tone_even       (tone_even),
    .tone_odd        (tone_odd),
    .sel_beam        (sel_beam),
    .sel_swap        (sel_swap),
    .tag_acc         (tag_acc),
    .tag_neg         (tag_neg),
    .tag_pair        (tag_pair),
    .tag_preamble    (tag_preamble),
    .tag_buf         (tag_buf),
    .tag_shift       (tag_shift),
    .tag_hbase       (tag_hbase),
    .tag_ro          (tag_ro),
    .tag_ro_live     (tag_ro_live),
    .tag_ro_preamble (tag_ro_preamble),
    .tag_ro_class6   (tag_ro_class6),
    .tag_ro_beam     (tag_ro_beam),
    .tag_ro_shift    (tag_ro_shift),
    .tag_ro_hbase    (tag_ro_hbase),
    .tag_inject      (tag_inject),
    .tag_inject_lane (tag_inject_lane),
    .tag_inject_bit  (tag_inject_bit),
    .bc_acc          (bc_acc),
    .bc_di           (bc_di),
    .bc_dq           (bc_dq),
    .bc_neg          (bc_neg),
    .bc_pair         (bc_pair),
    .bc_preamble     (bc_preamble),
    .bc_buf          (bc_buf),
    .bc_shift        (bc_shift),
    .bc_hbase        (bc_hbase),
    .bc_ro           (bc_ro),
    .bc_ro_live      (bc_ro_live),
    .bc_ro_preamble  (bc_ro_preamble),
    .bc_ro_class6    (bc_ro_class6),
    .bc_ro_beam      (bc_ro_beam),
    .bc_ro_shift     (bc_ro_shift),
    .bc_ro_hbase     (bc_ro_hbase),
    .bc_inject       (bc_inject),
    .bc_inject_lane  (bc_inject_lane),
    .bc_inject_bit   (bc_inject_bit)
  );

  // lanes
  logic [LANES-1:0]    res_valid;
  logic [2*LANES-1:0]  res_beam;
  logic [6*LANES-1:0]  res_preamble;
  logic [3*LANES-1:0]  res_shift;
  logic [9*LANES-1:0]  res_h;
  logic [32*LANES-1:0] res_score;
  logic [LANES-1:0]    res_upper;
  logic [LANES-1:0]    res_flag;
  logic [LANES-1:0]    mismatch;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    prd_lane #(
      .LANE (i)
    ) u_lane (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .rst_fall_n     (rst_fall_n),
      .scan_en        (scan_en),
      .clock_en       (sweep_run),
      .bc_acc         (bc_acc),
      .bc_di          (bc_di),
      .bc_dq          (bc_dq),
      .bc_neg         (bc_neg),
      .bc_pair        (bc_pair),
      .bc_preamble    (bc_preamble),
      .bc_buf         (bc_buf),
      .bc_shift       (bc_shift),
      .bc_hbase       (bc_hbase),
      .bc_ro          (bc_ro),
      .bc_ro_live     (bc_ro_live),
      .bc_ro_preamble (bc_ro_preamble),
      .bc_ro_class6   (bc_ro_class6),
      .bc_ro_beam     (bc_ro_beam),
      .bc_ro_shift    (bc_ro_shift),
      .bc_ro_hbase    (bc_ro_hbase),
      .bc_inject      (bc_inject),
      .bc_inject_lane (bc_inject_lane),
      .bc_inject_bit  (bc_inject_bit),
      .res_valid      (res_valid[i]),
      .res_beam       (res_beam[2*i +: 2]),
      .res_preamble   (res_preamble[6*i +: 6]),
      .res_shift      (res_shift[3*i +: 3]),
      .res_h          (res_h[9*i +: 9]),
      .res_score      (res_score[32*i +: 32]),
      .res_upper      (res_upper[i]),
      .res_flag       (res_flag[i]),
      .mismatch       (mismatch[i])
    );
  end

  // selector
  logic [23:0]  list_valid;
  logic [23:0]  list_flag;
  logic [143:0] list_preamble;
  logic [71:0]  list_shift;
  logic [215:0] list_h;
  logic [767:0] list_score;

  prd_selector #(
    .LANES (LANES)
  ) u_selector (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .threshold     (threshold),
    .sweep_start   (sweep_start),
    .res_valid     (res_valid),
    .res_beam      (res_beam),
    .res_preamble  (res_preamble),
    .res_shift     (res_shift),
    .res_h         (res_h),
    .res_score     (res_score),
    .res_upper     (res_upper),
    .res_flag      (res_flag),
    .list_valid    (list_valid),
    .list_flag     (list_flag),
    .list_preamble (list_preamble),
    .list_shift    (list_shift),
    .list_h        (list_h),
    .list_score    (list_score)
  );

  // report
  prd_report #(
    .LANES (LANES)
  ) u_report (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sweep_start   (sweep_start),
    .sweep_done    (sweep_done),
    .report_done   (report_done),
    .win_drop      (win_drop),
    .mismatch      (mismatch),
    .beam_enable   (beam_enable),
    .list_valid    (list_valid),
    .list_flag     (list_flag),
    .list_preamble (list_preamble),
    .list_shift    (list_shift),
    .list_h        (list_h),
    .list_score    (list_score),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

endmodule

`default_nettype wire
