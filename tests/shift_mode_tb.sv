`timescale 1ns / 1ps

// Scan test of the RTL between two checked windows, with the RTL's assertions
// enabled (run by scripts/shift_mode.sh in Verilator, which checks immediate
// assertions by default). The procedure is the one of Patchouli-PRD
// preamble detector: integration, Scan:
// - func: configuration and window of tests/cases/window_a, report checked
//   against its expect.hex;
// - both clocks held low, test_mode and then scan_en raised, one 40 ns tester
//   clock on core_clk and fe_clk for 200 to 300 cycles with random scan_in;
// - both resets asserted while the clocks are held, scan_en and test_mode
//   lowered, the clocks back in their phase, the resets released after their
//   minimum lengths;
// - func: the same configuration and window, report checked again.
// The run passes when it prints SHIFT MODE PASS and no assertion failed.
module shift_mode_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real FE_PERIOD = 32.552;
  localparam real CORE_START = 2.0;
  localparam real FE_START = 5.117;
  localparam int TONE_BEATS = 1056;
  localparam int REPORT_BEATS = 25;
  localparam int MAX_BEATS = 2048;
  localparam longint SWEEP_CYCLES = 200000;

  // clocks: the functional clocks keep their phase while the tester clock
  // drives both ports
  logic core_func = 1'b0;
  logic fe_func = 1'b0;
  logic tester_clk = 1'b0;
  bit   held = 1'b0;
  wire  core_clk = held ? tester_clk : core_func;
  wire  fe_clk = held ? tester_clk : fe_func;

  logic        core_rst_n = 1'b0;
  logic        fe_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [63:0] s_axis_tdata = '0;
  logic [1:0]  s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;

  prd dut (
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .core_clk      (core_clk),
    .fe_clk        (fe_clk),
    .core_rst_n    (core_rst_n),
    .fe_rst_n      (fe_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  longint core_cycle = 0;

  initial begin
    #CORE_START;
    forever begin
      core_cycle++;
      core_func = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_func = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #FE_START;
    forever begin
      fe_func = 1'b1;
      #(FE_PERIOD / 2.0);
      fe_func = 1'b0;
      #(FE_PERIOD / 2.0);
    end
  end

  // the case
  logic [63:0] window [TONE_BEATS];
  logic [63:0] config_lines [3];
  logic [63:0] expected [REPORT_BEATS];

  // the stream
  logic [63:0] tx_data [MAX_BEATS];
  logic [1:0]  tx_user [MAX_BEATS];
  logic        tx_last [MAX_BEATS];
  int          tx_count = 0;
  int          tx_head = 0;

  int errors = 0;

  function automatic void fail(input string message);
    $display("FAIL %s", message);
    errors++;
  endfunction

  function automatic void push(input logic [63:0] data, input logic [1:0] user, input logic last);
    tx_data[tx_count] = data;
    tx_user[tx_count] = user;
    tx_last[tx_count] = last;
    tx_count++;
  endfunction

  // every register at its reset value, then the case's lines, then the window
  function automatic void stage_case();
    logic [63:0] lines [9];
    lines[0] = {24'h0, 8'h00, 32'h1};
    lines[1] = {24'h0, 8'h01, 32'h0};
    lines[2] = {24'h0, 8'h02, 32'h0};
    lines[3] = {24'h0, 8'h03, 32'h0};
    lines[4] = {24'h0, 8'h04, 32'h707};
    lines[5] = {24'h0, 8'h05, 32'h0};
    for (int i = 0; i < 3; i++)
      lines[6 + i] = config_lines[i];
    tx_count = 0;
    tx_head = 0;
    for (int i = 0; i < 9; i++)
      push(lines[i], i == 0 ? 2'b01 : 2'b00, i == 8);
    for (int n = 0; n < 48; n++)
      for (int k = 0; k < 22; k++)
        push(window[n * 22 + k], (n == 0 && k == 0) ? 2'b10 : 2'b00, k == 21);
  endfunction

  // driver: a beat stays on the bus until the fe_clk edge that accepts it
  always @(posedge fe_func) begin
    if (!held && fe_rst_n) begin
      if (s_axis_tvalid && s_axis_tready)
        tx_head++;
      #0.5;
      if (tx_head < tx_count) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = tx_data[tx_head];
        s_axis_tuser = tx_user[tx_head];
        s_axis_tlast = tx_last[tx_head];
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tuser = 2'b00;
        s_axis_tlast = 1'b0;
      end
    end
  end

  // report receiver
  logic [63:0] rx [REPORT_BEATS];
  int          rx_count = 0;

  always @(posedge core_func) begin
    if (!held && core_rst_n && m_axis_tvalid && m_axis_tready) begin
      if (rx_count < REPORT_BEATS)
        rx[rx_count] = m_axis_tdata;
      if (m_axis_tlast != (rx_count == REPORT_BEATS - 1))
        fail($sformatf("m_axis_tlast is %0d on report beat %0d", m_axis_tlast, rx_count));
      rx_count++;
    end
  end

  task automatic run_window(input string tag);
    longint start;
    int wrong;
    rx_count = 0;
    stage_case();
    start = core_cycle;
    while (rx_count < REPORT_BEATS && core_cycle - start < SWEEP_CYCLES)
      #(64.0 * CORE_PERIOD);
    if (rx_count < REPORT_BEATS) begin
      fail($sformatf("%s: %0d of %0d report beats within %0d core cycles", tag, rx_count, REPORT_BEATS, SWEEP_CYCLES));
      return;
    end
    wrong = 0;
    for (int i = 0; i < REPORT_BEATS; i++)
      if (rx[i] !== expected[i]) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: report beat %0d is %016h, expected %016h", tag, i, rx[i], expected[i]));
      end
    $display("%s: report checked at core cycle %0d, %0d of %0d beats differ", tag, core_cycle, wrong, REPORT_BEATS);
  endtask

  // asynchronous changes are kept 0.3 ns clear of the functional clocks' edges
  function automatic bit near_edge(input real t);
    real x;
    real y;
    x = t - CORE_START - CORE_PERIOD * $floor((t - CORE_START) / CORE_PERIOD);
    y = t - FE_START - FE_PERIOD * $floor((t - FE_START) / FE_PERIOD);
    return x < 0.3 || x > CORE_PERIOD - 0.3 || (x > CORE_PERIOD / 2.0 - 0.3 && x < CORE_PERIOD / 2.0 + 0.3)
        || y < 0.3 || y > FE_PERIOD - 0.3 || (y > FE_PERIOD / 2.0 - 0.3 && y < FE_PERIOD / 2.0 + 0.3);
  endfunction

  task automatic clear_of_edges();
    while (near_edge($realtime))
      #0.1;
  endtask

  // both resets asserted now, released after their minimum lengths
  task automatic release_resets();
    #(2.0 * CORE_PERIOD);
    clear_of_edges();
    core_rst_n = 1'b1;
    #(1.5 * FE_PERIOD);
    clear_of_edges();
    fe_rst_n = 1'b1;
  endtask

  string  case_root = "tests/cases/window_a";
  int     cycles;
  int     seed = 1;
  logic [31:0] state;

  initial begin
    void'($value$plusargs("case=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    $readmemh({case_root, "/window.hex"}, window);
    $readmemh({case_root, "/config.hex"}, config_lines);
    $readmemh({case_root, "/expect.hex"}, expected);
    if ($isunknown(window[TONE_BEATS - 1]) || $isunknown(config_lines[2]) || $isunknown(expected[REPORT_BEATS - 1])) begin
      $display("SHIFT MODE FAIL: cannot read the case in %s", case_root);
      $finish;
    end

    #(10.0 * CORE_PERIOD);
    clear_of_edges();
    release_resets();
    run_window("func before the scan test");

    // both functional clocks low, then test_mode and scan_en
    do begin
      @(negedge core_func);
      #0.5;
    end while (fe_func || near_edge($realtime));
    held = 1'b1;
    #10.0;
    test_mode = 1'b1;
    #10.0;
    scan_en = 1'b1;
    #10.0;
    state = 32'h9e3779b9 ^ seed;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    cycles = 200 + int'(state % 101);
    for (int i = 0; i < cycles; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      scan_in = state[7:0];
      #10.0;
      tester_clk = 1'b1;
      #20.0;
      tester_clk = 1'b0;
      #10.0;
    end
    $display("scan test: %0d tester cycles of 40 ns", cycles);

    // both resets while the clocks are held, then func
    core_rst_n = 1'b0;
    fe_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    #10.0;
    scan_en = 1'b0;
    #10.0;
    test_mode = 1'b0;
    scan_in = '0;
    #10.0;
    do
      #0.5;
    while (core_func || fe_func || near_edge($realtime));
    held = 1'b0;
    release_resets();
    run_window("func after the scan test");

    if (errors == 0)
      $display("SHIFT MODE PASS");
    else
      $display("SHIFT MODE FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(3.0 * SWEEP_CYCLES * CORE_PERIOD);
    $display("SHIFT MODE FAIL: watchdog");
    $finish;
  end

endmodule
