// ============================================================================
// lane_datapath.sv : per-bin model, gradient and Fisher pipeline
// ============================================================================

module lane_datapath import flim_pkg::*; (
  input  logic               clk,
  input  logic               rst_n,

  // bin issue
  input  logic               issue_valid,
  input  logic               issue_first,
  input  logic               issue_last,
  input  logic [5:0]         issue_bin,
  input  logic [4:0]         issue_shift,
  input  logic [63:0]        issue_word,
  input  logic [16*BINS-1:0] irf,

  // slot values at the ring position of each stage
  input  logic [17:0]        d_s0,
  input  logic [19:0]        ebar_s0,
  input  logic [19:0]        ebar_s2,
  input  logic [23:0]        amp_s2,
  input  logic [15:0]        bg_s3,
  input  logic [23:0]        amp_s7,
  input  logic [23:0]        amp_s8,
  input  logic [23:0]        amp_s9,
  input  logic [25:0]        nnet_s10,

  // Newton step, entering stage 1
  input  logic               step_valid,
  input  logic [17:0]        step,
  input  logic               step_negative,

  // 1/C or seed quotient, entering stage 9
  input  logic               product_valid,
  input  logic               product_seed,
  input  logic [19:0]        product_factor,

  // slot sums
  output logic [23:0]        csum_p1,
  output logic [35:0]        g_p1,
  output logic [39:0]        fisher_p1,
  output logic               g_positive_p0,
  output logic               fisher_zero_p0,

  // results of the turnaround products
  output logic               step_amp_valid,
  output logic [23:0]        step_amp,
  output logic               product_ebar_valid,
  output logic [19:0]        product_ebar,
  output logic               product_amp_valid,
  output logic [23:0]        product_amp,

  output logic               sums_final,
  output logic               fisher_final
);

  // Stage k serves the slot at ring position k mod 4. A register name_sK is
  // loaded at the end of stage K-1 and read in stage K. Each multiplier forms
  // two partial products in one stage and adds them in the next.
  //
  // A is U20.4. Its products take it in 20 bits: A itself below 2^16 counts
  // (amp_big clear), and A in whole counts, amp[23:4], from 2^16 counts up,
  // with the product's shift 4 bits shorter.

  localparam logic [23:0]        AMP_MAX  = 24'hFFFFFF;
  localparam logic [19:0]        EBAR_MAX = 20'hFFFFF;
  localparam logic signed [21:0] ET_MIN  = -22'sd1048575;

  // ==========================================================================
  // Control pipeline
  // ==========================================================================
  // valid[k], first[k] and last[k] belong to the bin in stage k
  localparam int DEPTH = 12;

  logic [DEPTH:1] valid;
  logic [DEPTH:1] first;
  logic [DEPTH:1] last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
      last  <= '0;
    end else begin
      valid <= {valid[DEPTH-1:1], issue_valid};
      first <= {first[DEPTH-1:1], issue_first};
      last  <= {last[DEPTH-1:1],  issue_last};
    end
  end

  // slot sums, one ring each
  logic [23:0]        csum   [4];
  logic [25:0]        esum   [4];
  logic signed [35:0] g      [4];
  logic [39:0]        fisher [4];

  // --------------------------------------------------------------------------
  // Turnaround products in flight
  // --------------------------------------------------------------------------
  // A slot has no bin in flight between passes, so its cycles in the
  // multipliers are free. A Newton step borrows stages 1 and 7 for the
  // amplitude correction, and 1/C and the seed borrow stages 9 and 11.
  // step_stage[1..5] follow stages 1, 2, 7, 8 and 9 of the slot, and
  // product_stage[k] follows stage k.
  logic [5:1]  step_stage;
  logic [5:1]  step_negative_stage;
  logic [12:9] product_stage;
  logic [12:9] product_seed_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_stage          <= '0;
      step_negative_stage <= '0;
      product_stage       <= '0;
      product_seed_stage  <= '0;
    end else begin
      step_stage          <= {step_stage[4:1], step_valid};
      step_negative_stage <= {step_negative_stage[4:1], step_negative};
      product_stage       <= {product_stage[11:9], product_valid};
      product_seed_stage  <= {product_seed_stage[11:9], product_seed};
    end
  end

  // ==========================================================================
  // Stage 0: operands and decay of c
  // ==========================================================================
  logic [15:0] irf_entry [BINS];
  logic [6:0]  irf_index;
  logic [16:0] irf_term;
  logic [17:0] c_s4;
  logic [19:0] e_s4;
  logic [26:0] c_high;
  logic [26:0] c_low;

  for (genvar k = 0; k < BINS; k++) begin : g_irf
    assign irf_entry[k] = irf[16*k +: 16];
  end

  assign irf_index = {1'b0, issue_bin} - {2'b00, issue_shift};
  assign irf_term  = irf_index[6] ? 17'd0 : {irf_entry[irf_index[5:0]], 1'b0};
  assign c_high    = d_s0 * c_s4[17:9];
  assign c_low     = d_s0 * c_s4[8:0];

  logic [26:0] c_high_s1;
  logic [17:0] c_low_s1;
  logic [16:0] irf_s1;
  logic [17:0] e_factor_s1;
  logic [20:0] e_sum_s1;
  logic [15:0] hist_s1;

  always_ff @(posedge clk) begin
    c_high_s1   <= c_high;
    c_low_s1    <= c_low[26:9];
    irf_s1      <= irf_term;
    e_factor_s1 <= step_valid ? step : d_s0;
    e_sum_s1    <= step_valid ? 21'(ebar_s0) : 21'(e_s4) + 21'(c_s4[17:3]);
    hist_s1     <= issue_word[16*issue_bin[1:0] +: 16];
  end

  // ==========================================================================
  // Stage 1: c, decay of e
  // ==========================================================================
  logic [27:0] c_decay;
  logic [18:0] c_sum;
  logic [27:0] e_high;
  logic [28:0] e_low;

  assign c_decay = 28'(c_high_s1) + 28'(c_low_s1);
  assign c_sum   = 19'(c_decay[26:9]) + 19'(irf_s1);
  assign e_high  = e_factor_s1 * e_sum_s1[20:11];
  assign e_low   = e_factor_s1 * e_sum_s1[10:0];

  logic [17:0] c_s2;
  logic [27:0] e_high_s2;
  logic [17:0] e_low_s2;
  logic        e_sticky_s2;
  logic [15:0] hist_s2;

  always_ff @(posedge clk) begin
    c_s2        <= c_sum[18] ? 18'h3FFFF : c_sum[17:0];
    e_high_s2   <= e_high;
    e_low_s2    <= e_low[28:11];
    e_sticky_s2 <= (e_low[10:0] != '0);
    hist_s2     <= hist_s1;
  end

  // ==========================================================================
  // Stage 2: e, model products, csum
  // ==========================================================================
  // A Newton step leaves here with x = (step * ebar) >> 14 and the rounding
  // of t = -(x + round) when the step is negative. t is clamped to 32768.
  logic [28:0] e_decay;
  logic [25:0] t_whole;
  logic        t_sticky;
  logic [28:0] ebar_high;
  logic [28:0] ebar_low;
  logic [28:0] amp_high;
  logic [28:0] amp_low;
  logic        amp_big_s2;
  logic [19:0] amp_mul_s2;

  assign amp_big_s2 = (amp_s2[23:20] != '0);
  assign amp_mul_s2 = amp_big_s2 ? amp_s2[23:4] : amp_s2[19:0];

  assign e_decay   = 29'(e_high_s2) + 29'(e_low_s2);
  assign t_whole   = e_decay[28:3];
  assign t_sticky  = e_sticky_s2 || (e_decay[2:0] != '0);
  assign ebar_high = ebar_s2 * c_s2[17:9];
  assign ebar_low  = ebar_s2 * c_s2[8:0];
  assign amp_high  = amp_mul_s2 * c_s2[17:9];
  assign amp_low   = amp_mul_s2 * c_s2[8:0];

  logic [19:0] e_s3;
  logic [17:0] c_s3;
  logic [28:0] ebar_high_s3;
  logic [19:0] ebar_low_s3;
  logic [28:0] amp_high_s3;
  logic [19:0] amp_low_s3;
  logic        amp_big_s3;
  logic [15:0] hist_s3;
  logic [15:0] t_operand_s3;
  logic        t_clamp_s3;
  logic        t_round_s3;

  always_ff @(posedge clk) begin
    e_s3         <= (e_decay[28:27] != '0) ? 20'hFFFFF : e_decay[26:7];
    c_s3         <= c_s2;
    ebar_high_s3 <= ebar_high;
    ebar_low_s3  <= ebar_low[28:9];
    amp_high_s3  <= amp_high;
    amp_low_s3   <= amp_low[28:9];
    amp_big_s3   <= amp_big_s2;
    hist_s3      <= hist_s2;
    t_operand_s3 <= t_whole[15:0];
    t_clamp_s3   <= (t_whole[25:15] != '0);
    t_round_s3   <= step_negative_stage[2] && t_sticky;
  end

  // ==========================================================================
  // Stage 3: et, m, esum
  // ==========================================================================
  logic [29:0]        ebar_sum;
  logic [29:0]        amp_sum;
  logic signed [21:0] et;
  logic [25:0]        model_sum;

  assign ebar_sum  = 30'(ebar_high_s3) + 30'(ebar_low_s3);
  assign amp_sum   = 30'(amp_high_s3) + 30'(amp_low_s3);
  assign et        = signed'(22'(e_s3)) - signed'(22'(ebar_sum[28:8]));
  assign model_sum = (amp_big_s3 ? 26'(amp_sum[28:4]) : 26'(amp_sum[28:8])) + 26'(bg_s3);

  logic signed [21:0] et_s4;
  logic [23:0]        m_s4;
  logic [15:0]        hist_s4;

  // c_s4 and e_s4 feed the next bin of the same slot. They are cleared behind
  // an empty issue slot, so the first bin of a pass starts from zero.
  always_ff @(posedge clk) begin
    c_s4    <= valid[3] ? c_s3 : 18'd0;
    e_s4    <= valid[3] ? e_s3 : 20'd0;
    et_s4   <= et;
    m_s4    <= (model_sum[25:24] != '0) ? 24'hFFFFFF
             : (model_sum == '0)        ? 24'd1
             :                            model_sum[23:0];
    hist_s4 <= hist_s3;
  end

  // --------------------------------------------------------------------------
  // Newton step, from the stage 7 multiplier to stage 8
  // --------------------------------------------------------------------------
  // The step operands wait in the stage 3 registers for one cycle, which is
  // the stage 7 cycle of the same slot.
  logic t_clamp_s8;
  logic t_round_s8;

  always_ff @(posedge clk) begin
    t_clamp_s8 <= t_clamp_s3;
    t_round_s8 <= t_round_s3 && !t_clamp_s3;
  end

  // ==========================================================================
  // Stages 4 to 6: reciprocal of m
  // ==========================================================================
  logic        recip_valid;
  logic [16:0] recip_r;
  logic [4:0]  recip_p;
  logic [1:0]  recip_tag;

  recip_unit #(
    .TAG_BITS (2)
  ) u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid[4]),
    .in_m      (m_s4),
    .in_tag    (2'd0),
    .out_valid (recip_valid),
    .out_r     (recip_r),
    .out_p     (recip_p),
    .out_tag   (recip_tag)
  );

  logic signed [20:0] et_delay   [3];
  logic [15:0]        hist_delay [3];

  // et saturates at ET_MIN, which only an IRF summing beyond one can reach
  always_ff @(posedge clk) begin
    et_delay[0]   <= (et_s4 < ET_MIN) ? 21'(ET_MIN) : 21'(et_s4);
    hist_delay[0] <= hist_s4;
    for (int k = 1; k < 3; k++) begin
      et_delay[k]   <= et_delay[k-1];
      hist_delay[k] <= hist_delay[k-1];
    end
  end

  // ==========================================================================
  // Stage 7: count and amplitude products
  // ==========================================================================
  // The refined reciprocal never reaches 2^16, so its top bit is dropped. A
  // Newton step takes this multiplier with |t| in place of the reciprocal.
  logic [15:0] r_operand;
  logic [23:0] count_high;
  logic [23:0] count_low;
  logic [31:0] rho_high;
  logic [23:0] rho_low;
  logic        amp_big_s7;
  logic [19:0] amp_mul_s7;

  assign amp_big_s7 = (amp_s7[23:20] != '0);
  assign amp_mul_s7 = amp_big_s7 ? amp_s7[23:4] : amp_s7[19:0];

  assign r_operand  = step_stage[3] ? t_operand_s3 : recip_r[15:0];
  assign count_high = hist_delay[2] * recip_r[15:8];
  assign count_low  = hist_delay[2] * recip_r[7:0];
  assign rho_high   = amp_mul_s7 * r_operand[15:4];
  assign rho_low    = amp_mul_s7 * r_operand[3:0];

  logic [23:0]        count_high_s8;
  logic [23:0]        count_low_s8;
  logic [31:0]        rho_high_s8;
  logic [23:0]        rho_low_s8;
  logic [4:0]         p_s8;
  logic signed [20:0] et_s8;
  logic               amp_big_s8;

  always_ff @(posedge clk) begin
    count_high_s8 <= count_high;
    count_low_s8  <= count_low;
    rho_high_s8   <= rho_high;
    rho_low_s8    <= rho_low;
    p_s8          <= recip_p;
    amp_big_s8    <= amp_big_s7;
    et_s8         <= et_delay[2];
  end

  // ==========================================================================
  // Stage 8: q, rho, |et|, or the amplitude after a Newton step
  // ==========================================================================
  // The gradient uses q - 4096, formed here so that no adder sits in front of
  // the stage 9 multiplier.
  logic [31:0] count_product;
  logic [35:0] rho_product;
  logic [31:0] q_shifted;
  logic [35:0] rho_shifted;
  logic [19:0] q_saturated;
  logic [25:0] esum_p0;

  assign count_product = {count_high_s8, 8'd0} + 32'(count_low_s8);
  assign rho_product   = {rho_high_s8, 4'd0} + 36'(rho_low_s8);
  assign q_shifted     = count_product >> p_s8;
  assign rho_shifted   = rho_product >> (6'(p_s8) + (amp_big_s8 ? 6'd0 : 6'd4));
  assign q_saturated   = (q_shifted[31:20] != '0) ? 20'hFFFFF : q_shifted[19:0];

  // amp * t >> 16 rounds to minus infinity, so a negative step takes the
  // ceiling of amp * |t| / 2^16. A clamped |t| is 2^15, a plain shift. From
  // 2^16 counts up the product is of amp[23:4], and the shift is 12.
  logic [19:0] amp_mul_s8;
  logic [36:0] change_sum;

  assign amp_mul_s8 = amp_big_s8 ? amp_s8[23:4] : amp_s8[19:0];
  assign change_sum = (t_clamp_s8 ? {2'b00, amp_mul_s8, 15'd0} : 37'd0)
                    + (t_clamp_s8 ? 37'd0 : {1'b0, rho_high_s8, 4'd0})
                    + (t_clamp_s8 ? 37'd0 : 37'(rho_low_s8))
                    + (t_round_s8 ? 37'(amp_mul_s8) : 37'd0)
                    + (!step_negative_stage[4] ? 37'd0 : amp_big_s8 ? 37'h00FFF : 37'h0FFFF);

  logic signed [20:0] q_offset_s9;
  logic [25:0]        rho_s9;
  logic signed [20:0] et_s9;
  logic [19:0]        et_abs_s9;
  logic [24:0]        change_s9;

  always_ff @(posedge clk) begin
    change_s9   <= amp_big_s8 ? change_sum[36:12] : 25'(change_sum[36:16]);
    q_offset_s9 <= signed'(21'(q_saturated)) - 21'sd4096;
    et_s9       <= et_s8;
    if (product_valid) begin
      rho_s9    <= esum_p0;
      et_abs_s9 <= product_factor;
    end else begin
      rho_s9    <= (rho_shifted[35:24] != '0) ? 26'hFFFFFF : 26'(rho_shifted[23:0]);
      et_abs_s9 <= et_s8[20] ? 20'(-et_s8) : 20'(et_s8);
    end
  end

  // ==========================================================================
  // Stage 9: gradient and v partial products
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Amplitude after a Newton step
  // --------------------------------------------------------------------------
  logic [24:0] amp_up;

  assign amp_up         = 25'(amp_s9) + change_s9;
  assign step_amp_valid = step_stage[5];

  always_comb begin
    if (step_negative_stage[5]) begin
      step_amp = (change_s9 > 25'(amp_s9)) ? 24'd0 : amp_s9 - change_s9[23:0];
    end else begin
      step_amp = amp_up[24] ? AMP_MAX : amp_up[23:0];
    end
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------
  // A low partial is shifted before its register wherever the final shift is
  // at least as large as the split, which keeps the result exact.
  logic signed [30:0] g_high;
  logic signed [31:0] g_low;
  logic [33:0]        v_high;
  logic [31:0]        v_low;

  assign g_high = q_offset_s9 * signed'(et_s9[20:11]);
  assign g_low  = q_offset_s9 * signed'({1'b0, et_s9[10:0]});
  assign v_high = et_abs_s9 * rho_s9[25:12];
  assign v_low  = et_abs_s9 * rho_s9[11:0];

  logic signed [30:0] g_high_s10;
  logic signed [20:0] g_low_s10;
  logic [33:0]        v_high_s10;
  logic [19:0]        v_low_s10;
  logic [19:0]        et_abs_s10;

  always_ff @(posedge clk) begin
    g_high_s10 <= g_high;
    g_low_s10  <= 21'(g_low >>> 11);
    v_high_s10 <= v_high;
    v_low_s10  <= v_low[31:12];
    et_abs_s10 <= et_abs_s9;
  end

  // ==========================================================================
  // Stage 10: gradient term and v, or the ebar of 1/C
  // ==========================================================================
  // The gradient term is (high + low) >> 1, added to g as
  // (high + low + 2 g) >> 1 so that one three-input adder does both. The sum
  // of a slot's first bin is cleared as it enters ring position 2 (below).
  logic signed [36:0] g_base;
  logic signed [36:0] g_sum;
  logic [34:0]        v_sum;

  assign g_base = {g[2], 1'b0};
  assign g_sum  = g_base + 37'(g_high_s10) + 37'(g_low_s10);
  assign v_sum  = 35'(v_high_s10) + 35'(v_low_s10);

  // esum * (1 / C) >> 19
  assign product_ebar_valid = product_stage[10] && !product_seed_stage[10];
  assign product_ebar       = (v_sum[34:27] != '0) ? EBAR_MAX : v_sum[26:7];

  logic [25:0] v_s11;
  logic [19:0] et_abs_s11;

  always_ff @(posedge clk) begin
    if (product_stage[10]) begin
      v_s11 <= nnet_s10;
    end else begin
      v_s11 <= (v_sum[34:26] != '0) ? 26'hFFFFFF : 26'(v_sum[25:2]);
    end
    et_abs_s11 <= et_abs_s10;
  end

  // ==========================================================================
  // Stage 11: Fisher partial products
  // ==========================================================================
  logic [33:0] f_high;
  logic [31:0] f_low;

  assign f_high = et_abs_s11 * v_s11[25:12];
  assign f_low  = et_abs_s11 * v_s11[11:0];

  logic [33:0] f_high_s12;
  logic [19:0] f_low_s12;

  always_ff @(posedge clk) begin
    f_high_s12 <= f_high;
    f_low_s12  <= f_low[31:12];
  end

  // ==========================================================================
  // Stage 12: Fisher term, or the amplitude of 1/C or of the seed
  // ==========================================================================
  logic [34:0] f_term;

  assign f_term = 35'(f_high_s12) + 35'(f_low_s12);

  // nnet * (1 / C) >> 19 after 1/C, nnet * (1 - d) >> 18 after the seed
  assign product_amp_valid = product_stage[12];

  always_comb begin
    if (product_seed_stage[12]) begin
      product_amp = (f_term[34:30] != '0) ? AMP_MAX : f_term[29:6];
    end else begin
      product_amp = (f_term[34:31] != '0) ? AMP_MAX : f_term[30:7];
    end
  end

  // ==========================================================================
  // Slot accumulators
  // ==========================================================================
  // Each sum is a ring of four registers that turns with the slots, so the
  // adder always meets the slot whose bin is in its stage.
  always_ff @(posedge clk) begin
    // csum at stage 2
    csum[0] <= csum[3];
    csum[1] <= csum[0];
    csum[2] <= csum[1];
    csum[3] <= valid[2] ? (first[2] ? 24'd0 : csum[2]) + 24'(c_s2) : csum[2];

    // esum at stage 3
    esum[0] <= valid[3] ? (first[3] ? 26'd0 : esum[3]) + 26'(e_s3) : esum[3];
    esum[1] <= esum[0];
    esum[2] <= esum[1];
    esum[3] <= esum[2];

    // g at stage 10
    // A first bin clears its slot's sum a cycle ahead, on the move into
    // position 2, where nothing else reads it. Cleared at the adder, the
    // select fanned first[10] out to every bit of the stage 10 adder
    // (-0.383 ns after placement at 8.474 ns, commit e252033).
    g[0] <= g[3];
    g[1] <= g[0];
    g[2] <= first[9] ? 36'sd0 : g[1];
    g[3] <= valid[10] ? g_sum[36:1] : g[2];

    // fisher at stage 12
    // The two partials are added to the sum directly rather than through
    // f_term, so that one carry chain follows the carry-save step.
    fisher[0] <= fisher[3];
    fisher[1] <= valid[12] ? (first[12] ? 40'd0 : fisher[0]) + 40'(f_high_s12) + 40'(f_low_s12) : fisher[0];
    fisher[2] <= fisher[1];
    fisher[3] <= fisher[2];
  end

  assign esum_p0        = esum[0];
  assign csum_p1        = csum[1];
  assign g_p1           = g[1];
  assign fisher_p1      = fisher[1];
  assign g_positive_p0  = (g[0] > 36'sd0);
  assign fisher_zero_p0 = (fisher[0] == '0);

  assign sums_final   = valid[3] && last[3];
  assign fisher_final = valid[12] && last[12];

endmodule
