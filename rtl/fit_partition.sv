// ============================================================================
// fit_partition.sv : hardened partition with bank, lanes and update unit
// ============================================================================

module fit_partition import flim_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  input  logic                   bw_valid,
  input  logic [1:0]             bw_op,
  input  logic [11:0]            bw_addr,
  input  logic [31:0]            bw_data,
  output logic [1:0]             bw_side_free,

  output logic                   pr_valid,
  output logic [31:0]            pr_data,
  output logic                   pr_last,
  input  logic                   pr_ready
);

  // The flow stitches the chains and drives scan_out.
  assign scan_out = '0;

  // ==========================================================================
  // Local reset
  // ==========================================================================
  // The top's synchronized reset is registered once more, so that its release
  // reaches the partition's 6,800 registers from a register of their own with
  // a whole cycle for the tree. Assertion stays asynchronous. In test mode the
  // port drives every reset pin directly, as the top's bypass expects.
  logic part_rst_q;
  logic part_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_rst_q <= 1'b0;
    end else begin
      part_rst_q <= 1'b1;
    end
  end

  assign part_rst_n = test_mode ? rst_n : part_rst_q;

  // ==========================================================================
  // Partition control
  // ==========================================================================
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
  logic [21:0]        min_count;
  logic [LANES-1:0]   job_valid;
  logic               job_side;
  logic [5:0]         job_first [LANES];
  logic [6:0]         job_count [LANES];
  logic [LANES-1:0]   job_ready;
  logic [LANES-1:0]   job_done;
  logic [LANES-1:0]   res_valid;
  logic [63:0]        res_data  [LANES];
  logic [LANES-1:0]   res_ready;

  part_ctrl u_part_ctrl (
    .clk          (clk),
    .rst_n        (part_rst_n),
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
    .min_count    (min_count),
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

  // ==========================================================================
  // Histogram bank
  // ==========================================================================
  logic [LANES-1:0] rd_valid;
  logic             rd_side   [LANES];
  logic [5:0]       rd_record [LANES];
  logic [3:0]       rd_word   [LANES];
  logic [63:0]      rd_data   [LANES];

  bank_ctrl u_bank_ctrl (
    .clk         (clk),
    .rst_n       (part_rst_n),
    .scan_en     (scan_en),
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
  // Update unit bundle
  // ==========================================================================
  logic [LANES-1:0] div_request;
  logic [1:0]       div_slot [LANES];
  logic [1:0]       div_kind [LANES];
  logic [51:0]      div_num  [LANES];
  logic [39:0]      div_den  [LANES];
  logic [LANES-1:0] div_grant;
  logic [LANES-1:0] log_request;
  logic [1:0]       log_slot [LANES];
  logic [LANES-1:0] log_late;
  logic [21:0]      log_x    [LANES];
  logic [LANES-1:0] log_grant;
  logic [LANES-1:0] exp_request;
  logic [1:0]       exp_slot [LANES];
  logic [17:0]      exp_s    [LANES];
  logic [LANES-1:0] exp_grant;

  logic [17:0]      post_s         [LANES];
  logic [LANES-1:0] post_g_positive;
  logic [LANES-1:0] post_fisher_zero;
  logic [20:0]      post_log_early [LANES];

  logic [LANES-1:0] result_q_valid;
  logic [1:0]       result_q_kind;
  logic [19:0]      result_q;
  logic [17:0]      result_q_step;
  logic             result_q_negative;
  logic [LANES-1:0] result_s_valid;
  logic [1:0]       result_s_kind;
  logic [17:0]      result_s;
  logic [17:0]      result_step;
  logic [LANES-1:0] result_seed_valid;
  logic [17:0]      result_seed;
  logic [LANES-1:0] result_d_valid;
  logic [17:0]      result_d;
  logic [LANES-1:0] result_log_valid;
  logic [20:0]      result_log;
  logic [LANES-1:0] result_exp_valid;
  logic [17:0]      result_exp;

  update_unit u_update (
    .clk               (clk),
    .rst_n             (part_rst_n),
    .div_request       (div_request),
    .div_slot          (div_slot),
    .div_kind          (div_kind),
    .div_num           (div_num),
    .div_den           (div_den),
    .div_grant         (div_grant),
    .log_request       (log_request),
    .log_slot          (log_slot),
    .log_late          (log_late),
    .log_x             (log_x),
    .log_grant         (log_grant),
    .exp_request       (exp_request),
    .exp_slot          (exp_slot),
    .exp_s             (exp_s),
    .exp_grant         (exp_grant),
    .post_s            (post_s),
    .post_g_positive   (post_g_positive),
    .post_fisher_zero  (post_fisher_zero),
    .post_log_early    (post_log_early),
    .result_q_valid    (result_q_valid),
    .result_q_kind     (result_q_kind),
    .result_q          (result_q),
    .result_q_step     (result_q_step),
    .result_q_negative (result_q_negative),
    .result_s_valid    (result_s_valid),
    .result_s_kind     (result_s_kind),
    .result_s          (result_s),
    .result_step       (result_step),
    .result_seed_valid (result_seed_valid),
    .result_seed       (result_seed),
    .result_d_valid    (result_d_valid),
    .result_d          (result_d),
    .result_log_valid  (result_log_valid),
    .result_log        (result_log),
    .result_exp_valid  (result_exp_valid),
    .result_exp        (result_exp)
  );

  // ==========================================================================
  // Fit lanes
  // ==========================================================================
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    clock_gate u_gate (
      .clk         (clk),
      .enable      (job_valid[l] || lane_busy[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[l])
    );

    fit_lane u_lane (
      .clk               (lane_clk[l]),
      .rst_n             (part_rst_n),
      .job_valid         (job_valid[l]),
      .job_side          (job_side),
      .job_first         (job_first[l]),
      .job_count         (job_count[l]),
      .job_ready         (job_ready[l]),
      .job_done          (job_done[l]),
      .busy              (lane_busy[l]),
      .rd_valid          (rd_valid[l]),
      .rd_side           (rd_side[l]),
      .rd_record         (rd_record[l]),
      .rd_word           (rd_word[l]),
      .rd_data           (rd_data[l]),
      .irf               (irf),
      .bin_width         (bin_width),
      .threshold         (threshold),
      .iter_limit        (iter_limit),
      .min_count         (min_count),
      .res_valid         (res_valid[l]),
      .res_data          (res_data[l]),
      .res_ready         (res_ready[l]),
      .div_request       (div_request[l]),
      .div_slot          (div_slot[l]),
      .div_kind          (div_kind[l]),
      .div_num           (div_num[l]),
      .div_den           (div_den[l]),
      .div_grant         (div_grant[l]),
      .log_request       (log_request[l]),
      .log_slot          (log_slot[l]),
      .log_late          (log_late[l]),
      .log_x             (log_x[l]),
      .log_grant         (log_grant[l]),
      .exp_request       (exp_request[l]),
      .exp_slot          (exp_slot[l]),
      .exp_s             (exp_s[l]),
      .exp_grant         (exp_grant[l]),
      .post_s            (post_s[l]),
      .post_g_positive   (post_g_positive[l]),
      .post_fisher_zero  (post_fisher_zero[l]),
      .post_log_early    (post_log_early[l]),
      .result_q_valid    (result_q_valid[l]),
      .result_q_kind     (result_q_kind),
      .result_q          (result_q),
      .result_q_step     (result_q_step),
      .result_q_negative (result_q_negative),
      .result_s_valid    (result_s_valid[l]),
      .result_s_kind     (result_s_kind),
      .result_s          (result_s),
      .result_step       (result_step),
        .result_seed_valid (result_seed_valid[l]),
      .result_seed       (result_seed),
      .result_d_valid    (result_d_valid[l]),
      .result_d          (result_d),
      .result_log_valid  (result_log_valid[l]),
      .result_log        (result_log),
      .result_exp_valid  (result_exp_valid[l]),
      .result_exp        (result_exp)
    );

  end

endmodule
