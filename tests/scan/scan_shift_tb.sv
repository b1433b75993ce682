// ==============================================================================
// scan_shift_tb.sv : shift-mode flush of every scan chain
// ==============================================================================
`timescale 1ns/1ps

module scan_shift_tb;
  `include "chains.svh"

  function automatic int chain_length(int chain);
    return CHAIN_LENGTHS[32*chain +: 32];
  endfunction

  function automatic int longest_chain();
    int longest = 0;
    for (int k = 0; k < CHAIN_COUNT; k++)
      if (chain_length(k) > longest)
        longest = chain_length(k);
    return longest;
  endfunction

  localparam int          MARKER_BITS  = 32;
  localparam logic [31:0] MARKER       = 32'hF00D_5A3C;
  localparam int          LONGEST      = longest_chain();
  localparam int          PATTERN_BITS = MARKER_BITS + LONGEST + 64;
  localparam int          SHIFTS       = PATTERN_BITS + LONGEST;

  // ----------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------
  logic                   clk = 1'b0;
  logic                   scan_en = 1'b1;
  logic                   test_mode = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  always #20 clk = ~clk;

`ifdef SCAN_TOP
  flim_fitter dut (
    .clk        (clk),
    .rx_clk     (clk),
    .rst_n      (1'b1),
    .rx_rst_n   (1'b1),
    .rx_tdata   (32'd0),
    .rx_tvalid  (1'b0),
    .rx_tlast   (1'b0),
    .rx_tready  (),
    .res_tdata  (),
    .res_tvalid (),
    .res_tuser  (),
    .res_tready (1'b0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  fit_partition dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bw_valid     (1'b0),
    .bw_op        (2'd0),
    .bw_addr      (12'd0),
    .bw_data      (32'd0),
    .bw_side_free (),
    .pr_valid     (),
    .pr_data      (),
    .pr_last      (),
    .pr_ready     (1'b0)
  );
`endif

  // ----------------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------------
  // Each chain gets the marker, then its own xorshift sequence, then zeros.
  bit   pattern  [CHAIN_COUNT][PATTERN_BITS];
  logic captured [SHIFTS][CHAIN_COUNT];

  function automatic bit stimulus(int chain, int shift);
    return shift < PATTERN_BITS ? pattern[chain][shift] : 1'b0;
  endfunction

  initial begin
    logic [31:0] state;
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      state = 32'h9E37_79B9 ^ (k * 32'h0101_0101 + 1);
      for (int i = 0; i < PATTERN_BITS; i++) begin
        if (i < MARKER_BITS) begin
          pattern[k][i] = MARKER[MARKER_BITS-1-i];
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[k][i] = state[0];
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------
  // scan_in changes and scan_out is sampled on the falling edge, so after s
  // rising edges the last flop of a chain of length L holds stimulus bit s - L.
  initial begin
    #1;
    for (int k = 0; k < CHAIN_COUNT; k++)
      scan_in[k] = stimulus(k, 0);
    for (int s = 1; s <= SHIFTS; s++) begin
      @(negedge clk);
      for (int k = 0; k < CHAIN_COUNT; k++)
        captured[s-1][k] = scan_out[k];
      for (int k = 0; k < CHAIN_COUNT; k++)
        scan_in[k] = stimulus(k, s);
    end
    judge();
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------------
  // captured[s-1] is scan_out after s edges, so pattern bit i must appear at
  // captured[L + i - 1]. Unknown values count as wrong bits.
  function automatic int wrong_bits(int chain, int length);
    int wrong = 0;
    for (int i = 0; i < PATTERN_BITS; i++) begin
      logic expected = pattern[chain][i] ^ CHAIN_INVERTED[chain];
      if (captured[length + i - 1][chain] !== expected)
        wrong++;
    end
    return wrong;
  endfunction

  function automatic int marker_position(int chain);
    for (int shifts = 1; shifts + MARKER_BITS - 1 <= SHIFTS; shifts++) begin
      bit found = 1'b1;
      for (int i = 0; i < MARKER_BITS && found; i++)
        if (captured[shifts + i - 1][chain] !== (pattern[chain][i] ^ CHAIN_INVERTED[chain]))
          found = 1'b0;
      if (found)
        return shifts;
    end
    return -1;
  endfunction

  task automatic judge();
    int failures = 0;
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      int length = chain_length(k);
      int wrong;
      int found;
      if (length < 1) begin
        $display("FAIL chain %0d has no traced length", k);
        failures++;
        continue;
      end
      wrong = wrong_bits(k, length);
      if (wrong == 0) begin
        $display("chain %0d  length %0d  %0d bits out after exactly %0d shifts", k, length,
                 PATTERN_BITS, length);
        continue;
      end
      found = marker_position(k);
      failures++;
      if (found > 0)
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d shifts, marker seen after %0d",
                 k, wrong, PATTERN_BITS, length, found);
      else
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d shifts, marker never seen",
                 k, wrong, PATTERN_BITS, length);
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS: %0d chains", CHAIN_COUNT);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAIN_COUNT);
  endtask
endmodule
