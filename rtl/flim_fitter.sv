// ============================================================================
// flim_fitter.sv : lifetime fitter top level
// ============================================================================

module flim_fitter import flim_pkg::*; (
  input  logic                   clk,
  input  logic                   rx_clk,
  input  logic                   rst_n,
  input  logic                   rx_rst_n,

  input  logic [31:0]            rx_tdata,
  input  logic                   rx_tvalid,
  input  logic                   rx_tlast,
  output logic                   rx_tready,

  output logic [63:0]            res_tdata,
  output logic                   res_tvalid,
  output logic                   res_tuser,
  input  logic                   res_tready,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic rx_own_rst_n;
  logic rx_alive_core;
  logic core_alive_rx;
  logic fifo_rd_rst_n;
  logic fifo_wr_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_rx_reset (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rx_own_rst_n)
  );

  // Each raw reset seen in the other domain, asserted and released on its clock
  sync_cell #(.STAGES(2)) u_rx_reset_seen (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (rx_rst_n),
    .q     (rx_alive_core)
  );

  sync_cell #(.STAGES(2)) u_core_reset_seen (
    .clk   (rx_clk),
    .rst_n (rx_own_rst_n),
    .d     (rst_n),
    .q     (core_alive_rx)
  );

  // Both FIFO sides stay in reset while either reset is asserted
  assign fifo_rd_rst_n = test_mode ? rst_n    : (core_rst_n && rx_alive_core);
  assign fifo_wr_rst_n = test_mode ? rx_rst_n : (rx_own_rst_n && core_alive_rx);

  // --------------------------------------------------------------------------
  // Receive path
  // --------------------------------------------------------------------------

  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;
  logic        beat_ready;
  logic        fifo_empty;

  rx_fifo u_rx_fifo (
    .rx_clk       (rx_clk),
    .wr_rst_n     (fifo_wr_rst_n),
    .wr_own_rst_n (rx_own_rst_n),
    .core_alive   (core_alive_rx),
    .rx_tdata     (rx_tdata),
    .rx_tvalid    (rx_tvalid),
    .rx_tlast     (rx_tlast),
    .rx_tready    (rx_tready),
    .clk          (clk),
    .rd_rst_n     (fifo_rd_rst_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_ready   (beat_ready),
    .empty        (fifo_empty)
  );

  logic                hold;
  logic                credit_ok;
  logic                side_ok;
  logic                credit_wait;
  logic                idle;
  logic                pixel_start;
  logic                pixel_background;
  logic                pixel_bin;
  logic [4:0]          pixel_beat;
  logic                pixel_commit;
  logic                pixel_abort;
  logic                config_write;
  logic [7:0]          config_address;
  logic                register_read;
  logic [7:0]          read_address;
  logic                flush;
  logic                irf_beat;
  logic                irf_commit;
  logic                packet_error;
  logic [31:0]         packet_data;

  pkt_parser u_parser (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rx_abort         (!rx_alive_core),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .beat_ready       (beat_ready),
    .hold             (hold),
    .credit_ok        (credit_ok),
    .side_ok          (side_ok),
    .credit_wait      (credit_wait),
    .idle             (idle),
    .pixel_start      (pixel_start),
    .pixel_background (pixel_background),
    .pixel_bin        (pixel_bin),
    .pixel_beat       (pixel_beat),
    .pixel_commit     (pixel_commit),
    .pixel_abort      (pixel_abort),
    .config_write     (config_write),
    .config_address   (config_address),
    .register_read    (register_read),
    .read_address     (read_address),
    .flush            (flush),
    .irf_beat         (irf_beat),
    .irf_commit       (irf_commit),
    .packet_error     (packet_error),
    .packet_data      (packet_data)
  );

  // --------------------------------------------------------------------------
  // Registers and dispatch
  // --------------------------------------------------------------------------

  logic [TAG_BITS-1:0] next_tag;
  logic                close_request;
  logic                sides_closed;
  logic [3:0]          holding;
  logic                config_valid;
  logic [7:0]          config_target;
  logic [21:0]         config_data;
  logic [23:0]         idle_timeout;
  logic                result_sent;
  logic                pixel_sent;
  logic                answer_valid;
  logic [63:0]         answer_data;
  logic [3:0]          result_received;

  cfg_regs u_cfg_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .config_write   (config_write),
    .config_address (config_address),
    .register_read  (register_read),
    .read_address   (read_address),
    .read_tag       (next_tag),
    .irf_beat       (irf_beat),
    .irf_commit     (irf_commit),
    .packet_error   (packet_error),
    .packet_data    (packet_data),
    .hold           (hold),
    .close_request  (close_request),
    .sides_closed   (sides_closed),
    .holding        (holding),
    .config_valid   (config_valid),
    .config_target  (config_target),
    .config_data    (config_data),
    .idle_timeout   (idle_timeout),
    .fifo_empty     (fifo_empty),
    .result_sent    (result_sent),
    .pixel_sent     (pixel_sent),
    .answer_valid   (answer_valid),
    .answer_data    (answer_data)
  );

  logic [3:0]       bw_valid;
  logic [1:0]       bw_op;
  logic [11:0]      bw_addr;
  logic [31:0]      bw_data;
  logic [3:0][1:0]  bw_side_free;

  dispatcher u_dispatcher (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pixel_start      (pixel_start),
    .pixel_background (pixel_background),
    .pixel_bin        (pixel_bin),
    .pixel_beat       (pixel_beat),
    .pixel_commit     (pixel_commit),
    .pixel_abort      (pixel_abort),
    .register_read    (register_read),
    .flush            (flush),
    .credit_wait      (credit_wait),
    .idle             (idle),
    .packet_data      (packet_data),
    .credit_ok        (credit_ok),
    .side_ok          (side_ok),
    .next_tag         (next_tag),
    .idle_timeout     (idle_timeout),
    .close_request    (close_request),
    .sides_closed     (sides_closed),
    .holding          (holding),
    .config_valid     (config_valid),
    .config_target    (config_target),
    .config_data      (config_data),
    .result_received  (result_received),
    .result_sent      (result_sent),
    .bw_valid         (bw_valid),
    .bw_op            (bw_op),
    .bw_addr          (bw_addr),
    .bw_data          (bw_data),
    .bw_side_free     (bw_side_free)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  logic [3:0]        pr_valid;
  logic [3:0][31:0]  pr_data;
  logic [3:0]        pr_last;
  logic [3:0]        pr_ready;
  logic [3:0][1:0]   part_scan_out;

  fit_partition u_part0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1:0]),
    .scan_out     (part_scan_out[0]),
    .bw_valid     (bw_valid[0]),
    .bw_op        (bw_op),
    .bw_addr      (bw_addr),
    .bw_data      (bw_data),
    .bw_side_free (bw_side_free[0]),
    .pr_valid     (pr_valid[0]),
    .pr_data      (pr_data[0]),
    .pr_last      (pr_last[0]),
    .pr_ready     (pr_ready[0])
  );

  fit_partition u_part1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:2]),
    .scan_out     (part_scan_out[1]),
    .bw_valid     (bw_valid[1]),
    .bw_op        (bw_op),
    .bw_addr      (bw_addr),
    .bw_data      (bw_data),
    .bw_side_free (bw_side_free[1]),
    .pr_valid     (pr_valid[1]),
    .pr_data      (pr_data[1]),
    .pr_last      (pr_last[1]),
    .pr_ready     (pr_ready[1])
  );

  fit_partition u_part2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[5:4]),
    .scan_out     (part_scan_out[2]),
    .bw_valid     (bw_valid[2]),
    .bw_op        (bw_op),
    .bw_addr      (bw_addr),
    .bw_data      (bw_data),
    .bw_side_free (bw_side_free[2]),
    .pr_valid     (pr_valid[2]),
    .pr_data      (pr_data[2]),
    .pr_last      (pr_last[2]),
    .pr_ready     (pr_ready[2])
  );

  fit_partition u_part3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:6]),
    .scan_out     (part_scan_out[3]),
    .bw_valid     (bw_valid[3]),
    .bw_op        (bw_op),
    .bw_addr      (bw_addr),
    .bw_data      (bw_data),
    .bw_side_free (bw_side_free[3]),
    .pr_valid     (pr_valid[3]),
    .pr_data      (pr_data[3]),
    .pr_last      (pr_last[3]),
    .pr_ready     (pr_ready[3])
  );

  // --------------------------------------------------------------------------
  // Result path
  // --------------------------------------------------------------------------

  logic        store_valid;
  logic [63:0] store_data;
  logic        store_ready;
  logic        space;
  logic        issue;
  logic        out_valid;
  logic [63:0] out_data;

  result_collect u_result_collect (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pr_valid        (pr_valid),
    .pr_data         (pr_data),
    .pr_last         (pr_last),
    .pr_ready        (pr_ready),
    .result_received (result_received),
    .store_valid     (store_valid),
    .store_data      (store_data),
    .store_ready     (store_ready)
  );

  reorder_buf u_reorder_buf (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .answer_valid (answer_valid),
    .answer_data  (answer_data),
    .store_valid  (store_valid),
    .store_data   (store_data),
    .store_ready  (store_ready),
    .space        (space),
    .issue        (issue),
    .out_valid    (out_valid),
    .out_data     (out_data)
  );

  res_out u_res_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .issue       (issue),
    .space       (space),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tuser   (res_tuser),
    .res_tready  (res_tready),
    .result_sent (result_sent),
    .pixel_sent  (pixel_sent)
  );

endmodule
