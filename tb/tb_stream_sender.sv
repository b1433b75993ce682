// ============================================================================
// tb_stream_sender.sv : receive stream driver from case stimulus
// ============================================================================

`timescale 1ns/1ps

module tb_stream_sender (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rst_n,
  input  logic        rx_tready,
  output logic [31:0] rx_tdata,
  output logic        rx_tvalid,
  output logic        rx_tlast,

  input  logic        stream_enable,
  input  logic        random_start,
  input  logic        repeat_case,
  input  logic        pause_request,
  input  int          restart_requests,
  input  int          bubble_percent,
  input  int          results_in_stream,

  input  int          cut_requests,
  input  logic        cut_core_safe,
  input  int          cut_residue,
  input  int          cut_min_beats,
  output int          cuts_fired,

  output logic        paused,
  output logic        done,
  output logic        in_gap,
  output int          stream_starts,
  output int          stream_slots,
  output int          slots_sent,
  output int          beats_accepted,
  output int          wait_cycles,
  output int          quiet_cycles,
  output int          errors
);

  localparam int STIM_DEPTH  = 131072;
  localparam int SLOT_DEPTH  = 65536;
  localparam int CUT_MARGIN  = 12;

  typedef enum logic [2:0] {
    S_POWER_UP,
    S_RESET,
    S_SEND,
    S_BUBBLE,
    S_GAP,
    S_HOLD,
    S_PAUSE,
    S_DONE
  } state_t;

  logic [39:0] stim [0:STIM_DEPTH-1];
  int          stim_length        = 0;
  realtime     slot_time [0:SLOT_DEPTH-1];

  state_t      state              = S_POWER_UP;
  int          ptr                = 0;
  int          gap_left           = 0;
  int          hold_target        = 0;
  int          rep_base           = 0;
  int          restarts_taken     = 0;
  logic        bubble_taken       = 1'b0;
  int          packet_beats       = 0;
  logic [3:0]  packet_type        = 4'h0;
  int          beats_since_reset  = 0;

  initial begin
    rx_tdata       = 32'h0;
    rx_tvalid      = 1'b0;
    rx_tlast       = 1'b0;
    cuts_fired     = 0;
    stream_starts  = 0;
    stream_slots   = 0;
    slots_sent     = 0;
    beats_accepted = 0;
    wait_cycles    = 0;
    quiet_cycles   = 0;
    errors         = 0;
  end

  assign paused = (state == S_PAUSE);
  assign done   = (state == S_DONE);
  assign in_gap = (state == S_GAP);

  // --------------------------------------------------------------------------
  // Case loading
  // --------------------------------------------------------------------------

  // Fill with an invalid kind first, because $readmemh only warns about a
  // missing file and would leave the array as it was.
  task automatic load_case(input string path);
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = {4'hE, 36'h0};
    $readmemh(path, stim);
    stim_length = -1;
    for (int i = 0; i < STIM_DEPTH && stim_length < 0; i++) begin
      if (stim[i][39:36] == 4'hF)
        stim_length = i;
      else if (stim[i][39:36] > 4'h2) begin
        $display("BENCH FAIL: %s line %0d has kind %h or could not be read", path, i + 1, stim[i][39:36]);
        errors++;
        stim_length = 0;
      end
    end
    if (stim_length < 0) begin
      $display("BENCH FAIL: %s has no end marker within %0d lines", path, STIM_DEPTH);
      errors++;
      stim_length = 0;
    end
  endtask

  task automatic append_beat(input logic [31:0] data, input logic last);
    stim[stim_length] = {4'h0, 3'b000, last, data};
    stim_length++;
    stim[stim_length] = {4'hF, 36'h0};
  endtask

  function automatic int beats_left_in_packet(input int from);
    int count;
    count = 0;
    for (int j = from; j < stim_length; j++) begin
      if (stim[j][39:36] == 4'h0) begin
        count++;
        if (stim[j][32])
          return count;
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Stream sequencing
  // --------------------------------------------------------------------------

  task automatic start_stream();
    ptr          = 0;
    rep_base     = 0;
    stream_slots = 0;
    stream_starts++;
  endtask

  function automatic logic restart_due();
    return restart_requests != restarts_taken && packet_beats == 0 && rst_n;
  endfunction

  // A restart waits for rst_n high, because a packet begun while rst_n is
  // low can still be accepted before rx_tready falls and is then discarded.
  task automatic fetch();
    logic [39:0] item;
    if (restart_due()) begin
      restarts_taken = restart_requests;
      start_stream();
    end

    forever begin
      // End of case
      if (ptr >= stim_length) begin
        if (!repeat_case || stim_length == 0) begin
          state     = S_DONE;
          rx_tvalid <= 1'b0;
          return;
        end
        if (pause_request) begin
          state     = S_PAUSE;
          rx_tvalid <= 1'b0;
          return;
        end
        ptr      = 0;
        rep_base = stream_slots;
      end

      item = stim[ptr];
      case (item[39:36])
        // Beat, with an optional bubble
        4'h0: begin
          if (!bubble_taken && bubble_percent > 0 && $urandom_range(99) < bubble_percent) begin
            bubble_taken = 1'b1;
            state        = S_BUBBLE;
            rx_tvalid    <= 1'b0;
            return;
          end
          bubble_taken = 1'b0;
          state        = S_SEND;
          rx_tdata     <= item[31:0];
          rx_tlast     <= item[32];
          rx_tvalid    <= 1'b1;
          return;
        end

        // Gap
        4'h1: begin
          gap_left = int'(item[31:0]);
          ptr++;
          if (gap_left > 0) begin
            state     = S_GAP;
            rx_tvalid <= 1'b0;
            return;
          end
        end

        // Hold
        default: begin
          hold_target = rep_base + int'(item[31:0]);
          ptr++;
          if (results_in_stream < hold_target) begin
            state     = S_HOLD;
            rx_tvalid <= 1'b0;
            return;
          end
        end
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // Accepted beat
  // --------------------------------------------------------------------------

  task automatic accept_beat();
    logic eligible;
    if (packet_beats == 0)
      packet_type = rx_tdata[31:28];
    packet_beats++;
    beats_accepted++;
    beats_since_reset++;

    // Cut point
    eligible = (cut_requests != cuts_fired)
            && (beats_since_reset >= cut_min_beats)
            && ((beats_since_reset - 1) % 16 == cut_residue);
    if (cut_core_safe)
      eligible = eligible && !rx_tlast
              && (packet_type == 4'h0 || packet_type == 4'h4)
              && (beats_left_in_packet(ptr + 1) >= CUT_MARGIN);
    if (eligible)
      cuts_fired = cut_requests;

    // Packet end
    if (rx_tlast) begin
      if ((packet_type == 4'h0 && packet_beats == 32) || (packet_type == 4'h2 && packet_beats == 1)) begin
        if (slots_sent < SLOT_DEPTH)
          slot_time[slots_sent] = $realtime;
        stream_slots++;
        slots_sent++;
      end
      packet_beats = 0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sender process
  // --------------------------------------------------------------------------

  // The process also wakes on rx_rst_n so that the first beat after a
  // receive reset is offered from the release itself, ahead of the first
  // rx_clk edge.
  always @(posedge rx_clk or rx_rst_n) begin
    if (!rx_rst_n) begin
      state        = S_RESET;
      packet_beats = 0;
      bubble_taken = 1'b1;
      rx_tvalid    <= 1'b0;
      rx_tlast     <= 1'b0;
    end else if (state == S_POWER_UP) begin
      // Random inputs before the first reset. Once random_start falls, the
      // last beat stays on the port until rx_rst_n falls, because rst_n can
      // fall up to 8 ns earlier and the monitor checks held beats from then.
      if (random_start && rx_clk) begin
        rx_tvalid <= 1'($urandom_range(1));
        rx_tlast  <= 1'($urandom_range(1));
        rx_tdata  <= $urandom;
      end
    end else if (state == S_RESET) begin
      // Start after reset
      if (stream_enable) begin
        restarts_taken    = restart_requests;
        beats_since_reset = 0;
        start_stream();
        fetch();
      end
    end else if (rx_clk) begin
      if (!rst_n)
        beats_since_reset = 0;

      // Wait statistics
      if (rx_tvalid && !rx_tready)
        wait_cycles++;
      if (rx_tvalid && rx_tready)
        quiet_cycles = 0;
      else if (state != S_GAP)
        quiet_cycles++;

      case (state)
        S_SEND: begin
          if (rx_tvalid && rx_tready) begin
            accept_beat();
            ptr++;
            fetch();
          end
        end

        S_BUBBLE:
          fetch();

        S_GAP: begin
          gap_left--;
          if (gap_left <= 0)
            fetch();
        end

        S_HOLD: begin
          if (results_in_stream >= hold_target || restart_due())
            fetch();
        end

        S_PAUSE: begin
          if (!pause_request) begin
            ptr      = 0;
            rep_base = stream_slots;
            fetch();
          end else if (restart_due())
            fetch();
        end

        S_DONE: begin
          if (restart_due())
            fetch();
        end

        default: ;
      endcase
    end
  end

endmodule
