`timescale 1ns / 1ps

// Unit bench of prd_ingress at the release of fe_rst_n (run by
// scripts/ingress_reset.sh). A release close to an fe_clk edge can resolve
// in one first synchronizer stage and not in another. +order=skewed holds the
// first stage of u_fe_reset_sync low for the first fe_clk edge after the
// release, as if that stage had missed the edge (the bench checks that the
// stage reads 2'b01 between the second and third edges); +order=together lets every
// stage take the release on the same edge. A three-beat configuration packet
// is offered from the release on, so that it goes in at the first cycle in
// which s_axis_tready is high. The bench requires:
// - s_axis_tready never high while fe_reset_n holds the write pointer in reset;
// - every accepted beat reaches the core side as a configuration write, with
//   its address and data, in order;
// - one commit and no abort.
module ingress_reset_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real FE_PERIOD = 32.552;
  localparam real FE_START = 5.117;

  logic        fe_clk = 1'b0;
  logic        clk = 1'b0;
  logic        fe_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [1:0]  s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;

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
  logic        win_drop;

  prd_ingress dut (
    .fe_clk           (fe_clk),
    .fe_rst_n         (fe_rst_n),
    .core_rst_n       (core_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .clk              (clk),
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
    .win_take         (1'b0),
    .sweep_busy       (1'b0),
    .sweep_pair       (1'b0),
    .win_drop         (win_drop)
  );

  initial begin
    #2.0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #FE_START;
    forever #(FE_PERIOD / 2) fe_clk = ~fe_clk;
  end

  // the packet: beat 1 marked as configuration, beat 3 the last
  localparam int BEATS = 3;
  logic [7:0]  beat_addr [BEATS];
  logic [31:0] beat_data [BEATS];

  initial begin
    beat_addr[0] = 8'h04; beat_data[0] = 32'h1234_5678;
    beat_addr[1] = 8'h08; beat_data[1] = 32'h0bad_cafe;
    beat_addr[2] = 8'h0c; beat_data[2] = 32'h7654_3210;
  end

  int  fails = 0;
  int  sent = 0;
  int  writes = 0;
  int  commits = 0;
  int  aborts = 0;
  int  ready_in_reset = 0;

  task automatic fail(input string what);
    $display("FAIL %s", what);
    fails++;
  endtask

  task automatic present(input int index);
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = (index == 0) ? 2'b01 : 2'b00;
    s_axis_tlast  = index == BEATS - 1;
    s_axis_tdata  = {24'd0, beat_addr[index], beat_data[index]};
  endtask

  // front-end side: handshakes, and the ready rule, at each fe_clk edge
  always @(posedge fe_clk) begin
    if ($test$plusargs("trace")) $display("%0.3f fe_rst_n %b stage %b enable %b fe_reset_n %b ready %b rin %b", $realtime, fe_rst_n, dut.u_fe_reset_sync.stage, dut.ingress_enable, dut.fe_reset_n, s_axis_tready, dut.u_fe_reset_sync.rst_in_n);
    if (s_axis_tready && !dut.fe_reset_n) begin
      ready_in_reset++;
      if (ready_in_reset == 1) begin
        fail($sformatf("s_axis_tready high at %0.3f ns while fe_reset_n holds the write pointer in reset", $realtime));
      end
    end
    if (s_axis_tvalid && s_axis_tready) begin
      sent++;
      #0.5;
      if (sent < BEATS) begin
        present(sent);
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tlast  = 1'b0;
        s_axis_tuser  = 2'b00;
      end
    end
  end

  // core side: configuration writes, commits and aborts
  always @(posedge clk) begin
    if (rst_n && cfg_wr_en) begin
      if (writes < BEATS) begin
        if (cfg_wr_addr != beat_addr[writes] || cfg_wr_data != beat_data[writes]) begin
          fail($sformatf("write %0d is %02h <- %08h, beat %0d carried %02h <- %08h", writes, cfg_wr_addr,
                         cfg_wr_data, writes, beat_addr[writes], beat_data[writes]));
        end
      end
      writes++;
    end
    if (rst_n && cfg_commit) begin
      commits++;
    end
    if (rst_n && cfg_abort && writes > 0) begin
      aborts++;
    end
  end

  string order;
  real   release_ns;

  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "skewed";
    end
    if (order != "skewed" && order != "together") begin
      $display("INGRESS RESET FAIL: unknown +order=%s", order);
      $finish;
    end

    // core reset released first, through a synchronizer of the bench's own
    #20.3;
    core_rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;

    // fe_rst_n rises 0.3 ns before the fourth fe_clk edge after 100 ns, with
    // the packet's first beat already offered
    present(0);
    release_ns = FE_START + FE_PERIOD * $ceil((100.0 - FE_START) / FE_PERIOD + 3.0) - 0.3;
    #(release_ns - $realtime);
    if (order == "skewed") begin
      force dut.u_fe_reset_sync.stage = 2'b00;
    end
    fe_rst_n = 1'b1;
    if (order == "skewed") begin
      // held through the first edge after the release and let go 0.2 ns
      // after the second, whose load from the held 2'b00 it keeps
      #(FE_PERIOD + 0.5);
      release dut.u_fe_reset_sync.stage;
      @(negedge fe_clk);
      if (dut.u_fe_reset_sync.stage != 2'b01) begin
        fail($sformatf("the held synchronizer reads %b between the second and third edges, 01 expected",
                       dut.u_fe_reset_sync.stage));
      end
    end

    #(40 * FE_PERIOD);
    $display("order %s: %0d beats accepted, %0d configuration writes, %0d commits, %0d aborts, ready in reset at %0d edges",
             order, sent, writes, commits, aborts, ready_in_reset);
    if (sent != BEATS) fail($sformatf("%0d of %0d beats accepted", sent, BEATS));
    if (writes != sent) fail($sformatf("%0d beats accepted, %0d reached the core side", sent, writes));
    if (commits != 1) fail($sformatf("%0d commits, 1 expected", commits));
    if (aborts != 0) fail($sformatf("%0d aborts", aborts));
    if (fails) begin
      $display("INGRESS RESET FAIL");
    end else begin
      $display("INGRESS RESET PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("INGRESS RESET FAIL: watchdog");
    $finish;
  end

endmodule
