`timescale 1ns/1ps

// SRAM macros with their setup and hold checks
`include "tests/models/sg13g2_sram_timing.sv"

module prd_tb;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  user;
    logic        last;
    logic [7:0]  mark;
  } beat_t;

  localparam int TONE_BEATS = 1056;
  localparam int REPORT_BEATS = 25;
  localparam real ONE_DB = 0.7943282347;

  localparam logic [7:0] THRESHOLD = 8'h00;
  localparam logic [7:0] CELL0 = 8'h01;
  localparam logic [7:0] CELL1 = 8'h02;
  localparam logic [7:0] CELL2 = 8'h03;
  localparam logic [7:0] SWEEP = 8'h04;
  localparam logic [7:0] INJECT = 8'h05;

  // beam 0 from shift index 7 to 5, an empty range
  localparam logic [31:0] NO_SHIFT = 32'h0571;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  localparam int RESET_CORE = 0;
  localparam int RESET_FE = 1;
  localparam int RESET_BOTH = 2;

  // marks on beats of interest
  localparam logic [7:0] MARK_WINDOW = 8'd1;
  localparam logic [7:0] MARK_SECOND = 8'd2;
  localparam logic [7:0] MARK_THIRD = 8'd3;
  localparam logic [7:0] MARK_CONFIG = 8'd5;
  localparam logic [7:0] MARK_HIT = 8'd10;
  localparam logic [7:0] MARK_CUT = 8'd20;

  // settings
  string test_name = "workload";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  real core_period = 8.333;
  real fe_period = 32.552;
  real core_start = 2.0;
  real fe_phase = 5.117;
  real core_high = 4.167;
  real fe_high = 16.276;
  longint watchdog_cycles = 1000000;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fe_rst_n = 1'b0;
  longint core_cycle = 0;
  bit released = 1'b0;

  // ports
  logic [63:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  // verdict
  int errors = 0;
  int reports_checked = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s", test_name, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("test %s: %0d reports checked in %0d core_clk cycles", test_name, reports_checked, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  // random streams
  // Own generators keep the stimulus fixed by +seed, whatever $urandom was seeded with.
  logic [31:0] stim_state = 32'h1;
  logic [31:0] gap_state = 32'h2;
  logic [31:0] ready_state = 32'h3;
  logic [31:0] idle_state = 32'h4;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic int unsigned stim_random(input int unsigned range);
    stim_state = xorshift(stim_state);
    return stim_state % range;
  endfunction

  function automatic logic [63:0] stim_random64();
    logic [63:0] value;
    stim_state = xorshift(stim_state);
    value[31:0] = stim_state;
    stim_state = xorshift(stim_state);
    value[63:32] = stim_state;
    return value;
  endfunction

  // clocks
  task automatic run_core_clock();
    #(core_start);
    forever begin
      core_cycle++;
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_period - core_high);
    end
  endtask

  task automatic run_fe_clock();
    #(fe_phase);
    forever begin
      fe_clk = 1'b1;
      #(fe_high);
      fe_clk = 1'b0;
      #(fe_period - fe_high);
    end
  endtask

  function automatic real phase_of(input real t, input real first_rise, input real period);
    real x;
    x = t - first_rise;
    return x - period * $floor(x / period);
  endfunction

  // Asynchronous events are kept 0.3 ns clear of every clock edge, so that no
  // simulator has to order a reset or an input change against an edge.
  function automatic bit near_edge(input real t);
    real margin;
    real x;
    real y;
    margin = 0.3;
    x = phase_of(t, core_start, core_period);
    y = phase_of(t, fe_phase, fe_period);
    return x < margin || x > core_period - margin || (x > core_high - margin && x < core_high + margin)
        || y < margin || y > fe_period - margin || (y > fe_high - margin && y < fe_high + margin);
  endfunction

  // case data
  logic [63:0] window_a[$];
  logic [63:0] window_b[$];
  logic [63:0] window_main[$];
  logic [63:0] config_a[$];
  logic [63:0] config_b[$];
  logic [63:0] config_main[$];
  logic [63:0] config_new[$];
  logic [63:0] expect_a[$];
  logic [63:0] expect_b[$];
  logic [63:0] expect_main[$];
  logic [63:0] expect_new[$];
  logic [63:0] truth[$];

  task automatic load_values(input string path, input int count, output logic [63:0] values[$]);
    int fd;
    int code;
    logic [63:0] value;
    values = {};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fatal($sformatf("cannot read %s", path));
      return;
    end
    forever begin
      code = $fscanf(fd, "%h", value);
      if (code != 1)
        break;
      values.push_back(value);
    end
    $fclose(fd);
    if (values.size() == 0 || (count > 0 && values.size() != count))
      fatal($sformatf("%s holds %0d values, not %0d", path, values.size(), count));
  endtask

  task automatic load_window(input string name, output logic [63:0] values[$]);
    load_values({case_root, "/", name, "/window.hex"}, TONE_BEATS, values);
  endtask

  task automatic load_config(input string name, input string file, output logic [63:0] values[$]);
    load_values({case_root, "/", name, "/", file}, 0, values);
  endtask

  task automatic load_expect(input string name, input string file, output logic [63:0] values[$]);
    load_values({case_root, "/", name, "/", file}, REPORT_BEATS, values);
  endtask

  task automatic load_pair();
    load_window("window_a", window_a);
    load_config("window_a", "config.hex", config_a);
    load_expect("window_a", "expect.hex", expect_a);
    load_window("window_b", window_b);
    load_config("window_b", "config.hex", config_b);
    load_expect("window_b", "expect.hex", expect_b);
  endtask

  task automatic load_case(input string name);
    load_window(name, window_main);
    load_config(name, "config.hex", config_main);
    load_expect(name, "expect.hex", expect_main);
  endtask

  // configuration packets
  function automatic logic [63:0] reg_write(input logic [7:0] address, input logic [31:0] value);
    return {24'h0, address, value};
  endfunction

  // Every register is written with its reset value ahead of the case's own
  // lines, so that a window sees exactly the registers its expectation assumes,
  // whatever configuration came before.
  function automatic void full_config(input logic [63:0] lines[$], output logic [63:0] packet[$]);
    packet = {};
    packet.push_back(reg_write(THRESHOLD, 32'h1));
    packet.push_back(reg_write(CELL0, 32'h0));
    packet.push_back(reg_write(CELL1, 32'h0));
    packet.push_back(reg_write(CELL2, 32'h0));
    packet.push_back(reg_write(SWEEP, 32'h707));
    packet.push_back(reg_write(INJECT, 32'h0));
    foreach (lines[i])
      packet.push_back(lines[i]);
  endfunction

  function automatic logic [31:0] config_value(input logic [63:0] lines[$], input logic [7:0] address, input logic [31:0] reset_value);
    logic [31:0] value;
    value = reset_value;
    foreach (lines[i])
      if (lines[i][39:32] == address)
        value = lines[i][31:0];
    return value;
  endfunction

  // stream building
  beat_t staged[$];
  beat_t tx_queue[$];
  bit mark_seen[256];
  longint mark_cycle[256];
  longint mark_count[256];
  real mark_time[256];

  function automatic void stage(input logic [63:0] data, input logic [1:0] user, input logic last, input logic [7:0] mark);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.mark = mark;
    if (mark != 0)
      mark_seen[mark] = 1'b0;
    staged.push_back(beat);
  endfunction

  function automatic void stage_config(input logic [63:0] lines[$], input logic [7:0] last_mark = 0,
                                       input int mark_at = -1, input logic [7:0] mark = 0, input bit cut = 1'b0);
    int length;
    length = lines.size();
    for (int i = 0; i < length; i++)
      stage(lines[i], i == 0 ? 2'b01 : 2'b00, i == length - 1 && !cut,
            i == mark_at ? mark : (i == length - 1 ? last_mark : 8'd0));
  endfunction

  // One tone packet. beats may be shorter or longer than 22; last_at is the
  // beat that carries s_axis_tlast (-1 for none).
  function automatic void stage_packet(input logic [63:0] tones[$], input int packet, input logic [1:0] user,
                                       input int beats = 22, input int last_at = 21,
                                       input int mark_at = -1, input logic [7:0] mark = 0);
    logic [63:0] data;
    for (int k = 0; k < beats; k++) begin
      data = k < 22 ? tones[packet * 22 + k] : stim_random64();
      stage(data, k == 0 ? user : 2'b00, k == last_at, k == mark_at ? mark : 8'd0);
    end
  endfunction

  // Packets first to end - 1 of a window; mark_at counts beats from the window's first beat.
  function automatic void stage_window(input logic [63:0] tones[$], input logic [7:0] last_mark = 0,
                                       input int mark_at = -1, input logic [7:0] mark = 0,
                                       input int first = 0, input int end_packet = 48);
    for (int n = first; n < end_packet; n++)
      for (int k = 0; k < 22; k++)
        stage(tones[n * 22 + k], n == 0 && k == 0 ? 2'b10 : 2'b00, k == 21,
              n * 22 + k == mark_at ? mark : (n == 47 && k == 21 ? last_mark : 8'd0));
  endfunction

  function automatic void send_staged();
    foreach (staged[i])
      tx_queue.push_back(staged[i]);
    staged = {};
  endfunction

  // front-end driver
  beat_t drv_beat;
  bit drv_holding = 1'b0;
  int unsigned gap_percent = 0;
  longint accepted_count = 0;

  function automatic void idle_bus();
    idle_state = xorshift(idle_state);
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= {idle_state, ~idle_state};
    s_axis_tuser <= idle_state[1:0];
    s_axis_tlast <= idle_state[2];
  endfunction

  function automatic void present_beat();
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= drv_beat.data;
    s_axis_tuser <= drv_beat.user;
    s_axis_tlast <= drv_beat.last;
  endfunction

  // A reset moves the bus between clock edges, so these are blocking.
  function automatic void drop_beat();
    drv_holding = 1'b0;
    s_axis_tvalid = 1'b0;
  endfunction

  function automatic void start_next_beat();
    if (!drv_holding && tx_queue.size() != 0) begin
      drv_beat = tx_queue.pop_front();
      drv_holding = 1'b1;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = drv_beat.data;
      s_axis_tuser = drv_beat.user;
      s_axis_tlast = drv_beat.last;
    end
  endfunction

  // A beat stays on the bus until the edge that accepts it.
  always @(posedge fe_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      accepted_count++;
      if (drv_beat.mark != 0) begin
        mark_seen[drv_beat.mark] = 1'b1;
        mark_cycle[drv_beat.mark] = core_cycle;
        mark_count[drv_beat.mark] = accepted_count;
        mark_time[drv_beat.mark] = $realtime;
      end
      drv_holding = 1'b0;
    end
    if (!fe_rst_n) begin
      drv_holding = 1'b0;
      idle_bus();
    end else begin
      if (!drv_holding && tx_queue.size() != 0) begin
        gap_state = xorshift(gap_state);
        if (gap_state % 100 >= gap_percent) begin
          drv_beat = tx_queue.pop_front();
          drv_holding = 1'b1;
        end
      end
      if (drv_holding)
        present_beat();
      else
        idle_bus();
    end
  end

  // report ready
  int ready_mode = READY_HIGH;
  int unsigned ready_percent = 70;

  always @(posedge core_clk) begin
    case (ready_mode)
      READY_LOW: m_axis_tready <= 1'b0;
      READY_HIGH: m_axis_tready <= 1'b1;
      default: begin
        ready_state = xorshift(ready_state);
        m_axis_tready <= ready_state % 100 < ready_percent;
      end
    endcase
  end

  // report monitor
  logic [63:0] rx_partial[$];
  logic [63:0] rx_beats[$];
  longint rx_status_cycle[$];
  int rx_reports = 0;
  bit rx_held = 1'b0;
  logic [63:0] rx_held_data;
  logic rx_held_last;

  function automatic string describe(input logic [63:0] beat, input int index);
    if (index == REPORT_BEATS - 1)
      return $sformatf("status %016h (mismatches %0d, window %0d, dropped %0d)", beat, beat[15:0], beat[31:16], beat[39:32]);
    return $sformatf("%016h (beam %0d, rank %0d, valid %0d, flag %0d, preamble %0d, s %0d, f %0d, d %0d, score %0d)",
                     beat, beat[56:55], beat[54:52], beat[51], beat[50], beat[49:44], $signed(beat[43:41]),
                     beat[40:36], beat[35:32], beat[31:0]);
  endfunction

  function automatic void check_structure(input logic [63:0] beats[$]);
    logic [63:0] entry;
    logic [63:0] other;
    bit ended;
    for (int beam = 0; beam < 3; beam++) begin
      ended = 1'b0;
      for (int rank = 0; rank < 8; rank++) begin
        entry = beats[beam * 8 + rank];
        if (entry[63:57] != 0 || entry[56:55] != 2'(beam) || entry[54:52] != 3'(rank))
          fail($sformatf("report beat %0d has beam or rank wrong: %s", beam * 8 + rank, describe(entry, 0)));
        if (!entry[51]) begin
          ended = 1'b1;
          if (entry[50:0] != 0)
            fail($sformatf("invalid entry with fields set: %s", describe(entry, 0)));
          continue;
        end
        if (ended)
          fail($sformatf("valid entry after an invalid one: %s", describe(entry, 0)));
        for (int earlier = 0; earlier < rank; earlier++) begin
          other = beats[beam * 8 + earlier];
          if (other[51] && other[31:0] < entry[31:0])
            fail($sformatf("list of beam %0d not sorted at rank %0d", beam, rank));
          if (other[51] && other[49:44] == entry[49:44])
            fail($sformatf("preamble %0d listed twice in beam %0d", entry[49:44], beam));
        end
      end
    end
    entry = beats[REPORT_BEATS - 1];
    if (!entry[63] || entry[62:40] != 0)
      fail($sformatf("status beat malformed: %016h", entry));
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (rx_held && (!m_axis_tvalid || m_axis_tdata != rx_held_data || m_axis_tlast != rx_held_last))
        fail($sformatf("report beat %0d changed while m_axis_tready was low: %016h tvalid %0d, then %016h",
                       rx_partial.size(), rx_held_data, m_axis_tvalid, m_axis_tdata));
      rx_held = 1'b0;
      if (m_axis_tvalid && m_axis_tready) begin
        if (m_axis_tlast != (rx_partial.size() == REPORT_BEATS - 1))
          fail($sformatf("m_axis_tlast is %0d on report beat %0d", m_axis_tlast, rx_partial.size()));
        rx_partial.push_back(m_axis_tdata);
        if (rx_partial.size() == REPORT_BEATS) begin
          check_structure(rx_partial);
          foreach (rx_partial[i])
            rx_beats.push_back(rx_partial[i]);
          rx_status_cycle.push_back(core_cycle);
          rx_reports++;
          rx_partial = {};
        end
      end else if (m_axis_tvalid) begin
        rx_held = 1'b1;
        rx_held_data = m_axis_tdata;
        rx_held_last = m_axis_tlast;
      end
    end
  end

  // A core reset loses the report in progress.
  always @(negedge core_rst_n) begin
    rx_held = 1'b0;
    if (rx_partial.size() != 0)
      $display("note: core reset dropped a report after %0d beats", rx_partial.size());
    rx_partial = {};
  end

  // port rules during and after resets
  int fe_edges_since_release = 0;

  always @(posedge fe_clk) begin
    if (!core_rst_n || !fe_rst_n) begin
      fe_edges_since_release = 0;
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b at an fe_clk edge with core_rst_n %b and fe_rst_n %b",
                       s_axis_tready, core_rst_n, fe_rst_n));
    end else begin
      if (fe_edges_since_release < 1000)
        fe_edges_since_release++;
      if (released && $isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");
      if (fe_edges_since_release <= 2 && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready high at fe_clk edge %0d after the release of the resets", fe_edges_since_release));
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n && m_axis_tvalid !== 1'b0)
      fail($sformatf("m_axis_tvalid is %b during core reset", m_axis_tvalid));
    if ((!core_rst_n || !fe_rst_n) && s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready is %b at a core_clk edge during reset", s_axis_tready));
    if (released && core_rst_n && $isunknown({m_axis_tvalid, m_axis_tlast}))
      fail($sformatf("m_axis_tvalid or m_axis_tlast unknown: %b %b", m_axis_tvalid, m_axis_tlast));
  end

  // resets
  int window_count = 0;

  task automatic wait_clear(input real first, input real second);
    while (near_edge($realtime) || near_edge($realtime + first) || near_edge($realtime + second))
      #0.1;
  endtask

  // Asserts the named resets for their minimum lengths. A front-end reset also
  // resets the front end, which drops its beat and its queue; the staged beats
  // then follow, the first one presented in the first fe_clk cycle after the
  // release. A core reset alone leaves the front end sending.
  task automatic apply_reset(input int kind);
    bit core;
    bit fe;
    real core_length;
    real fe_length;
    core = kind != RESET_FE;
    fe = kind != RESET_CORE;
    core_length = 2.0 * core_period;
    fe_length = fe_period;
    wait_clear(core ? core_length : 0.0, fe ? fe_length : 0.0);
    if (fe) begin
      fe_rst_n = 1'b0;
      tx_queue = {};
      drop_beat();
    end
    if (core) begin
      sram_timing::core_reset = 1'b1;
      sram_timing::reset_time = $realtime;
      core_rst_n = 1'b0;
      window_count = 0;
    end
    send_staged();
    fe_edges_since_release = 0;
    #0.05;
    if (s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready is %b 50 ps after a reset asserted", s_axis_tready));
    if (core && m_axis_tvalid !== 1'b0)
      fail($sformatf("m_axis_tvalid is %b 50 ps after core_rst_n asserted", m_axis_tvalid));
    if (core && fe) begin
      #(core_length - 0.05);
      core_rst_n = 1'b1;
      sram_timing::core_reset = 1'b0;
      #(fe_length - core_length);
      fe_rst_n = 1'b1;
    end else if (core) begin
      #(core_length - 0.05);
      core_rst_n = 1'b1;
      sram_timing::core_reset = 1'b0;
    end else begin
      #(fe_length - 0.05);
      fe_rst_n = 1'b1;
    end
    if (fe) begin
      #0.1;
      start_next_beat();
    end
  endtask

  task automatic initial_reset();
    #(10.0 * core_period);
    wait_clear(0.0, 0.0);
    core_rst_n = 1'b1;
    sram_timing::core_reset = 1'b0;
    #(1.5 * fe_period);
    wait_clear(0.0, 0.0);
    fe_rst_n = 1'b1;
    released = 1'b1;
  endtask

  // waiting
  // Waits for a level poll every 64 core_clk cycles. Verilator keeps a trigger
  // for every inlined wait statement and evaluates it in every time slot, which
  // costs more than the polling.
  localparam real POLL_CYCLES = 64.0;

  task automatic wait_core(input longint cycles);
    #(real'(cycles) * core_period);
  endtask

  task automatic wait_mark(input logic [7:0] mark, input longint timeout, input string what);
    longint start;
    start = core_cycle;
    while (!mark_seen[mark]) begin
      if (core_cycle - start > timeout)
        fatal($sformatf("%s not accepted within %0d core cycles", what, timeout));
      #(POLL_CYCLES * core_period);
    end
  endtask

  // Returns just after the fe_clk edge that accepted the marked beat.
  task automatic wait_accepted(input logic [7:0] mark);
    while (!mark_seen[mark]) begin
      @(posedge fe_clk);
      #0.01;
    end
  endtask

  task automatic wait_report_waiting(input longint timeout);
    longint start;
    start = core_cycle;
    while (!m_axis_tvalid) begin
      if (core_cycle - start > timeout)
        fatal($sformatf("no report offered within %0d core cycles", timeout));
      #(POLL_CYCLES * core_period);
    end
  endtask

  // report checks
  logic [63:0] got[$];
  longint got_status_cycle;

  task automatic take_report(input string tag, input longint timeout);
    longint start;
    start = core_cycle;
    while (rx_reports == 0) begin
      if (core_cycle - start > timeout)
        fatal($sformatf("%s: no report within %0d core cycles", tag, timeout));
      #(POLL_CYCLES * core_period);
    end
    rx_reports--;
    got = {};
    repeat (REPORT_BEATS)
      got.push_back(rx_beats.pop_front());
    got_status_cycle = rx_status_cycle.pop_front();
  endtask

  // The status beat of a case holds window 1 and no drops; the run's own
  // window number and dropped count replace bits [39:16].
  // skip_beam names a beam whose entries are left unchecked.
  task automatic check_report(input string tag, input logic [63:0] expected[$], input int drops, input longint timeout,
                              input int skip_beam = -1);
    logic [63:0] want;
    int wrong;
    take_report(tag, timeout);
    window_count++;
    reports_checked++;
    wrong = 0;
    for (int i = 0; i < REPORT_BEATS; i++) begin
      if (i / 8 == skip_beam)
        continue;
      want = expected[i];
      if (i == REPORT_BEATS - 1) begin
        want[31:16] = 16'(window_count);
        want[39:32] = 8'(drops);
      end
      if (got[i] !== want) begin
        wrong++;
        if (wrong <= 8)
          fail($sformatf("%s: report beat %0d expected %s, got %s", tag, i, describe(want, i), describe(got[i], i)));
      end
    end
    if (wrong > 8)
      fail($sformatf("%s: %0d report beats differ in all", tag, wrong));
    $display("%s: report %0d checked at cycle %0d, %0d beats differ", tag, window_count, got_status_cycle, wrong);
  endtask

  function automatic void empty_report(output logic [63:0] beats[$]);
    beats = {};
    for (int i = 0; i < REPORT_BEATS - 1; i++)
      beats.push_back({7'h0, 2'(i / 8), 3'(i % 8), 52'h0});
    beats.push_back({1'b1, 31'h0, 16'h0001, 16'h0});
  endfunction

  // Nothing may follow the last expected report.
  task automatic check_quiet(input longint cycles);
    wait_core(cycles);
    if (rx_beats.size() != 0 || rx_partial.size() != 0)
      fail($sformatf("%0d report beats arrived that no window accounts for", rx_beats.size() + rx_partial.size()));
    if (m_axis_tvalid)
      fail("a report is offered that no window accounts for");
    if (tx_queue.size() != 0 || drv_holding)
      fail($sformatf("the ingress still holds %0d beats of the stream", tx_queue.size() + drv_holding));
  endtask

  // runs
  // Limits hold for LANES = 3, the slowest size: one beam at one shift is 171
  // steps of 576 cycles, and the full grid must end within a window period.
  localparam longint SHORT_SWEEP = 130000;
  localparam longint BEAMS_SWEEP = 3 * SHORT_SWEEP;
  localparam longint FULL_SWEEP = 2800000;

  task automatic run_case(input string name, input longint timeout);
    logic [63:0] packet[$];
    load_case(name);
    full_config(config_main, packet);
    stage_config(packet);
    stage_window(window_main, MARK_WINDOW);
    send_staged();
    wait_mark(MARK_WINDOW, 50000, "the window's last beat");
    check_report(name, expect_main, 0, timeout);
  endtask

  task automatic test_workload();
    run_case("workload", FULL_SWEEP);
    // hand-off to the end of the report, counted at the ports
    $display("FIGURE sweep_cycles %0d", got_status_cycle - mark_cycle[MARK_WINDOW]);
  endtask

  task automatic check_truth(input int beam, output logic [63:0] entry);
    logic [15:0] identity;
    logic [15:0] hypothesis;
    entry = got[beam * 8];
    identity = truth[2 * beam][15:0];
    hypothesis = truth[2 * beam + 1][15:0];
    if (identity[15:8] != 8'(beam))
      fatal($sformatf("truth.hex line %0d names beam %0d", 2 * beam + 1, identity[15:8]));
    if (!entry[51] || entry[49:44] != identity[5:0] || {1'b0, ~entry[43], entry[42:41]} != hypothesis[15:12]
        || {3'b0, entry[40:36]} != hypothesis[11:4] || entry[35:32] != hypothesis[3:0])
      fail($sformatf("beam %0d rank 0 is %s; the planted terminal is preamble %0d, s %0d, f %0d, d %0d",
                     beam, describe(entry, 0), identity[7:0], int'(hypothesis[15:12]) - 4, hypothesis[11:4], hypothesis[3:0]));
  endtask

  task automatic test_detect();
    logic [63:0] entry[3];
    load_values({case_root, "/detect/truth.hex"}, 6, truth);
    run_case("detect", BEAMS_SWEEP);
    for (int beam = 0; beam < 3; beam++)
      check_truth(beam, entry[beam]);
    for (int beam = 1; beam < 3; beam++)
      if (real'(entry[beam][31:0]) < ONE_DB * real'(entry[0][31:0]))
        fail($sformatf("beam %0d rank-0 score %0d is more than 1 dB below beam 0's %0d", beam, entry[beam][31:0], entry[0][31:0]));
  endtask

  task automatic test_inject();
    logic [63:0] entry;
    int flagged;
    load_values({case_root, "/inject/truth.hex"}, 6, truth);
    run_case("inject", BEAMS_SWEEP);
    check_truth(0, entry);
    if (!entry[50])
      fail($sformatf("the injected candidate carries no flag: %s", describe(entry, 0)));
    flagged = 0;
    for (int i = 0; i < REPORT_BEATS - 1; i++)
      if (got[i][50])
        flagged++;
    if (flagged != 1)
      fail($sformatf("%0d entries carry the flag, not 1", flagged));
    if (got[REPORT_BEATS - 1][15:0] != 16'd1)
      fail($sformatf("status counts %0d mismatches, not 1", got[REPORT_BEATS - 1][15:0]));
  endtask

  // R3: a configuration packet cut by fe_rst_n at each beat, and once by a
  // window start, commits nothing.
  task automatic test_cfgcut();
    logic [63:0] old_lines[$];
    logic [63:0] packet[$];
    logic [63:0] cut[$];
    load_window("cfgpair", window_main);
    load_config("cfgpair", "config_old.hex", old_lines);
    load_config("cfgpair", "config_new.hex", config_new);
    load_expect("cfgpair", "expect_old.hex", expect_main);
    load_expect("cfgpair", "expect_new.hex", expect_new);

    full_config(old_lines, packet);
    stage_config(packet, MARK_CONFIG);
    send_staged();
    wait_mark(MARK_CONFIG, 20000, "the old configuration");

    cut = config_new;
    while (cut.size() < 3)
      cut.push_back(cut[cut.size() - 1]);
    for (int i = 0; i < cut.size(); i++) begin
      stage_config(cut, 0, i, MARK_CUT);
      send_staged();
      while (!(drv_holding && drv_beat.mark == MARK_CUT)) begin
        @(posedge fe_clk);
        #0.01;
      end
      #2.0;
      apply_reset(RESET_FE);
      $display("configuration packet cut by fe_rst_n at beat %0d of %0d", i, cut.size());
      wait_core(40);
    end

    cut.pop_back();
    stage_config(cut, 0, -1, 0, 1'b1);
    stage_window(window_main, MARK_WINDOW);
    send_staged();
    check_report("cut configurations", expect_main, 0, SHORT_SWEEP);

    full_config(config_new, packet);
    stage_config(packet);
    stage_window(window_main, MARK_WINDOW);
    send_staged();
    check_report("new configuration", expect_new, 0, SHORT_SWEEP);
  endtask

  // R4: window_b closes while window_a's report is held, and the packet that
  // follows it must wait for the hand-off.
  // The third window's configuration sweeps nothing, so if it reached
  // window_b, window_b would report no entry.
  task automatic test_holdoff();
    logic [63:0] packet_a[$];
    logic [63:0] packet_b[$];
    logic [63:0] packet_empty[$];
    logic [63:0] empty[$];
    longint after_close;
    load_pair();
    empty_report(empty);
    full_config(config_a, packet_a);
    full_config(config_b, packet_b);
    full_config(config_a, packet_empty);
    packet_empty.push_back(reg_write(SWEEP, NO_SHIFT));
    ready_mode = READY_LOW;
    stage_config(packet_a);
    stage_window(window_a, MARK_WINDOW);
    stage_config(packet_b);
    stage_window(window_b, MARK_SECOND);
    stage_config(packet_empty);
    stage_window(window_a, MARK_THIRD);
    send_staged();

    wait_mark(MARK_SECOND, SHORT_SWEEP, "window_b");
    wait_report_waiting(SHORT_SWEEP);
    #(200.0 * fe_period);
    after_close = accepted_count - mark_count[MARK_SECOND];
    $display("window_b closed with window_a's report held; %0d beats accepted after its last beat", after_close);
    if (after_close > 8)
      fail($sformatf("%0d beats accepted after window_b closed while it waited, more than the FIFO's 8", after_close));
    if (tx_queue.size() == 0)
      fail("the stream was not held while window_b waited");

    ready_mode = READY_RANDOM;
    check_report("window_a", expect_a, 0, SHORT_SWEEP);
    check_report("window_b", expect_b, 0, SHORT_SWEEP);
    check_report("window_a with no shift", empty, 0, SHORT_SWEEP);
  endtask

  // R5: two windows back to back; nothing of the first reaches the second.
  task automatic test_backtoback();
    logic [63:0] packet[$];
    logic [63:0] report_a[$];
    logic [63:0] entry;
    bit expected;
    load_pair();
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    full_config(config_a, packet);
    stage_config(packet);
    stage_window(window_a, MARK_WINDOW);
    full_config(config_b, packet);
    stage_config(packet);
    stage_window(window_b, MARK_SECOND);
    send_staged();
    check_report("window_a", expect_a, 0, SHORT_SWEEP);
    report_a = got;
    check_report("window_b", expect_b, 0, SHORT_SWEEP);
    for (int i = 0; i < REPORT_BEATS - 1; i++) begin
      entry = got[i];
      if (!entry[51])
        continue;
      expected = 1'b0;
      foreach (expect_b[j])
        if (expect_b[j] == entry)
          expected = 1'b1;
      foreach (report_a[j])
        if (!expected && report_a[j][51] && report_a[j][49:0] == entry[49:0])
          fail($sformatf("window_b lists a candidate of window_a: %s", describe(entry, i)));
    end
  endtask

  // R6: fe_rst_n while a closed window waits for the sweep.
  task automatic test_feclosed();
    logic [63:0] packet_a[$];
    logic [63:0] packet_b[$];
    longint at_release;
    load_pair();
    full_config(config_a, packet_a);
    full_config(config_b, packet_b);
    ready_mode = READY_LOW;
    stage_config(packet_a);
    stage_window(window_a, MARK_WINDOW);
    stage_config(packet_b);
    stage_window(window_b, MARK_SECOND);
    stage_config(packet_a);
    stage_window(window_a);
    send_staged();

    wait_mark(MARK_SECOND, SHORT_SWEEP, "window_b");
    wait_report_waiting(SHORT_SWEEP);
    #(100.0 * fe_period);

    stage_config(packet_a);
    stage_window(window_a, MARK_THIRD);
    apply_reset(RESET_FE);
    at_release = accepted_count;
    $display("fe_rst_n pulsed while window_b waits for the sweep");
    wait_core(4000);
    if (accepted_count - at_release > 8)
      fail($sformatf("%0d beats accepted after the front-end reset while window_b still waited", accepted_count - at_release));

    ready_mode = READY_HIGH;
    check_report("window_a", expect_a, 0, SHORT_SWEEP);
    check_report("window_b", expect_b, 0, SHORT_SWEEP);
    check_report("window_a after the reset", expect_a, 0, SHORT_SWEEP);
  endtask

  // One reset in mid-window at a random beat, timed from the fe_clk edge that
  // wrote that beat, then a good window. kind and offset name the reset.
  task automatic reset_episode(input int kind, input int offset, input logic [63:0] packet[$]);
    int beat;
    string name;
    real written;
    real target;
    name = kind == RESET_CORE ? "core_rst_n" : (kind == RESET_FE ? "fe_rst_n" : "both resets");
    beat = 40 + stim_random(960);
    // A core reset also cuts a sweep, somewhere in its first 10,000 cycles.
    if (kind != RESET_FE) begin
      stage_config(packet);
      stage_window(window_a, MARK_SECOND);
      send_staged();
      wait_mark(MARK_SECOND, 20000, "the window to be swept");
      wait_core(stim_random(6000));
    end
    stage_config(packet);
    stage_window(window_a, 0, beat, MARK_HIT);
    send_staged();
    wait_accepted(MARK_HIT);
    written = mark_time[MARK_HIT];
    if (offset == 0)
      target = written + 0.4;
    else
      target = written + core_period - phase_of(written, core_start, core_period) + (offset - 1) * core_period + 1.0;
    #(target - $realtime);

    stage_config(packet);
    stage_window(window_a, MARK_WINDOW);
    apply_reset(kind);
    check_report($sformatf("%s at beat %0d, core cycle %0d after its write", name, beat, offset),
                 expect_a, kind == RESET_FE ? 1 : 0, SHORT_SWEEP);
  endtask

  task automatic test_resets();
    logic [63:0] packet[$];
    logic [63:0] lines[$];
    load_pair();
    full_config(config_a, packet);
    // each reset alone at every offset, both together at two
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
      for (int offset = 0; offset < 8; offset += kind == RESET_BOTH ? 4 : 1)
        reset_episode(kind, offset, packet);

    // core reset in the middle of a report, which sweeps nothing
    ready_mode = READY_LOW;
    lines = {reg_write(SWEEP, NO_SHIFT)};
    stage_config(packet);
    stage_config(lines);
    stage_window(window_a, MARK_WINDOW);
    send_staged();
    wait_report_waiting(SHORT_SWEEP);
    ready_mode = READY_HIGH;
    wait_core(4);
    ready_mode = READY_LOW;
    wait_core(2);
    stage_config(packet);
    stage_window(window_a, MARK_WINDOW);
    apply_reset(RESET_CORE);
    ready_mode = READY_HIGH;
    check_report("core_rst_n during a report", expect_a, 0, SHORT_SWEEP);
  endtask

  // malformed stream, each case followed by a good window
  task automatic test_malformed();
    logic [63:0] packet[$];
    load_pair();
    gap_percent = 30;
    ready_mode = READY_RANDOM;
    full_config(config_a, packet);
    stage_config(packet);
    send_staged();

    stage_window(window_a, 0, -1, 0, 0, 7);
    stage_packet(window_a, 7, 2'b00, 16, 15);
    stage_window(window_a, 0, -1, 0, 8, 48);
    stage_window(window_a, MARK_WINDOW);
    send_staged();
    check_report("after a short packet", expect_a, 1, SHORT_SWEEP);

    stage_window(window_a, 0, -1, 0, 0, 30);
    stage_packet(window_a, 30, 2'b00, 25, 24);
    stage_window(window_a, 0, -1, 0, 31, 48);
    stage_window(window_a, MARK_WINDOW);
    send_staged();
    check_report("after a long packet", expect_a, 1, SHORT_SWEEP);

    stage_window(window_b, 0, -1, 0, 0, 13);
    stage_packet(window_b, 13, 2'b00, 9, -1);
    stage_packet(window_b, 20, 2'b11, 4, 3);
    stage_window(window_b, 0, -1, 0, 14, 48);
    stage_window(window_a, MARK_WINDOW);
    send_staged();
    check_report("after tuser 2'b11 inside a packet", expect_a, 1, SHORT_SWEEP);

    stage_window(window_b, 0, -1, 0, 0, 21);
    stage_packet(window_b, 21, 2'b00, 10, -1);
    stage_window(window_a, MARK_WINDOW);
    send_staged();
    check_report("after a start marker in mid-window", expect_a, 1, SHORT_SWEEP);

    stage_packet(window_b, 5, 2'b11, 5, 4);
    stage_packet(window_b, 4, 2'b00);
    stage_packet(window_b, 3, 2'b00, 30, 29);
    stage_window(window_a, MARK_WINDOW);
    send_staged();
    check_report("after packets outside a window", expect_a, 0, SHORT_SWEEP);

    // one-beat window starts, each a dropped window, to saturate the count
    for (int i = 0; i < 300; i++)
      stage_packet(window_b, 0, 2'b10, 1, 0);
    stage_window(window_a, MARK_WINDOW);
    send_staged();
    check_report("after 300 dropped windows", expect_a, 255, SHORT_SWEEP);
  endtask

  task automatic test_ties();
    int ties;
    load_case("ties");
    ties = 0;
    for (int i = 1; i < 8; i++)
      if (expect_main[i][51] && expect_main[i][31:0] == expect_main[i - 1][31:0])
        ties++;
    if (ties == 0)
      fatal("the ties case holds no equal scores in beam 0");
    gap_percent = 20;
    ready_mode = READY_RANDOM;
    run_case("ties", SHORT_SWEEP);

    // full list of beam 1 with strong terminals
    load_case("stress");
    for (int rank = 0; rank < 8; rank++)
      if (!expect_main[8 + rank][51])
        fatal($sformatf("the stress case leaves rank %0d of beam 1 empty", rank));
    run_case("stress", SHORT_SWEEP);
  endtask

  // Second review: core_rst_n alone inside a packet while the front end sends
  // on; the tail must not be taken as a packet.
  task automatic test_resetpkt();
    logic [63:0] packet[$];
    logic [63:0] poison[$];
    real target;
    load_pair();
    full_config(config_a, packet);

    stage_config(packet);
    stage_packet(window_a, 0, 2'b10, 22, 21, 9, MARK_HIT);
    send_staged();
    wait_accepted(MARK_HIT);
    // assert 0.6 ns ahead of an fe_clk edge, while beat 10 is on the bus
    target = mark_time[MARK_HIT] + fe_period - 0.6;
    while (near_edge(target))
      target += fe_period;
    #(target - $realtime);
    stage_config(config_a);
    stage_window(window_a, MARK_WINDOW);
    apply_reset(RESET_CORE);
    check_report("tail of a tone packet after core_rst_n", expect_a, 0, SHORT_SWEEP);

    // Every beat of this packet enables an injection that window_a's sweep
    // would count, so a commit of any part of it shows in the status beat.
    if (config_value(config_a, INJECT, 32'h0) != 0)
      fatal("window_a's configuration writes INJECT");
    repeat (6)
      poison.push_back(reg_write(INJECT, {1'b0, 12'd2, 5'd5, 6'd0, 4'd3, 3'd0, 1'b1}));
    stage_config(poison, 0, 1, MARK_HIT);
    send_staged();
    wait_accepted(MARK_HIT);
    #(fe_period / 2.0);
    stage_config(config_a);
    stage_window(window_a, MARK_WINDOW);
    apply_reset(RESET_CORE);
    check_report("tail of a configuration packet after core_rst_n", expect_a, 0, SHORT_SWEEP);
  endtask

  // Register map: unlisted bits, unused addresses, overrides, beam enables,
  // empty shift ranges, out-of-range injections and a configuration packet
  // between the tone packets of an open window. Empty sweeps are checked
  // against a report of invalid entries only.
  task automatic test_registers();
    logic [63:0] lines[$];
    logic [63:0] packet[$];
    logic [63:0] empty[$];
    logic [31:0] sweep_a;
    logic [31:0] value;
    logic [31:0] inject_base;
    logic [63:0] filtered[$];
    logic [63:0] moved[$];
    load_pair();
    empty_report(empty);
    if (!expect_a[0][51] || expect_a[0][56:55] != 0)
      fatal("window_a's expected report has no entry for beam 0");
    for (int i = 8; i < REPORT_BEATS - 1; i++)
      if (expect_a[i][51] || expect_b[i][51])
        fatal("window_a or window_b lists entries outside beam 0");
    sweep_a = config_value(config_a, SWEEP, 32'h707);
    inject_base = {1'b0, 12'd3, 5'd7, 6'd5, 4'd3, 3'd0, 1'b1};
    if (config_value(config_a, INJECT, 32'h0) != 0)
      fatal("window_a's configuration writes INJECT");

    // unlisted bits set, unused addresses, an early write overridden, lane 5
    lines = {};
    lines.push_back(reg_write(SWEEP, 32'h0));
    lines.push_back(reg_write(8'h06, 32'(stim_random64())));
    lines.push_back(reg_write(8'h07, 32'(stim_random64())));
    lines.push_back(reg_write(8'h80, 32'(stim_random64())));
    lines.push_back(reg_write(8'hff, 32'(stim_random64())));
    lines.push_back(reg_write(CELL1, 32'(stim_random64())));
    lines.push_back(reg_write(CELL2, 32'(stim_random64())));
    foreach (config_a[i]) begin
      value = config_a[i][31:0];
      case (config_a[i][39:32])
        CELL0, CELL1, CELL2: value |= 32'hff80fe00 & 32'(stim_random64());
        SWEEP: value |= 32'hfffff888 & 32'(stim_random64());
        default: ;
      endcase
      lines.push_back({stim_random64() & 64'hffffff0000000000} | reg_write(config_a[i][39:32], value));
    end
    lines.push_back(reg_write(INJECT, {1'b1, inject_base[30:4], 3'd5, 1'b1}));
    stage_config(lines);
    stage_window(window_a, MARK_WINDOW);
    send_staged();
    check_report("unlisted bits, unused addresses, lane 5", expect_a, 0, SHORT_SWEEP);

    // Beams 1 and 2 carry the beam-0 tones and cells of window_a and window_b,
    // and beam 0 is disabled. Beams are swept alike, so each list is the
    // case's beam-0 list under its own beam number.
    if (config_value(config_a, THRESHOLD, 32'h1) != config_value(config_b, THRESHOLD, 32'h1)
        || config_value(config_a, SWEEP, 32'h707) != config_value(config_b, SWEEP, 32'h707))
      fatal("window_a and window_b differ in THRESHOLD or SWEEP");
    moved = {};
    for (int n = 0; n < 48; n++)
      for (int k = 0; k < 22; k++)
        moved.push_back(n % 3 == 0 ? window_b[n * 22 + 22 + k] : (n % 3 == 1 ? window_a[(n - 1) * 22 + k] : window_b[(n - 2) * 22 + k]));
    full_config(config_a, packet);
    packet.push_back(reg_write(CELL1, config_value(config_a, CELL0, 32'h0)));
    packet.push_back(reg_write(CELL2, config_value(config_b, CELL0, 32'h0)));
    packet.push_back(reg_write(SWEEP, {sweep_a[31:3], 3'b110}));
    stage_config(packet);
    stage_window(moved, MARK_WINDOW);
    send_staged();
    filtered = empty;
    for (int rank = 0; rank < 8; rank++) begin
      filtered[8 + rank] = expect_a[rank] | (64'h1 << 55);
      filtered[16 + rank] = expect_b[rank] | (64'h2 << 55);
    end
    filtered[REPORT_BEATS - 1][15:0] = expect_a[REPORT_BEATS - 1][15:0] + expect_b[REPORT_BEATS - 1][15:0];
    check_report("beams 1 and 2", filtered, 0, 2 * SHORT_SWEEP);

    // threshold at the top score: only entries at or above it stay
    full_config(config_a, packet);
    packet.push_back(reg_write(THRESHOLD, expect_a[0][31:0]));
    stage_config(packet);
    stage_window(window_a, MARK_WINDOW);
    send_staged();
    filtered = expect_a;
    for (int i = 0; i < REPORT_BEATS - 1; i++)
      if (filtered[i][31:0] < expect_a[0][31:0])
        filtered[i] = empty[i];
    check_report("threshold at the top score", filtered, 0, SHORT_SWEEP);

    // First shift index 7, last 5, as a one-beat packet. Read as a wrapping or
    // swapped range it would hold the case's shift index 5.
    full_config(config_a, packet);
    stage_config(packet);
    lines = {reg_write(SWEEP, NO_SHIFT)};
    stage_config(lines);
    stage_window(window_a, MARK_WINDOW);
    send_staged();
    check_report("first shift above the last", empty, 0, SHORT_SWEEP);

    lines = {reg_write(SWEEP, {sweep_a[31:3], 3'b000})};
    stage_config(lines);
    stage_window(window_a, MARK_WINDOW);
    send_staged();
    check_report("every beam disabled", empty, 0, SHORT_SWEEP);

    // configuration inside an open window, with pair 12
    full_config(config_b, packet);
    stage_config(packet);
    full_config(config_a, packet);
    packet.push_back(reg_write(INJECT, {inject_base[31:8], 4'd12, inject_base[3:0]}));
    stage_window(window_a, 0, -1, 0, 0, 21);
    stage_config(packet);
    stage_window(window_a, MARK_WINDOW, -1, 0, 21, 48);
    send_staged();
    check_report("configuration inside the window, pair 12", expect_a, 0, SHORT_SWEEP);
  endtask

  // settings and start
  function automatic void read_settings();
    int value;
    real number;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", value))
      seed = value;
    if ($value$plusargs("period_ns=%f", number))
      core_period = number;
    if ($value$plusargs("phase_ns=%f", number))
      fe_phase = number;
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    fe_high = $floor(fe_period * 500.0 + 0.5) / 1000.0;
    stim_state = xorshift(32'h9e3779b9 ^ seed);
    gap_state = xorshift(32'h85ebca6b ^ (seed * 3));
    ready_state = xorshift(32'hc2b2ae35 ^ (seed * 5));
    idle_state = xorshift(32'h27d4eb2f ^ (seed * 7));
    case (test_name)
      "workload": watchdog_cycles = 3000000;
      "resets": watchdog_cycles = 3000000;
      "malformed", "registers": watchdog_cycles = 1000000;
      "detect", "inject", "holdoff", "feclosed": watchdog_cycles = 500000;
      default: watchdog_cycles = 400000;
    endcase
  endfunction

  task automatic run_watchdog();
    #(real'(watchdog_cycles) * core_period);
    fatal($sformatf("watchdog: the run did not end within %0d core cycles", watchdog_cycles));
  endtask

  initial begin
    read_settings();
    $display("test %s, seed %0d, core_clk %.3f ns, fe_clk %.3f ns from %.3f ns", test_name, seed, core_period, fe_period, fe_phase);
    fork
      run_core_clock();
      run_fe_clock();
      run_watchdog();
    join_none
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "detect": test_detect();
      "inject": test_inject();
      "cfgcut": test_cfgcut();
      "holdoff": test_holdoff();
      "backtoback": test_backtoback();
      "feclosed": test_feclosed();
      "resets": test_resets();
      "malformed": test_malformed();
      "ties": test_ties();
      "resetpkt": test_resetpkt();
      "registers": test_registers();
      default: fatal($sformatf("no test named %s", test_name));
    endcase
    check_quiet(3000);
    finish_run();
  end

endmodule
