// ============================================================================
// activity_tb.sv : gated clocks, macro accesses and idle timeout timing
// ============================================================================

`timescale 1ns/1ps

module activity_tb;
  import flim_pkg::LANES;
  import flim_pkg::PKT_CONFIG;
  import flim_pkg::PKT_FLUSH;
  import flim_pkg::REG_IDLE_TIMEOUT;
  import activity_pkg::*;

  localparam realtime RESET_NS      = 60.0;
  localparam int      RESULT_QUIET  = 3000;
  localparam int      EXAMPLES      = 4;
  localparam int      MAX_PROBES    = 64;
  localparam int      TAGS          = 1024;

  // Rule of the specification, counted in clk edges at the macro pins
  localparam int WRITE_LEAD        = 2;    // side clock edges before a word write
  localparam int WRITE_TRAIL       = 2;    // and after it
  localparam int ACTIVE_LEAD       = 6;    // side and lane clock start before the first read
  localparam int SIDE_TRAIL        = 9;    // side clock after the last read of an active side
  localparam int LANE_TRAIL        = 4;    // lane clock at least this far after the last read
  localparam int CLOSE_TO_READ     = 6;    // first read after IDLE_TIMEOUT edges past the last header
  localparam int WORDS             = 16;

  // Pixel labels for the first-beat latency
  localparam int LABEL_REFERENCE   = 1;
  localparam int LABEL_AFTER_CLOSE = 2;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  string   test_name    = "";
  string   case_name    = "mixed";
  string   cases_dir    = "tests/cases";
  int      seed         = 1;
  realtime period_ns    = 8.000;
  realtime rx_period_ns = 5.0;
  int      max_errors   = 3;
  int      stall_limit  = 30000;
  int      timeout_us   = 3000;
  logic    verbose      = 1'b0;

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

  // --------------------------------------------------------------------------
  // Bench units
  // --------------------------------------------------------------------------

  logic stream_enable = 1'b0;
  logic running       = 1'b0;
  logic armed         = 1'b0;
  logic xcheck        = 1'b0;
  int   bench_errors  = 0;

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
    .random_start      (1'b0),
    .repeat_case       (1'b0),
    .pause_request     (1'b0),
    .restart_requests  (0),
    .bubble_percent    (0),
    .results_in_stream (stream_received),
    .cut_requests      (0),
    .cut_core_safe     (1'b0),
    .cut_residue       (0),
    .cut_min_beats     (1),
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
    .repeat_case     (1'b0),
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
  // Failure handling
  // --------------------------------------------------------------------------

  int total_errors;
  assign total_errors = bench_errors + sender_errors + checker_errors + monitor_errors;

  task automatic fail(input string reason);
    bench_errors++;
    $display("BENCH FAIL: %s", reason);
  endtask

  always @(total_errors) begin
    if (running && total_errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors in %s, stopped at %0t", total_errors, test_name, $realtime);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // clk rises at odd multiples of its half period (an odd number of ps) and
  // rx_clk at even times, so no two rising edges meet and every synchronizer
  // delay is a whole number of clk edges.
  longint clk_half_ps = 4237;
  longint rx_half_ps  = 2500;
  longint rx_start_ps = 1000;
  logic   clocks_on   = 1'b0;
  realtime clk_rose_at = -1.0;
  realtime rx_rose_at  = -1.0;

  initial begin
    wait (clocks_on);
    forever begin
      #(clk_half_ps / 1000.0);
      clk = !clk;
    end
  end

  initial begin
    wait (clocks_on);
    #(rx_start_ps / 1000.0);
    forever begin
      #(rx_half_ps / 1000.0);
      rx_clk = !rx_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle count and event log
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] cycle;
    access_t     access;
  } logged_t;

  int                    edge_count = 0;
  int                    check_from = 0;
  logic [MAX_PROBES-1:0] tick_log [$];
  logged_t               access_log [$];

  initial tick_log.push_back('0);

  always @(posedge clk) begin
    edge_count++;
    clk_rose_at = $realtime;
    if (rx_rose_at == $realtime)
      fail($sformatf("clk and rx_clk rise together at %0t, latencies would not be whole edges", $realtime));
  end

  // Everything that a rising edge moved has settled by the falling edge, so
  // each event is filed under the rising edge just before it.
  always @(negedge clk) begin
    logic [MAX_PROBES-1:0] vector;
    vector = '0;
    while (ticks.size() > 0)
      vector[ticks.pop_front()] = 1'b1;
    tick_log.push_back(vector);
    while (accesses.size() > 0)
      access_log.push_back('{cycle: 32'(edge_count), access: accesses.pop_front()});
  end

  // --------------------------------------------------------------------------
  // Results and reorder writes
  // --------------------------------------------------------------------------

  // Loop bounds held in variables, so that Verilator keeps the loops
  int   parts   = 4;
  int   sides   = 2;
  int   records = 64;
  int   words   = WORDS;
  int   tags    = TAGS;

  int   rob_cycle     [TAGS];
  logic result_seen   [TAGS];
  int   result_passes [TAGS];
  int   result_status [TAGS];

  initial begin
    for (int t = 0; t < tags; t++) begin
      rob_cycle[t]   = -1;
      result_seen[t] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (armed && res_tvalid === 1'b1 && res_tready && res_tuser === 1'b0) begin
      result_seen[res_tdata[63:54]]   = 1'b1;
      result_passes[res_tdata[63:54]] = int'(res_tdata[53:51]);
      result_status[res_tdata[63:54]] = int'(res_tdata[49:48]);
    end
  end

  // --------------------------------------------------------------------------
  // First-beat latency of labelled pixels
  // --------------------------------------------------------------------------

  // The FIFO writes a beat on the rx_clk edge after its handshake, and the
  // clk edge count there starts the latency.
  int   label_beat  [$];
  int   label_kind  [$];
  int   label_tag   [$];
  int   label_cycle [$];
  int   rx_beats    = 0;
  int   label_next  = 0;
  logic label_armed = 1'b0;

  always @(posedge rx_clk) begin
    rx_rose_at = $realtime;
    if (clk_rose_at == $realtime)
      fail($sformatf("clk and rx_clk rise together at %0t, latencies would not be whole edges", $realtime));
    if (label_armed) begin
      label_cycle.push_back(edge_count);
      label_armed = 1'b0;
    end
    if (armed && rx_rst_n && rx_tvalid && rx_tready) begin
      if (label_next < label_beat.size() && label_beat[label_next] == rx_beats) begin
        label_armed = 1'b1;
        label_next++;
      end
      rx_beats++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  logic [39:0] source_beats [$];
  int          packet_first [$];
  int          packet_size  [$];
  int          pixel_packet [$];
  int          irf_packet   = -1;
  int          out_length   = 0;
  int          out_beats    = 0;
  int          out_slots    = 0;
  int          close_tag    [$];
  int          close_value  [$];

  // Packets of the loaded case, in order
  task automatic read_case();
    int start;
    start = 0;
    for (int i = 0; i < u_sender.stim_length; i++) begin
      if (u_sender.stim[i][39:36] != 4'h0)
        continue;
      if (source_beats.size() == start)
        packet_first.push_back(start);
      source_beats.push_back(u_sender.stim[i]);
      if (u_sender.stim[i][32]) begin
        packet_size.push_back(source_beats.size() - start);
        if (source_beats[start][31:28] == 4'h0 && packet_size[$] == 32)
          pixel_packet.push_back(packet_first.size() - 1);
        else if (source_beats[start][31:28] == 4'h4 && irf_packet < 0)
          irf_packet = packet_first.size() - 1;
        start = source_beats.size();
      end
    end
  endtask

  task automatic put(input logic [3:0] kind, input logic [35:0] value);
    u_sender.stim[out_length]     = {kind, value};
    u_sender.stim[out_length + 1] = {4'hF, 36'h0};
    out_length++;
    u_sender.stim_length = out_length;
    if (kind == 4'h0)
      out_beats++;
  endtask

  task automatic put_packet(input int number);
    for (int k = 0; k < packet_size[number]; k++)
      put(4'h0, source_beats[packet_first[number] + k][35:0]);
  endtask

  task automatic put_pixel(input int number, input int label = 0);
    if (label != 0) begin
      label_beat.push_back(out_beats);
      label_kind.push_back(label);
      label_tag.push_back(out_slots);
    end
    put_packet(pixel_packet[number]);
    out_slots++;
  endtask

  task automatic put_pixels(input int first, input int last);
    for (int n = first; n <= last; n++)
      put_pixel(n);
  endtask

  task automatic put_write(input logic [7:0] address, input logic [31:0] data);
    put(4'h0, {4'h0, PKT_CONFIG, 20'h0, address});
    put(4'h0, {4'h1, data});
  endtask

  task automatic put_flush();
    put(4'h0, {4'h1, PKT_FLUSH, 28'h0});
  endtask

  task automatic put_gap(input int rx_cycles);
    put(4'h1, 36'(rx_cycles));
  endtask

  task automatic put_hold();
    put(4'h2, 36'(out_slots));
  endtask

  // The stream stops after a pixel, so only the idle timeout closes its side,
  // and the results are awaited before anything else is sent.
  task automatic put_timed_close(input int timeout, input int rx_cycles);
    close_tag.push_back(out_slots - 1);
    close_value.push_back(timeout);
    put_gap(rx_cycles);
    put_hold();
  endtask

  // Pixels of the case in groups. After reset the free sides are queued as
  // p0s0, p1s0, p2s0, p3s0, p0s1 and so on, so the first group fills p0s0
  // and p0s1 is closed while p0s0 is active. After each later hold every side
  // is free and a released side joins the end of the queue, so the eight held
  // groups fill each side once while its partner side is idle.
  task automatic compose_steps();
    out_length = 0;
    put_packet(irf_packet);
    put_gap(100);

    // Side closed while its partner is active
    put_pixels(0, 7);
    put_flush();
    for (int n = 8; n <= 10; n++) begin
      put_pixel(n);
      put_flush();
    end
    put_pixels(11, 12);
    put_flush();
    put_hold();

    // Reset value of the timeout
    put_write(REG_IDLE_TIMEOUT, 4096);
    put_gap(60);
    put_pixel(13, LABEL_REFERENCE);
    put_pixel(14);
    put_timed_close(4096, 8400);

    // Pauses shorter than the timeout keep the side open
    put_write(REG_IDLE_TIMEOUT, 300);
    put_gap(60);
    put_pixel(15, LABEL_REFERENCE);
    put_pixels(16, 17);
    put_gap(100);
    put_pixel(18, LABEL_REFERENCE);
    put_pixel(19);
    put_timed_close(300, 1400);

    // Flush after an expired timeout
    put_pixel(20, LABEL_AFTER_CLOSE);
    put_pixels(21, 22);
    put_flush();
    put_hold();

    // Short timeouts, 0 included
    put_write(REG_IDLE_TIMEOUT, 40);
    put_gap(400);
    put_pixel(23, LABEL_AFTER_CLOSE);
    put_pixels(24, 25);
    put_timed_close(40, 400);

    put_write(REG_IDLE_TIMEOUT, 5);
    put_gap(200);
    put_pixel(26, LABEL_AFTER_CLOSE);
    put_pixels(27, 28);
    put_timed_close(5, 200);

    put_write(REG_IDLE_TIMEOUT, 1);
    put_gap(200);
    put_pixel(29, LABEL_AFTER_CLOSE);
    put_pixels(30, 31);
    put_timed_close(1, 200);

    put_write(REG_IDLE_TIMEOUT, 0);
    put_gap(200);
    put_pixel(32, LABEL_AFTER_CLOSE);
    put_pixels(33, 34);
    put_timed_close(0, 200);

    put_write(REG_IDLE_TIMEOUT, 4096);
    put_gap(60);
    put_pixel(35, LABEL_REFERENCE);
    put_pixels(36, 39);
    put_flush();
  endtask

  // --------------------------------------------------------------------------
  // Probe table
  // --------------------------------------------------------------------------

  int side_gate [4][2];
  int lane_gate [4][2];
  int bank      [4][2][2];

  task automatic find_probes();
    int reorder;
    for (int p = 0; p < parts; p++)
      for (int s = 0; s < sides; s++) begin
        side_gate[p][s] = -1;
        lane_gate[p][s] = -1;
        bank[p][s][0]   = -1;
        bank[p][s][1]   = -1;
      end
    reorder = 0;

    if (probe_name.size() > MAX_PROBES)
      fail($sformatf("%0d probes, the log holds %0d", probe_name.size(), MAX_PROBES));
    for (int n = 0; n < probe_name.size() && n < MAX_PROBES; n++) begin
      case (probe_kind[n])
        KIND_SIDE_GATE: if (probe_unit[n] < 2) side_gate[probe_part[n]][probe_unit[n]] = n;
        KIND_LANE_GATE: if (probe_unit[n] < LANES) lane_gate[probe_part[n]][probe_unit[n]] = n;
        KIND_BANK:      if (probe_unit[n] < 2 && probe_half[n] < 2)
                          bank[probe_part[n]][probe_unit[n]][probe_half[n]] = n;
        KIND_REORDER:   reorder++;
        default:        fail($sformatf("probe %s is not a known clock gate or macro", probe_name[n]));
      endcase
    end

    for (int p = 0; p < parts; p++)
      for (int s = 0; s < sides; s++) begin
        if (side_gate[p][s] < 0)
          fail($sformatf("no probe on the side %0d clock gate of partition %0d", s, p));
        if (s < LANES && lane_gate[p][s] < 0)
          fail($sformatf("no probe on the lane %0d clock gate of partition %0d", s, p));
        for (int h = 0; h < 2; h++)
          if (bank[p][s][h] < 0)
            fail($sformatf("no probe on bank macro s%0d_h%0d of partition %0d", s, h, p));
      end
    if (reorder != 2)
      fail($sformatf("%0d reorder buffer macros found, 2 expected", reorder));
    if (probe_name.size() != 4 * (2 + LANES + 4) + 2)
      fail($sformatf("%0d probes found, %0d expected", probe_name.size(), 4 * (2 + LANES + 4) + 2));
  endtask

  // --------------------------------------------------------------------------
  // Analysis
  // --------------------------------------------------------------------------

  // One active period of a side: its reads and the pixels of the fill before
  typedef struct packed {
    int part;
    int side;
    int fill_first;
    int fill_last;
    int first_read;
    int last_read;
    int lane0_first;
    int lane0_last;
    int lane0_bound;
    int lane1_first;
    int lane1_last;
    int lane1_bound;
  } period_t;

  period_t periods [$];

  function automatic int lane_first(input period_t period, input int lane);
    return lane == 0 ? period.lane0_first : period.lane1_first;
  endfunction

  function automatic int lane_last(input period_t period, input int lane);
    return lane == 0 ? period.lane0_last : period.lane1_last;
  endfunction

  function automatic int lane_bound(input period_t period, input int lane);
    return lane == 0 ? period.lane0_bound : period.lane1_bound;
  endfunction

  int   checked_pixels   = 0;
  int   checked_writes   = 0;
  int   checked_reads    = 0;
  int   passes_seen [8];
  int   side_edges_total = 0;
  int   lane_edges_total = 0;

  function automatic logic ticked(input int cycle, input int probe);
    if (cycle < 0 || cycle >= tick_log.size())
      return 1'b0;
    return tick_log[cycle][probe];
  endfunction

  function automatic int probe_of(input logged_t entry);
    return int'(entry.access.probe);
  endfunction

  // Per-pixel counts of one side's fill and active period
  task automatic check_pixels(input int part, input int side, ref int record_tag [64],
                              ref int writes [64][WORDS], ref int reads [64][WORDS],
                              ref int problems);
    int expected;
    int tag;
    int passes;
    logic nofit;
    for (int r = 0; r < records; r++) begin
      tag = record_tag[r];
      if (tag < 0) begin
        for (int w = 0; w < words; w++)
          if (writes[r][w] != 0 || reads[r][w] != 0) begin
            problems++;
            if (problems <= EXAMPLES)
              $display("  partition %0d side %0d record %0d word %0d: %0d writes, %0d reads without a header",
                       part, side, r, w, writes[r][w], reads[r][w]);
          end
        continue;
      end
      if (!result_seen[tag]) begin
        problems++;
        if (problems <= EXAMPLES)
          $display("  partition %0d side %0d record %0d: no result for tag %0d", part, side, r, tag);
        continue;
      end
      nofit  = (result_status[tag] == 3);
      passes = result_passes[tag];
      checked_pixels++;
      passes_seen[nofit ? 0 : passes]++;
      for (int w = 0; w < words; w++) begin
        checked_writes += writes[r][w];
        checked_reads  += reads[r][w];
        if (writes[r][w] != 1) begin
          problems++;
          if (problems <= EXAMPLES)
            $display("  tag %0d (partition %0d side %0d record %0d) word %0d: %0d writes, 1 expected",
                     tag, part, side, r, w, writes[r][w]);
        end
        if (nofit)
          expected = 1;
        else if (w == 0)
          expected = 2;
        else if (w == 1)
          expected = passes + 2;
        else
          expected = passes + 1;
        if (reads[r][w] != expected) begin
          problems++;
          if (problems <= EXAMPLES)
            $display("  tag %0d (partition %0d side %0d record %0d, %s) word %0d: %0d reads, %0d expected",
                     tag, part, side, r, nofit ? "no-fit" : $sformatf("%0d passes", passes), w,
                     reads[r][w], expected);
        end
      end
    end
  endtask

  // Macro accesses, side by side, split into fills and active periods
  task automatic check_accesses();
    int   problems;
    int   record_tag [64];
    int   writes [64][WORDS];
    int   reads [64][WORDS];
    logic reading;
    int   fill_first;
    int   fill_last;
    int   probe;
    int   record;
    int   word;
    int   lane;
    int   tag;
    int   bound;
    period_t period;

    problems = 0;
    for (int p = 0; p < parts; p++) begin
      for (int s = 0; s < sides; s++) begin
        reading    = 1'b0;
        fill_first = -1;
        fill_last  = -1;
        for (int r = 0; r < records; r++) begin
          record_tag[r] = -1;
          for (int w = 0; w < words; w++) begin
            writes[r][w] = 0;
            reads[r][w]  = 0;
          end
        end

        for (int i = 0; i <= access_log.size(); i++) begin
          logic at_end;
          logic is_write;
          at_end = (i == access_log.size());
          if (!at_end) begin
            if (int'(access_log[i].cycle) < check_from)
              continue;
            probe = probe_of(access_log[i]);
            if (probe != bank[p][s][0] && probe != bank[p][s][1])
              continue;
            is_write = access_log[i].access.write;
          end

          // A write after reads, or the end, closes the active period
          if (reading && (at_end || is_write)) begin
            for (int l = 0; l < LANES; l++) begin
              bound = -1;
              for (int r = 0; r < records; r++) begin
                tag = record_tag[r];
                if (tag >= 0 && (LANES == 1 || r / 32 == l)) begin
                  if (rob_cycle[tag] < 0) begin
                    problems++;
                    if (problems <= EXAMPLES)
                      $display("  tag %0d never reached the reorder buffer", tag);
                  end else if (rob_cycle[tag] > bound)
                    bound = rob_cycle[tag];
                end
              end
              if (l == 0)
                period.lane0_bound = bound;
              else
                period.lane1_bound = bound;
            end
            periods.push_back(period);
            check_pixels(p, s, record_tag, writes, reads, problems);
            reading    = 1'b0;
            fill_first = -1;
            fill_last  = -1;
            for (int r = 0; r < records; r++) begin
              record_tag[r] = -1;
              for (int w = 0; w < words; w++) begin
                writes[r][w] = 0;
                reads[r][w]  = 0;
              end
            end
          end
          if (at_end)
            break;

          record = probe_half[probe] * 32 + int'(access_log[i].access.addr[8:4]);
          word   = int'(access_log[i].access.addr[3:0]);
          if (is_write) begin
            if (fill_first < 0)
              fill_first = int'(access_log[i].cycle);
            fill_last = int'(access_log[i].cycle);
            writes[record][word]++;
            if (word == 0)
              record_tag[record] = int'(access_log[i].access.data[57:48]);
          end else begin
            if (!reading) begin
              reading          = 1'b1;
              period.part      = p;
              period.side      = s;
              period.first_read = int'(access_log[i].cycle);
              period.fill_first = fill_first;
              period.fill_last  = fill_last;
              period.lane0_first = -1;
              period.lane0_last  = -1;
              period.lane0_bound = -1;
              period.lane1_first = -1;
              period.lane1_last  = -1;
              period.lane1_bound = -1;
            end
            period.last_read = int'(access_log[i].cycle);
            lane = (LANES == 1) ? 0 : probe_half[probe];
            if (lane == 0) begin
              if (period.lane0_first < 0)
                period.lane0_first = int'(access_log[i].cycle);
              period.lane0_last = int'(access_log[i].cycle);
            end else begin
              if (period.lane1_first < 0)
                period.lane1_first = int'(access_log[i].cycle);
              period.lane1_last = int'(access_log[i].cycle);
            end
            reads[record][word]++;
          end
        end
      end
    end

    if (checked_pixels == 0)
      fail("macro accesses: no pixel was read back from the bank");
    if (problems != 0)
      fail($sformatf("macro accesses: %0d counts differ from 16 writes a pixel and 15 reads a pass", problems));
    else
      $display("activity: %0d pixels, %0d word writes and %0d word reads, as the rule gives",
               checked_pixels, checked_writes, checked_reads);
    $display("activity: pixels by passes (0 is no-fit): %0d %0d %0d %0d %0d %0d %0d %0d",
             passes_seen[0], passes_seen[1], passes_seen[2], passes_seen[3],
             passes_seen[4], passes_seen[5], passes_seen[6], passes_seen[7]);
  endtask

  // Side clock edges against the writes and active periods of the side
  task automatic check_side_clocks();
    logic expect_edge [];
    int   missing;
    int   extra;
    int   probe;
    int   cycle;
    int   last;

    missing = 0;
    extra   = 0;
    last    = tick_log.size();
    for (int p = 0; p < parts; p++) begin
      for (int s = 0; s < sides; s++) begin
        expect_edge = new[last];
        foreach (expect_edge[c])
          expect_edge[c] = 1'b0;

        for (int i = 0; i < access_log.size(); i++) begin
          probe = probe_of(access_log[i]);
          cycle = int'(access_log[i].cycle);
          if ((probe == bank[p][s][0] || probe == bank[p][s][1]) && access_log[i].access.write)
            for (int c = cycle - WRITE_LEAD; c <= cycle + WRITE_TRAIL; c++)
              if (c >= 0 && c < last)
                expect_edge[c] = 1'b1;
        end
        foreach (periods[k])
          if (periods[k].part == p && periods[k].side == s)
            for (int c = periods[k].first_read - ACTIVE_LEAD; c <= periods[k].last_read + SIDE_TRAIL; c++)
              if (c >= 0 && c < last)
                expect_edge[c] = 1'b1;

        for (int c = check_from; c < last; c++) begin
          if (ticked(c, side_gate[p][s]))
            side_edges_total++;
          if (expect_edge[c] && !ticked(c, side_gate[p][s])) begin
            missing++;
            if (missing <= EXAMPLES)
              $display("  partition %0d side %0d clock: no edge at cycle %0d, where the rule needs one", p, s, c);
          end else if (!expect_edge[c] && ticked(c, side_gate[p][s])) begin
            extra++;
            if (extra <= EXAMPLES)
              $display("  partition %0d side %0d clock: edge at cycle %0d, where the rule stops it", p, s, c);
          end
        end
      end
    end

    if (missing + extra != 0)
      fail($sformatf("side clocks: %0d edges missing and %0d edges too many against the rule", missing, extra));
    else
      $display("activity: side clocks %0d edges, as the rule gives", side_edges_total);
  endtask

  // Lane clock edges: a run starts with its side, covers its reads and ends
  // before the reorder buffer holds the last result of the run
  task automatic check_lane_clocks();
    logic must [];
    logic may [];
    logic start [];
    int   missing;
    int   extra;
    int   bad_starts;
    int   last;
    int   probe;
    int   first;
    logic previous;
    logic now;

    missing    = 0;
    extra      = 0;
    bad_starts = 0;
    last       = tick_log.size();
    for (int p = 0; p < parts; p++) begin
      for (int l = 0; l < LANES; l++) begin
        probe = lane_gate[p][l];
        must  = new[last];
        may   = new[last];
        start = new[last];
        for (int c = 0; c < last; c++) begin
          must[c]  = 1'b0;
          may[c]   = 1'b0;
          start[c] = 1'b0;
        end
        foreach (periods[k]) begin
          first = lane_first(periods[k], l);
          if (periods[k].part != p || first < 0)
            continue;
          if (first - ACTIVE_LEAD >= 0)
            start[first - ACTIVE_LEAD] = 1'b1;
          for (int c = first - ACTIVE_LEAD; c <= lane_last(periods[k], l) + LANE_TRAIL; c++)
            if (c >= 0 && c < last)
              must[c] = 1'b1;
          for (int c = first - ACTIVE_LEAD; c < lane_bound(periods[k], l); c++)
            if (c >= 0 && c < last)
              may[c] = 1'b1;
        end

        previous = 1'b0;
        for (int c = check_from; c < last; c++) begin
          now = ticked(c, probe);
          if (now)
            lane_edges_total++;
          if (must[c] && !now) begin
            missing++;
            if (missing <= EXAMPLES)
              $display("  partition %0d lane %0d clock: no edge at cycle %0d while its side is active", p, l, c);
          end
          if (now && !may[c]) begin
            extra++;
            if (extra <= EXAMPLES)
              $display("  partition %0d lane %0d clock: edge at cycle %0d, while the lane holds no work", p, l, c);
          end
          if (now && !previous && !start[c]) begin
            bad_starts++;
            if (bad_starts <= EXAMPLES)
              $display("  partition %0d lane %0d clock: starts at cycle %0d, not %0d edges before a side's first read",
                       p, l, c, ACTIVE_LEAD);
          end
          previous = now;
        end
      end
    end

    if (missing + extra + bad_starts != 0)
      fail($sformatf("lane clocks: %0d edges missing, %0d too many and %0d runs started off the rule",
                     missing, extra, bad_starts));
    else
      $display("activity: lane clocks %0d edges, as the rule gives", lane_edges_total);
  endtask

  // Side closed by the idle timeout: first read after the last header write
  task automatic check_timed_closes();
    int write_cycle;
    int part;
    int side;
    int read_cycle;
    int probe;
    int expected;
    int wrong;

    wrong = 0;
    foreach (close_tag[k]) begin
      write_cycle = -1;
      read_cycle  = -1;
      foreach (access_log[i]) begin
        probe = probe_of(access_log[i]);
        if (probe_kind[probe] != KIND_BANK)
          continue;
        if (write_cycle < 0) begin
          if (access_log[i].access.write && access_log[i].access.addr[3:0] == 4'd0
              && int'(access_log[i].access.data[57:48]) == close_tag[k]) begin
            write_cycle = int'(access_log[i].cycle);
            part        = probe_part[probe];
            side        = probe_unit[probe];
          end
        end else if (!access_log[i].access.write && probe_part[probe] == part && probe_unit[probe] == side) begin
          read_cycle = int'(access_log[i].cycle);
          break;
        end
      end

      expected = write_cycle + (close_value[k] == 0 ? 1 : close_value[k]) + CLOSE_TO_READ;
      if (write_cycle < 0 || read_cycle < 0) begin
        wrong++;
        $display("  IDLE_TIMEOUT %0d: header write of tag %0d or the side's next read not seen",
                 close_value[k], close_tag[k]);
      end else if (read_cycle != expected) begin
        wrong++;
        $display("  IDLE_TIMEOUT %0d: first read %0d edges after the last header write, %0d expected",
                 close_value[k], read_cycle - write_cycle, expected - write_cycle);
      end else
        $display("activity: IDLE_TIMEOUT %0d, partition %0d side %0d read again %0d edges after its last header write",
                 close_value[k], part, side, read_cycle - write_cycle);
    end
    if (wrong != 0)
      fail($sformatf("idle timeout: %0d of %0d closes off the register value", wrong, close_tag.size()));
  endtask

  // First packet after a timeout is taken as fast as after a short pause
  task automatic check_first_beats();
    int latency [$];
    int reference;
    int write_cycle;
    int word;
    int counted [3];
    int wrong;

    reference = -1;
    wrong     = 0;
    counted   = '{0, 0, 0};
    if (label_cycle.size() != label_beat.size())
      fail($sformatf("first beats: %0d of %0d labelled pixels were sent", label_cycle.size(), label_beat.size()));

    foreach (label_cycle[k]) begin
      write_cycle = -1;
      word        = -1;
      foreach (access_log[i])
        if (int'(access_log[i].cycle) > label_cycle[k] && probe_kind[probe_of(access_log[i])] == KIND_BANK
            && access_log[i].access.write) begin
          write_cycle = int'(access_log[i].cycle);
          word        = int'(access_log[i].access.addr[3:0]);
          break;
        end
      latency.push_back(write_cycle - label_cycle[k]);
      if (write_cycle < 0 || word != 1) begin
        wrong++;
        $display("  tag %0d: its first bin word was not the next bank write", label_tag[k]);
        latency[k] = -1;
      end else begin
        counted[label_kind[k]]++;
        if (reference < 0 && label_kind[k] == LABEL_REFERENCE)
          reference = latency[k];
      end
    end

    foreach (latency[k]) begin
      if (latency[k] < 0)
        continue;
      if (label_kind[k] == LABEL_REFERENCE)
        $display("activity: tag %0d after a short pause, first bin word written %0d edges after its first beat entered the FIFO",
                 label_tag[k], latency[k]);
      else
        $display("activity: tag %0d after an idle timeout, first bin word written %0d edges after its first beat entered the FIFO",
                 label_tag[k], latency[k]);
      if (reference >= 0 && latency[k] != reference) begin
        wrong++;
        $display("  tag %0d: first beat taken %0d cycles later than after a short pause",
                 label_tag[k], latency[k] - reference);
      end
    end

    if (label_beat.size() != 0 && (counted[LABEL_REFERENCE] == 0 || counted[LABEL_AFTER_CLOSE] == 0))
      fail("first beats: no pixel of each kind to compare");
    if (wrong != 0)
      fail($sformatf("first beats: %0d pixels taken late or not seen", wrong));
  endtask

  // Side situations that the runs must reach: a fill while the partner side
  // is idle, and a side closed while its partner is active
  task automatic check_situations(input logic required);
    logic partner_busy;
    logic idle_fill [4][2];
    int   idle_fills;
    int   waits;

    idle_fills = 0;
    waits      = 0;
    for (int p = 0; p < parts; p++)
      for (int s = 0; s < sides; s++)
        idle_fill[p][s] = 1'b0;

    foreach (periods[k]) begin
      partner_busy = 1'b0;
      foreach (periods[j])
        if (periods[j].part == periods[k].part && periods[j].side != periods[k].side
            && periods[j].first_read - ACTIVE_LEAD <= periods[k].fill_last
            && periods[j].last_read + SIDE_TRAIL >= periods[k].fill_first)
          partner_busy = 1'b1;
      if (!partner_busy && periods[k].fill_first >= 0)
        idle_fill[periods[k].part][periods[k].side] = 1'b1;
      foreach (periods[j])
        if (periods[j].part == periods[k].part && periods[j].side != periods[k].side
            && periods[j].last_read + SIDE_TRAIL >= periods[k].first_read - ACTIVE_LEAD - 1
            && periods[j].first_read < periods[k].fill_last)
          waits++;
      if (verbose)
        $display("  partition %0d side %0d: writes %0d to %0d, reads %0d to %0d",
                 periods[k].part, periods[k].side, periods[k].fill_first, periods[k].fill_last,
                 periods[k].first_read, periods[k].last_read);
    end
    for (int p = 0; p < parts; p++)
      for (int s = 0; s < sides; s++)
        if (idle_fill[p][s])
          idle_fills++;

    $display("activity: %0d active periods, %0d of 8 sides filled beside an idle partner, %0d sides waited closed",
             periods.size(), idle_fills, waits);
    if (required && (idle_fills != 8 || waits == 0))
      fail("situations: the run did not fill every side beside an idle partner and close one beside an active one");
  endtask

  // --------------------------------------------------------------------------
  // Watchdogs
  // --------------------------------------------------------------------------

  int stall_cycles = 0;
  int seen_beats   = 0;
  int seen_results = 0;

  always @(posedge clk) begin
    if (!running || beats_accepted != seen_beats || results_total != seen_results || sender_in_gap)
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

  initial begin
    wait (clocks_on);
    #(timeout_us * 1000.0);
    fail($sformatf("run exceeded %0d us", timeout_us));
    $display("BENCH FAIL: timeout in %s", test_name);
    $finish;
  end

  always @(negedge rst_n)
    if (stream_enable && !armed) begin
      armed = 1'b1;
      u_checker.start_checking();
    end

  // --------------------------------------------------------------------------
  // Run sequence
  // --------------------------------------------------------------------------

  initial begin : run
    int errors_now;
    int finished_at;
    int pixels_used;
    int seed_state;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("rx_period_ns=%f", rx_period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("stall_limit=%d", stall_limit));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    verbose = $test$plusargs("verbose");
    seed_state = seed;
    void'($urandom(seed_state));
    $timeformat(-9, 3, " ns", 0);

    if (test_name != "steps" && test_name != "stream") begin
      $display("BENCH FAIL: unknown or missing +test=%s", test_name);
      $finish;
      disable run;
    end
    $display("test %s, case %s/%s, seed %0d, clk %.3f ns, rx_clk %.3f ns, LANES %0d",
             test_name, cases_dir, case_name, seed, period_ns, rx_period_ns, LANES);

    // Case files
    u_sender.load_case({cases_dir, "/", case_name, ".stim"});
    u_checker.load_case({cases_dir, "/", case_name, ".exp"});
    if (sender_errors + checker_errors != 0) begin
      $display("BENCH FAIL: case files of %s could not be used", test_name);
      $finish;
      disable run;
    end
    u_checker.set_ready("always", 100);
    read_case();

    // Steps replay the first 40 pixels in groups of their own
    if (test_name == "steps") begin
      pixels_used = 40;
      if (irf_packet < 0 || pixel_packet.size() < pixels_used || u_checker.exp_length < pixels_used) begin
        $display("BENCH FAIL: case %s has no IRF table or fewer than %0d pixels", case_name, pixels_used);
        $finish;
        disable run;
      end
      for (int n = 0; n < pixels_used; n++)
        if (u_checker.expect_mem[n][79:76] != 4'h0 || u_checker.expect_mem[n][64]) begin
          $display("BENCH FAIL: case %s does not start with %0d pixel results", case_name, pixels_used);
          $finish;
          disable run;
        end
      compose_steps();
      u_checker.exp_length = pixels_used;
      u_checker.expect_mem[pixels_used] = {4'hF, 76'h0};
    end

    // Clocks and reset
    clk_half_ps = longint'(period_ns * 500.0);
    rx_half_ps  = longint'(rx_period_ns * 500.0);
    rx_start_ps = 1000 + 2 * (seed % 500);
    clocks_on   = 1'b1;

    repeat (5) @(posedge clk);
    @(negedge clk);
    #1.0;
    stream_enable = 1'b1;
    u_checker.note_reset(1'b1);
    rst_n    = 1'b0;
    rx_rst_n = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    #1.0;
    rst_n    = 1'b1;
    rx_rst_n = 1'b1;
    check_from = edge_count + 1;
    xcheck     = 1'b1;
    running    = 1'b1;

    wait (settled && sender_done);

    // Drain and comparison
    finished_at = results_total;
    repeat (RESULT_QUIET)
      @(posedge clk);
    running = 1'b0;
    if (results_total != finished_at)
      fail($sformatf("%0d results after the last expected one", results_total - finished_at));
    if (stream_slots != u_checker.exp_length)
      fail($sformatf("stimulus sent %0d slot packets but %0d results are expected",
                     stream_slots, u_checker.exp_length));
    $display("results %0d, beats %0d, clk edges %0d", results_total, beats_accepted, edge_count);

    // Rule checks
    foreach (access_log[i])
      if (probe_kind[probe_of(access_log[i])] == KIND_REORDER && access_log[i].access.write
          && !access_log[i].access.data[50])
        rob_cycle[access_log[i].access.data[63:54]] = int'(access_log[i].cycle);
    find_probes();
    check_accesses();
    check_side_clocks();
    check_lane_clocks();
    check_timed_closes();
    check_first_beats();
    check_situations(test_name == "steps");

    // The sum is formed here, because the assign above may not have settled
    // within this time step.
    errors_now = bench_errors + sender_errors + checker_errors + monitor_errors;
    if (errors_now == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors_now, test_name);
    $finish;
  end

endmodule
