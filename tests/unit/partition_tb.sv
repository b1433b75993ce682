// ============================================================================
// partition_tb.sv : fit_partition against the reference model
// ============================================================================

`timescale 1ns/1ps

module partition_tb;
  import flim_pkg::*;

  localparam int     MAX_PIXELS = 4096;
  localparam int     SETTINGS   = 64;
  localparam int     WARM_UP    = 64;
  localparam longint STALL      = 400000;
  localparam real    PERIOD     = 8.000;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  logic                   bw_valid = 1'b0;
  logic [1:0]             bw_op    = '0;
  logic [11:0]            bw_addr  = '0;
  logic [31:0]            bw_data  = '0;
  logic [1:0]             bw_side_free;
  logic                   pr_valid;
  logic [31:0]            pr_data;
  logic                   pr_last;
  logic                   pr_ready = 1'b0;
  logic [PART_CHAINS-1:0] scan_out;

  fit_partition dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .bw_valid     (bw_valid),
    .bw_op        (bw_op),
    .bw_addr      (bw_addr),
    .bw_data      (bw_data),
    .bw_side_free (bw_side_free),
    .pr_valid     (pr_valid),
    .pr_data      (pr_data),
    .pr_last      (pr_last),
    .pr_ready     (pr_ready)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // settings: IRF entries 0..59, then bin width, threshold, iteration limit,
  // write-the-configuration flag
  logic [63:0] pixel_words [16*MAX_PIXELS];
  logic [63:0] expected    [MAX_PIXELS];
  logic [31:0] settings    [SETTINGS];
  logic [63:0] shadow      [2][64][16];

  string       directory;
  int          pixel_count;
  int          random_batches;
  int          backpressure;
  int          seed;
  longint      cycle = 0;
  int          failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("PARTITION FAIL %s (cycle %0d)", message, cycle);
    end
  endfunction

  task automatic write_half(input logic [1:0] op, input logic [11:0] address, input logic [31:0] data);
    @(negedge clk);
    bw_valid = 1'b1;
    bw_op    = op;
    bw_addr  = address;
    bw_data  = data;
    @(negedge clk);
    bw_valid = 1'b0;
  endtask

  task automatic write_record(input int side, input int record, input int pixel);
    for (int w = 1; w <= 16; w++) begin
      int          word_index;
      logic [1:0]  op;
      logic [63:0] value;

      word_index = w % 16;
      op         = (word_index == 0) ? BW_HEADER : BW_BIN;
      value      = pixel_words[16*pixel + word_index];
      shadow[side][record][word_index] = value;
      write_half(op, {1'(side), 6'(record), 4'(word_index), 1'b0}, value[31:0]);
      write_half(op, {1'(side), 6'(record), 4'(word_index), 1'b1}, value[63:32]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Feeder
  // --------------------------------------------------------------------------
  int fed = 0;

  initial begin
    int last_side;

    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "PARTITION FAIL no +dir");
    end
    if (!$value$plusargs("pixels=%d", pixel_count) || pixel_count > MAX_PIXELS) begin
      $fatal(1, "PARTITION FAIL bad +pixels");
    end
    if (!$value$plusargs("batches=%d", random_batches)) begin
      random_batches = 0;
    end
    if (!$value$plusargs("backpressure=%d", backpressure)) begin
      backpressure = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    $readmemh({directory, "/pixels.hex"}, pixel_words);
    $readmemh({directory, "/expected.hex"}, expected);
    $readmemh({directory, "/settings.hex"}, settings);
    if (^pixel_words[16*pixel_count-1] === 1'bx || ^expected[pixel_count-1] === 1'bx) begin
      $fatal(1, "PARTITION FAIL stimulus files short");
    end

    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // configuration
    if (settings[63] != 0) begin
      for (int k = 0; k < BINS; k++) begin
        write_half(BW_CONFIG, 12'(k), settings[k]);
      end
      write_half(BW_CONFIG, 12'(PCFG_BIN_WIDTH), settings[60]);
      write_half(BW_CONFIG, 12'(PCFG_THRESHOLD), settings[61]);
      write_half(BW_CONFIG, 12'(PCFG_ITER_LIMIT), settings[62]);
    end

    // sides in turn, each filled only while free
    last_side = 1;
    while (fed < pixel_count) begin
      int side;
      int count;

      side = 1 - last_side;
      while (!bw_side_free[side]) begin
        @(posedge clk);
      end

      count = (random_batches != 0) ? 1 + int'($urandom % 64) : 64;
      if (count > pixel_count - fed) begin
        count = pixel_count - fed;
      end

      for (int r = 0; r < count; r++) begin
        write_record(side, r, fed + r);
      end
      fed += count;

      write_half(BW_CLOSE, {1'(side), 11'd0}, '0);
      repeat (4) @(posedge clk);
      last_side = side;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  always @(negedge clk) begin
    pr_ready <= (backpressure != 0) ? ($urandom % 100 < 70) : 1'b1;
  end

  // no unknown port value once out of reset (four-state simulators)
  always @(posedge clk) begin
    if (rst_n && ($isunknown(pr_valid) || $isunknown(bw_side_free)
                  || (pr_valid && ($isunknown(pr_data) || $isunknown(pr_last))))) begin
      fail("unknown value on a partition output");
    end
  end

  logic [31:0] low_beat;
  logic        low_seen      = 1'b0;
  int          received      = 0;
  int          matched       = 0;
  bit          seen          [MAX_PIXELS];
  longint      arrival       [MAX_PIXELS];
  longint      last_progress = 0;

  always @(posedge clk) begin
    if (rst_n && pr_valid && pr_ready) begin
      if (!pr_last) begin
        if (low_seen) begin
          fail("two low beats in a row");
        end
        low_beat <= pr_data;
        low_seen <= 1'b1;
      end else begin
        logic [63:0] result;
        int          pixel;

        if (!low_seen) begin
          fail("high beat without low beat");
        end
        low_seen      <= 1'b0;
        result         = {pr_data, low_beat};
        pixel          = int'(result[15:0]);
        last_progress <= cycle;

        if (pixel >= pixel_count) begin
          fail($sformatf("result for unknown pixel %0d: %016h", pixel, result));
        end else if (seen[pixel]) begin
          fail($sformatf("second result for pixel %0d", pixel));
        end else begin
          seen[pixel]       = 1'b1;
          arrival[received] = cycle;
          if (result === expected[pixel]) begin
            matched++;
          end else begin
            fail($sformatf("pixel %0d: got %016h expected %016h", pixel, result, expected[pixel]));
          end
        end
        received <= received + 1;
      end
    end
  end

  // ==========================================================================
  // Lane probes
  // ==========================================================================
  int latency_count  [5:0];
  int reads_measured = 0;
  int turn_min       = 1000;
  int turn_max       = 0;
  int turn_count     = 0;
  int turn_histogram [32];
  int conflicts      = 0;

  for (genvar l = 0; l < LANES; l++) begin : g_probe
    longint      last_sum     [4];
    logic [63:0] read_expect  [8];
    longint      read_cycle   [8];
    logic        read_open    [8];
    logic [63:0] recent_value [8];
    longint      recent_cycle [8];
    int          read_head    = 0;

    initial begin
      for (int k = 0; k < 8; k++) begin
        read_open[k]    = 1'b0;
        recent_cycle[k] = -100;
      end
      for (int k = 0; k < 4; k++) begin
        last_sum[k] = -1;
      end
    end

    // --------------------------------------------------------------------------
    // Bank read latency, address register to operand
    // --------------------------------------------------------------------------
    // A read issued in cycle t loads the bank address register at the end of
    // t. Its latency is the number of cycles until the lane's operand
    // register samples its word from rd_data.
    always @(posedge clk) begin
      if (rst_n) begin
        for (int k = 0; k < 8; k++) begin
          if (read_open[k] && dut.rd_data[l] === read_expect[k]) begin
            int latency;

            latency = int'(cycle - read_cycle[k]);
            latency_count[(latency >= 1 && latency <= 5) ? latency : 0]++;
            reads_measured++;
            read_open[k] = 1'b0;
          end else if (read_open[k] && cycle - read_cycle[k] > 6) begin
            latency_count[0]++;
            reads_measured++;
            read_open[k] = 1'b0;
          end
        end

        // Only a word that differs from the bus and from every read of the
        // last eight cycles is timed, so no earlier return can match it.
        if (dut.rd_valid[l]) begin
          logic [63:0] value;
          logic        distinct;

          value    = shadow[dut.rd_side[l]][dut.rd_record[l]][dut.rd_word[l]];
          distinct = (value !== dut.rd_data[l]) && !read_open[read_head];
          for (int k = 0; k < 8; k++) begin
            if (cycle - recent_cycle[k] <= 8 && recent_value[k] === value) begin
              distinct = 1'b0;
            end
          end
          recent_value[read_head] = value;
          recent_cycle[read_head] = cycle;
          if (distinct) begin
            read_expect[read_head] = value;
            read_cycle[read_head]  = cycle;
            read_open[read_head]   = 1'b1;
          end
          read_head = (read_head + 1) % 8;
        end
      end
    end

    // --------------------------------------------------------------------------
    // Newton turnaround
    // --------------------------------------------------------------------------
    // The last Fisher accumulation of a pass is stage 12, the slot at ring
    // position 0, so its slot index is the phase of that cycle.
    always @(posedge clk) begin
      if (rst_n) begin
        int slot;

        slot = int'(dut.g_lane[l].u_lane.phase);
        if (dut.g_lane[l].u_lane.fisher_final) begin
          last_sum[slot] = cycle;
        end
        if (dut.g_lane[l].u_lane.issue_valid && dut.g_lane[l].u_lane.issue_first) begin
          if (dut.g_lane[l].u_lane.passes[0] != 0 && last_sum[slot] >= 0) begin
            int turn;

            turn = int'(cycle - last_sum[slot]);
            turn_count++;
            if (turn < turn_min) turn_min = turn;
            if (turn > turn_max) turn_max = turn;
            if (turn < 32) turn_histogram[turn]++;
          end
          last_sum[slot] = -1;
        end
      end
    end

    // --------------------------------------------------------------------------
    // Update results meet their slot at the planned ring position
    // --------------------------------------------------------------------------
    // Position p holds slot (phase - p) mod 4.
    always @(posedge clk) begin
      if (rst_n) begin
        logic [1:0] phase;

        phase = dut.g_lane[l].u_lane.phase;
        if (dut.u_update.div_request[l] && dut.u_update.div_slot[l] != phase - 2'd2) begin
          fail($sformatf("lane %0d divide request at wrong position", l));
        end
        if (dut.u_update.result_q_valid[l] && dut.u_update.div_out_slot != phase) begin
          fail($sformatf("lane %0d quotient at wrong position", l));
        end
        if (dut.u_update.result_s_valid[l] && dut.u_update.s_slot != phase - 2'd2) begin
          fail($sformatf("lane %0d s result at wrong position", l));
        end
        if (dut.u_update.result_seed_valid[l] && dut.u_update.seed_slot != phase - 2'd2) begin
          fail($sformatf("lane %0d seed result at wrong position", l));
        end
        if (dut.u_update.result_d_valid[l] && dut.u_update.exp_out_tag[2:1] != phase - 2'd1) begin
          fail($sformatf("lane %0d decay result at wrong position", l));
        end
        if (dut.u_update.result_exp_valid[l] && dut.u_update.exp_out_tag[2:1] != phase - 2'd1) begin
          fail($sformatf("lane %0d exp result at wrong position", l));
        end
        if (dut.u_update.result_log_valid[l] && dut.u_update.log_out_tag[2:1] != phase - 2'd1) begin
          fail($sformatf("lane %0d log result at wrong position", l));
        end
      end
    end
  end

  // ==========================================================================
  // Update trace
  // ==========================================================================
  int trace = 0;

  initial begin
    if (!$value$plusargs("trace=%d", trace)) begin
      trace = 0;
    end
  end

  always @(posedge clk) begin
    if (trace != 0 && rst_n) begin
      if (dut.u_update.u_div.in_valid) begin
        $display("TRACE %0d div in tag %h num %h den %h", cycle, dut.u_update.div_in_tag,
                 dut.u_update.div_in_num, dut.u_update.div_in_den);
      end
      if (dut.u_update.u_div.out_valid) begin
        $display("TRACE %0d div out tag %h quot %h", cycle, dut.u_update.div_out_tag, dut.u_update.div_out_quot);
      end
      if (dut.u_update.result_s_valid != 0) begin
        $display("TRACE %0d s slot %0d kind %0d s %0d step %0d", cycle, dut.u_update.s_slot,
                 dut.u_update.result_s_kind, dut.u_update.result_s, dut.u_update.result_step);
      end
      if (dut.u_update.result_q_valid != 0) begin
        $display("TRACE %0d q slot %0d kind %0d q %0d", cycle, dut.u_update.div_out_slot,
                 dut.u_update.result_q_kind, dut.u_update.result_q);
      end
      if (dut.u_update.result_d_valid != 0) begin
        $display("TRACE %0d d slot %0d d %0d", cycle, dut.u_update.exp_out_tag[2:1], dut.u_update.result_d);
      end
      if (dut.u_update.result_seed_valid != 0) begin
        $display("TRACE %0d seed slot %0d s %0d", cycle, dut.u_update.seed_slot, dut.u_update.result_seed);
      end
      if (dut.u_update.result_exp_valid != 0) begin
        $display("TRACE %0d exp slot %0d d %0d", cycle, dut.u_update.exp_out_tag[2:1], dut.u_update.result_exp);
      end
      if (dut.u_update.result_log_valid != 0) begin
        $display("TRACE %0d log slot %0d log %0d", cycle, dut.u_update.log_out_tag[2:1], dut.u_update.result_log);
      end
    end
  end

  // ==========================================================================
  // One operation per unit and cycle
  // ==========================================================================
  int div_waits = 0;
  int log_waits = 0;
  int exp_waits = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      int takers;

      for (int l = 0; l < LANES; l++) begin
        if (dut.u_update.div_request[l] === 1'b1 && dut.u_update.div_grant[l] !== 1'b1) div_waits++;
        if (dut.u_update.log_request[l] === 1'b1 && dut.u_update.log_grant[l] !== 1'b1) log_waits++;
        if (dut.u_update.exp_request[l] === 1'b1 && dut.u_update.exp_grant[l] !== 1'b1) exp_waits++;
      end

      takers = 0;
      for (int l = 0; l < LANES; l++) begin
        takers += int'(dut.u_update.div_grant[l] === 1'b1);
      end
      if (takers > 1 || (takers == 1) != (dut.u_update.u_div.in_valid === 1'b1)) begin
        conflicts++;
        fail("divider takes more than one operation");
      end

      takers = 0;
      for (int l = 0; l < LANES; l++) begin
        takers += int'(dut.u_update.log_grant[l] === 1'b1);
      end
      if (takers > 1 || (takers == 1) != (dut.u_update.u_log.in_valid === 1'b1)) begin
        conflicts++;
        fail("log unit takes more than one operation");
      end

      takers = int'(dut.u_update.step_exp === 1'b1);
      for (int l = 0; l < LANES; l++) begin
        takers += int'(dut.u_update.exp_grant[l] === 1'b1);
      end
      if (takers > 1 || (takers == 1) != (dut.u_update.u_exp.in_valid === 1'b1)) begin
        conflicts++;
        fail("exp unit takes more than one operation");
      end
    end
  end

  // ==========================================================================
  // End of run
  // ==========================================================================
  initial begin
    longint span;
    int     counted;
    real    per_pixel;

    wait (rst_n);
    forever begin
      @(posedge clk);
      if (received >= pixel_count && pixel_count > 0) begin
        break;
      end
      if (cycle - last_progress > STALL && cycle > STALL) begin
        fail($sformatf("no result for %0d cycles, %0d of %0d received", STALL, received, pixel_count));
        break;
      end
    end
    repeat (20) @(posedge clk);

    for (int p = 0; p < pixel_count; p++) begin
      if (!seen[p]) begin
        fail($sformatf("no result for pixel %0d", p));
      end
    end

    $display("PARTITION lanes %0d", LANES);
    $display("PARTITION results %0d of %0d equal to the model", matched, pixel_count);

    if (received > WARM_UP + 1) begin
      counted   = received - 1 - WARM_UP;
      span      = arrival[received-1] - arrival[WARM_UP];
      per_pixel = real'(span) * LANES / counted;
      $display("PARTITION lane cycles per pixel %0.1f (results %0d to %0d, %0d cycles)",
               per_pixel, WARM_UP, received - 1, span);
      if (random_batches == 0 && backpressure == 0 && per_pixel > 480.0) begin
        fail("more than 480 lane cycles per pixel");
      end
    end

    $display("PARTITION bank read latency %0d cycles for %0d reads (1:%0d 2:%0d 3:%0d 5:%0d other:%0d)",
             (latency_count[4] == reads_measured) ? 4 : -1, reads_measured,
             latency_count[1], latency_count[2], latency_count[3], latency_count[5], latency_count[0]);
    if (latency_count[4] != reads_measured || reads_measured == 0) begin
      fail("bank read latency is not 4 cycles");
    end

    if (turn_count > 0) begin
      $display("PARTITION Newton turnaround min %0d max %0d cycles over %0d passes", turn_min, turn_max, turn_count);
      for (int k = 0; k < 32; k++) begin
        if (turn_histogram[k] != 0) begin
          $display("PARTITION   turnaround %0d cycles: %0d passes", k, turn_histogram[k]);
        end
      end
    end

    // one lane never waits for a unit in its turnaround
    if (LANES == 1 && turn_max > 18) begin
      fail("Newton turnaround above 18 cycles");
    end

    $display("PARTITION unit conflicts %0d, refused requests: divide %0d, log %0d, exp %0d",
             conflicts, div_waits, log_waits, exp_waits);

    if (failures == 0) begin
      $display("PARTITION PASS");
    end else begin
      $display("PARTITION FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule
