// ============================================================================
// update_unit.sv : shared seed, Newton update and lifetime divide
// ============================================================================

module update_unit import flim_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,

  // divide requests
  input  logic [LANES-1:0]  div_request,
  input  logic [1:0]        div_slot [LANES],
  input  logic [1:0]        div_kind [LANES],
  input  logic [51:0]       div_num  [LANES],
  input  logic [39:0]       div_den  [LANES],
  output logic [LANES-1:0]  div_grant,

  // logarithm requests
  input  logic [LANES-1:0]  log_request,
  input  logic [1:0]        log_slot [LANES],
  input  logic [LANES-1:0]  log_late,
  input  logic [21:0]       log_x    [LANES],
  output logic [LANES-1:0]  log_grant,

  // exponential requests
  input  logic [LANES-1:0]  exp_request,
  input  logic [1:0]        exp_slot [LANES],
  input  logic [17:0]       exp_s    [LANES],
  output logic [LANES-1:0]  exp_grant,

  // slot values read at the divider and logarithm outputs
  input  logic [17:0]       post_s         [LANES],
  input  logic [LANES-1:0]  post_g_positive,
  input  logic [LANES-1:0]  post_fisher_zero,
  input  logic [20:0]       post_log_early [LANES],

  // quotients multiplied in the lane: 1/C, seed ebar and Newton step
  output logic [LANES-1:0]  result_q_valid,
  output logic [1:0]        result_q_kind,
  output logic [19:0]       result_q,
  output logic [17:0]       result_q_step,
  output logic              result_q_negative,

  // s, step and lifetime
  output logic [LANES-1:0]  result_s_valid,
  output logic [1:0]        result_s_kind,
  output logic [17:0]       result_s,
  output logic [17:0]       result_step,

  // seed s from the logarithms
  output logic [LANES-1:0]  result_seed_valid,
  output logic [17:0]       result_seed,

  // decay factor of a Newton step
  output logic [LANES-1:0]  result_d_valid,
  output logic [17:0]       result_d,

  // logarithm of the early sum
  output logic [LANES-1:0]  result_log_valid,
  output logic [20:0]       result_log,

  // seed decay factor
  output logic [LANES-1:0]  result_exp_valid,
  output logic [17:0]       result_exp
);

  // divide kinds, in rising priority
  localparam logic [1:0] DIV_INV  = 2'd0;
  localparam logic [1:0] DIV_SEED = 2'd1;
  localparam logic [1:0] DIV_TAU  = 2'd2;
  localparam logic [1:0] DIV_STEP = 2'd3;

  // tags: divider {lane, slot, kind}, logarithm {lane, slot, late},
  // exponential {lane, slot, Newton step}
  localparam int          DIV_TAG  = 5;
  localparam int          UNIT_TAG = 4;
  localparam logic [35:0] K_SEED   = 36'd24227;

  // ==========================================================================
  // Issue arbiters
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Divider: highest kind first, then lane 0
  // --------------------------------------------------------------------------
  logic               div_issue;
  logic [51:0]        div_in_num;
  logic [39:0]        div_in_den;
  logic [DIV_TAG-1:0] div_in_tag;

  always_comb begin
    int winner;

    winner    = 0;
    div_issue = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (div_request[l] && (!div_issue || div_kind[l] > div_kind[winner])) begin
        winner    = l;
        div_issue = 1'b1;
      end
    end

    div_grant = '0;
    if (div_issue) begin
      div_grant[winner] = 1'b1;
    end

    div_in_num = div_num[winner];
    div_in_den = div_den[winner];
    div_in_tag = {1'(winner), div_slot[winner], div_kind[winner]};
  end

  // --------------------------------------------------------------------------
  // Logarithm: lane 0 first
  // --------------------------------------------------------------------------
  logic                log_issue;
  logic [21:0]         log_in_x;
  logic [UNIT_TAG-1:0] log_in_tag;

  always_comb begin
    int winner;

    winner    = 0;
    log_issue = 1'b0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (log_request[l]) begin
        winner    = l;
        log_issue = 1'b1;
      end
    end

    log_grant = '0;
    if (log_issue) begin
      log_grant[winner] = 1'b1;
    end

    log_in_x   = log_x[winner];
    log_in_tag = {1'(winner), log_slot[winner], log_late[winner]};
  end

  // --------------------------------------------------------------------------
  // Exponential: Newton step first, then lane 0
  // --------------------------------------------------------------------------
  // The exponential of a Newton step is never refused, so its decay factor
  // reaches the lane a fixed number of cycles after the step quotient. A
  // refused lane asks again when its slot comes round, four cycles later.
  logic                step_exp;
  logic [17:0]         step_exp_s;
  logic [UNIT_TAG-1:0] step_exp_tag;
  logic                exp_issue;
  logic [17:0]         exp_in_s;
  logic [UNIT_TAG-1:0] exp_in_tag;

  always_comb begin
    int winner;

    winner    = 0;
    exp_issue = 1'b0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (exp_request[l]) begin
        winner    = l;
        exp_issue = 1'b1;
      end
    end

    exp_grant = '0;
    if (exp_issue && !step_exp) begin
      exp_grant[winner] = 1'b1;
    end

    if (step_exp) begin
      exp_in_s   = step_exp_s;
      exp_in_tag = step_exp_tag;
    end else begin
      exp_in_s   = exp_s[winner];
      exp_in_tag = {1'(winner), exp_slot[winner], 1'b0};
    end
  end

  // ==========================================================================
  // Arithmetic units
  // ==========================================================================
  logic                div_out_valid;
  logic [19:0]         div_out_quot;
  logic [DIV_TAG-1:0]  div_out_tag;
  logic                log_out_valid;
  logic [20:0]         log_out;
  logic [UNIT_TAG-1:0] log_out_tag;
  logic                exp_out_valid;
  logic [17:0]         exp_out;
  logic [UNIT_TAG-1:0] exp_out_tag;

  div_unit #(
    .TAG_BITS (DIV_TAG)
  ) u_div (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (div_issue),
    .in_num    (div_in_num),
    .in_den    (div_in_den),
    .in_tag    (div_in_tag),
    .out_valid (div_out_valid),
    .out_quot  (div_out_quot),
    .out_tag   (div_out_tag)
  );

  log_unit #(
    .TAG_BITS (UNIT_TAG)
  ) u_log (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (log_issue),
    .in_x      (log_in_x),
    .in_tag    (log_in_tag),
    .out_valid (log_out_valid),
    .out_log   (log_out),
    .out_tag   (log_out_tag)
  );

  exp_unit #(
    .TAG_BITS (UNIT_TAG)
  ) u_exp (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (exp_issue || step_exp),
    .in_s      (exp_in_s),
    .in_tag    (exp_in_tag),
    .out_valid (exp_out_valid),
    .out_d     (exp_out),
    .out_tag   (exp_out_tag)
  );

  // ==========================================================================
  // Exponential results
  // ==========================================================================
  always_comb begin
    result_exp_valid = '0;
    result_d_valid   = '0;
    for (int l = 0; l < LANES; l++) begin
      result_exp_valid[l] = exp_out_valid && !exp_out_tag[0] && exp_out_tag[3] == 1'(l);
      result_d_valid[l]   = exp_out_valid &&  exp_out_tag[0] && exp_out_tag[3] == 1'(l);
    end
  end

  assign result_exp = exp_out;
  assign result_d   = exp_out;

  // ==========================================================================
  // Divider results
  // ==========================================================================
  logic       div_lane;
  logic [1:0] div_out_slot;
  logic [1:0] div_out_kind;

  assign div_lane     = (LANES == 2) ? div_out_tag[4] : 1'b0;
  assign div_out_slot = div_out_tag[3:2];
  assign div_out_kind = div_out_tag[1:0];

  // --------------------------------------------------------------------------
  // Step and lifetime
  // --------------------------------------------------------------------------
  logic [17:0] slot_s;
  logic [17:0] half_s;
  logic        slot_g_positive;
  logic [17:0] step;
  logic [15:0] tau;

  assign slot_s          = post_s[div_lane];
  assign half_s          = {1'b0, slot_s[17:1]};
  assign slot_g_positive = post_g_positive[div_lane];

  // The step is limited to half the current rate.
  assign step = post_fisher_zero[div_lane]   ? 18'd0
              : (div_out_quot > 20'(half_s)) ? half_s
              :                                div_out_quot[17:0];
  assign tau  = (div_out_quot[19:16] != '0) ? 16'hFFFF : div_out_quot[15:0];

  // --------------------------------------------------------------------------
  // Quotients for the lane multipliers
  // --------------------------------------------------------------------------
  always_comb begin
    result_q_valid = '0;
    for (int l = 0; l < LANES; l++) begin
      result_q_valid[l] = div_out_valid && div_out_tag[4] == 1'(l) && div_out_kind != DIV_TAU;
    end
  end

  assign result_q_kind     = div_out_kind;
  assign result_q          = div_out_quot;
  assign result_q_step     = step;
  assign result_q_negative = slot_g_positive;

  // --------------------------------------------------------------------------
  // New s
  // --------------------------------------------------------------------------
  logic        next_valid;
  logic        next_lane;
  logic [1:0]  next_slot;
  logic [1:0]  next_kind;
  logic        next_down;
  logic [17:0] next_s;
  logic [17:0] next_step;
  logic [15:0] next_tau;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_lane  <= 1'b0;
      next_slot  <= '0;
      next_kind  <= '0;
    end else begin
      next_valid <= div_out_valid && div_out_kind != DIV_INV;
      next_lane  <= div_out_tag[4];
      next_slot  <= div_out_slot;
      next_kind  <= div_out_kind;
    end
  end

  always_ff @(posedge clk) begin
    next_down <= slot_g_positive;
    next_s    <= slot_s;
    next_step <= step;
    next_tau  <= tau;
  end

  logic [18:0] s_down;
  logic [18:0] s_up;
  logic [17:0] s_next;

  assign s_down = {1'b0, next_s} - {1'b0, next_step};
  assign s_up   = {1'b0, next_s} + {1'b0, next_step};

  always_comb begin
    if (next_down) begin
      s_next = (s_down[18] || s_down[17:0] < S_MIN) ? S_MIN : s_down[17:0];
    end else begin
      s_next = s_up[18] ? S_MAX : s_up[17:0];
    end
  end

  logic        s_valid;
  logic        s_lane;
  logic [1:0]  s_slot;
  logic [1:0]  s_kind;
  logic [17:0] s_value;
  logic [17:0] s_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_lane  <= 1'b0;
      s_slot  <= '0;
      s_kind  <= '0;
    end else begin
      s_valid <= next_valid;
      s_lane  <= next_lane;
      s_slot  <= next_slot;
      s_kind  <= next_kind;
    end
  end

  always_ff @(posedge clk) begin
    s_value <= (next_kind == DIV_STEP) ? s_next : 18'(next_tau);
    s_step  <= next_step;
  end

  // Newton step flag
  // The exponential's input select has its own register, equal to s_valid with
  // s_kind of a step, so that it drives the select straight from a flip-flop.
  // Decoded from s_valid and s_kind, it began the deepest path of the
  // partition, into the exponential's scaled input (-0.557 ns at 8.000 ns after
  // placement, commit a33edf5 with release 1.1 folded in).
  logic s_newton;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) s_newton <= 1'b0;
    else        s_newton <= next_valid && next_kind == DIV_STEP;
  end

  always_comb begin
    result_s_valid = '0;
    for (int l = 0; l < LANES; l++) begin
      result_s_valid[l] = s_valid && s_lane == 1'(l);
    end
  end

  assign result_s_kind = s_kind;
  assign result_s      = s_value;
  assign result_step   = s_step;

  assign step_exp     = s_newton;
  assign step_exp_s   = s_value;
  assign step_exp_tag = {s_lane, s_slot, 1'b1};

  // ==========================================================================
  // Logarithm results
  // ==========================================================================
  logic log_lane;

  assign log_lane = (LANES == 2) ? log_out_tag[3] : 1'b0;

  always_comb begin
    result_log_valid = '0;
    for (int l = 0; l < LANES; l++) begin
      result_log_valid[l] = log_out_valid && !log_out_tag[0] && log_out_tag[3] == 1'(l);
    end
  end

  assign result_log = log_out;

  // --------------------------------------------------------------------------
  // Seed s from the two logarithms
  // --------------------------------------------------------------------------
  logic        product_valid;
  logic        product_lane;
  logic [1:0]  product_slot;
  logic [20:0] seed_difference;
  logic [35:0] seed_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_lane  <= 1'b0;
      product_slot  <= '0;
    end else begin
      product_valid <= log_out_valid && log_out_tag[0];
      product_lane  <= log_out_tag[3];
      product_slot  <= log_out_tag[2:1];
    end
  end

  always_ff @(posedge clk) begin
    seed_difference <= post_log_early[log_lane] - log_out;
  end

  // The product and its clamp end in a register of their own: with the lane's
  // select behind them in one cycle, they missed setup by 0.217 ns on the
  // routed layout of run f8 (commit 237f77a), extracted at the slow corner
  // with sign-off's factors. A seed must meet its slot at position 2 of the
  // lane's four-slot ring, so it is held for four cycles in all, one whole
  // turn of the ring. The slot travels with it; no logic reads it.
  localparam int SEED_DELAY = 4;

  logic [SEED_DELAY-1:0] held_valid;
  logic [SEED_DELAY-1:0] held_lane;
  logic [1:0]            held_slot [SEED_DELAY];
  logic [17:0]           held_seed [1:SEED_DELAY-1];
  logic                  seed_valid;
  logic                  seed_lane;
  logic [1:0]            seed_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_lane  <= '0;
      for (int k = 0; k < SEED_DELAY; k++) begin
        held_slot[k] <= '0;
      end
    end else begin
      held_valid   <= {held_valid[SEED_DELAY-2:0], product_valid};
      held_lane    <= {held_lane[SEED_DELAY-2:0], product_lane};
      held_slot[0] <= product_slot;
      for (int k = 1; k < SEED_DELAY; k++) begin
        held_slot[k] <= held_slot[k-1];
      end
    end
  end

  // Seed product over two holding cycles
  // The high and low halves of the difference are multiplied in the first
  // cycle, and summed and clamped in the second, so that the seed still meets
  // position 2 of the ring. The low half's bits under 2^10 never carry into
  // the bits kept. In one cycle the product missed setup by 0.215 ns after
  // the tree stage at 8.474 ns (commit e252033 with the release 2.0 flow).
  logic [25:0] seed_high;
  logic [14:0] seed_low;
  logic [24:0] low_product;

  assign low_product  = seed_difference[9:0] * 15'(K_SEED);
  assign seed_product = {10'd0, seed_high + 26'(seed_low)} << 10;

  always_ff @(posedge clk) begin
    seed_high <= seed_difference[20:10] * 15'(K_SEED);
    seed_low  <= low_product[24:10];
  end

  // The product stays below 2^36, so only the S_MIN side of the clamp acts.
  always_ff @(posedge clk) begin
    held_seed[1] <= (seed_product[35:28] == '0) ? S_MIN : 18'(seed_product[35:20]);
    for (int k = 2; k < SEED_DELAY; k++) begin
      held_seed[k] <= held_seed[k-1];
    end
  end

  assign seed_valid = held_valid[SEED_DELAY-1];
  assign seed_lane  = held_lane[SEED_DELAY-1];
  assign seed_slot  = held_slot[SEED_DELAY-1];

  always_comb begin
    result_seed_valid = '0;
    for (int l = 0; l < LANES; l++) begin
      result_seed_valid[l] = seed_valid && seed_lane == 1'(l);
    end
    result_seed = held_seed[SEED_DELAY-1];
  end

endmodule
