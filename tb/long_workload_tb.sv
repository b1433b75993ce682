// ============================================================================
// long_workload_tb.sv : sustained workload over a whole frame
// ============================================================================

`timescale 1ns/1ps

module long_workload_tb;
  import flim_pkg::LANES;

  localparam int      PARTITIONS   = 4;
  localparam int      BLOCK        = 64;
  localparam int      PIXEL_BEATS  = 32;
  localparam int      FRAME_PIXELS = 65536;
  localparam realtime RESET_NS     = 50.0;
  localparam int      RESULT_QUIET = 3000;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  string   stim_path    = "";
  string   exp_path     = "";
  int      seed         = 1;
  realtime period_ns    = 8.000;
  realtime rx_period_ns = 10.0;
  int      stall_limit  = 30000;
  int      timeout_us   = 0;
  int      max_errors   = 3;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic        clk        = 1'b0;
  logic        rx_clk     = 1'b0;
  logic        rst_n      = 1'b1;
  logic        rx_rst_n   = 1'b1;
  logic [31:0] rx_tdata   = '0;
  logic        rx_tvalid  = 1'b0;
  logic        rx_tlast   = 1'b0;
  logic        rx_tready;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tuser;
  logic        res_tready = 1'b1;
  logic [10:0] scan_out;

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
    .test_mode  (1'b0),
    .scan_in    (11'b0),
    .scan_out   (scan_out)
  );

  logic armed = 1'b0;
  int   monitor_errors;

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
    .xcheck     (1'b1),
    .errors     (monitor_errors)
  );

  // --------------------------------------------------------------------------
  // Failure handling
  // --------------------------------------------------------------------------

  int bench_errors = 0;
  int mismatches   = 0;
  int total_errors;
  assign total_errors = bench_errors + mismatches + monitor_errors;

  task automatic fail(input string reason);
    bench_errors++;
    $display("BENCH FAIL: %s at %0t", reason, $realtime);
  endtask

  always @(total_errors) begin
    if (total_errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors, stopped at %0t", total_errors, $realtime);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic    clocks_on    = 1'b0;
  realtime clk_start    = 0.0;
  realtime rx_clk_start = 0.0;

  initial begin
    wait (clocks_on);
    #(clk_start);
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  initial begin
    wait (clocks_on);
    #(rx_clk_start);
    forever begin
      #(rx_period_ns / 2.0);
      rx_clk = !rx_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Expected results
  // --------------------------------------------------------------------------

  logic [79:0] expect_q [$];

  task automatic load_expected();
    int          file;
    int          code;
    logic [79:0] word;
    file = $fopen(exp_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", exp_path));
      return;
    end
    forever begin
      code = $fscanf(file, "%h\n", word);
      if (code != 1) begin
        fail($sformatf("%s line %0d cannot be read or the end marker is missing", exp_path, expect_q.size() + 1));
        break;
      end
      if (word[79:76] == 4'hF)
        break;
      if (word[79:76] > 4'h1 || word[75:65] != '0) begin
        fail($sformatf("%s line %0d is malformed", exp_path, expect_q.size() + 1));
        break;
      end
      expect_q.push_back(word);
    end
    $fclose(file);
  endtask

  // --------------------------------------------------------------------------
  // Sender
  // --------------------------------------------------------------------------

  // Beats are read from the stimulus file one at a time, since a frame
  // holds two million of them.
  int      stim_file     = 0;
  int      stim_line     = 0;
  logic    sending       = 1'b0;
  logic    sender_done   = 1'b0;
  int      beats         = 0;
  int      slots_sent    = 0;
  int      packet_beats  = 0;
  logic    packet_pixel  = 1'b0;
  int      rx_wait       = 0;
  realtime first_pixel_at = -1.0;
  realtime slot_time [$];

  task automatic fetch_beat();
    int          code;
    logic [39:0] word;
    stim_line++;
    code = $fscanf(stim_file, "%h\n", word);
    if (code != 1) begin
      fail($sformatf("%s line %0d cannot be read or the end marker is missing", stim_path, stim_line));
      word = {4'hF, 36'h0};
    end else if (word[39:36] != 4'h0 && word[39:36] != 4'hF) begin
      fail($sformatf("%s line %0d has kind %h, only beats are played", stim_path, stim_line, word[39:36]));
      word = {4'hF, 36'h0};
    end
    if (word[39:36] == 4'hF) begin
      sender_done = 1'b1;
      rx_tvalid  <= 1'b0;
      return;
    end
    rx_tdata  <= word[31:0];
    rx_tlast  <= word[32];
    rx_tvalid <= 1'b1;
  endtask

  always @(posedge rx_clk) begin
    if (sending && !sender_done) begin
      if (rx_tvalid && !rx_tready)
        rx_wait++;
      if (rx_tvalid && rx_tready) begin
        beats++;
        if (packet_beats == 0)
          packet_pixel = (rx_tdata[31:28] == flim_pkg::PKT_PIXEL);
        packet_beats++;
        if (packet_pixel && packet_beats == 1 && first_pixel_at < 0.0)
          first_pixel_at = $realtime;
        if (rx_tlast) begin
          if ((packet_pixel && packet_beats == PIXEL_BEATS)
              || (rx_tdata[31:28] == flim_pkg::PKT_READ && packet_beats == 1)) begin
            slot_time.push_back($realtime);
            slots_sent++;
          end
          packet_beats = 0;
        end
        fetch_beat();
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------

  int      received = 0;
  realtime result_time [$];

  function automatic logic result_matches(input logic [79:0] word, input logic tuser, input logic [63:0] data);
    if (word[79:76] == 4'h0)
      return tuser === word[64] && data === word[63:0];
    return tuser === word[64] && data[63:32] === word[63:32];
  endfunction

  always @(posedge clk) begin
    if (armed && res_tvalid === 1'b1 && res_tready) begin
      if (received >= expect_q.size()) begin
        fail($sformatf("extra result %0d: tuser %b data %016h", received, res_tuser, res_tdata));
      end else if (received >= slots_sent) begin
        fail($sformatf("result %0d arrived before its packet was sent", received));
      end else if (!result_matches(expect_q[received], res_tuser, res_tdata)) begin
        mismatches++;
        $display("BENCH FAIL: result %0d differs at %0t", received, $realtime);
        $display("  expected tuser %b data %016h", expect_q[received][64], expect_q[received][63:0]);
        $display("  received tuser %b data %016h", res_tuser, res_tdata);
      end
      result_time.push_back($realtime);
      received++;
    end
  end

  // --------------------------------------------------------------------------
  // Side swaps
  // --------------------------------------------------------------------------

  // A side's free flag rising again after the side was taken marks one
  // fitted side of that partition. This is the only internal signal that the
  // bench reads.
  int   sides_fitted [PARTITIONS][2];
  logic side_taken   [PARTITIONS][2];

  initial begin
    for (int p = 0; p < PARTITIONS; p++)
      for (int s = 0; s < 2; s++) begin
        sides_fitted[p][s] = 0;
        side_taken[p][s]   = 1'b0;
      end
  end

  always @(posedge clk) begin
    if (sending) begin
      for (int p = 0; p < PARTITIONS; p++)
        for (int s = 0; s < 2; s++) begin
          if (!dut.bw_side_free[p][s])
            side_taken[p][s] = 1'b1;
          else if (side_taken[p][s]) begin
            side_taken[p][s] = 1'b0;
            sides_fitted[p][s]++;
          end
        end
    end
  end

  // --------------------------------------------------------------------------
  // Watchdogs
  // --------------------------------------------------------------------------

  int stall_cycles = 0;
  int seen_beats   = 0;
  int seen_results = 0;

  always @(posedge clk) begin
    if (!sending || beats != seen_beats || received != seen_results
        || (sender_done && received >= slots_sent))
      stall_cycles = 0;
    else
      stall_cycles++;
    seen_beats   = beats;
    seen_results = received;
    if (stall_cycles >= stall_limit) begin
      fail($sformatf("no progress for %0d cycles: %0d beats sent, %0d of %0d results received",
                     stall_limit, beats, received, slots_sent));
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------

  // Two throughput figures are given. The best block is the short
  // workload's figure, taken from the quickest 64-pixel block from its last
  // beat to its last result. The sustained figure counts results over the
  // middle three quarters of the frame, side swaps and waits included.
  task automatic report_figures();
    int      blocks;
    int      last;
    int      first_window;
    int      last_window;
    realtime side_ns;
    realtime best_ns;
    realtime frame_ns;
    realtime window_cycles;
    realtime sustained;

    blocks  = received / BLOCK;
    best_ns = 1.0e15;
    for (int b = 0; b < blocks; b++) begin
      last    = b * BLOCK + BLOCK - 1;
      side_ns = result_time[last] - slot_time[last];
      if (side_ns < best_ns)
        best_ns = side_ns;
    end
    if (blocks == 0 || first_pixel_at < 0.0) begin
      fail("frame too short for a throughput figure");
      return;
    end

    first_window  = received / 8;
    last_window   = received - 1 - received / 8;
    window_cycles = (result_time[last_window] - result_time[first_window]) / period_ns;
    sustained     = window_cycles * PARTITIONS * LANES / (last_window - first_window);
    frame_ns      = result_time[received - 1] - first_pixel_at;

    $display("FIGURE pixels %0d", received);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE period_ns %.3f", period_ns);
    $display("FIGURE lane_cycles_per_pixel_best %0d", int'(best_ns / period_ns * LANES / BLOCK));
    $display("FIGURE lane_cycles_per_pixel_sustained %.1f", sustained);
    $display("FIGURE frame_cycles %0d", longint'(frame_ns / period_ns));
    $display("FIGURE frame_ms %.3f", frame_ns / 1.0e6);
    $display("FIGURE frames_per_second %.2f", 1.0e9 / frame_ns * received / FRAME_PIXELS);
    $display("FIGURE frames_per_second_sustained %.2f",
             1.0e9 / period_ns * PARTITIONS * LANES / sustained / FRAME_PIXELS);
    $display("FIGURE rx_wait_cycles %0d", rx_wait);
    for (int p = 0; p < PARTITIONS; p++)
      $display("FIGURE sides_fitted_p%0d %0d %0d", p, sides_fitted[p][0], sides_fitted[p][1]);
  endtask

  // --------------------------------------------------------------------------
  // Run sequence
  // --------------------------------------------------------------------------

  initial begin : run
    int seed_state;
    int finished_at;

    void'($value$plusargs("stim=%s", stim_path));
    void'($value$plusargs("exp=%s", exp_path));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("rx_period_ns=%f", rx_period_ns));
    void'($value$plusargs("stall_limit=%d", stall_limit));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("max_errors=%d", max_errors));
    seed_state = seed;
    void'($urandom(seed_state));
    $timeformat(-9, 3, " ns", 0);
    $display("long workload: %s, clk %.3f ns, rx_clk %.3f ns, LANES %0d, seed %0d",
             stim_path, period_ns, rx_period_ns, LANES, seed);

    // Case files
    load_expected();
    stim_file = $fopen(stim_path, "r");
    if (stim_file == 0)
      fail($sformatf("cannot open %s", stim_path));
    if (bench_errors != 0 || expect_q.size() == 0) begin
      $display("BENCH FAIL: case files could not be used");
      $finish;
      disable run;
    end

    // The time limit allows 2 us a result, over twice the fit time.
    if (timeout_us == 0)
      timeout_us = 1000 + 2 * expect_q.size();
    fork
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("run exceeded %0d us", timeout_us));
        $finish;
      end
    join_none

    // Clocks and resets
    clk_start    = $urandom_range(int'(period_ns * 1000.0) - 1) / 1000.0;
    rx_clk_start = $urandom_range(int'(rx_period_ns * 1000.0) - 1) / 1000.0;
    clocks_on    = 1'b1;
    repeat (4)
      @(posedge rx_clk);

    // Reset edges fall on falling clock edges, away from the rising edges
    // that the design and the monitor sample on.
    @(negedge clk);
    rst_n    = 1'b0;
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    armed    = 1'b1;
    #(RESET_NS);
    @(negedge clk);
    rst_n    = 1'b1;
    @(negedge rx_clk);
    rx_rst_n = 1'b1;

    // Frame
    @(posedge rx_clk);
    sending = 1'b1;
    fetch_beat();
    wait (sender_done && received >= slots_sent);

    // Drain and verdict
    finished_at = received;
    repeat (RESULT_QUIET)
      @(posedge clk);
    if (received != finished_at)
      fail($sformatf("%0d results after the last expected one", received - finished_at));
    if (slots_sent != expect_q.size())
      fail($sformatf("stimulus sent %0d slot packets but %0d results are expected", slots_sent, expect_q.size()));
    if (received != expect_q.size())
      fail($sformatf("%0d of %0d results received", received, expect_q.size()));

    $display("results %0d, beats %0d, mismatches %0d", received, beats, mismatches);
    report_figures();
    if (total_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total_errors);
    $finish;
  end

endmodule
