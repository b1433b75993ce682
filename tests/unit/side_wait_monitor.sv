// ============================================================================
// side_wait_monitor.sv : lane cycles spent waiting for a full side
// ============================================================================

module side_wait_monitor
  import flim_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic [LANES-1:0] job_valid,
  input logic [LANES-1:0] job_ready,
  input logic [1:0]       side_free
);

  // A lane waits for a full side when it is idle after its first job while
  // neither side is closed or active: both are free, one of them still being
  // filled. An idle lane beside a closed side is only in the side switch.
  // Cycles count only once the lane's next job starts, so the idle tail after
  // its last job is left out.
  int started [LANES];
  int waited  [LANES];
  int idle    [LANES];
  int pending_wait [LANES];
  int pending_idle [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      started[lane] = 0;
      waited[lane]  = 0;
      idle[lane]    = 0;
      pending_wait[lane] = 0;
      pending_idle[lane] = 0;
    end
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        started[lane]      = 0;
        pending_wait[lane] = 0;
        pending_idle[lane] = 0;
      end else if (job_valid[lane] && job_ready[lane]) begin
        if (started[lane] > 0) begin
          waited[lane] += pending_wait[lane];
          idle[lane]   += pending_idle[lane];
        end
        started[lane]++;
        pending_wait[lane] = 0;
        pending_idle[lane] = 0;
      end else if (job_ready[lane] && started[lane] > 0) begin
        pending_idle[lane]++;
        if (&side_free) pending_wait[lane]++;
      end
    end
  end

  final begin
    for (int lane = 0; lane < LANES; lane++)
      $display("SIDE_WAIT %m lane %0d jobs %0d wait_cycles %0d idle_cycles %0d",
               lane, started[lane], waited[lane], idle[lane]);
  end

endmodule

bind fit_partition side_wait_monitor u_side_wait (
  .clk       (clk),
  .rst_n     (rst_n),
  .job_valid (job_valid),
  .job_ready (job_ready),
  .side_free (bw_side_free)
);
