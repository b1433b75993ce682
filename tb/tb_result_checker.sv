// ============================================================================
// tb_result_checker.sv : result stream receiver and comparator
// ============================================================================

`timescale 1ns/1ps

module tb_result_checker
  import flim_pkg::REG_ERROR_COUNT;
(
  input  logic        clk,
  input  logic        res_tvalid,
  input  logic [63:0] res_tdata,
  input  logic        res_tuser,
  output logic        res_tready,

  input  logic        repeat_case,
  input  int          stream_starts,
  input  int          stream_slots,
  input  int          slots_sent,
  input  int          sender_quiet,
  input  logic        sender_idle,

  output int          stream_received,
  output int          results_total,
  output logic        settled,
  output int          errors
);

  localparam int EXP_DEPTH      = 65536;
  localparam int MAX_CANDIDATES = 64;
  localparam int SETTLE_SHORT   = 300;
  localparam int SETTLE_LONG    = 6000;
  localparam int SETTLE_GIVE_UP = 20000;
  localparam int CREDIT_SLOTS   = 1024;
  localparam int CREDIT_SLACK   = 32;
  localparam int CREDIT_QUIET   = 400;

  typedef enum logic [2:0] {
    READY_ALWAYS,
    READY_RANDOM,
    READY_BURSTS,
    READY_CREDIT
  } ready_mode_t;

  logic [79:0] expect_mem [0:EXP_DEPTH-1];
  int          exp_length        = 0;
  realtime     result_time [0:EXP_DEPTH-1];

  ready_mode_t ready_mode        = READY_ALWAYS;
  int          ready_percent     = 100;
  logic        active            = 1'b0;
  logic        burst_high        = 1'b1;
  int          burst_left        = 0;
  logic        credit_released   = 1'b0;

  int          base              = 0;
  int          received          = 0;
  int          quiet             = 0;
  realtime     last_result_at    = 0.0;

  logic        resolving         = 1'b0;
  int          old_base          = 0;
  int          old_index         = 0;
  int          old_remaining     = 0;
  int          starts_at_reset   = 0;
  int          since_reset       = 0;
  int          kept              = 0;
  int          error_ceiling     = -1;
  logic [MAX_CANDIDATES-1:0] candidates = '0;

  initial begin
    res_tready      = 1'b0;
    stream_received = 0;
    results_total   = 0;
    settled         = 1'b0;
    errors          = 0;
  end

  // --------------------------------------------------------------------------
  // Control from the bench top
  // --------------------------------------------------------------------------

  task automatic load_case(input string path);
    for (int i = 0; i < EXP_DEPTH; i++)
      expect_mem[i] = {4'hE, 76'h0};
    $readmemh(path, expect_mem);
    exp_length = -1;
    for (int i = 0; i < EXP_DEPTH && exp_length < 0; i++) begin
      if (expect_mem[i][79:76] == 4'hF)
        exp_length = i;
      else if (expect_mem[i][79:76] > 4'h1) begin
        $display("BENCH FAIL: %s line %0d has kind %h or could not be read", path, i + 1, expect_mem[i][79:76]);
        errors++;
        exp_length = 0;
      end
    end
    if (exp_length < 0) begin
      $display("BENCH FAIL: %s has no end marker within %0d lines", path, EXP_DEPTH);
      errors++;
      exp_length = 0;
    end
  endtask

  task automatic append_expected(input logic [79:0] word);
    expect_mem[exp_length] = word;
    exp_length++;
    expect_mem[exp_length] = {4'hF, 76'h0};
  endtask

  task automatic set_ready(input string mode, input int percent);
    if (mode == "always")
      ready_mode = READY_ALWAYS;
    else if (mode == "random")
      ready_mode = READY_RANDOM;
    else if (mode == "bursts")
      ready_mode = READY_BURSTS;
    else
      ready_mode = READY_CREDIT;
    ready_percent = percent;
  endtask

  task automatic start_checking();
    active = 1'b1;
  endtask

  // A receive reset alone keeps committed results, so what follows it is
  // some prefix of the outstanding results and then the new stream. Every
  // prefix length stays a candidate until the data rules it out.
  task automatic note_reset(input logic core_reset);
    if (resolving) begin
      $display("BENCH FAIL: reset at %0t before the previous one was resolved", $realtime);
      errors++;
    end
    starts_at_reset = stream_starts;
    since_reset     = 0;
    settled         = 1'b0;
    quiet           = 0;
    kept            = 0;
    if (!core_reset && error_ceiling >= 0)
      error_ceiling++;

    // Core reset: nothing survives
    if (core_reset) begin
      base            = 0;
      received        = 0;
      stream_received = 0;
      resolving       = 1'b0;
      return;
    end

    // Receive reset: prefix candidates
    old_base      = base;
    old_index     = received;
    old_remaining = stream_slots - received;
    if (old_remaining < 0)
      old_remaining = 0;
    if (old_remaining >= MAX_CANDIDATES) begin
      $display("BENCH FAIL: %0d results outstanding at a receive reset, more than the bench tracks", old_remaining);
      errors++;
      old_remaining = MAX_CANDIDATES - 1;
    end
    candidates = '0;
    for (int m = 0; m <= old_remaining; m++)
      candidates[m] = 1'b1;
    resolving = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Expected stream
  // --------------------------------------------------------------------------

  // Tag rebased per stream and pass
  function automatic logic [79:0] expected(input int stream_base, input int index);
    logic [79:0] word;
    int          offset;
    word   = expect_mem[index % exp_length];
    offset = stream_base + (index / exp_length) * exp_length;
    word[63:54] = 10'(int'(word[63:54]) + offset);
    return word;
  endfunction

  // An ERROR_COUNT read after receive resets may count each of them, so it
  // is held to a ceiling instead of a value.
  function automatic logic result_matches(input logic [79:0] word, input logic tuser, input logic [63:0] data);
    if (word[79:76] == 4'h0)
      return (tuser === word[64]) && (data === word[63:0]);
    if (word[79:76] != 4'h1 || tuser !== word[64] || data[63:32] !== word[63:32])
      return 1'b0;
    if (error_ceiling >= 0 && tuser && data[39:32] == REG_ERROR_COUNT)
      return data[31:0] <= 32'(error_ceiling);
    return 1'b1;
  endfunction

  function automatic string describe(input logic tuser, input logic [63:0] data);
    if (tuser === 1'b1)
      return $sformatf("read tag %0d addr %02h data %08h", data[63:54], data[39:32], data[31:0]);
    return $sformatf("pixel tag %0d index %0d lifetime %0d amplitude %0d status %0d passes %0d",
                     data[63:54], data[15:0], data[31:16], data[47:32], data[49:48], data[53:51]);
  endfunction

  task automatic report_mismatch(input string where, input logic [79:0] word, input logic tuser, input logic [63:0] data);
    string scope;
    scope = "";
    if (word[79:76] == 4'h1)
      scope = ", bits 63:32 only";
    errors++;
    $display("BENCH FAIL: %s at %0t", where, $realtime);
    $display("  expected tuser %b data %016h (%s)%s", word[64], word[63:0], describe(word[64], word[63:0]), scope);
    $display("  received tuser %b data %016h (%s)", tuser, data, describe(tuser, data));
  endtask

  // --------------------------------------------------------------------------
  // Result handshake
  // --------------------------------------------------------------------------

  // A result of the new stream cannot come before its packet was sent.
  function automatic logic new_stream_sent(input int index);
    return stream_starts != starts_at_reset && index < stream_slots;
  endfunction

  task automatic take_result(input logic tuser, input logic [63:0] data);
    logic [79:0]               word;
    logic [MAX_CANDIDATES-1:0] alive;
    int                        first;

    results_total++;
    quiet          = 0;
    last_result_at = $realtime;
    if (exp_length == 0) begin
      report_mismatch("result with no expected stream loaded", '0, tuser, data);
      return;
    end

    // Plain stream
    if (!resolving) begin
      if (!repeat_case && received >= exp_length) begin
        errors++;
        $display("BENCH FAIL: extra result %0d at %0t (%0d expected): tuser %b data %016h",
                 received, $realtime, exp_length, tuser, data);
      end else if (received >= stream_slots || stream_starts == starts_at_reset) begin
        errors++;
        $display("BENCH FAIL: result %0d at %0t arrived before its packet was sent: tuser %b data %016h",
                 received, $realtime, tuser, data);
      end else begin
        word = expected(base, received);
        if (!result_matches(word, tuser, data))
          report_mismatch($sformatf("result %0d differs", received), word, tuser, data);
        if (received < EXP_DEPTH)
          result_time[received] = $realtime;
      end
      received++;
      stream_received = received;
      return;
    end

    // Candidates after a receive reset
    alive = '0;
    first = -1;
    for (int m = 0; m <= old_remaining; m++) begin
      if (candidates[m]) begin
        if (since_reset < m)
          word = expected(old_base, old_index + since_reset);
        else
          word = expected(old_base + old_index + m, since_reset - m);
        if (first < 0)
          first = m;
        if (result_matches(word, tuser, data) && (since_reset < m || new_stream_sent(since_reset - m)))
          alive[m] = 1'b1;
      end
    end

    // No candidate left
    if (alive == '0) begin
      if (since_reset < first)
        word = expected(old_base, old_index + since_reset);
      else
        word = expected(old_base + old_index + first, since_reset - first);
      report_mismatch($sformatf("result %0d after the reset differs (%0d kept from before it)", since_reset, first),
                      word, tuser, data);
    end else
      candidates = alive;
    since_reset++;
    stream_received = since_reset;
  endtask

  // --------------------------------------------------------------------------
  // Settling after a reset and at the end of the stimulus
  // --------------------------------------------------------------------------

  task automatic update_settled();
    int fit;
    logic longer;
    if (!resolving) begin
      settled = sender_idle && stream_starts != starts_at_reset && received == stream_slots
             && quiet >= SETTLE_SHORT;
      return;
    end

    // Shortest prefix that completes the new stream
    settled = 1'b0;
    if (!sender_idle || stream_starts == starts_at_reset)
      return;
    fit    = -1;
    longer = 1'b0;
    for (int m = 0; m <= old_remaining; m++) begin
      if (candidates[m] && since_reset == m + stream_slots && fit < 0)
        fit = m;
      else if (candidates[m] && fit >= 0)
        longer = 1'b1;
    end
    if (fit < 0 && quiet >= SETTLE_GIVE_UP) begin
      errors++;
      $display("BENCH FAIL: %0d results since the reset at %0t do not make up the new stream of %0d", since_reset,
               $realtime, stream_slots);
      $display("  after any prefix of the %0d results outstanding before it", old_remaining);
      for (int m = 0; m <= old_remaining && fit < 0; m++)
        if (candidates[m])
          fit = m;
      if (fit < 0)
        fit = 0;
    end else if (fit < 0 || quiet < (longer ? SETTLE_LONG : SETTLE_SHORT))
      return;

    kept            = fit;
    base            = (old_base + old_index + fit) % 1024;
    received        = since_reset - fit;
    stream_received = received;
    resolving       = 1'b0;
    settled         = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Ready policy
  // --------------------------------------------------------------------------

  function automatic logic next_ready();
    case (ready_mode)
      READY_ALWAYS:
        return 1'b1;

      READY_RANDOM:
        return $urandom_range(99) < ready_percent;

      READY_BURSTS: begin
        if (burst_left <= 0) begin
          burst_high = !burst_high;
          burst_left = burst_high ? 50 + $urandom_range(1500) : 200 + $urandom_range(3000);
        end
        burst_left--;
        return burst_high && $urandom_range(99) < ready_percent;
      end

      // Low until the port stops on credit
      default: begin
        if (!credit_released && sender_quiet >= CREDIT_QUIET) begin
          credit_released = 1'b1;
          $display("credit: sender stopped after %0d slots, %0d results taken", slots_sent, results_total);
          if (results_total != 0 || slots_sent < CREDIT_SLOTS || slots_sent > CREDIT_SLOTS + CREDIT_SLACK) begin
            errors++;
            $display("BENCH FAIL: with res_tready low the receive port stopped after %0d slots, expected %0d to %0d",
                     slots_sent, CREDIT_SLOTS, CREDIT_SLOTS + CREDIT_SLACK);
          end
        end
        return credit_released && $urandom_range(99) < ready_percent;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    if (active) begin
      if (res_tvalid === 1'b1 && res_tready)
        take_result(res_tuser, res_tdata);
      else
        quiet++;
      update_settled();
      res_tready <= next_ready();
    end else
      res_tready <= 1'($urandom_range(1));
  end

endmodule
