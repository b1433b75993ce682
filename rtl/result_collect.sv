// ============================================================================
// result_collect.sv : partition result beats into the reorder buffer
// ============================================================================

module result_collect (
  input  logic             clk,
  input  logic             rst_n,

  // partition result beats
  input  logic [3:0]       pr_valid,
  input  logic [3:0][31:0] pr_data,
  input  logic [3:0]       pr_last,
  output logic [3:0]       pr_ready,
  output logic [3:0]       result_received,

  // reorder buffer write
  output logic             store_valid,
  output logic [63:0]      store_data,
  input  logic             store_ready
);

  logic [3:0]       full;
  logic [3:0][63:0] result;
  logic [3:0]       grant;

  // --------------------------------------------------------------------------
  // Beat assembly per partition
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic        accepted;
    logic [31:0] low_half;
    logic        low_full;
    logic        low_next;
    logic        full_next;

    assign accepted           = pr_valid[p] && pr_ready[p];
    assign result_received[p] = accepted && pr_last[p];

    assign low_next  = accepted ? !pr_last[p] : low_full;
    assign full_next = (accepted && pr_last[p]) || (full[p] && !grant[p]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_full <= 1'b0;
        full[p]  <= 1'b0;
      end else begin
        low_full <= low_next;
        full[p]  <= full_next;
      end
    end

    always_ff @(posedge clk) begin
      if (accepted && !pr_last[p]) low_half  <= pr_data[p];
      if (accepted && pr_last[p])  result[p] <= {pr_data[p], low_half};
    end

    // Ready
    // A low half needs the low register and a high half needs the result
    // register, so pr_ready falls only when both would be taken.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) pr_ready[p] <= 1'b0;
      else        pr_ready[p] <= !(low_next && full_next);
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin store
  // --------------------------------------------------------------------------

  logic [1:0] last_grant;
  logic [1:0] pick;
  logic       any_full;

  always_comb begin
    pick     = last_grant;
    any_full = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (full[2'(last_grant + step)]) begin
        pick     = 2'(last_grant + step);
        any_full = 1'b1;
      end
    end
  end

  assign store_valid = any_full;
  assign grant       = (any_full && store_ready) ? (4'b0001 << pick) : 4'b0000;

  // Pixel results carry zero in bit 50, which marks register data downstream
  always_comb begin
    store_data     = result[pick];
    store_data[50] = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                       last_grant <= 2'd3;
    else if (any_full && store_ready) last_grant <= pick;
  end

endmodule
