// ============================================================================
// flim_fitter_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module flim_fitter_tb;
  import flim_pkg::LANES;
  import flim_pkg::PKT_PIXEL;
  import flim_pkg::PKT_CONFIG;
  import flim_pkg::PKT_READ;
  import flim_pkg::PKT_FLUSH;
  import flim_pkg::REG_ERROR_COUNT;
  import flim_pkg::STATUS_NOFIT;

  localparam realtime RESET_NS      = 50.0;
  localparam int      CLOSE_PS      = 2;
  localparam int      SWEEP_POINTS  = 24;
  localparam realtime SWEEP_STEP_NS = 1.875;
  localparam int      BLOCK         = 64;
  localparam int      RESULT_QUIET  = 3000;
  localparam realtime TEST_HOLD_NS  = 60.0;
  localparam int      DARK_BLOCKS   = 4;

  // MIN_COUNT, written by the reset runs after each pass
  localparam logic [7:0]  REG_MIN_COUNT   = 8'h08;
  localparam logic [21:0] RESET_MIN_COUNT = 22'd1000;
  localparam logic [15:0] DIM_INDEX       = 16'hD111;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  string   test_name     = "";
  string   case_name     = "";
  string   cases_dir     = "tests/cases";
  int      seed          = 1;
  realtime period_ns     = 8.474;
  realtime rx_period_ns  = 10.0;
  int      reset_count   = 32;
  int      max_errors    = 3;
  int      stall_limit   = 30000;
  int      timeout_us    = 20000;
  int      reset_kind    = 0;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic        clk       = 1'b0;
  logic        rx_clk    = 1'b0;
  logic        rst_n     = 1'b1;
  logic        rx_rst_n  = 1'b1;
  logic [31:0] rx_tdata;
  logic        rx_tvalid;
  logic        rx_tlast;
  logic        rx_tready;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tuser;
  logic        res_tready;
  logic [10:0] scan_out;
  logic        test_mode = 1'b0;

  flim_fitter dut (
    .clk        (clk),
    .rx_clk     (rx_clk),
    .rst_n      (rst_n),
    .rx_rst_n   (rx_rst_n),
    .rx_tdata   (rx_tdata),
    .rx_tvalid  (rx_tvalid),
    .rx_tlast   (rx_tlast),
    .rx_tready  (rx_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tuser  (res_tuser),
    .res_tready (res_tready),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (11'b0),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench units
  // --------------------------------------------------------------------------

  logic stream_enable     = 1'b0;
  logic random_start      = 1'b1;
  logic repeat_case       = 1'b0;
  logic pause_request     = 1'b0;
  int   restart_requests  = 0;
  int   bubble_percent    = 0;
  int   cut_requests      = 0;
  logic cut_core_safe     = 1'b0;
  int   cut_residue       = 0;
  int   cut_min_beats     = 1;
  logic armed             = 1'b0;
  logic xcheck            = 1'b0;
  int   bench_errors      = 0;

  int   cuts_fired;
  logic sender_paused;
  logic sender_done;
  logic sender_in_gap;
  int   stream_starts;
  int   stream_slots;
  int   slots_sent;
  int   beats_accepted;
  int   wait_cycles;
  int   sender_quiet;
  int   sender_errors;
  int   stream_received;
  int   results_total;
  logic settled;
  int   checker_errors;
  int   monitor_errors;

  tb_stream_sender u_sender (
    .rx_clk            (rx_clk),
    .rx_rst_n          (rx_rst_n),
    .rst_n             (rst_n),
    .rx_tready         (rx_tready),
    .rx_tdata          (rx_tdata),
    .rx_tvalid         (rx_tvalid),
    .rx_tlast          (rx_tlast),
    .stream_enable     (stream_enable),
    .random_start       (random_start),
    .repeat_case       (repeat_case),
    .pause_request     (pause_request),
    .restart_requests  (restart_requests),
    .bubble_percent    (bubble_percent),
    .results_in_stream (stream_received),
    .cut_requests      (cut_requests),
    .cut_core_safe     (cut_core_safe),
    .cut_residue       (cut_residue),
    .cut_min_beats     (cut_min_beats),
    .cuts_fired        (cuts_fired),
    .paused            (sender_paused),
    .done              (sender_done),
    .in_gap            (sender_in_gap),
    .stream_starts     (stream_starts),
    .stream_slots      (stream_slots),
    .slots_sent        (slots_sent),
    .beats_accepted    (beats_accepted),
    .wait_cycles       (wait_cycles),
    .quiet_cycles      (sender_quiet),
    .errors            (sender_errors)
  );

  tb_result_checker u_checker (
    .clk             (clk),
    .res_tvalid      (res_tvalid),
    .res_tdata       (res_tdata),
    .res_tuser       (res_tuser),
    .res_tready      (res_tready),
    .repeat_case     (repeat_case),
    .stream_starts   (stream_starts),
    .stream_slots    (stream_slots),
    .slots_sent      (slots_sent),
    .sender_quiet    (sender_quiet),
    .sender_idle     (sender_paused || sender_done),
    .stream_received (stream_received),
    .results_total   (results_total),
    .settled         (settled),
    .errors          (checker_errors)
  );

  tb_port_monitor u_monitor (
    .clk        (clk),
    .rx_clk     (rx_clk),
    .rst_n      (rst_n),
    .rx_rst_n   (rx_rst_n),
    .rx_tdata   (rx_tdata),
    .rx_tvalid  (rx_tvalid),
    .rx_tlast   (rx_tlast),
    .rx_tready  (rx_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tuser  (res_tuser),
    .res_tready (res_tready),
    .armed      (armed),
    .xcheck     (xcheck),
    .errors     (monitor_errors)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  longint clk_start_ps    = 0;
  longint clk_half_ps     = 4237;
  longint rx_clk_start_ps = 0;
  longint rx_clk_half_ps  = 5000;
  logic   clocks_on       = 1'b0;

  // Clock generators
  initial begin
    wait (clocks_on);
    #(clk_start_ps / 1000.0);
    forever begin
      #(clk_half_ps / 1000.0);
      clk = !clk;
    end
  end

  initial begin
    wait (clocks_on);
    #(rx_clk_start_ps / 1000.0);
    forever begin
      #(rx_clk_half_ps / 1000.0);
      rx_clk = !rx_clk;
    end
  end

  // Edge avoidance
  function automatic logic near_edge(input longint now_ps, input longint start_ps, input longint half_ps);
    longint phase;
    if (now_ps < start_ps)
      return 1'b0;
    phase = (now_ps - start_ps) % half_ps;
    return phase <= CLOSE_PS || half_ps - phase <= CLOSE_PS;
  endfunction

  // Reset edges are moved off clock edges by a few picoseconds, because a
  // reset and a clock changing in the same time step race in the monitor.
  task automatic step_off_clock_edges();
    longint now_ps;
    now_ps = longint'($realtime * 1000.0);
    while (near_edge(now_ps, clk_start_ps, clk_half_ps) || near_edge(now_ps, rx_clk_start_ps, rx_clk_half_ps)) begin
      #0.003;
      now_ps = longint'($realtime * 1000.0);
    end
  endtask

  task automatic wait_until(input realtime when);
    if ($realtime < when)
      #(when - $realtime);
    step_off_clock_edges();
  endtask

  // --------------------------------------------------------------------------
  // Failure handling
  // --------------------------------------------------------------------------

  int total_errors;
  assign total_errors = bench_errors + sender_errors + checker_errors + monitor_errors;

  task automatic fail(input string reason);
    bench_errors++;
    $display("BENCH FAIL: %s at %0t", reason, $realtime);
  endtask

  always @(total_errors) begin
    if (total_errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors in %s, stopped at %0t", total_errors, test_name, $realtime);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Watchdogs
  // --------------------------------------------------------------------------

  int   stall_cycles = 0;
  int   seen_beats   = 0;
  int   seen_results = 0;
  logic running      = 1'b0;

  // Progress
  always @(posedge clk) begin
    if (!running || (settled && (sender_paused || sender_done))
        || beats_accepted != seen_beats || results_total != seen_results
        || sender_in_gap || (res_tvalid === 1'b1 && !res_tready) || !rst_n || !rx_rst_n)
      stall_cycles = 0;
    else
      stall_cycles++;
    seen_beats   = beats_accepted;
    seen_results = results_total;

    if (stall_cycles >= stall_limit) begin
      fail($sformatf("no progress for %0d cycles: %0d beats sent, %0d of %0d results received",
                     stall_limit, beats_accepted, stream_received, stream_slots));
      $display("BENCH FAIL: timeout in %s", test_name);
      $finish;
    end
  end

  // Time limit
  initial begin
    wait (clocks_on);
    #(timeout_us * 1000.0);
    fail($sformatf("run exceeded %0d us", timeout_us));
    $display("BENCH FAIL: timeout in %s", test_name);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  realtime released_at = 0.0;

  // Kind 1 rst_n, 2 rx_rst_n, 3 both
  task automatic pulse_reset(input int kind, input realtime skew, input logic bypass = 1'b0);
    realtime core_fall;
    realtime rx_fall;
    step_off_clock_edges();
    u_checker.note_reset(kind != 2);
    test_mode = bypass;

    if (kind == 1) begin
      // Core reset alone
      core_fall = $realtime;
      rst_n     = 1'b0;
      restart_requests++;
      wait_until(core_fall + RESET_NS);
      rst_n     = 1'b1;
    end else if (kind == 2) begin
      // Receive reset alone
      rx_fall   = $realtime;
      rx_rst_n  = 1'b0;
      wait_until(rx_fall + RESET_NS);
      rx_rst_n  = 1'b1;
    end else if (skew >= 0.0) begin
      // Both, rst_n first
      core_fall = $realtime;
      rst_n     = 1'b0;
      wait_until(core_fall + skew);
      rx_fall   = $realtime;
      rx_rst_n  = 1'b0;
      wait_until(core_fall + RESET_NS);
      rst_n     = 1'b1;
      wait_until(rx_fall + RESET_NS);
      rx_rst_n  = 1'b1;
    end else begin
      // Both, rx_rst_n first
      rx_fall   = $realtime;
      rx_rst_n  = 1'b0;
      wait_until(rx_fall - skew);
      core_fall = $realtime;
      rst_n     = 1'b0;
      wait_until(rx_fall + RESET_NS);
      rx_rst_n  = 1'b1;
      wait_until(core_fall + RESET_NS);
      rst_n     = 1'b1;
    end

    // test_mode stays high until both reset synchronizers have released
    // too, because dropping it earlier would assert the internal resets a
    // second time.
    if (bypass) begin
      wait_until($realtime + TEST_HOLD_NS);
      test_mode = 1'b0;
    end
  endtask

  // Checking starts only once rst_n has fallen, because outputs before the
  // first reset come from a random state.
  always @(negedge rst_n) begin
    if (stream_enable && !armed) begin
      armed = 1'b1;
      u_checker.start_checking();
    end
  end

  // Power-on
  task automatic power_on_reset();
    // Random inputs, then both resets
    repeat (4 + $urandom_range(36))
      @(posedge rx_clk);
    #($urandom_range(9999) / 1000.0);

    stream_enable = 1'b1;
    random_start  = 1'b0;
    pulse_reset(3, ($urandom_range(16000) / 1000.0) - 8.0);
    released_at   = $realtime;
    xcheck        = 1'b1;
  endtask

  // One reset in traffic or idle
  task automatic reset_in_traffic(input int iteration, inout int swept);
    realtime delay;
    realtime skew;
    string   where;
    logic    bypass;

    if (iteration % 4 == 3) begin
      // Idle stream
      pause_request = 1'b1;
      wait (sender_paused && settled);
      delay = $urandom_range(120000) / 1000.0;
      where = "idle";
      #(delay);
    end else begin
      // Beat of the cut, then delay
      pause_request = 1'b0;
      cut_core_safe = (reset_kind == 1);
      cut_residue   = swept % 16;
      cut_min_beats = 1 + $urandom_range(220);
      cut_requests++;
      wait (cuts_fired == cut_requests);
      if (iteration % 4 == 1)
        delay = $urandom_range(60000) / 1000.0;
      else
        delay = ((swept * 5) % SWEEP_POINTS) * SWEEP_STEP_NS + $urandom_range(999) / 1000.0;
      where = $sformatf("beat %0d + %.3f ns", beats_accepted, delay);
      swept++;
      #(delay);
    end

    // Every fourth reset of both domains is taken with test_mode high, so
    // that the ports drive the internal resets directly as under ATPG.
    skew   = (iteration % 2 == 1) ? ($urandom_range(16000) / 1000.0) - 8.0 : 0.0;
    bypass = (reset_kind == 3 && iteration % 4 == 2);
    if (bypass)
      where = {where, ", test_mode high"};
    $display("reset %0d (%s) at %0t, %s", iteration, test_name, $realtime, where);
    pulse_reset(reset_kind, skew, bypass);

    // A core reset returns MIN_COUNT to 0. A receive reset keeps what the
    // last whole pass wrote, except the first, which cuts the power-on pass
    // before its write.
    if (reset_kind == 2 && iteration > 0)
      expect_min_count(RESET_MIN_COUNT);
    else
      expect_min_count('0);

    // Settle on one new pass
    pause_request = 1'b1;
    wait (settled);
    $display("  settled at %0t, %0d results kept from before the reset", $realtime, u_checker.kept);
  endtask

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------

  // A side closes on its 64th record and its lanes then fit it alone, so
  // the time from that pixel's last beat to its result is at least one
  // side's fit time. The smallest over the workload's blocks is taken.
  task automatic report_workload();
    int      blocks;
    int      last;
    realtime side_ns;
    realtime best_ns;
    realtime lane_cycles;

    blocks  = u_checker.exp_length / BLOCK;
    best_ns = 1.0e12;
    for (int b = 0; b < blocks; b++) begin
      last    = b * BLOCK + BLOCK - 1;
      side_ns = u_checker.result_time[last] - u_sender.slot_time[last];
      if (side_ns < best_ns)
        best_ns = side_ns;
    end
    if (blocks == 0) begin
      fail("workload too short for a throughput figure");
      return;
    end

    lane_cycles = best_ns / period_ns * LANES / BLOCK;
    last        = u_checker.exp_length - 1;
    $display("FIGURE lane_cycles_per_pixel %0d", int'(lane_cycles));
    $display("FIGURE side_fit_cycles %0d", int'(best_ns / period_ns));
    $display("FIGURE rx_wait_cycles %0d", wait_cycles);
    $display("FIGURE power_from_ns %0d", int'(u_sender.slot_time[(blocks < 4 ? blocks : 4) * BLOCK - 1]));
    $display("FIGURE power_to_ns %0d", int'(u_checker.result_time[last]));
  endtask

  // The min_count case ends in DARK_BLOCKS sides of 64 pixels, each fitted
  // alone in its partition. The first half hold their dark quarter in one
  // run, the second half scattered, and each half gives its own figure.
  task automatic report_dark_workload();
    int      first;
    int      last;
    int      half;
    realtime side_ns;
    realtime best_ns [2];

    first = u_checker.exp_length - DARK_BLOCKS * BLOCK;
    if (first < 0) begin
      fail("min_count case too short for the dark workload figures");
      return;
    end
    best_ns = '{1.0e12, 1.0e12};
    for (int b = 0; b < DARK_BLOCKS; b++) begin
      last    = first + b * BLOCK + BLOCK - 1;
      half    = b / (DARK_BLOCKS / 2);
      side_ns = u_checker.result_time[last] - u_sender.slot_time[last];
      if (side_ns < best_ns[half])
        best_ns[half] = side_ns;
    end
    $display("FIGURE dark_run_lane_cycles_per_pixel %0d", int'(best_ns[0] / period_ns * LANES / BLOCK));
    $display("FIGURE dark_scattered_lane_cycles_per_pixel %0d", int'(best_ns[1] / period_ns * LANES / BLOCK));
  endtask

  // --------------------------------------------------------------------------
  // Run sequence
  // --------------------------------------------------------------------------

  // ERROR_COUNT read after each pass
  task automatic append_error_read();
    logic [79:0] word;
    word          = '0;
    word[79:76]   = (reset_kind == 2) ? 4'h1 : 4'h0;
    word[64]      = 1'b1;
    word[63:54]   = 10'(u_checker.exp_length);
    word[39:32]   = REG_ERROR_COUNT;
    u_sender.append_beat({PKT_READ, 20'h0, REG_ERROR_COUNT}, 1'b1);
    u_checker.append_expected(word);
    if (reset_kind == 2)
      u_checker.error_ceiling = 0;
  endtask

  // MIN_COUNT after each pass
  // A read of MIN_COUNT as the pass found it, a write, a read back and a
  // pixel one count below the written value. The resets case has no pixel
  // below RESET_MIN_COUNT, so its results are the same at either value.
  int min_count_entry = -1;

  task automatic append_register_read(input logic [7:0] address, input logic [31:0] data);
    logic [79:0] word;
    word          = '0;
    word[64]      = 1'b1;
    word[63:54]   = 10'(u_checker.exp_length);
    word[39:32]   = address;
    word[31:0]    = data;
    u_sender.append_beat({PKT_READ, 20'h0, address}, 1'b1);
    u_checker.append_expected(word);
  endtask

  task automatic append_min_count_check();
    logic [79:0] word;
    min_count_entry = u_checker.exp_length;
    append_register_read(REG_MIN_COUNT, '0);
    u_sender.append_beat({PKT_CONFIG, 20'h0, REG_MIN_COUNT}, 1'b0);
    u_sender.append_beat(32'(RESET_MIN_COUNT), 1'b1);
    append_register_read(REG_MIN_COUNT, 32'(RESET_MIN_COUNT));

    // Pixel of RESET_MIN_COUNT - 2 counts in bin 2 and one in bin 40
    u_sender.append_beat({PKT_PIXEL, 12'h0, DIM_INDEX}, 1'b0);
    u_sender.append_beat(32'h0, 1'b0);
    for (int k = 0; k < 30; k++)
      u_sender.append_beat((k == 1) ? 32'(RESET_MIN_COUNT - 2) : 32'(k == 20), k == 29);
    word          = '0;
    word[63:54]   = 10'(u_checker.exp_length);
    word[53:51]   = 3'd7;
    word[49:48]   = STATUS_NOFIT;
    word[15:0]    = DIM_INDEX;
    u_checker.append_expected(word);
    u_sender.append_beat({PKT_FLUSH, 28'h0}, 1'b1);
  endtask

  task automatic expect_min_count(input logic [21:0] value);
    if (min_count_entry >= 0)
      u_checker.expect_mem[min_count_entry][31:0] = 32'(value);
  endtask

  task automatic configure(input string name, input string ready, input int percent,
                          input int bubbles, input int kind);
    case_name      = name;
    bubble_percent = bubbles;
    reset_kind     = kind;
    u_checker.set_ready(ready, percent);
  endtask

  initial begin : run
    int swept;
    int finished_at;
    int seed_state;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("rx_period_ns=%f", rx_period_ns));
    void'($value$plusargs("resets=%d", reset_count));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("stall_limit=%d", stall_limit));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    seed_state = seed;
    void'($urandom(seed_state));
    $timeformat(-9, 3, " ns", 0);

    // Run table
    // Icarus compares string case items wrongly, so an if chain is used.
    if      (test_name == "workload")   configure("workload", "always", 100,  0, 0);
    else if (test_name == "mixed")      configure("mixed",    "bursts",  90, 10, 0);
    else if (test_name == "config")     configure("config",   "random",  85,  0, 0);
    else if (test_name == "tail")       configure("tail",     "random",  90,  0, 0);
    else if (test_name == "errors")     configure("errors",   "random",  70, 15, 0);
    else if (test_name == "corner")     configure("corner",   "random",  60,  0, 0);
    else if (test_name == "credit")     configure("credit",   "credit",  80,  0, 0);
    else if (test_name == "stall")      configure("stall",    "random",  80,  0, 0);
    else if (test_name == "reset_core") configure("resets",   "random",  75,  0, 1);
    else if (test_name == "reset_rx")   configure("resets",   "random",  75,  0, 2);
    else if (test_name == "reset_both") configure("resets",   "random",  75,  0, 3);
    else if (test_name == "min_count")  configure("min_count", "random", 90,  0, 0);
    else begin
      $display("BENCH FAIL: unknown or missing +test=%s", test_name);
      $finish;
      disable run;
    end
    repeat_case = (reset_kind != 0);

    // Case files

    $display("test %s, case %s/%s, seed %0d, clk %.3f ns, rx_clk %.3f ns, LANES %0d",
             test_name, cases_dir, case_name, seed, period_ns, rx_period_ns, LANES);
    u_sender.load_case({cases_dir, "/", case_name, ".stim"});
    u_checker.load_case({cases_dir, "/", case_name, ".exp"});
    if (sender_errors + checker_errors != 0) begin
      $display("BENCH FAIL: case files of %s could not be used", test_name);
      $finish;
      disable run;
    end
    if (reset_kind != 0) begin
      append_error_read();
      append_min_count_check();
    end

    // Clocks and power-on
    clk_half_ps     = longint'(period_ns * 500.0);
    rx_clk_half_ps  = longint'(rx_period_ns * 500.0);
    clk_start_ps    = $urandom_range(int'(2 * clk_half_ps) - 1);
    rx_clk_start_ps = $urandom_range(int'(2 * rx_clk_half_ps) - 1);
    clocks_on       = 1'b1;

    power_on_reset();
    running = 1'b1;

    // Reset sequence
    if (reset_kind != 0) begin
      swept = 0;
      for (int i = 0; i < reset_count; i++)
        reset_in_traffic(i, swept);
      expect_min_count(RESET_MIN_COUNT);
      pause_request = 1'b0;
      wait (!sender_paused);
      pause_request = 1'b1;
    end
    wait (settled && (sender_done || sender_paused));

    // Drain and verdict
    finished_at = results_total;
    repeat (RESULT_QUIET)
      @(posedge clk);
    running = 1'b0;
    if (results_total != finished_at)
      fail($sformatf("%0d results after the last expected one", results_total - finished_at));
    if (reset_kind == 0 && stream_slots != u_checker.exp_length)
      fail($sformatf("stimulus sent %0d slot packets but %0d results are expected",
                     stream_slots, u_checker.exp_length));

    $display("results %0d, beats %0d, rx_tready wait cycles %0d", results_total, beats_accepted, wait_cycles);
    $display("FIGURE cycles %0d", int'((u_checker.last_result_at - released_at) / period_ns));
    if (test_name == "workload")
      report_workload();
    if (test_name == "min_count")
      report_dark_workload();

    if (total_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", total_errors, test_name);
    $finish;
  end

endmodule
