// ============================================================================
// bank_tb.sv : partition control and histogram bank testbench
// ============================================================================

`timescale 1ns/1ps

module bank_tb;
  import flim_pkg::*;

  localparam real PERIOD         = 8.000;
  localparam real DRIVE_DELAY    = 1.0;
  localparam int  LANE_SHARE     = RECORDS / LANES;
  localparam int  READ_LATENCY   = 4;
  localparam int  FILLS          = 14;
  localparam int  CONFIG_WRITES  = 80;
  localparam int  TIMEOUT_CYCLES = 400000;
  localparam int  REPORT_LIMIT   = 20;

  // ==========================================================================
  // Clock, reset and devices under test
  // ==========================================================================
  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #(PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------
  logic               bw_valid = 1'b0;
  logic [1:0]         bw_op    = '0;
  logic [11:0]        bw_addr  = '0;
  logic [31:0]        bw_data  = '0;
  logic [1:0]         bw_side_free;
  logic               wr_valid;
  logic               wr_side;
  logic [5:0]         wr_record;
  logic [3:0]         wr_word;
  logic [63:0]        wr_data;
  logic [1:0]         side_enable;
  logic [16*BINS-1:0] irf;
  logic [15:0]        bin_width;
  logic [15:0]        threshold;
  logic [2:0]         iter_limit;
  logic [LANES-1:0]   job_valid;
  logic               job_side;
  logic [5:0]         job_first [LANES];
  logic [6:0]         job_count [LANES];
  logic [LANES-1:0]   job_ready;
  logic [LANES-1:0]   job_done;
  logic [LANES-1:0]   res_valid;
  logic [63:0]        res_data  [LANES];
  logic [LANES-1:0]   res_ready;
  logic               pr_valid;
  logic [31:0]        pr_data;
  logic               pr_last;
  logic               pr_ready = 1'b0;
  logic [LANES-1:0]   rd_valid;
  logic               rd_side   [LANES];
  logic [5:0]         rd_record [LANES];
  logic [3:0]         rd_word   [LANES];
  logic [63:0]        rd_data   [LANES];

  part_ctrl u_part_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .bw_valid     (bw_valid),
    .bw_op        (bw_op),
    .bw_addr      (bw_addr),
    .bw_data      (bw_data),
    .bw_side_free (bw_side_free),
    .wr_valid     (wr_valid),
    .wr_side      (wr_side),
    .wr_record    (wr_record),
    .wr_word      (wr_word),
    .wr_data      (wr_data),
    .side_enable  (side_enable),
    .irf          (irf),
    .bin_width    (bin_width),
    .threshold    (threshold),
    .iter_limit   (iter_limit),
    .min_count    (),
    .job_valid    (job_valid),
    .job_side     (job_side),
    .job_first    (job_first),
    .job_count    (job_count),
    .job_ready    (job_ready),
    .job_done     (job_done),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .pr_valid     (pr_valid),
    .pr_data      (pr_data),
    .pr_last      (pr_last),
    .pr_ready     (pr_ready)
  );

  bank_ctrl u_bank_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .wr_valid    (wr_valid),
    .wr_side     (wr_side),
    .wr_record   (wr_record),
    .wr_word     (wr_word),
    .wr_data     (wr_data),
    .side_enable (side_enable),
    .rd_valid    (rd_valid),
    .rd_side     (rd_side),
    .rd_record   (rd_record),
    .rd_word     (rd_word),
    .rd_data     (rd_data)
  );

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================
  int               errors          = 0;
  int               committed       = 0;
  int               results_in      = 0;
  int               results_out     = 0;
  int               words_checked   = 0;
  int               lane_stalls     = 0;
  int               pr_stalls       = 0;
  int               latency_min     = 1000;
  int               latency_max     = 0;
  int               latency_reads   = 0;
  int               close_latency   = 0;
  int               release_latency = 0;
  int               empty_closes    = 0;
  int               dropped_records = 0;
  int               sides_read      = 0;
  int               fill_overlap    = 0;
  int               lane_overlap    = 0;
  int               serial          = 0;
  logic [63:0]      bank_model [2][RECORDS][WORDS];
  int               side_records [2];
  logic [LANES-1:0] side_readers [2];
  int               side_done_cycle [2];
  logic [63:0]      pr_expected [$];

  // configuration model
  logic [16*BINS-1:0] model_irf        = '0;
  logic [15:0]        model_bin_width  = BIN_WIDTH_RESET;
  logic [15:0]        model_threshold  = THRESHOLD_RESET;
  logic [2:0]         model_iter_limit = ITER_LIMIT_RESET;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("BANK FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  initial begin
    for (int s = 0; s < 2; s++) begin
      side_records[s]    = 0;
      side_readers[s]    = '0;
      side_done_cycle[s] = 0;
    end
  end

  // ==========================================================================
  // Write port driver
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Cycle step
  // --------------------------------------------------------------------------
  // Processes drive and look at the design DRIVE_DELAY after the clock edge,
  // because Verilator runs a non-blocking assignment in an initial block as
  // a blocking one and would race the registers sampling at that edge.
  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // --------------------------------------------------------------------------
  // Single words
  // --------------------------------------------------------------------------
  // A word is driven for exactly one cycle. With a gap of zero the next call
  // follows back to back.
  task automatic bw_send(input logic [1:0] op, input logic [11:0] addr,
                         input logic [31:0] data, input int gap);
    bw_valid = 1'b1;
    bw_op    = op;
    bw_addr  = addr;
    bw_data  = data;
    next_cycle();
    bw_valid = 1'b0;
    repeat (gap) next_cycle();
  endtask

  function automatic int random_gap();
    case ($urandom_range(0, 9))
      0:       return $urandom_range(1, 12);
      1, 2:    return 1;
      default: return 0;
    endcase
  endfunction

  task automatic write_word(input logic [1:0] op, input int side, input int record,
                            input int word, input logic [63:0] value);
    logic [11:0] addr;

    addr = {1'(side), 6'(record), 4'(word), 1'b0};
    bw_send(op, addr, value[31:0], random_gap());
    bw_send(op, addr | 12'd1, value[63:32], random_gap());
    bank_model[side][record][word] = value;
  endtask

  // --------------------------------------------------------------------------
  // Records and sides
  // --------------------------------------------------------------------------
  task automatic write_record(input int side, input int record);
    logic [63:0] header;

    for (int word = 1; word < WORDS; word++) begin
      write_word(BW_BIN, side, record, word, {$urandom, $urandom});
    end

    serial++;
    header = {6'd0, 10'(serial), 16'($urandom), 11'd0, 5'($urandom), 16'(serial)};
    write_word(BW_HEADER, side, record, 0, header);
    committed++;
  endtask

  // A record whose header never comes is overwritten by the next one and
  // must never be counted.
  task automatic write_dropped_record(input int side, input int record);
    int words;

    words = $urandom_range(1, WORDS - 1);
    for (int word = 1; word <= words; word++) begin
      write_word(BW_BIN, side, record, word, {$urandom, $urandom});
    end
    dropped_records++;
  endtask

  task automatic close_side(input int side);
    int latency;

    bw_send(BW_CLOSE, {1'(side), 11'd0}, 32'd0, 0);
    latency = 0;
    for (int k = 1; k <= 3 && latency == 0; k++) begin
      if (!bw_side_free[side]) begin
        latency = k;
      end else begin
        next_cycle();
      end
    end
    if (latency == 0) begin
      fail($sformatf("side %0d still free 3 cycles after CLOSE", side));
    end
    close_latency = (latency > close_latency) ? latency : close_latency;
  endtask

  task automatic close_empty_side(input int side);
    bw_send(BW_CLOSE, {1'(side), 11'd0}, 32'd0, 0);
    repeat (6) begin
      next_cycle();
      if (!bw_side_free[side]) begin
        fail($sformatf("CLOSE of empty side %0d was not ignored", side));
      end
    end
    empty_closes++;
  endtask

  task automatic fill_side(input int side, input int records);
    for (int record = 0; record < records; record++) begin
      if ($urandom_range(0, 11) == 0) begin
        write_dropped_record(side, record);
      end
      write_record(side, record);
    end

    if ($urandom_range(0, 3) == 0 && records < RECORDS) begin
      write_dropped_record(side, records);
    end

    side_records[side] = records;
    close_side(side);
  endtask

  task automatic wait_free_side(output int side);
    int waited;

    waited = 0;
    while (bw_side_free == 2'b00) begin
      next_cycle();
      waited++;
      if (waited > TIMEOUT_CYCLES / 4) begin
        fail("no side came free");
        side = 0;
        return;
      end
    end

    if (bw_side_free == 2'b11) begin
      side = $urandom_range(0, 1);
    end else begin
      side = bw_side_free[1] ? 1 : 0;
    end
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================
  task automatic check_config(input string when);
    if (irf !== model_irf) begin
      fail({"IRF copy differs ", when});
    end
    if (bin_width !== model_bin_width) begin
      fail($sformatf("BIN_WIDTH %0d, expected %0d %s", bin_width, model_bin_width, when));
    end
    if (threshold !== model_threshold) begin
      fail($sformatf("THRESHOLD %0d, expected %0d %s", threshold, model_threshold, when));
    end
    if (iter_limit !== model_iter_limit) begin
      fail($sformatf("ITER_LIMIT %0d, expected %0d %s", iter_limit, model_iter_limit, when));
    end
  endtask

  function automatic logic [7:0] random_config_addr();
    case ($urandom_range(0, 7))
      0:       return PCFG_BIN_WIDTH;
      1:       return PCFG_THRESHOLD;
      2:       return PCFG_ITER_LIMIT;
      3:       return 8'($urandom_range(BINS, 63));
      4:       return 8'($urandom_range(67, 255));
      default: return 8'($urandom_range(0, BINS - 1));
    endcase
  endfunction

  task automatic config_burst(input int writes);
    logic [7:0]  addr;
    logic [31:0] data;

    for (int n = 0; n < writes; n++) begin
      addr = random_config_addr();
      data = (n % 8 == 3) ? {16'($urandom_range(0, 65535)), 16'd0} : $urandom;
      // model update
      if (addr < 8'(BINS)) begin
        model_irf[16*addr +: 16] = data[15:0];
      end else if (addr == PCFG_BIN_WIDTH) begin
        model_bin_width = data[15:0];
      end else if (addr == PCFG_THRESHOLD) begin
        model_threshold = data[15:0];
      end else if (addr == PCFG_ITER_LIMIT) begin
        model_iter_limit = (data[2:0] == 3'd0) ? 3'd1 : data[2:0];
      end

      bw_send(BW_CONFIG, {4'd0, addr}, data, 0);
      if (n % 2 == 0) begin
        next_cycle();
        check_config($sformatf("two cycles after write to %0d", addr));
      end
    end

    // ITER_LIMIT 0 reads as 1
    bw_send(BW_CONFIG, {4'd0, PCFG_ITER_LIMIT}, 32'hFFFF_FFF8, 0);
    model_iter_limit = 3'd1;
    next_cycle();
    check_config("after ITER_LIMIT 0");
  endtask

  // ==========================================================================
  // Lane emulation
  // ==========================================================================
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        lane_job_ready = 1'b0;
    logic        lane_job_done  = 1'b0;
    logic        lane_rd_valid  = 1'b0;
    logic        lane_rd_side   = 1'b0;
    logic [5:0]  lane_rd_record = '0;
    logic [3:0]  lane_rd_word   = '0;
    logic        lane_res_valid = 1'b0;
    logic [63:0] lane_res_data  = '0;
    logic [63:0] lane_results [$];

    assign job_ready[l] = lane_job_ready;
    assign job_done[l]  = lane_job_done;
    assign rd_valid[l]  = lane_rd_valid;
    assign rd_side[l]   = lane_rd_side;
    assign rd_record[l] = lane_rd_record;
    assign rd_word[l]   = lane_rd_word;
    assign res_valid[l] = lane_res_valid;
    assign res_data[l]  = lane_res_data;

    // ------------------------------------------------------------------------
    // Read checker
    // ------------------------------------------------------------------------
    // The lane operand register samples rd_data at the end of cycle t + 4.
    logic        pipe_valid  [READ_LATENCY];
    logic        pipe_side   [READ_LATENCY];
    logic [5:0]  pipe_record [READ_LATENCY];
    logic [3:0]  pipe_word   [READ_LATENCY];

    initial begin
      for (int k = 0; k < READ_LATENCY; k++) begin
        pipe_valid[k] = 1'b0;
      end
    end

    always @(posedge clk) begin
      logic [63:0] expected;

      if (pipe_valid[READ_LATENCY-1]) begin
        expected = bank_model[pipe_side[READ_LATENCY-1]][pipe_record[READ_LATENCY-1]]
                             [pipe_word[READ_LATENCY-1]];
        words_checked++;
        if (rd_data[l] !== expected) begin
          fail($sformatf("lane %0d side %0d record %0d word %0d read %h, expected %h",
                         l, pipe_side[READ_LATENCY-1], pipe_record[READ_LATENCY-1],
                         pipe_word[READ_LATENCY-1], rd_data[l], expected));
        end
        if (pipe_word[READ_LATENCY-1] == 4'd0) begin
          lane_results.push_back(rd_data[l]);
        end
      end

      for (int k = READ_LATENCY - 1; k > 0; k--) begin
        pipe_valid[k]  = pipe_valid[k-1];
        pipe_side[k]   = pipe_side[k-1];
        pipe_record[k] = pipe_record[k-1];
        pipe_word[k]   = pipe_word[k-1];
      end
      pipe_valid[0]  = rd_valid[l];
      pipe_side[0]   = rd_side[l];
      pipe_record[0] = rd_record[l];
      pipe_word[0]   = rd_word[l];
    end

    // ------------------------------------------------------------------------
    // Jobs and reads
    // ------------------------------------------------------------------------
    initial begin
      int          side;
      int          first;
      int          count;
      int          expected_count;
      int          latency;
      logic [63:0] expected;
      logic        done_with_last;

      @(posedge rst_n);
      forever begin
        repeat ($urandom_range(0, 6)) next_cycle();
        lane_job_ready = 1'b1;
        while (!job_valid[l]) begin
          next_cycle();
        end

        // job check
        side  = int'(job_side);
        first = int'(job_first[l]);
        count = int'(job_count[l]);
        next_cycle();
        lane_job_ready = 1'b0;
        expected_count = side_records[side] - l * LANE_SHARE;
        expected_count = (expected_count > LANE_SHARE) ? LANE_SHARE : expected_count;
        if (first != l * LANE_SHARE || count != expected_count || count <= 0) begin
          fail($sformatf("lane %0d job side %0d first %0d count %0d, expected first %0d count %0d",
                         l, side, first, count, l * LANE_SHARE, expected_count));
        end
        if (side_readers[1 - side] != '0) begin
          fail($sformatf("lane %0d job on side %0d while side %0d is still read", l, side, 1 - side));
        end
        side_readers[side][l] = 1'b1;

        // isolated first read, for the latency figure
        repeat (READ_LATENCY + 2) next_cycle();
        lane_rd_valid  = 1'b1;
        lane_rd_side   = 1'(side);
        lane_rd_record = 6'(first);
        lane_rd_word   = 4'd0;
        expected = bank_model[side][first][0];
        next_cycle();
        lane_rd_valid = 1'b0;
        latency = 0;
        for (int k = 1; k <= READ_LATENCY + 3 && latency == 0; k++) begin
          if (rd_data[l] === expected) begin
            latency = k;
          end else begin
            next_cycle();
          end
        end
        if (latency != READ_LATENCY) begin
          fail($sformatf("lane %0d read latency %0d cycles", l, latency));
        end
        latency_min = (latency < latency_min) ? latency : latency_min;
        latency_max = (latency > latency_max) ? latency : latency_max;
        latency_reads++;

        // remaining words, partly back to back
        done_with_last = ($urandom_range(0, 1) == 1);
        for (int record = first; record < first + count; record++) begin
          for (int word = (record == first) ? 1 : 0; word < WORDS; word++) begin
            lane_rd_valid  = 1'b1;
            lane_rd_side   = 1'(side);
            lane_rd_record = 6'(record);
            lane_rd_word   = 4'(word);
            if (done_with_last && record == first + count - 1 && word == WORDS - 1) begin
              lane_job_done = 1'b1;
            end
            next_cycle();
            lane_rd_valid = 1'b0;
            if (lane_job_done) begin
              lane_job_done         = 1'b0;
              side_readers[side][l] = 1'b0;
              side_done_cycle[side] = cycle - 1;
            end
            if ($urandom_range(0, 3) == 0) begin
              repeat ($urandom_range(1, 5)) next_cycle();
            end
          end
        end

        if (!done_with_last) begin
          repeat ($urandom_range(0, 3)) next_cycle();
          lane_job_done = 1'b1;
          next_cycle();
          lane_job_done         = 1'b0;
          side_readers[side][l] = 1'b0;
          side_done_cycle[side] = cycle - 1;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    // res_ready of lane 1 follows the valid of lane 0 in the same cycle, so
    // the hand-over is sampled at the clock edge.
    initial begin
      logic accepted;

      @(posedge rst_n);
      forever begin
        while (lane_results.size() == 0) begin
          next_cycle();
        end
        repeat ($urandom_range(0, 40)) next_cycle();
        lane_res_valid = 1'b1;
        lane_res_data  = lane_results.pop_front();
        do begin
          @(posedge clk);
          accepted = res_ready[l];
          #(DRIVE_DELAY);
          if (!accepted) begin
            lane_stalls++;
          end
        end while (!accepted);
        lane_res_valid = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Result hand-over and beats
  // --------------------------------------------------------------------------
  logic [31:0] beat_low;
  logic        beat_high_next = 1'b0;

  always @(posedge clk) begin
    logic [63:0] expected;

    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (res_valid[l] && res_ready[l]) begin
          pr_expected.push_back(res_data[l]);
          results_in++;
        end
      end

      if (pr_valid && pr_ready) begin
        if (!beat_high_next) begin
          if (pr_last) begin
            fail("pr_last on the first beat");
          end
          beat_low       = pr_data;
          beat_high_next = 1'b1;
        end else begin
          if (!pr_last) begin
            fail("pr_last missing on the second beat");
          end
          beat_high_next = 1'b0;
          results_out++;
          if (pr_expected.size() == 0) begin
            fail($sformatf("unexpected result %h", {pr_data, beat_low}));
          end else begin
            expected = pr_expected.pop_front();
            if ({pr_data, beat_low} !== expected) begin
              fail($sformatf("result %h, expected %h", {pr_data, beat_low}, expected));
            end
          end
        end
      end else if (pr_valid) begin
        pr_stalls++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result port backpressure
  // --------------------------------------------------------------------------
  initial begin
    int mode;

    @(posedge rst_n);
    forever begin
      mode = $urandom_range(0, 3);
      repeat ($urandom_range(100, 600)) begin
        case (mode)
          0:       pr_ready = 1'b1;
          1:       pr_ready = ($urandom_range(0, 1) == 1);
          2:       pr_ready = ($urandom_range(0, 9) == 0);
          default: pr_ready = 1'b0;
        endcase
        next_cycle();
      end
    end
  end

  // --------------------------------------------------------------------------
  // Side release and bank access rules
  // --------------------------------------------------------------------------
  logic [1:0] side_free_last = 2'b11;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 2; s++) begin
        if (bw_side_free[s] && !side_free_last[s]) begin
          if (side_readers[s] != '0) begin
            fail($sformatf("side %0d freed while lanes %b still read it", s, side_readers[s]));
          end
          if (cycle - side_done_cycle[s] > release_latency) begin
            release_latency = cycle - side_done_cycle[s];
          end
          side_records[s] = 0;
          sides_read++;
        end
      end
      side_free_last <= bw_side_free;

      for (int l = 0; l < LANES; l++) begin
        if (wr_valid && rd_valid[l] && wr_side == rd_side[l]) begin
          fail($sformatf("write and lane %0d read on side %0d at once", l, wr_side));
        end
        if (rd_valid[l] && !side_enable[rd_side[l]]) begin
          fail($sformatf("lane %0d reads side %0d with its clock stopped", l, rd_side[l]));
        end
      end
      if (wr_valid && !side_enable[wr_side]) begin
        fail($sformatf("write to side %0d with its clock stopped", wr_side));
      end

      // coverage of concurrent traffic
      if (wr_valid && rd_valid != '0) begin
        fill_overlap++;
      end
      if ($countones(rd_valid) > 1) begin
        lane_overlap++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------
  // Only a four-state simulator can see an X here. The reduction XOR stands
  // in for $isunknown, which Icarus reports wrongly on concatenations.
  always @(posedge clk) begin
    if (rst_n) begin
      if ((^{bw_side_free, wr_valid, side_enable, job_valid, res_ready, pr_valid,
             irf, bin_width, threshold, iter_limit}) === 1'bx) begin
        fail("unknown control or configuration output");
      end
      if (wr_valid && (^{wr_side, wr_record, wr_word, wr_data}) === 1'bx) begin
        fail("unknown bank write");
      end
      if (pr_valid && (^{pr_data, pr_last}) === 1'bx) begin
        fail("unknown result beat");
      end
      for (int l = 0; l < LANES; l++) begin
        if (job_valid[l] && (^{job_side, job_first[l], job_count[l]}) === 1'bx) begin
          fail($sformatf("unknown job for lane %0d", l));
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic wait_drained(input string when);
    int waited;

    waited = 0;
    while ((results_out != committed || bw_side_free != 2'b11) && waited < TIMEOUT_CYCLES / 2) begin
      next_cycle();
      waited++;
    end
    if (results_out != committed || bw_side_free != 2'b11) begin
      fail($sformatf("not drained %s: %0d of %0d results, sides free %b",
                     when, results_out, committed, bw_side_free));
    end
  endtask

  initial begin
    int seed;
    int side;
    int records;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("bank_tb: LANES %0d seed %0d", LANES, seed);
    void'($urandom(seed));

    // reset and reset values
    repeat (6) next_cycle();
    rst_n = 1'b1;
    next_cycle();
    check_config("after reset");
    if (bw_side_free !== 2'b11 || job_valid !== '0 || pr_valid !== 1'b0
        || side_enable !== 2'b00 || wr_valid !== 1'b0) begin
      fail("outputs not idle after reset");
    end

    // configuration
    config_burst(CONFIG_WRITES);

    // CLOSE on an empty side
    close_empty_side(0);
    close_empty_side(1);

    // sides, sized for both lane shares and the edges
    for (int fill = 0; fill < FILLS; fill++) begin
      case (fill)
        0:       records = RECORDS;
        1:       records = 1;
        2:       records = 32;
        3:       records = 33;
        4:       records = RECORDS;
        5:       records = 31;
        default: records = $urandom_range(1, RECORDS);
      endcase

      wait_free_side(side);
      fill_side(side, records);

      if (fill == FILLS / 2) begin
        wait_drained("before the second configuration");
        config_burst(CONFIG_WRITES / 4);
      end
    end

    wait_drained("at the end");
    repeat (8) next_cycle();
    if (side_enable !== 2'b00) begin
      fail($sformatf("side clocks still enabled when idle: %b", side_enable));
    end
    check_config("at the end");

    // summary
    $display("bank_tb: records committed %0d, dropped %0d, sides read %0d",
             committed, dropped_records, sides_read);
    $display("bank_tb: results from lanes %0d, results sent %0d", results_in, results_out);
    $display("bank_tb: words checked %0d", words_checked);
    $display("bank_tb: bank read latency %0d to %0d cycles over %0d isolated reads",
             latency_min, latency_max, latency_reads);
    $display("bank_tb: side free falls %0d cycles after CLOSE, rises %0d cycles after job_done",
             close_latency, release_latency);
    $display("bank_tb: empty CLOSE ignored %0d times", empty_closes);
    $display("bank_tb: writes during reads of the other side %0d cycles, both lanes reading %0d cycles",
             fill_overlap, lane_overlap);
    $display("bank_tb: lane result stalls %0d cycles, pr beats refused %0d cycles",
             lane_stalls, pr_stalls);

    if (results_out != committed || results_in != committed) begin
      fail("result count differs from committed records");
    end
    if (latency_reads == 0 || lane_stalls == 0 || fill_overlap == 0
        || (LANES == 2 && lane_overlap == 0)) begin
      fail("latency, backpressure or concurrent traffic not exercised");
    end

    if (errors == 0) begin
      $display("BANK PASS");
    end else begin
      $display("BANK FAIL %0d errors", errors);
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("BANK FAIL watchdog after %0d cycles", TIMEOUT_CYCLES);
    $finish;
  end

endmodule
