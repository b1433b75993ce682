// ============================================================================
// reorder_tb.sv : reorder buffer against its reference, cycle by cycle
// ============================================================================

`timescale 1ns/1ps

module reorder_tb;
  import flim_pkg::*;

  localparam real PERIOD         = 8.000;
  localparam real DRIVE_DELAY    = 1.0;
  localparam real PICK_DELAY     = 2.0;
  localparam real CHECK_DELAY    = 7.0;
  localparam int  SLOTS_TOTAL    = 2 ** TAG_BITS;
  localparam int  LAPS           = 24;
  localparam int  RESET_LAP      = 10;
  localparam int  DRAIN_CYCLES   = 20000;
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

  logic        answer_valid = 1'b0;
  logic [63:0] answer_data  = '0;
  logic        store_valid  = 1'b0;
  logic [63:0] store_data   = '0;
  logic        space        = 1'b0;

  logic        dut_store_ready;
  logic        dut_issue;
  logic        dut_out_valid;
  logic [63:0] dut_out_data;
  logic        ref_store_ready;
  logic        ref_issue;
  logic        ref_out_valid;
  logic [63:0] ref_out_data;

  reorder_buf u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .answer_valid (answer_valid),
    .answer_data  (answer_data),
    .store_valid  (store_valid),
    .store_data   (store_data),
    .store_ready  (dut_store_ready),
    .space        (space),
    .issue        (dut_issue),
    .out_valid    (dut_out_valid),
    .out_data     (dut_out_data)
  );

  reorder_reference u_ref (
    .clk          (clk),
    .rst_n        (rst_n),
    .answer_valid (answer_valid),
    .answer_data  (answer_data),
    .store_valid  (store_valid),
    .store_data   (store_data),
    .store_ready  (ref_store_ready),
    .space        (space),
    .issue        (ref_issue),
    .out_valid    (ref_out_valid),
    .out_data     (ref_out_data)
  );

  // ==========================================================================
  // Model state
  // ==========================================================================
  int errors = 0;

  // Tags are handed out in order, at most one lap ahead of the head, and
  // each is written once, by an answer or a pixel result, in any order.
  logic [63:0] slot_data    [SLOTS_TOTAL];
  bit          slot_written [SLOTS_TOTAL];
  int          pending      [$];
  logic [63:0] expected     [$];
  int          head_tag;
  int          alloc_tag;
  int          outstanding;
  bit          store_busy;
  int          store_tag;

  // phase settings and their random choices
  int window;
  int space_percent;
  int answer_percent;
  int store_percent;
  int newest_percent;

  int windows      [10] = '{1, 2, 3, 4, 6, 8, 16, 64, 256, SLOTS_TOTAL};
  int spaces       [5]  = '{0, 10, 50, 90, 100};
  int answer_rates [5]  = '{0, 5, 20, 50, 100};
  int store_rates  [4]  = '{0, 30, 70, 100};
  int newest_rates [3]  = '{0, 10, 50};

  // totals
  int issued        = 0;
  int reads_checked = 0;
  int answers       = 0;
  int stores        = 0;

  // cases seen
  int cover_head_wait    = 0;
  int cover_next_issue   = 0;
  int cover_next_wait    = 0;
  int cover_after_held   = 0;
  int cover_after_issue  = 0;
  int cover_arrive_head  = 0;
  int cover_arrive_next  = 0;
  int cover_arrive_after = 0;
  int cover_full         = 0;
  int cover_held         = 0;
  int cover_collide      = 0;
  int cover_wraps        = 0;

  // A run stops at the report limit, because a design that has lost a ready
  // flag stalls and would otherwise wait for the watchdog.
  function automatic void fail(string message);
    errors++;
    $display("REORDER FAIL cycle %0d: %s", cycle, message);
    if (errors >= REPORT_LIMIT) begin
      $display("REORDER FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void clear_model();
    for (int slot = 0; slot < SLOTS_TOTAL; slot++) begin
      slot_written[slot] = 1'b0;
    end
    pending.delete();
    expected.delete();
    head_tag    = 0;
    alloc_tag   = 0;
    outstanding = 0;
    store_busy  = 1'b0;
    store_tag   = 0;
  endfunction

  function automatic void set_phase(int new_window, int new_space, int new_answer,
                                    int new_store, int new_newest);
    window         = new_window;
    space_percent  = new_space;
    answer_percent = new_answer;
    store_percent  = new_store;
    newest_percent = new_newest;
  endfunction

  // Most writes go to the oldest tags, so that the head and the two slots
  // after it are written while the head waits or issues.
  function automatic int pick_index();
    int last;
    int roll;
    last = pending.size() - 1;
    if ($urandom_range(99) < newest_percent) return last;
    roll = $urandom_range(99);
    if (roll < 35) return 0;
    if (roll < 55) return $urandom_range((last < 2) ? last : 2, 0);
    if (roll < 80) return $urandom_range((last < 15) ? last : 15, 0);
    return $urandom_range(last, 0);
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================
  function automatic void compare_designs();
    if (dut_store_ready !== ref_store_ready) begin
      fail($sformatf("store_ready %b, reference %b", dut_store_ready, ref_store_ready));
    end
    if (dut_issue !== ref_issue) begin
      fail($sformatf("issue %b, reference %b (head %0d)", dut_issue, ref_issue, u_ref.head));
    end
    if (dut_out_valid !== ref_out_valid) begin
      fail($sformatf("out_valid %b, reference %b", dut_out_valid, ref_out_valid));
    end else if (ref_out_valid && dut_out_data !== ref_out_data) begin
      fail($sformatf("out_data %h, reference %h", dut_out_data, ref_out_data));
    end

    // macro accesses
    for (int m = 0; m < 2; m++) begin
      if (u_dut.macro_enable[m] !== u_ref.macro_enable[m]
          || u_dut.macro_write[m] !== u_ref.macro_write[m]) begin
        fail($sformatf("macro %0d enable %b write %b, reference %b %b", m,
                       u_dut.macro_enable[m], u_dut.macro_write[m],
                       u_ref.macro_enable[m], u_ref.macro_write[m]));
      end else if (u_ref.macro_enable[m] && u_dut.macro_addr[m] !== u_ref.macro_addr[m]) begin
        fail($sformatf("macro %0d address %h, reference %h", m,
                       u_dut.macro_addr[m], u_ref.macro_addr[m]));
      end else if (u_ref.macro_write[m] && u_dut.macro_wdata[m] !== u_ref.macro_wdata[m]) begin
        fail($sformatf("macro %0d write data %h, reference %h", m,
                       u_dut.macro_wdata[m], u_ref.macro_wdata[m]));
      end
    end

    // marks and the lap of a pending write
    if (u_dut.slot_lap !== u_ref.slot_lap) begin
      fail("slot marks differ from the reference");
    end
    if (u_ref.write_valid && u_dut.write_lap !== u_ref.write_lap) begin
      fail($sformatf("lap of the write to slot %0d is %b, reference %b",
                     u_ref.write_tag, u_dut.write_lap, u_ref.write_lap));
    end
  endfunction

  function automatic void sample_cover();
    logic                arriving;
    logic [TAG_BITS-1:0] arrival_tag;
    logic                written;

    arriving    = answer_valid || store_valid;
    arrival_tag = answer_valid ? answer_data[63:64-TAG_BITS] : store_data[63:64-TAG_BITS];
    written     = u_ref.write_valid;

    if (written && u_ref.write_tag == u_ref.head) cover_head_wait++;
    if (written && u_ref.write_tag == u_ref.next_head && ref_issue) cover_next_issue++;
    if (written && u_ref.write_tag == u_ref.next_head && !ref_issue) cover_next_wait++;
    if (written && u_ref.write_tag == u_ref.after_head && u_ref.head_ready && space) cover_after_held++;
    if (written && u_ref.write_tag == u_ref.after_head && ref_issue) cover_after_issue++;

    if (arriving && ref_issue && arrival_tag == u_ref.head) cover_arrive_head++;
    if (arriving && ref_issue && arrival_tag == u_ref.next_head) cover_arrive_next++;
    if (arriving && ref_issue && arrival_tag == u_ref.after_head) cover_arrive_after++;

    if (outstanding == SLOTS_TOTAL && pending.size() == 0 && !store_busy) cover_full++;
    if (u_ref.head_ready && !space) cover_held++;
    if (answer_valid && store_valid) cover_collide++;
    if (ref_issue && u_ref.head == '1) cover_wraps++;
  endfunction

  // ==========================================================================
  // One cycle
  // ==========================================================================
  // Space is driven first. The issue it allows frees the head's tag, which
  // can be handed out and written again in the same cycle.
  task automatic run_cycle();
    int          index;
    logic [63:0] word;

    @(posedge clk);
    #(DRIVE_DELAY);
    space = ($urandom_range(99) < space_percent);

    // read-out and credit
    #(PICK_DELAY - DRIVE_DELAY);
    if (dut_issue === 1'b1) begin
      if (!slot_written[head_tag]) begin
        fail($sformatf("slot %0d read before it was written", head_tag));
      end
      expected.push_back(slot_data[head_tag]);
      slot_written[head_tag] = 1'b0;
      head_tag = (head_tag + 1) % SLOTS_TOTAL;
      outstanding--;
      issued++;
    end
    while (outstanding < window) begin
      pending.push_back(alloc_tag);
      alloc_tag = (alloc_tag + 1) % SLOTS_TOTAL;
      outstanding++;
    end

    // register answer, never refused
    answer_valid = 1'b0;
    answer_data  = random_word();
    if (pending.size() > 0 && $urandom_range(99) < answer_percent) begin
      index = pick_index();
      word  = random_word();
      word[63:64-TAG_BITS] = TAG_BITS'(pending[index]);
      word[50]             = 1'b1;
      answer_valid = 1'b1;
      answer_data  = word;
      slot_data[pending[index]]    = word;
      slot_written[pending[index]] = 1'b1;
      pending.delete(index);
      answers++;
    end

    // pixel result, held until taken
    if (!store_busy && pending.size() > 0 && $urandom_range(99) < store_percent) begin
      index      = pick_index();
      store_tag  = pending[index];
      store_busy = 1'b1;
      pending.delete(index);
      word = random_word();
      word[63:64-TAG_BITS] = TAG_BITS'(store_tag);
      word[50]             = 1'b0;
      store_data = word;
    end else if (!store_busy) begin
      store_data = random_word();
    end
    store_valid = store_busy;

    // compare just ahead of the edge
    #(CHECK_DELAY - PICK_DELAY);
    compare_designs();
    sample_cover();

    if (dut_out_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail("read data without an issue");
      end else begin
        word = expected.pop_front();
        if (dut_out_data !== word) begin
          fail($sformatf("read data %h, written %h", dut_out_data, word));
        end
        reads_checked++;
      end
    end

    if (store_valid && dut_store_ready === 1'b1) begin
      slot_data[store_tag]    = store_data;
      slot_written[store_tag] = 1'b1;
      store_busy = 1'b0;
      stores++;
    end
  endtask

  // Reset lands between the check and the edge, while writes and reads are
  // in flight, and the model restarts from an empty buffer.
  task automatic pulse_reset();
    rst_n        = 1'b0;
    answer_valid = 1'b0;
    store_valid  = 1'b0;
    space        = 1'b0;
    clear_model();
    repeat (3) begin
      @(posedge clk);
      #(CHECK_DELAY);
      compare_designs();
      if (dut_issue !== 1'b0 || dut_out_valid !== 1'b0) begin
        fail("read-out during reset");
      end
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int seed;
    int waited;
    bit reset_done;
    int length;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("reorder_tb: seed %0d, %0d laps of %0d slots", seed, LAPS, SLOTS_TOTAL);
    void'($urandom(seed));

    clear_model();
    set_phase(0, 0, 0, 0, 0);
    repeat (4) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    reset_done = 1'b0;

    // Directed phases first: a window of three tags, a fill of every slot
    // behind a closed output, and a full buffer streaming out while each
    // freed tag is written again.
    set_phase(3, 100, 20, 100, 0);
    repeat (2000) run_cycle();
    set_phase(2, 70, 50, 60, 30);
    repeat (1000) run_cycle();
    set_phase(SLOTS_TOTAL, 0, 30, 100, 0);
    repeat (1600) run_cycle();
    set_phase(SLOTS_TOTAL, 100, 20, 100, 50);
    repeat (3000) run_cycle();

    // random phases
    while (cover_wraps < LAPS) begin
      set_phase(windows[$urandom_range(9)], spaces[$urandom_range(4)],
                answer_rates[$urandom_range(4)], store_rates[$urandom_range(3)],
                newest_rates[$urandom_range(2)]);
      length = $urandom_range(3000, 200);
      for (int step = 0; step < length && cover_wraps < LAPS; step++) run_cycle();

      if (!reset_done && cover_wraps >= RESET_LAP) begin
        pulse_reset();
        reset_done = 1'b1;
      end
    end

    // drain
    set_phase(0, 100, 20, 100, 0);
    waited = 0;
    while ((outstanding > 0 || expected.size() > 0 || store_busy) && waited < DRAIN_CYCLES) begin
      run_cycle();
      waited++;
    end
    if (outstanding > 0 || expected.size() > 0 || store_busy) begin
      fail($sformatf("not drained: %0d tags outstanding, %0d reads expected",
                     outstanding, expected.size()));
    end
    repeat (8) run_cycle();

    // summary
    $display("reorder_tb: issued %0d, reads checked %0d, answers %0d, pixel results %0d",
             issued, reads_checked, answers, stores);
    $display("reorder_tb: head laps %0d, mid-run reset %0d, full-buffer cycles %0d",
             cover_wraps, reset_done, cover_full);
    $display("reorder_tb: ready head held by space %0d cycles, answer and result together %0d",
             cover_held, cover_collide);
    $display("reorder_tb: write to head while it waits        %0d", cover_head_wait);
    $display("reorder_tb: write to head + 1 with an issue     %0d", cover_next_issue);
    $display("reorder_tb: write to head + 1 without an issue  %0d", cover_next_wait);
    $display("reorder_tb: write to head + 2 holding an issue  %0d", cover_after_held);
    $display("reorder_tb: write to head + 2 with an issue     %0d", cover_after_issue);
    $display("reorder_tb: arriving for head with its issue    %0d", cover_arrive_head);
    $display("reorder_tb: arriving for head + 1 with an issue %0d", cover_arrive_next);
    $display("reorder_tb: arriving for head + 2 with an issue %0d", cover_arrive_after);

    if (!reset_done || cover_full == 0 || cover_held == 0 || cover_collide == 0
        || cover_head_wait == 0 || cover_next_issue == 0 || cover_next_wait == 0
        || cover_after_held == 0 || cover_arrive_head == 0 || cover_arrive_next == 0
        || cover_arrive_after == 0) begin
      fail("a same-cycle case, back-pressure or a full buffer was not exercised");
    end

    if (errors == 0) begin
      $display("REORDER PASS");
    end else begin
      $display("REORDER FAIL %0d errors", errors);
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("REORDER FAIL watchdog after %0d cycles", TIMEOUT_CYCLES);
    $finish;
  end

endmodule
