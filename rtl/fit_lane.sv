// ============================================================================
// fit_lane.sv : four interleaved pixel slots of one fit lane
// ============================================================================

module fit_lane import flim_pkg::*; (
  input  logic               clk,
  input  logic               rst_n,

  // job
  input  logic               job_valid,
  input  logic               job_side,
  input  logic [5:0]         job_first,
  input  logic [6:0]         job_count,
  output logic               job_ready,
  output logic               job_done,
  output logic               busy,

  // bank read
  output logic               rd_valid,
  output logic               rd_side,
  output logic [5:0]         rd_record,
  output logic [3:0]         rd_word,
  input  logic [63:0]        rd_data,

  // configuration
  input  logic [16*BINS-1:0] irf,
  input  logic [15:0]        bin_width,
  input  logic [15:0]        threshold,
  input  logic [2:0]         iter_limit,
  input  logic [21:0]        min_count,

  // result
  output logic               res_valid,
  output logic [63:0]        res_data,
  input  logic               res_ready,

  // update unit requests
  output logic               div_request,
  output logic [1:0]         div_slot,
  output logic [1:0]         div_kind,
  output logic [51:0]        div_num,
  output logic [39:0]        div_den,
  input  logic               div_grant,
  output logic               log_request,
  output logic [1:0]         log_slot,
  output logic               log_late,
  output logic [21:0]        log_x,
  input  logic               log_grant,
  output logic               exp_request,
  output logic [1:0]         exp_slot,
  output logic [17:0]        exp_s,
  input  logic               exp_grant,

  // slot values read by the update unit
  output logic [17:0]        post_s,
  output logic               post_g_positive,
  output logic               post_fisher_zero,
  output logic [20:0]        post_log_early,

  // update unit results
  input  logic               result_q_valid,
  input  logic [1:0]         result_q_kind,
  input  logic [19:0]        result_q,
  input  logic [17:0]        result_q_step,
  input  logic               result_q_negative,
  input  logic               result_s_valid,
  input  logic [1:0]         result_s_kind,
  input  logic [17:0]        result_s,
  input  logic [17:0]        result_step,
  input  logic               result_seed_valid,
  input  logic [17:0]        result_seed,
  input  logic               result_d_valid,
  input  logic [17:0]        result_d,
  input  logic               result_log_valid,
  input  logic [20:0]        result_log,
  input  logic               result_exp_valid,
  input  logic [17:0]        result_exp
);

  // Every per-slot value is a ring of four registers that turns one position a
  // cycle. Position p holds slot (phase - p) mod 4, so slot j is at position 0
  // in the cycles it owns. Each event of a slot comes at a fixed offset from
  // those cycles, so it always meets the slot at the same position and no slot
  // index is decoded. name_pK is the value that leaves position K.
  //
  //   position 0  control, bin issue, read returns, quotients, amplitudes
  //   position 1  requests formed, early sum, decay factor, step amplitude
  //   position 2  requests shown and granted, s and step results, seed s
  //   position 3  reads formed, pass sums final

  // current pixel states
  localparam logic [2:0] PIXEL_IDLE     = 3'd0;
  localparam logic [2:0] PIXEL_HEADER   = 3'd1;
  localparam logic [2:0] PIXEL_SEED     = 3'd2;
  localparam logic [2:0] PIXEL_PASS     = 3'd3;
  localparam logic [2:0] PIXEL_UPDATE   = 3'd4;
  localparam logic [2:0] PIXEL_LIFETIME = 3'd5;
  localparam logic [2:0] PIXEL_RESULT   = 3'd6;

  // next pixel states
  localparam logic [3:0] SEED_EMPTY     = 4'd0;
  localparam logic [3:0] SEED_READ      = 4'd1;
  localparam logic [3:0] SEED_SUM       = 4'd2;
  localparam logic [3:0] SEED_EVAL      = 4'd3;
  localparam logic [3:0] SEED_LOG_EARLY = 4'd4;
  localparam logic [3:0] SEED_LOG_LATE  = 4'd5;
  localparam logic [3:0] SEED_WAIT_S    = 4'd6;
  localparam logic [3:0] SEED_EXP       = 4'd7;
  localparam logic [3:0] SEED_WAIT_D    = 4'd8;
  localparam logic [3:0] SEED_READY     = 4'd9;
  localparam logic [3:0] SEED_NOFIT     = 4'd10;

  // divide kinds
  localparam logic [1:0] DIV_INV  = 2'd0;
  localparam logic [1:0] DIV_SEED = 2'd1;
  localparam logic [1:0] DIV_TAU  = 2'd2;
  localparam logic [1:0] DIV_STEP = 2'd3;

  // read kinds
  localparam logic [1:0] READ_PASS   = 2'd0;
  localparam logic [1:0] READ_HEADER = 2'd1;
  localparam logic [1:0] READ_SEED   = 2'd2;

  localparam int READ_LATENCY = 4;

  // ==========================================================================
  // Phase
  // ==========================================================================
  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // ==========================================================================
  // Slot rings
  // ==========================================================================

  // current pixel
  logic [2:0]  pixel_state  [4];
  logic [2:0]  divide       [4];
  logic        update_done  [4];
  logic        sums_ready   [4];
  logic        fisher_ready [4];
  logic        word_asked   [4];
  logic        finish       [4];
  logic        nofit        [4];
  logic [1:0]  status       [4];
  logic [2:0]  passes       [4];
  logic [5:0]  bin          [4];
  logic [5:0]  record       [4];
  logic [4:0]  shift        [4];
  logic [15:0] bg           [4];
  logic [17:0] s            [4];
  logic [17:0] d            [4];
  logic [23:0] amp          [4];
  logic [19:0] ebar         [4];
  logic [25:0] nnet         [4];
  logic [63:0] word         [4];

  // next pixel
  logic [3:0]  seed_state  [4];
  logic [5:0]  seed_record [4];
  logic [3:0]  seed_word   [4];
  logic [21:0] early       [4];
  logic [21:0] late        [4];
  logic [21:0] total       [4];

  // ==========================================================================
  // Job
  // ==========================================================================
  logic       job_active;
  logic       job_side_q;
  logic [5:0] job_next;
  logic [6:0] job_left;
  logic       claim;
  logic       done_now;

  assign job_ready = !job_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_side_q <= 1'b0;
      job_next   <= '0;
      job_left   <= '0;
      job_done   <= 1'b0;
    end else begin
      job_done <= done_now;

      if (job_valid && !job_active) begin
        job_active <= 1'b1;
        job_side_q <= job_side;
        job_next   <= job_first;
        job_left   <= job_count;
      end else if (done_now) begin
        job_active <= 1'b0;
      end else if (claim) begin
        job_next <= job_next + 6'd1;
        job_left <= job_left - 7'd1;
      end
    end
  end

  // ==========================================================================
  // Bank reads
  // ==========================================================================
  // A read is formed at position 3 and registered, so it is on rd_* while its
  // slot is at position 0. Its data returns four cycles later, again at
  // position 0.
  logic [1:0]              read_kind;
  logic [READ_LATENCY-1:0] return_valid;
  logic [1:0]              return_kind  [READ_LATENCY];
  logic [3:0]              return_word  [READ_LATENCY];
  logic                    arrive_valid;
  logic [1:0]              arrive_kind;
  logic [3:0]              arrive_word;

  assign rd_side      = job_side_q;
  assign arrive_valid = return_valid[READ_LATENCY-1];
  assign arrive_kind  = return_kind[READ_LATENCY-1];
  assign arrive_word  = return_word[READ_LATENCY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      for (int k = 0; k < READ_LATENCY; k++) begin
        return_kind[k] <= '0;
        return_word[k] <= '0;
      end
    end else begin
      return_valid   <= {return_valid[READ_LATENCY-2:0], rd_valid};
      return_kind[0] <= read_kind;
      return_word[0] <= rd_word;
      for (int k = 1; k < READ_LATENCY; k++) begin
        return_kind[k] <= return_kind[k-1];
        return_word[k] <= return_word[k-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read choice at position 3
  // --------------------------------------------------------------------------
  // Word 1 of the next pass is read before the step result, since the pass
  // starts in the slot's first cycle after it. A finished pixel reads its
  // header again for the index and tag of the result.
  logic       want_header;
  logic       want_pass;
  logic [3:0] pass_word;
  logic       want_seed;

  always_comb begin
    want_header = (pixel_state[3] == PIXEL_IDLE) && (seed_state[3] == SEED_READY || seed_state[3] == SEED_NOFIT);

    want_pass = 1'b0;
    pass_word = 4'd1;
    if (pixel_state[3] == PIXEL_PASS && bin[3][1:0] == 2'd2 && bin[3] < 6'd58) begin
      want_pass = 1'b1;
      pass_word = bin[3][5:2] + 4'd2;
    end else if (pixel_state[3] == PIXEL_HEADER && !nofit[3]) begin
      want_pass = 1'b1;
    end else if (pixel_state[3] == PIXEL_UPDATE && !word_asked[3]) begin
      want_pass = 1'b1;
    end else if (pixel_state[3] == PIXEL_LIFETIME && !word_asked[3]) begin
      want_pass = 1'b1;
      pass_word = 4'd0;
    end

    want_seed = (seed_state[3] == SEED_READ);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid  <= 1'b0;
      read_kind <= READ_PASS;
      rd_record <= '0;
      rd_word   <= '0;
    end else begin
      rd_valid <= want_header || want_pass || want_seed;
      if (want_header) begin
        read_kind <= READ_HEADER;
        rd_record <= seed_record[3];
        rd_word   <= 4'd0;
      end else if (want_pass) begin
        read_kind <= READ_PASS;
        rd_record <= record[3];
        rd_word   <= pass_word;
      end else begin
        read_kind <= READ_SEED;
        rd_record <= seed_record[3];
        rd_word   <= seed_word[3];
      end
    end
  end

  // ==========================================================================
  // Position 0: slot control
  // ==========================================================================
  logic read_pass_now;
  logic read_header_now;
  logic read_seed_now;

  assign read_pass_now   = rd_valid && read_kind == READ_PASS;
  assign read_header_now = rd_valid && read_kind == READ_HEADER;
  assign read_seed_now   = rd_valid && read_kind == READ_SEED;

  // --------------------------------------------------------------------------
  // Seed sums and net counts from returning words
  // --------------------------------------------------------------------------
  // A word before word 8 counts wholly to the early sum, word 8 gives its
  // first two counts to the early sum and its last two to the late one, and a
  // later word counts wholly to the late sum. Each seed sum adds its counts of
  // the word to the slot's sum as one five-operand sum, which synthesis forms
  // with one carry-save tree and one carry chain. Summed first in pairs and
  // then added, three carry chains in series missed setup by 0.225 ns on run
  // f10.
  logic        early_low;
  logic        early_high;
  logic        late_low;
  logic        late_high;
  logic [21:0] early_sum;
  logic [21:0] late_sum;
  logic [27:0] net_counts;

  assign early_low  = (arrive_word <= 4'd8);
  assign early_high = (arrive_word <= 4'd7);
  assign late_low   = (arrive_word >= 4'd9);
  assign late_high  = (arrive_word >= 4'd8);

  assign early_sum = early[0] + 22'(early_low ? rd_data[15:0] : 16'd0)
                   + 22'(early_low ? rd_data[31:16] : 16'd0)
                   + 22'(early_high ? rd_data[47:32] : 16'd0)
                   + 22'(early_high ? rd_data[63:48] : 16'd0);
  assign late_sum  = late[0] + 22'(late_low ? rd_data[15:0] : 16'd0)
                   + 22'(late_low ? rd_data[31:16] : 16'd0)
                   + 22'(late_high ? rd_data[47:32] : 16'd0)
                   + 22'(late_high ? rd_data[63:48] : 16'd0);

  // nnet = 16 (early + late) - 60 bg, the sum waiting in nnet since the switch
  assign net_counts = {2'b00, nnet[0][21:0], 4'd0} - {6'd0, rd_data[47:32], 6'd0}
                    + {10'd0, rd_data[47:32], 2'd0};

  // --------------------------------------------------------------------------
  // Minimum count
  // --------------------------------------------------------------------------
  // Judged at the header claim, where the slot's total is settled. In the seed
  // evaluation the slot still holds the previous pixel's total.
  logic below_minimum;

  assign below_minimum = total[0] < min_count;

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------
  logic [2:0]  pixel_state_p0;
  logic [2:0]  divide_p0;
  logic        update_done_p0;
  logic        sums_ready_p0;
  logic        fisher_ready_p0;
  logic        word_asked_p0;
  logic        finish_p0;
  logic        nofit_p0;
  logic [1:0]  status_p0;
  logic [2:0]  passes_p0;
  logic [5:0]  bin_p0;
  logic [5:0]  record_p0;
  logic [4:0]  shift_p0;
  logic [15:0] bg_p0;
  logic [17:0] s_p0;
  logic [17:0] d_p0;
  logic [25:0] nnet_p0;
  logic [63:0] word_p0;
  logic [3:0]  seed_state_p0;
  logic [5:0]  seed_record_p0;
  logic [3:0]  seed_word_p0;
  logic [21:0] early_p0;
  logic [21:0] late_p0;
  logic [21:0] total_p0;

  logic       issue_valid;
  logic       issue_first;
  logic [5:0] issue_bin;
  logic       start_pass;
  logic       result_load;
  logic       fisher_final;

  always_comb begin
    pixel_state_p0  = pixel_state[0];
    divide_p0       = divide[0];
    update_done_p0  = update_done[0];
    sums_ready_p0   = sums_ready[0];
    fisher_ready_p0 = fisher_ready[0] || fisher_final;
    word_asked_p0   = word_asked[0];
    finish_p0       = finish[0];
    nofit_p0        = nofit[0];
    status_p0       = status[0];
    passes_p0       = passes[0];
    bin_p0          = bin[0];
    record_p0       = record[0];
    shift_p0        = shift[0];
    bg_p0           = bg[0];
    s_p0            = s[0];
    d_p0            = d[0];
    nnet_p0         = nnet[0];
    word_p0         = word[0];
    seed_state_p0   = seed_state[0];
    seed_record_p0  = seed_record[0];
    seed_word_p0    = seed_word[0];
    early_p0        = early[0];
    late_p0         = late[0];
    total_p0        = total[0];

    issue_valid = 1'b0;
    issue_first = 1'b0;
    issue_bin   = bin[0];
    start_pass  = 1'b0;
    result_load = 1'b0;
    claim       = 1'b0;

    // read returns
    if (arrive_valid) begin
      case (arrive_kind)
        READ_PASS: begin
          word_p0 = rd_data;
        end
        READ_HEADER: begin
          word_p0        = rd_data;
          shift_p0       = rd_data[20:16];
          bg_p0          = rd_data[47:32];
          nnet_p0        = net_counts[27] ? 26'd0 : net_counts[25:0];
          pixel_state_p0 = nofit[0] ? PIXEL_RESULT : PIXEL_SEED;
        end
        default: begin
          early_p0 = early_sum;
          late_p0  = late_sum;
          if (arrive_word == 4'd15) begin
            seed_state_p0 = SEED_EVAL;
          end
        end
      endcase
    end

    // current pixel
    case (pixel_state[0])
      PIXEL_IDLE: begin
        if (read_header_now) begin
          record_p0      = seed_record[0];
          s_p0           = late[0][17:0];
          d_p0           = early[0][17:0];
          nnet_p0        = 26'(total[0]);
          nofit_p0       = (seed_state[0] == SEED_NOFIT) || below_minimum;
          status_p0      = STATUS_NOFIT;
          passes_p0      = below_minimum ? 3'd7 : 3'd0;
          finish_p0      = 1'b0;
          update_done_p0 = 1'b0;
          divide_p0      = (seed_state[0] == SEED_NOFIT || below_minimum) ? 3'd0 : {1'b1, DIV_SEED};
          pixel_state_p0 = PIXEL_HEADER;
          seed_state_p0  = SEED_EMPTY;
        end
      end
      PIXEL_SEED: begin
        start_pass = update_done[0];
      end
      PIXEL_PASS: begin
        issue_valid = 1'b1;
        bin_p0      = bin[0] + 6'd1;
        if (bin[0] == 6'(BINS - 1)) begin
          pixel_state_p0 = PIXEL_UPDATE;
          divide_p0      = {1'b1, DIV_INV};
        end
      end
      PIXEL_UPDATE: begin
        if (read_pass_now) begin
          word_asked_p0 = 1'b1;
        end
        if (update_done[0]) begin
          if (finish[0]) begin
            pixel_state_p0 = PIXEL_LIFETIME;
            divide_p0      = {1'b1, DIV_TAU};
            update_done_p0 = 1'b0;
            word_asked_p0  = 1'b0;
          end else begin
            start_pass = 1'b1;
          end
        end
      end
      PIXEL_LIFETIME, PIXEL_RESULT: begin
        if (read_pass_now) begin
          word_asked_p0 = 1'b1;
        end
        if (pixel_state[0] == PIXEL_RESULT || update_done[0]) begin
          if (res_valid) begin
            pixel_state_p0 = PIXEL_RESULT;
          end else begin
            result_load    = 1'b1;
            pixel_state_p0 = PIXEL_IDLE;
          end
        end
      end
      default: ;
    endcase

    if (start_pass) begin
      issue_valid     = 1'b1;
      issue_bin       = 6'd0;
      issue_first     = 1'b1;
      bin_p0          = 6'd1;
      pixel_state_p0  = PIXEL_PASS;
      update_done_p0  = 1'b0;
      sums_ready_p0   = 1'b0;
      fisher_ready_p0 = 1'b0;
      word_asked_p0   = 1'b0;
    end

    // next pixel, claimed from the job as soon as the slot has room
    case (seed_state[0])
      SEED_EMPTY: begin
        if (job_active && job_left != '0) begin
          claim          = 1'b1;
          seed_record_p0 = job_next;
          seed_word_p0   = 4'd1;
          early_p0       = '0;
          late_p0        = '0;
          seed_state_p0  = SEED_READ;
        end
      end
      SEED_READ: begin
        if (read_seed_now) begin
          seed_word_p0 = seed_word[0] + 4'd1;
          if (seed_word[0] == 4'd15) begin
            seed_state_p0 = SEED_SUM;
          end
        end
      end
      SEED_EVAL: begin
        total_p0 = early[0] + late[0];
        if (early[0] == '0 || late[0] == '0) begin
          seed_state_p0 = SEED_NOFIT;
        end else if (early[0] <= late[0]) begin
          late_p0       = 22'(S_MIN);
          seed_state_p0 = SEED_EXP;
        end else begin
          seed_state_p0 = SEED_LOG_EARLY;
        end
      end
      default: ;
    endcase
  end

  // ==========================================================================
  // Position 1: update requests, early sum, decay factor, step amplitude
  // ==========================================================================
  logic [21:0] early_p1;
  logic [3:0]  seed_state_p1;
  logic [17:0] d_p1;
  logic [23:0] amp_p1;
  logic        step_amp_valid;
  logic [23:0] step_amp;

  assign d_p1   = result_d_valid ? result_d : d[1];
  assign amp_p1 = step_amp_valid ? step_amp : amp[1];

  always_comb begin
    early_p1      = early[1];
    seed_state_p1 = seed_state[1];

    if (result_log_valid) begin
      early_p1 = 22'(result_log);
    end

    if (result_exp_valid) begin
      early_p1      = 22'(result_exp);
      seed_state_p1 = SEED_READY;
    end
  end

  // --------------------------------------------------------------------------
  // Request registers
  // --------------------------------------------------------------------------
  logic [23:0] csum_p1;
  logic [35:0] g_p1;
  logic [39:0] fisher_p1;
  logic [35:0] g_magnitude;
  logic        divide_ready;

  assign g_magnitude = g_p1[35] ? 36'(-g_p1) : g_p1;

  always_comb begin
    case (divide[1][1:0])
      DIV_INV:  divide_ready = sums_ready[1];
      DIV_STEP: divide_ready = fisher_ready[1];
      default:  divide_ready = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_request <= 1'b0;
      div_slot    <= '0;
      div_kind    <= '0;
      div_num     <= '0;
      div_den     <= '0;
      log_request <= 1'b0;
      log_slot    <= '0;
      log_late    <= 1'b0;
      log_x       <= '0;
      exp_request <= 1'b0;
      exp_slot    <= '0;
      exp_s       <= '0;
    end else begin
      div_request <= divide[1][2] && divide_ready;
      div_slot    <= phase - 2'd1;
      div_kind    <= divide[1][1:0];
      case (divide[1][1:0])
        DIV_INV: begin
          div_num <= 52'd1 << 36;
          div_den <= 40'(csum_p1);
        end
        DIV_SEED: begin
          div_num <= {20'd0, d[1], 14'd0};
          div_den <= 40'(19'h40000 - 19'(d[1]));
        end
        DIV_TAU: begin
          div_num <= {20'd0, bin_width, 16'd0};
          div_den <= 40'(s[1]);
        end
        default: begin
          div_num <= {g_magnitude, 16'd0};
          div_den <= fisher_p1;
        end
      endcase

      log_request <= (seed_state[1] == SEED_LOG_EARLY) || (seed_state[1] == SEED_LOG_LATE);
      log_slot    <= phase - 2'd1;
      log_late    <= (seed_state[1] == SEED_LOG_LATE);
      log_x       <= (seed_state[1] == SEED_LOG_LATE) ? late[1] : early[1];

      exp_request <= (seed_state[1] == SEED_EXP);
      exp_slot    <= phase - 2'd1;
      exp_s       <= late[1][17:0];
    end
  end

  // ==========================================================================
  // Position 2: grants, s and step results, seed s
  // ==========================================================================
  logic [2:0]  divide_p2;
  logic [3:0]  seed_state_p2;
  logic [21:0] late_p2;
  logic [2:0]  passes_p2;
  logic [17:0] s_p2;
  logic        update_done_p2;
  logic        finish_p2;
  logic [1:0]  status_p2;
  logic [2:0]  pass_limit;
  logic [2:0]  passes_taken;
  logic        converged;
  logic        clamped;

  assign pass_limit   = (iter_limit == '0) ? 3'd1 : iter_limit;
  assign passes_taken = passes[2] + 3'd1;
  assign converged    = (result_step <= 18'(threshold));
  assign clamped      = (result_s == S_MIN) || (result_s == S_MAX);

  always_comb begin
    divide_p2      = divide[2];
    seed_state_p2  = seed_state[2];
    late_p2        = late[2];
    passes_p2      = passes[2];
    s_p2           = s[2];
    update_done_p2 = update_done[2];
    finish_p2      = finish[2];
    status_p2      = status[2];

    if (div_request && div_grant) begin
      divide_p2 = (divide[2][1:0] == DIV_INV) ? {1'b1, DIV_STEP} : 3'd0;
    end

    if (log_request && log_grant) begin
      seed_state_p2 = (seed_state[2] == SEED_LOG_EARLY) ? SEED_LOG_LATE : SEED_WAIT_S;
    end

    if (exp_request && exp_grant) begin
      seed_state_p2 = SEED_WAIT_D;
    end

    if (result_seed_valid) begin
      late_p2       = 22'(result_seed);
      seed_state_p2 = SEED_EXP;
    end

    if (result_s_valid) begin
      update_done_p2 = 1'b1;
      if (result_s_kind == DIV_STEP) begin
        s_p2      = result_s;
        passes_p2 = passes_taken;
        finish_p2 = converged || (passes_taken == pass_limit);
        status_p2 = clamped   ? STATUS_CLAMPED
                  : converged ? STATUS_CONVERGED
                  :             STATUS_LIMIT;
      end else if (result_s_kind == DIV_TAU) begin
        s_p2 = result_s;
      end
    end
  end

  // ==========================================================================
  // Position 3: pass sums final
  // ==========================================================================
  logic sums_ready_p3;
  logic sums_final;

  assign sums_ready_p3 = sums_ready[3] || sums_final;

  // ==========================================================================
  // Turnaround products
  // ==========================================================================
  // A quotient meets its slot at position 0 and enters the bin pipeline. The
  // ebar of 1/C returns at position 2 and the amplitude of 1/C or of the seed
  // at position 0. A seed quotient is ebar itself.
  logic        product_seed;
  logic [19:0] product_factor;
  logic        product_ebar_valid;
  logic [19:0] product_ebar;
  logic        product_amp_valid;
  logic [23:0] product_amp;
  logic [23:0] amp_p0;
  logic [19:0] ebar_p0;
  logic [19:0] ebar_p2;

  assign product_seed   = (result_q_kind == DIV_SEED);
  assign product_factor = product_seed ? 20'(19'h40000 - 19'(d[0])) : result_q;

  assign amp_p0 = product_amp_valid ? product_amp : amp[0];

  assign ebar_p0 = (result_q_valid && product_seed) ? result_q : ebar[0];
  assign ebar_p2 = product_ebar_valid ? product_ebar : ebar[2];

  // ==========================================================================
  // Ring registers
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        pixel_state[p]  <= PIXEL_IDLE;
        divide[p]       <= '0;
        update_done[p]  <= 1'b0;
        sums_ready[p]   <= 1'b0;
        fisher_ready[p] <= 1'b0;
        word_asked[p]   <= 1'b0;
        finish[p]       <= 1'b0;
        nofit[p]        <= 1'b0;
        status[p]       <= '0;
        passes[p]       <= '0;
        bin[p]          <= '0;
        record[p]       <= '0;
        seed_state[p]   <= SEED_EMPTY;
        seed_record[p]  <= '0;
        seed_word[p]    <= '0;
      end
    end else begin
      pixel_state[1] <= pixel_state_p0;
      pixel_state[2] <= pixel_state[1];
      pixel_state[3] <= pixel_state[2];
      pixel_state[0] <= pixel_state[3];

      divide[1] <= divide_p0;
      divide[2] <= divide[1];
      divide[3] <= divide_p2;
      divide[0] <= divide[3];

      update_done[1] <= update_done_p0;
      update_done[2] <= update_done[1];
      update_done[3] <= update_done_p2;
      update_done[0] <= update_done[3];

      sums_ready[1] <= sums_ready_p0;
      sums_ready[2] <= sums_ready[1];
      sums_ready[3] <= sums_ready[2];
      sums_ready[0] <= sums_ready_p3;

      fisher_ready[1] <= fisher_ready_p0;
      fisher_ready[2] <= fisher_ready[1];
      fisher_ready[3] <= fisher_ready[2];
      fisher_ready[0] <= fisher_ready[3];

      word_asked[1] <= word_asked_p0;
      word_asked[2] <= word_asked[1];
      word_asked[3] <= word_asked[2];
      word_asked[0] <= word_asked[3];

      finish[1] <= finish_p0;
      finish[2] <= finish[1];
      finish[3] <= finish_p2;
      finish[0] <= finish[3];

      nofit[1] <= nofit_p0;
      nofit[2] <= nofit[1];
      nofit[3] <= nofit[2];
      nofit[0] <= nofit[3];

      status[1] <= status_p0;
      status[2] <= status[1];
      status[3] <= status_p2;
      status[0] <= status[3];

      passes[1] <= passes_p0;
      passes[2] <= passes[1];
      passes[3] <= passes_p2;
      passes[0] <= passes[3];

      bin[1] <= bin_p0;
      bin[2] <= bin[1];
      bin[3] <= bin[2];
      bin[0] <= bin[3];

      record[1] <= record_p0;
      record[2] <= record[1];
      record[3] <= record[2];
      record[0] <= record[3];

      seed_state[1] <= seed_state_p0;
      seed_state[2] <= seed_state_p1;
      seed_state[3] <= seed_state_p2;
      seed_state[0] <= seed_state[3];

      seed_record[1] <= seed_record_p0;
      seed_record[2] <= seed_record[1];
      seed_record[3] <= seed_record[2];
      seed_record[0] <= seed_record[3];

      seed_word[1] <= seed_word_p0;
      seed_word[2] <= seed_word[1];
      seed_word[3] <= seed_word[2];
      seed_word[0] <= seed_word[3];
    end
  end

  always_ff @(posedge clk) begin
    shift[1] <= shift_p0;
    shift[2] <= shift[1];
    shift[3] <= shift[2];
    shift[0] <= shift[3];

    bg[1] <= bg_p0;
    bg[2] <= bg[1];
    bg[3] <= bg[2];
    bg[0] <= bg[3];

    s[1] <= s_p0;
    s[2] <= s[1];
    s[3] <= s_p2;
    s[0] <= s[3];

    d[1] <= d_p0;
    d[2] <= d_p1;
    d[3] <= d[2];
    d[0] <= d[3];

    amp[1] <= amp_p0;
    amp[2] <= amp_p1;
    amp[3] <= amp[2];
    amp[0] <= amp[3];

    ebar[1] <= ebar_p0;
    ebar[2] <= ebar[1];
    ebar[3] <= ebar_p2;
    ebar[0] <= ebar[3];

    nnet[1] <= nnet_p0;
    nnet[2] <= nnet[1];
    nnet[3] <= nnet[2];
    nnet[0] <= nnet[3];

    word[1] <= word_p0;
    word[2] <= word[1];
    word[3] <= word[2];
    word[0] <= word[3];

    early[1] <= early_p0;
    early[2] <= early_p1;
    early[3] <= early[2];
    early[0] <= early[3];

    late[1] <= late_p0;
    late[2] <= late[1];
    late[3] <= late_p2;
    late[0] <= late[3];

    total[1] <= total_p0;
    total[2] <= total[1];
    total[3] <= total[2];
    total[0] <= total[3];
  end

  // ==========================================================================
  // Bin pipeline
  // ==========================================================================
  lane_datapath u_datapath (
    .clk                (clk),
    .rst_n              (rst_n),
    .issue_valid        (issue_valid),
    .issue_first        (issue_first),
    .issue_last         (issue_bin == 6'(BINS - 1)),
    .issue_bin          (issue_bin),
    .issue_shift        (shift[0]),
    .issue_word         (word[0]),
    .irf                (irf),
    .d_s0               (d[0]),
    .ebar_s0            (ebar[0]),
    .ebar_s2            (ebar[2]),
    .amp_s2             (amp[2]),
    .bg_s3              (bg[3]),
    .amp_s7             (amp[3]),
    .amp_s8             (amp[0]),
    .amp_s9             (amp[1]),
    .nnet_s10           (nnet[2]),
    .step_valid         (result_q_valid && result_q_kind == DIV_STEP),
    .step               (result_q_step),
    .step_negative      (result_q_negative),
    .product_valid      (result_q_valid && result_q_kind != DIV_STEP),
    .product_seed       (product_seed),
    .product_factor     (product_factor),
    .csum_p1            (csum_p1),
    .g_p1               (g_p1),
    .fisher_p1          (fisher_p1),
    .g_positive_p0      (post_g_positive),
    .fisher_zero_p0     (post_fisher_zero),
    .step_amp_valid     (step_amp_valid),
    .step_amp           (step_amp),
    .product_ebar_valid (product_ebar_valid),
    .product_ebar       (product_ebar),
    .product_amp_valid  (product_amp_valid),
    .product_amp        (product_amp),
    .sums_final         (sums_final),
    .fisher_final       (fisher_final)
  );

  // ==========================================================================
  // Update unit taps
  // ==========================================================================
  assign post_s         = s[0];
  assign post_log_early = early[1][20:0];

  // ==========================================================================
  // Result register
  // ==========================================================================
  // The amplitude field is A in counts, saturated to 16 bits.
  logic [15:0] amp_field;

  assign amp_field = (amp[0][23:20] != '0) ? 16'hFFFF : amp[0][19:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data  <= '0;
    end else begin
      if (result_load) begin
        res_valid <= 1'b1;
        res_data  <= {word[0][57:48], passes[0], 1'b0, status[0],
                      nofit[0] ? 16'd0 : amp_field,
                      nofit[0] ? 16'd0 : s[0][15:0],
                      word[0][15:0]};
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Job end and clock enable
  // ==========================================================================
  // The side may be refilled once no slot can read it again: every record is
  // claimed, no next pixel is pending and no current pixel can start a pass.
  logic may_read;
  logic active;

  always_comb begin
    may_read = rd_valid || (return_valid != '0);
    active   = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (seed_state[p] != SEED_EMPTY
          || pixel_state[p] == PIXEL_HEADER || pixel_state[p] == PIXEL_SEED
          || pixel_state[p] == PIXEL_PASS  || pixel_state[p] == PIXEL_UPDATE
          || (pixel_state[p] == PIXEL_LIFETIME && !word_asked[p])) begin
        may_read = 1'b1;
      end
      if (seed_state[p] != SEED_EMPTY || pixel_state[p] != PIXEL_IDLE) begin
        active = 1'b1;
      end
    end
  end

  assign done_now = job_active && job_left == '0 && !may_read;
  assign busy     = job_active || active || res_valid;

endmodule
