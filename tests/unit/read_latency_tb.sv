// ============================================================================
// read_latency_tb.sv : bank read latency of fit_partition
// ============================================================================

`timescale 1ns/1ps

module read_latency_tb;
  import flim_pkg::*;

  localparam real    PERIOD      = 8.000;
  localparam int     LIMIT       = 4;
  localparam int     WINDOW      = 8;
  localparam int     PIXELS      = 2 * RECORDS;
  localparam int     MIN_READS   = 500;
  localparam longint MAX_CYCLES  = 400000;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================
  logic   clk   = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #(PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic                   bw_valid = 1'b0;
  logic [1:0]             bw_op    = '0;
  logic [11:0]            bw_addr  = '0;
  logic [31:0]            bw_data  = '0;
  logic [1:0]             bw_side_free;
  logic                   pr_valid;
  logic [31:0]            pr_data;
  logic                   pr_last;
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
    .pr_ready     (1'b1)
  );

  // ==========================================================================
  // Probes
  // ==========================================================================
  // The run script writes the include file, with RTL signal names for the
  // RTL and flop outputs found by name for a netlist. DATA_MASK leaves out
  // data bits that synthesis merged into other flops.
  logic [LANES-1:0]       probe_valid;
  logic [LANES-1:0]       probe_side;
  logic [LANES-1:0][5:0]  probe_record;
  logic [LANES-1:0][3:0]  probe_word;
  logic [LANES-1:0][63:0] probe_data;
  logic [3:0][8:0]        probe_addr;

  `include "read_latency_probes.svh"

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  logic [63:0] shadow [2][RECORDS][WORDS];
  logic        measuring   = 1'b0;
  int          results     = 0;
  logic [63:0] result_hash = '0;

  // The hash of the result beats lets an RTL and a netlist run of one seed
  // be compared.
  always @(posedge clk) begin
    if (rst_n && pr_valid) begin
      result_hash <= {result_hash[62:0], result_hash[63]} ^ {32'd0, pr_data} ^ {63'd0, pr_last};
      if (pr_last) begin
        results <= results + 1;
      end
    end
  end

  task automatic send(input logic [1:0] op, input logic [11:0] address, input logic [31:0] data);
    @(negedge clk);
    bw_valid = 1'b1;
    bw_op    = op;
    bw_addr  = address;
    bw_data  = data;
  endtask

  task automatic rest();
    @(negedge clk);
    bw_valid = 1'b0;
  endtask

  // Bins first, then the header, whose high half commits the record.
  task automatic write_record(input int side, input int record);
    for (int step = 1; step <= WORDS; step++) begin
      int          word;
      logic [63:0] value;

      word  = step % WORDS;
      value = shadow[side][record][word];
      send(word == 0 ? BW_HEADER : BW_BIN, {1'(side), 6'(record), 4'(word), 1'b0}, value[31:0]);
      send(word == 0 ? BW_HEADER : BW_BIN, {1'(side), 6'(record), 4'(word), 1'b1}, value[63:32]);
    end
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Random bins make every bank word distinct, so each return is told apart.
    for (int side = 0; side < 2; side++) begin
      for (int record = 0; record < RECORDS; record++) begin
        int pixel;

        pixel = side * RECORDS + record;
        shadow[side][record][0] = {6'd0, 10'(pixel), 16'($urandom_range(0, 255)),
                                   11'd0, 5'(pixel % 8), 16'(pixel)};
        for (int word = 1; word < WORDS; word++) begin
          for (int k = 0; k < 4; k++) begin
            shadow[side][record][word][16*k +: 16] = 16'($urandom_range(0, 4095));
          end
        end
      end
    end

    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // One pass a pixel keeps the fits short, so both sides are read soon.
    for (int entry = 0; entry < 4; entry++) begin
      send(BW_CONFIG, 12'(entry), 32'd16384);
    end
    send(BW_CONFIG, {4'd0, PCFG_BIN_WIDTH},  32'd208);
    send(BW_CONFIG, {4'd0, PCFG_THRESHOLD},  32'd16);
    send(BW_CONFIG, {4'd0, PCFG_ITER_LIMIT}, 32'd1);
    rest();

    measuring = 1'b1;
    for (int side = 0; side < 2; side++) begin
      for (int record = 0; record < RECORDS; record++) begin
        write_record(side, record);
      end
      send(BW_CLOSE, {1'(side), 11'd0}, 32'd0);
      rest();
    end
  end

  // ==========================================================================
  // Latency
  // ==========================================================================
  // Probes are sampled at the falling edge. A read on rd_* in cycle t loads
  // the bank address register at the end of t, and its latency is the number
  // of cycles until the select register shows the word that the lane's
  // operand register takes.
  int latency_count [WINDOW];
  int reads_timed    = 0;
  int reads_lost     = 0;
  int address_misses = 0;
  int macro_reads    [4];

  initial begin
    for (int k = 0; k < WINDOW; k++) latency_count[k] = 0;
    for (int m = 0; m < 4; m++) macro_reads[m] = 0;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_probe
    logic [63:0] expect_value [WINDOW];
    logic [8:0]  expect_addr  [WINDOW];
    int          expect_macro [WINDOW];
    longint      issue_cycle  [WINDOW];
    logic        open         [WINDOW];
    logic [63:0] recent_value [WINDOW];
    longint      recent_cycle [WINDOW];
    int          head = 0;

    initial begin
      for (int k = 0; k < WINDOW; k++) begin
        open[k]         = 1'b0;
        recent_cycle[k] = -100;
      end
    end

    always @(negedge clk) begin
      if (rst_n && measuring) begin
        // Returns
        for (int k = 0; k < WINDOW; k++) begin
          if (open[k]) begin
            longint age;

            age = cycle - issue_cycle[k];
            if (age == 1 && probe_addr[expect_macro[k]] !== expect_addr[k]) begin
              address_misses++;
            end
            if ((probe_data[l] & DATA_MASK) === expect_value[k]) begin
              latency_count[age]++;
              macro_reads[expect_macro[k]]++;
              reads_timed++;
              open[k] = 1'b0;
            end else if (age >= WINDOW - 1) begin
              reads_lost++;
              open[k] = 1'b0;
            end
          end
        end

        // Only a word that differs from the bus and from every read of the
        // window is timed, so no other return can match it.
        if (probe_valid[l] === 1'b1) begin
          logic [63:0] value;
          logic        distinct;
          int          half;

          value    = shadow[probe_side[l]][probe_record[l]][probe_word[l]] & DATA_MASK;
          half     = (LANES == 2) ? l : int'(probe_record[l][5]);
          distinct = (value !== (probe_data[l] & DATA_MASK)) && !open[head];
          for (int k = 0; k < WINDOW; k++) begin
            if (cycle - recent_cycle[k] < WINDOW && recent_value[k] === value) begin
              distinct = 1'b0;
            end
          end
          recent_value[head] = value;
          recent_cycle[head] = cycle;
          if (distinct) begin
            expect_value[head] = value;
            expect_addr[head]  = {probe_record[l][4:0], probe_word[l]};
            expect_macro[head] = 2 * int'(probe_side[l]) + half;
            issue_cycle[head]  = cycle;
            open[head]         = 1'b1;
          end
          head = (head + 1) % WINDOW;
        end
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  initial begin
    int    shortest;
    int    longest;
    string histogram;
    string problem;

    wait (measuring);
    while (results < PIXELS && cycle < MAX_CYCLES) begin
      @(posedge clk);
    end
    repeat (WINDOW) @(posedge clk);

    shortest  = 0;
    longest   = 0;
    histogram = "";
    for (int k = 1; k < WINDOW; k++) begin
      if (latency_count[k] != 0) begin
        if (shortest == 0) shortest = k;
        longest = k;
      end
      if (k > 1) histogram = {histogram, ","};
      histogram = {histogram, $sformatf("%0d:%0d", k, latency_count[k])};
    end

    $display("LATENCY lanes=%0d reads=%0d lost=%0d min=%0d max=%0d address_misses=%0d %s",
             LANES, reads_timed, reads_lost, shortest, longest, address_misses,
             $sformatf("macro_reads=%0d,%0d,%0d,%0d results=%0d result_hash=%016h cycles=%0d histogram=%s",
                       macro_reads[0], macro_reads[1], macro_reads[2], macro_reads[3], results, result_hash,
                       cycle, histogram));

    problem = "";
    if (reads_timed < MIN_READS) begin
      problem = $sformatf("only %0d reads timed, fewer than %0d", reads_timed, MIN_READS);
    end else if (reads_lost != 0) begin
      problem = $sformatf("%0d reads never returned within %0d cycles", reads_lost, WINDOW - 1);
    end else if (address_misses != 0) begin
      problem = $sformatf("%0d reads not in the address register one cycle after the request", address_misses);
    end else if (macro_reads[0] == 0 || macro_reads[1] == 0 || macro_reads[2] == 0 || macro_reads[3] == 0) begin
      problem = "a macro was never read";
    end

    if (problem != "") begin
      $display("LATENCY UNMEASURED %s", problem);
    end else if (longest > LIMIT) begin
      $display("LATENCY FAIL %0d cycles, limit %0d", longest, LIMIT);
    end else begin
      $display("LATENCY PASS %0d cycles, limit %0d", longest, LIMIT);
    end
    $finish;
  end

endmodule
