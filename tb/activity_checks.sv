// ============================================================================
// activity_checks.sv : bound gated clock, macro access and timeout checks
// ============================================================================

`timescale 1ns/1ps

package activity_check_pkg;

  localparam int KIND_SIDE_GATE = 0;
  localparam int KIND_LANE_GATE = 1;
  localparam int KIND_BANK      = 2;
  localparam int KIND_REORDER   = 3;
  localparam int KIND_UNKNOWN   = 4;

  typedef struct packed {
    logic [7:0]  probe;
    logic        write;
    logic [8:0]  addr;
    logic [63:0] data;
  } access_t;

  // Probe table
  string probe_name [$];
  int    probe_kind [$];
  int    probe_part [$];
  int    probe_unit [$];
  int    probe_half [$];

  // Events since the last falling clk edge
  int      ticks [$];
  access_t accesses [$];

  // Set by the checker on the top
  logic checking    = 1'b0;
  logic scan_enable = 1'b0;
  int   resets      = 0;
  int   gate_faults = 0;

  function automatic int find(input string text, input string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern)
        return i;
    return -1;
  endfunction

  function automatic int digit_after(input string text, input string pattern);
    int  at;
    byte c;
    at = find(text, pattern);
    if (at < 0 || at + pattern.len() >= text.len())
      return -1;
    c = text.getc(at + pattern.len());
    return (c >= "0" && c <= "9") ? int'(c - "0") : -1;
  endfunction

  // Flattened netlists keep the dots inside escaped names, so the same
  // search serves the RTL and the netlists.
  function automatic int register_probe(input string name, input logic macro);
    int kind;
    int part;
    int unit;
    int half;
    part = digit_after(name, "u_part");
    unit = -1;
    half = -1;
    kind = KIND_UNKNOWN;
    if (!macro && find(name, "u_bank_ctrl.u_gate_s") >= 0) begin
      kind = KIND_SIDE_GATE;
      unit = digit_after(name, "u_gate_s");
    end else if (!macro && find(name, "g_lane[") >= 0) begin
      kind = KIND_LANE_GATE;
      unit = digit_after(name, "g_lane[");
    end else if (macro && find(name, "u_bank_s") >= 0) begin
      kind = KIND_BANK;
      unit = digit_after(name, "u_bank_s");
      half = digit_after(name, "_h");
    end else if (macro && find(name, "u_rob_") >= 0) begin
      kind = KIND_REORDER;
    end
    if (kind != KIND_REORDER && (part < 0 || part > 3 || unit < 0 || unit > 1))
      kind = KIND_UNKNOWN;
    if (kind == KIND_BANK && (half < 0 || half > 1))
      kind = KIND_UNKNOWN;

    probe_name.push_back(name);
    probe_kind.push_back(kind);
    probe_part.push_back(part);
    probe_unit.push_back(unit);
    probe_half.push_back(half);
    return probe_name.size() - 1;
  endfunction

endpackage

// ============================================================================
// Clock gate cell
// ============================================================================
// The gated clock rises with CLK exactly when GATE or SCE was high through
// the low phase before, and SCE follows the top's scan_en.
module activity_gate_check (
  input wire CLK,
  input wire GATE,
  input wire SCE,
  input wire GCLK
);
  int   number;
  logic rose     = 1'b0;
  logic expected = 1'b0;
  logic sampled  = 1'b0;
  int   resets   = 0;

  initial number = activity_check_pkg::register_probe($sformatf("%m"), 1'b0);

  always @(posedge GCLK) begin
    activity_check_pkg::ticks.push_back(number);
    rose = 1'b1;
  end

  always @(negedge CLK) begin
    // A reset in the low phase clears the enable after it was sampled.
    if (activity_check_pkg::checking && sampled && resets == activity_check_pkg::resets) begin
      if (rose != expected) begin
        activity_check_pkg::gate_faults++;
        $error("activity check: gated clock %s %s at %0t, its enable was %b (Specification, section 5.2)",
               activity_check_pkg::probe_name[number], rose ? "rose" : "did not rise", $realtime, expected);
      end
      if (SCE !== activity_check_pkg::scan_enable) begin
        activity_check_pkg::gate_faults++;
        $error("activity check: test enable of %s is %b while scan_en is %b at %0t",
               activity_check_pkg::probe_name[number], SCE, activity_check_pkg::scan_enable, $realtime);
      end
    end
    rose     = 1'b0;
    expected = (GATE === 1'b1) || (SCE === 1'b1);
    sampled  = activity_check_pkg::checking;
    resets   = activity_check_pkg::resets;
  end
endmodule

// ============================================================================
// SRAM macro
// ============================================================================
// Pins are read on the rising clock edge, before the registers that drive
// them take their next values.
module activity_macro_check (
  input wire        A_CLK,
  input wire        A_MEN,
  input wire        A_WEN,
  input wire [8:0]  A_ADDR,
  input wire [63:0] A_DIN
);
  int number;

  initial number = activity_check_pkg::register_probe($sformatf("%m"), 1'b1);

  always @(posedge A_CLK)
    if (A_MEN === 1'b1)
      activity_check_pkg::accesses.push_back('{probe: 8'(number), write: A_WEN, addr: A_ADDR, data: A_DIN});
endmodule

// ============================================================================
// Checker on the top
// ============================================================================
module activity_checks
  import activity_check_pkg::*;
(
  input wire        clk,
  input wire        rst_n,
  input wire        rx_clk,
  input wire        rx_rst_n,
  input wire [31:0] rx_tdata,
  input wire        rx_tvalid,
  input wire        rx_tlast,
  input wire        rx_tready,
  input wire [63:0] res_tdata,
  input wire        res_tvalid,
  input wire        res_tuser,
  input wire        res_tready,
  input wire        scan_en
);

  localparam int LANES = flim_pkg::LANES;

  // Rule of the specification in clk edges at the macro pins
  localparam int WRITE_LEAD    = 1;    // side clock edges before a word write
  localparam int WRITE_TRAIL   = 2;    // and after it
  localparam int ACTIVE_LEAD   = 6;    // side and lane clocks before a first read
  localparam int SIDE_TRAIL    = 9;    // side clock after the last read
  localparam int LANE_TRAIL    = 4;    // lane clock at least this far after its last read
  localparam int CLOSE_TO_READ = 6;    // first read after the last header write, past N
  localparam int HEADER_DELAY  = 6;    // parser cycle of the last beat to its header write
  localparam int FIFO_LATENCY  = 16;   // receive beat to parser, upper bound while not held
  localparam int TIMEOUT_RESET = 4096;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic armed        = 1'b0;
  logic in_reset     = 1'b0;
  logic probes_found = 1'b0;
  int   edge_now     = 0;
  logic summary;
  int   errors       = 0;

  // Loop bounds held in variables, so that Verilator keeps the loops
  int   parts        = 4;
  int   sides        = 2;
  int   records      = 64;
  int   words        = 16;

  int side_gate [4][2];
  int lane_gate [4][2];

  // Side clocks
  logic [63:0] side_history  [4][2];
  int          side_must     [4][2];
  int          side_allowed  [4][2];
  int          fresh_count   [4][2];
  int          fresh_first   [4][2];
  int          crossed_count [4][2];
  int          crossed_first [4][2];

  // Fills and active periods
  int   fill_header [4][2][64];
  int   fill_tag    [4][2][64];
  int   fill_words  [4][2][64][16];
  logic fill_stale  [4][2];
  logic period_open [4][2];
  int   period_last [4][2];
  int   lane_first  [4][2][2];
  int   reads       [4][2][64][16];

  // Lane clocks
  logic [63:0] lane_history [4][2];
  int          lane_must    [4][2];
  int          outstanding  [4][2];
  int          lane_pending [4][2];

  // Tags in flight
  logic tag_owned   [1024];
  logic tag_result  [1024];
  int   tag_passes  [1024];
  int   tag_status  [1024];
  logic tag_counted [1024];
  int   tag_reads   [1024][16];
  int   tag_where   [1024];
  logic tag_in_lane [1024];
  int   tag_lane    [1024];

  // Idle timeout
  int   timeout_value   = TIMEOUT_RESET;
  logic timeout_sure    = 1'b0;
  logic timeout_written = 1'b0;
  logic watch_on       [4][2];
  int   watch_header   [4][2];
  int   watch_expected [4][2];
  int   watch_value    [4][2];
  logic watch_partner  [4][2];

  // Receive port
  localparam int PORT_START   = 0;
  localparam int PORT_PACKET  = 1;
  localparam int PORT_DISCARD = 2;
  int          port_state      = PORT_START;
  int          port_beat       = 0;
  logic [3:0]  port_type;
  logic [7:0]  port_address;
  logic        port_uncertain  = 1'b1;
  int          last_beat_edge  = -1000000;
  logic        last_beat_pixel = 1'b0;
  int          rx_reset_edge   = -1000000;

  // Counts for the summary line
  int checked_pixels  = 0;
  int checked_periods = 0;
  int checked_closes  = 0;

  function automatic int max2(input int a, input int b);
    return a > b ? a : b;
  endfunction

  task automatic report(input string text);
    errors++;
    $error("activity check: %s (edge %0d, %0t)", text, edge_now, $realtime);
  endtask

  // --------------------------------------------------------------------------
  // Reset of the state
  // --------------------------------------------------------------------------

  task automatic clear_all();
    for (int p = 0; p < parts; p++) begin
      for (int s = 0; s < sides; s++) begin
        side_history[p][s]  = '0;
        side_must[p][s]     = -1;
        side_allowed[p][s]  = -1;
        fresh_count[p][s]   = 0;
        crossed_count[p][s] = 0;
        fill_stale[p][s]    = 1'b1;
        period_open[p][s]   = 1'b0;
        watch_on[p][s]      = 1'b0;
        lane_history[p][s]  = '0;
        lane_must[p][s]     = -1;
        outstanding[p][s]   = 0;
        lane_pending[p][s]  = -1;
      end
    end
    for (int t = 0; t < 1024; t++) begin
      tag_owned[t]   = 1'b0;
      tag_result[t]  = 1'b0;
      tag_counted[t] = 1'b0;
      tag_in_lane[t] = 1'b0;
    end
  endtask

  task automatic clear_fill(input int p, input int s);
    for (int r = 0; r < records; r++) begin
      fill_header[p][s][r] = 0;
      for (int w = 0; w < words; w++)
        fill_words[p][s][r][w] = 0;
    end
    fill_stale[p][s] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Probe table
  // --------------------------------------------------------------------------

  task automatic find_probes();
    int reorder;
    int expected;
    reorder = 0;
    for (int p = 0; p < parts; p++)
      for (int s = 0; s < sides; s++) begin
        side_gate[p][s] = -1;
        lane_gate[p][s] = -1;
      end
    foreach (probe_name[n]) begin
      case (probe_kind[n])
        KIND_SIDE_GATE: side_gate[probe_part[n]][probe_unit[n]] = n;
        KIND_LANE_GATE: if (probe_unit[n] < LANES) lane_gate[probe_part[n]][probe_unit[n]] = n;
        KIND_BANK:      ;
        KIND_REORDER:   reorder++;
        default:        report($sformatf("probe %s is not a known clock gate or macro", probe_name[n]));
      endcase
    end
    for (int p = 0; p < parts; p++)
      for (int s = 0; s < sides; s++) begin
        if (side_gate[p][s] < 0)
          report($sformatf("no side %0d clock gate found in partition %0d", s, p));
        if (s < LANES && lane_gate[p][s] < 0)
          report($sformatf("no lane %0d clock gate found in partition %0d", s, p));
      end
    expected = 4 * (2 + LANES + 4) + 2;
    if (reorder != 2 || probe_name.size() != expected)
      report($sformatf("%0d gates and macros found, %0d expected, the checks cannot run",
                       probe_name.size(), expected));
  endtask

  // --------------------------------------------------------------------------
  // Receive port
  // --------------------------------------------------------------------------

  always @(negedge rx_rst_n) begin
    port_state     = PORT_START;
    port_uncertain = 1'b1;
    if (timeout_written)
      timeout_sure = 1'b0;
    rx_reset_edge = edge_now;
    for (int p = 0; p < parts; p++)
      for (int s = 0; s < sides; s++)
        watch_on[p][s] = 1'b0;
  end

  // A packet cut by a core reset is discarded up to its rx_tlast.
  always @(negedge rst_n) begin
    activity_check_pkg::resets++;
    armed           = 1'b1;
    timeout_value   = TIMEOUT_RESET;
    timeout_sure    = 1'b1;
    timeout_written = 1'b0;
    port_uncertain  = 1'b1;
    if (port_state == PORT_PACKET)
      port_state = PORT_DISCARD;
  end

  always @(posedge rx_clk) begin
    logic pixel_last;
    if (armed && rx_tvalid === 1'b1 && rx_tready === 1'b1 && rx_rst_n === 1'b1) begin
      pixel_last = 1'b0;
      if (rst_n !== 1'b1 && !rx_tlast)
        port_state = PORT_DISCARD;
      else if (port_state == PORT_DISCARD) begin
        if (rx_tlast)
          port_state = PORT_START;
      end else begin
        if (port_state == PORT_START) begin
          port_type    = rx_tdata[31:28];
          port_address = rx_tdata[7:0];
          port_beat    = 0;
        end else
          port_beat++;
        port_state = rx_tlast ? PORT_START : PORT_PACKET;
        if (rx_tlast) begin
          if (port_type == 4'd0 && port_beat == 31)
            pixel_last = 1'b1;
          if (port_type == 4'd1 && port_beat == 1 && port_address == flim_pkg::REG_IDLE_TIMEOUT) begin
            timeout_value   = int'(rx_tdata[23:0]);
            timeout_written = 1'b1;
            if (port_uncertain)
              timeout_sure = 1'b0;
          end
          if (rst_n === 1'b1)
            port_uncertain = 1'b0;
        end
      end

      last_beat_edge  = edge_now;
      last_beat_pixel = pixel_last && !port_uncertain;

      for (int p = 0; p < parts; p++)
        for (int s = 0; s < sides; s++)
          if (watch_on[p][s] && edge_now <= watch_header[p][s] - HEADER_DELAY + watch_value[p][s] + 2)
            watch_on[p][s] = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  task automatic judge_pixel(input int tag);
    int   where;
    int   expected;
    logic nofit;
    int   wrong;
    where = tag_where[tag];
    nofit = (tag_status[tag] == 3);
    wrong = 0;
    for (int w = 0; w < words; w++) begin
      if (nofit)
        expected = 1;
      else if (w == 0)
        expected = 2;
      else if (w == 1)
        expected = tag_passes[tag] + 2;
      else
        expected = tag_passes[tag] + 1;
      if (tag_reads[tag][w] != expected && wrong == 0) begin
        wrong++;
        report($sformatf("tag %0d (partition %0d side %0d record %0d, %s) word %0d read %0d times, %0d expected (Specification, section 4.1)",
                         tag, where / 128, (where / 64) % 2, where % 64,
                         nofit ? "no-fit" : $sformatf("%0d passes", tag_passes[tag]), w,
                         tag_reads[tag][w], expected));
      end
    end
    checked_pixels++;
    tag_owned[tag]   = 1'b0;
    tag_result[tag]  = 1'b0;
    tag_counted[tag] = 1'b0;
  endtask

  always @(posedge clk) begin
    int tag;
    if (armed && !in_reset && rst_n === 1'b1 && res_tvalid === 1'b1 && res_tready === 1'b1 && res_tuser === 1'b0) begin
      tag = int'(res_tdata[63:54]);
      if (tag_owned[tag] && !tag_result[tag]) begin
        tag_result[tag] = 1'b1;
        tag_passes[tag] = int'(res_tdata[53:51]);
        tag_status[tag] = int'(res_tdata[49:48]);
        if (tag_counted[tag])
          judge_pixel(tag);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Active periods
  // --------------------------------------------------------------------------

  task automatic close_period(input int p, input int s);
    int tag;
    for (int r = 0; r < records; r++) begin
      if (fill_header[p][s][r] == 0)
        continue;
      tag = fill_tag[p][s][r];
      if (!tag_owned[tag] || tag_where[tag] != p * 128 + s * 64 + r)
        continue;
      for (int w = 0; w < words; w++)
        tag_reads[tag][w] = reads[p][s][r][w];
      tag_counted[tag] = 1'b1;
      if (tag_result[tag])
        judge_pixel(tag);
    end
    period_open[p][s] = 1'b0;
    fill_stale[p][s]  = 1'b1;
  endtask

  task automatic open_period(input int p, input int s, input int at);
    period_open[p][s] = 1'b1;
    checked_periods++;
    lane_first[p][s][0] = -1;
    lane_first[p][s][1] = -1;
    for (int r = 0; r < records; r++)
      for (int w = 0; w < words; w++)
        reads[p][s][r][w] = 0;

    // Side clock from R1 - 6, and waiting edges before it belong to it
    for (int k = 1; k <= ACTIVE_LEAD; k++)
      if (!side_history[p][s][k - 1]) begin
        report($sformatf("partition %0d side %0d clock has no edge %0d edges before its first read (Specification, section 5.2)",
                         p, s, k));
        break;
      end
    fresh_count[p][s]   = 0;
    crossed_count[p][s] = 0;
  endtask

  task automatic open_lane(input int p, input int s, input int l, input int at);
    int tag;
    lane_first[p][s][l] = at;
    for (int r = 0; r < records; r++) begin
      if (fill_header[p][s][r] == 0 || (LANES == 2 && r / 32 != l))
        continue;
      tag = fill_tag[p][s][r];
      if (!tag_in_lane[tag]) begin
        tag_in_lane[tag] = 1'b1;
        tag_lane[tag]    = p * 2 + l;
        outstanding[p][l]++;
      end
    end
    for (int k = 1; k <= ACTIVE_LEAD; k++)
      if (!lane_history[p][l][k - 1]) begin
        report($sformatf("partition %0d lane %0d clock has no edge %0d edges before its first read (Specification, section 5.2)",
                         p, l, k));
        break;
      end
    lane_pending[p][l] = -1;
  endtask

  // --------------------------------------------------------------------------
  // Macro accesses
  // --------------------------------------------------------------------------

  task automatic bank_write(input int p, input int s, input int r, input int w, input logic [63:0] data);
    int tag;
    int other;
    other = 1 - s;

    // The side clock stops between an active period and the next fill.
    if (period_open[p][s]) begin
      if (edge_now <= period_last[p][s] + SIDE_TRAIL)
        report($sformatf("partition %0d side %0d written while active, %0d edges after its last read (Specification, section 4.1)",
                         p, s, edge_now - period_last[p][s]));
      else
        report($sformatf("partition %0d side %0d clock ran without a stop from its last read to a write %0d edges later (Specification, section 5.2)",
                         p, s, edge_now - period_last[p][s]));
      close_period(p, s);
    end
    if (fill_stale[p][s])
      clear_fill(p, s);

    // Words 1 to 15 as the bins arrive, then the header, each once
    if (fill_header[p][s][r] != 0)
      report($sformatf("partition %0d side %0d record %0d word %0d written after the record's header (Specification, section 4.1)",
                       p, s, r, w));
    fill_words[p][s][r][w]++;
    if (w == 0) begin
      for (int k = 1; k < words; k++)
        if (fill_words[p][s][r][k] == 0) begin
          report($sformatf("partition %0d side %0d record %0d header written before word %0d (Specification, section 4.1)",
                           p, s, r, k));
          break;
        end
      tag = int'(data[57:48]);
      fill_header[p][s][r] = 1;
      fill_tag[p][s][r]    = tag;
      tag_owned[tag]   = 1'b1;
      tag_result[tag]  = 1'b0;
      tag_counted[tag] = 1'b0;
      tag_in_lane[tag] = 1'b0;
      tag_where[tag]   = p * 128 + s * 64 + r;
    end

    // Side clock W - 1 to W + 2
    for (int k = 1; k <= WRITE_LEAD; k++)
      if (!side_history[p][s][k - 1])
        report($sformatf("partition %0d side %0d clock has no edge %0d edges before a word write (Specification, section 5.2)",
                         p, s, k));
    side_must[p][s]    = max2(side_must[p][s], edge_now + WRITE_TRAIL);
    side_allowed[p][s] = max2(side_allowed[p][s], edge_now + WRITE_TRAIL);

    // A low half-word waits for its high half on the same side, so edges
    // that wait on the other side are wrong once this side is written.
    if (crossed_count[p][s] != 0)
      report($sformatf("partition %0d side %0d clock ran at edge %0d with no access of the side before the other side's write (Specification, section 5.2)",
                       p, s, crossed_first[p][s]));
    fresh_count[p][s]   = 0;
    crossed_count[p][s] = 0;
    if (fresh_count[p][other] != 0) begin
      if (crossed_count[p][other] == 0)
        crossed_first[p][other] = fresh_first[p][other];
      crossed_count[p][other] += fresh_count[p][other];
      fresh_count[p][other] = 0;
    end

    // A new pixel ends the wait for a timed close
    if (watch_on[p][s] && watch_header[p][s] != edge_now)
      watch_on[p][s] = 1'b0;
    if (w == 0 && r != records - 1)
      start_watch(p, s);
  endtask

  task automatic bank_read(input int p, input int s, input int half, input int r, input int w);
    int l;
    if (!period_open[p][s])
      open_period(p, s, edge_now);
    period_last[p][s] = edge_now;
    if (fill_stale[p][s] || fill_header[p][s][r] == 0)
      report($sformatf("partition %0d side %0d record %0d word %0d read with no header written in the fill (Specification, section 4.1)",
                       p, s, r, w));
    reads[p][s][r][w]++;

    l = (LANES == 2) ? half : 0;
    if (lane_first[p][s][l] < 0)
      open_lane(p, s, l, edge_now);
    lane_must[p][l]    = max2(lane_must[p][l], edge_now + LANE_TRAIL);
    side_must[p][s]    = max2(side_must[p][s], edge_now + SIDE_TRAIL);
    side_allowed[p][s] = max2(side_allowed[p][s], edge_now + SIDE_TRAIL);

    if (watch_on[p][s]) begin
      if (edge_now != watch_expected[p][s])
        report($sformatf("partition %0d side %0d read first %0d edges after its last header write, IDLE_TIMEOUT %0d gives %0d (Specification, section 5.2)",
                         p, s, edge_now - watch_header[p][s], watch_value[p][s],
                         watch_expected[p][s] - watch_header[p][s]));
      else
        checked_closes++;
      watch_on[p][s] = 1'b0;
    end
  endtask

  task automatic reorder_write(input logic [63:0] data);
    int tag;
    int p;
    int l;
    if (data[50])
      return;
    tag = int'(data[63:54]);
    if (!tag_in_lane[tag])
      return;
    tag_in_lane[tag] = 1'b0;
    p = tag_lane[tag] / 2;
    l = tag_lane[tag] % 2;
    if (outstanding[p][l] > 0)
      outstanding[p][l]--;
  endtask

  // --------------------------------------------------------------------------
  // Idle timeout
  // --------------------------------------------------------------------------

  // The rule holds when the header's pixel ended the stream: the newest beat
  // taken is a pixel's last beat, and no beat follows until the close is
  // pending. That beat is this pixel's, because the 31 beats of a later
  // pixel could not all be taken while this one waited in the FIFO.
  task automatic start_watch(input int p, input int s);
    int cycle0;
    int value;
    watch_on[p][s] = 1'b0;
    if (!timeout_sure || rx_rst_n !== 1'b1)
      return;
    cycle0 = edge_now - HEADER_DELAY;
    if (rx_reset_edge >= cycle0 - FIFO_LATENCY)
      return;
    if (!last_beat_pixel || last_beat_edge > cycle0 - 1 || last_beat_edge < cycle0 - FIFO_LATENCY)
      return;
    value = (timeout_value == 0) ? 1 : timeout_value;
    watch_on[p][s]       = 1'b1;
    watch_header[p][s]   = edge_now;
    watch_value[p][s]    = value;
    watch_expected[p][s] = edge_now + value + CLOSE_TO_READ;
    watch_partner[p][s]  = 1'b0;
  endtask

  // A side whose partner is active waits closed, so only a read too early
  // is judged then.
  task automatic step_watch(input int p, input int s, input logic partner_tick);
    if (!watch_on[p][s])
      return;
    if (partner_tick && edge_now >= watch_expected[p][s] - CLOSE_TO_READ - 5)
      watch_partner[p][s] = 1'b1;
    if (edge_now >= watch_expected[p][s]) begin
      if (!watch_partner[p][s])
        report($sformatf("partition %0d side %0d not read %0d edges after its last header write, as IDLE_TIMEOUT %0d gives (Specification, section 5.2)",
                         p, s, watch_expected[p][s] - watch_header[p][s], watch_value[p][s]));
      watch_on[p][s] = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Clock edges
  // --------------------------------------------------------------------------

  task automatic side_edge(input int p, input int s, input logic tick);
    side_history[p][s] = {side_history[p][s][62:0], tick};
    if (tick) begin
      if (!period_open[p][s] && edge_now > side_allowed[p][s]) begin
        if (fresh_count[p][s] == 0)
          fresh_first[p][s] = edge_now;
        fresh_count[p][s]++;
      end
    end else begin
      if (edge_now <= side_must[p][s]) begin
        report($sformatf("partition %0d side %0d clock stopped %0d edges before the end of its write or read window (Specification, section 5.2)",
                         p, s, side_must[p][s] - edge_now + 1));
        side_must[p][s] = -1;
      end
      if (period_open[p][s]) begin
        if (edge_now - 1 > period_last[p][s] + SIDE_TRAIL)
          report($sformatf("partition %0d side %0d clock ran %0d edges past its last read, %0d expected (Specification, section 5.2)",
                           p, s, edge_now - 1 - period_last[p][s], SIDE_TRAIL));
        close_period(p, s);
      end
    end
  endtask

  task automatic lane_edge(input int p, input int l, input logic tick);
    lane_history[p][l] = {lane_history[p][l][62:0], tick};
    if (tick) begin
      if (outstanding[p][l] == 0 && lane_pending[p][l] < 0)
        lane_pending[p][l] = edge_now;
    end else if (edge_now <= lane_must[p][l]) begin
      report($sformatf("partition %0d lane %0d clock stopped %0d edges before 4 edges past its last read (Specification, section 5.2)",
                       p, l, lane_must[p][l] - edge_now + 1));
      lane_must[p][l] = -1;
    end
    if (lane_pending[p][l] >= 0 && lane_pending[p][l] < edge_now - ACTIVE_LEAD) begin
      report($sformatf("partition %0d lane %0d clock ran at edge %0d while the lane held no work (Specification, section 5.2)",
                       p, l, lane_pending[p][l]));
      lane_pending[p][l] = -1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Cycle step
  // --------------------------------------------------------------------------

  always @(posedge clk)
    edge_now++;

  always @* scan_enable = scan_en;

  initial begin
    summary = $test$plusargs("activity_summary");
    clear_all();
  end

  // Every event of a rising edge has settled by the falling edge and is
  // filed under that rising edge.
  always @(negedge clk) begin
    logic         side_tick [4][2];
    logic         lane_tick [4][2];
    access_t      access;
    int           probe;
    int           p;
    int           s;
    int           r;

    if (!armed || rst_n !== 1'b1) begin
      if (armed && !in_reset)
        clear_all();
      in_reset = armed;
      checking = 1'b0;
      ticks.delete();
      accesses.delete();
    end else begin
      if (!probes_found) begin
        probes_found = 1'b1;
        find_probes();
      end
      in_reset = 1'b0;
      checking = 1'b1;

      for (int i = 0; i < parts; i++)
        for (int j = 0; j < 2; j++) begin
          side_tick[i][j] = 1'b0;
          lane_tick[i][j] = 1'b0;
        end
      while (ticks.size() > 0) begin
        probe = ticks.pop_front();
        if (probe_kind[probe] == KIND_SIDE_GATE)
          side_tick[probe_part[probe]][probe_unit[probe]] = 1'b1;
        else if (probe_kind[probe] == KIND_LANE_GATE)
          lane_tick[probe_part[probe]][probe_unit[probe]] = 1'b1;
      end

      // Accesses first, so that windows are open for this edge's ticks
      while (accesses.size() > 0) begin
        access = accesses.pop_front();
        probe  = int'(access.probe);
        if (probe_kind[probe] == KIND_BANK) begin
          p = probe_part[probe];
          s = probe_unit[probe];
          r = probe_half[probe] * 32 + int'(access.addr[8:4]);
          if (access.write)
            bank_write(p, s, r, int'(access.addr[3:0]), access.data);
          else
            bank_read(p, s, probe_half[probe], r, int'(access.addr[3:0]));
        end else if (probe_kind[probe] == KIND_REORDER && access.write)
          reorder_write(access.data);
      end

      for (p = 0; p < parts; p++) begin
        for (s = 0; s < sides; s++) begin
          side_edge(p, s, side_tick[p][s]);
          step_watch(p, s, side_tick[p][1 - s]);
        end
        for (int l = 0; l < LANES; l++)
          lane_edge(p, l, lane_tick[p][l]);
      end
    end
  end

  // A run that checked nothing could not apply the rules.
  // Every result has left before the bench ends, so every side has been
  // released and its clock has stopped.
  final begin
    if (armed && checked_periods == 0)
      $error("activity check: no active period of any bank side was seen, the checks did not run");
    for (int p = 0; p < parts; p++)
      for (int s = 0; s < sides; s++)
        if (armed && period_open[p][s] && edge_now > period_last[p][s] + SIDE_TRAIL)
          $error("activity check: partition %0d side %0d clock still ran %0d edges after its last read at the end (Specification, section 5.2)",
                 p, s, edge_now - period_last[p][s]);
    if (summary)
      $display("activity checks: %0d active periods, %0d pixels, %0d timed closes, %0d errors",
               checked_periods, checked_pixels, checked_closes, errors + gate_faults);
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind sg13g2_slgcp_1 activity_gate_check u_activity_check (
  .CLK  (CLK),
  .GATE (GATE),
  .SCE  (SCE),
  .GCLK (GCLK)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist activity_macro_check u_activity_check (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_ADDR (A_ADDR),
  .A_DIN  (A_DIN)
);

bind flim_fitter activity_checks u_activity_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .rx_clk     (rx_clk),
  .rx_rst_n   (rx_rst_n),
  .rx_tdata   (rx_tdata),
  .rx_tvalid  (rx_tvalid),
  .rx_tlast   (rx_tlast),
  .rx_tready  (rx_tready),
  .res_tdata  (res_tdata),
  .res_tvalid (res_tvalid),
  .res_tuser  (res_tuser),
  .res_tready (res_tready),
  .scan_en    (scan_en)
);
