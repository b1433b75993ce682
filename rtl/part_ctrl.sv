// ============================================================================
// part_ctrl.sv : partition write decode, sides, jobs and results
// ============================================================================

module part_ctrl import flim_pkg::*; (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bw_valid,
  input  logic [1:0]         bw_op,
  input  logic [11:0]        bw_addr,
  input  logic [31:0]        bw_data,
  output logic [1:0]         bw_side_free,
  output logic               wr_valid,
  output logic               wr_side,
  output logic [5:0]         wr_record,
  output logic [3:0]         wr_word,
  output logic [63:0]        wr_data,
  output logic [1:0]         side_enable,
  output logic [16*BINS-1:0] irf,
  output logic [15:0]        bin_width,
  output logic [15:0]        threshold,
  output logic [2:0]         iter_limit,
  output logic [21:0]        min_count,
  output logic [LANES-1:0]   job_valid,
  output logic               job_side,
  output logic [5:0]         job_first [LANES],
  output logic [6:0]         job_count [LANES],
  input  logic [LANES-1:0]   job_ready,
  input  logic [LANES-1:0]   job_done,
  input  logic [LANES-1:0]   res_valid,
  input  logic [63:0]        res_data  [LANES],
  output logic [LANES-1:0]   res_ready,
  output logic               pr_valid,
  output logic [31:0]        pr_data,
  output logic               pr_last,
  input  logic               pr_ready
);

  localparam int          LANE_SHARE  = RECORDS / LANES;
  localparam int          QUEUE_DEPTH = 4;
  localparam logic [2:0]  SIDE_HOLD   = 3'd3;

  typedef enum logic [1:0] {
    SIDE_FREE   = 2'd0,
    SIDE_CLOSED = 2'd1,
    SIDE_ACTIVE = 2'd2
  } side_state_t;

  // ==========================================================================
  // Write port
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic        bw_valid_q;
  logic [1:0]  bw_op_q;
  logic [11:0] bw_addr_q;
  logic [31:0] bw_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bw_valid_q <= 1'b0;
      bw_op_q    <= '0;
      bw_addr_q  <= '0;
      bw_data_q  <= '0;
    end else begin
      bw_valid_q <= bw_valid;
      bw_op_q    <= bw_op;
      bw_addr_q  <= bw_addr;
      bw_data_q  <= bw_data;
    end
  end

  // --------------------------------------------------------------------------
  // Operation decode
  // --------------------------------------------------------------------------
  logic       half_write;
  logic       word_write;
  logic       commit;
  logic       close_request;
  logic       config_write;
  logic       bw_side;
  logic [5:0] bw_record;
  logic [3:0] bw_word;
  logic       bw_half;
  logic [7:0] config_addr;

  assign bw_side     = bw_addr_q[11];
  assign bw_record   = bw_addr_q[10:5];
  assign bw_word     = bw_addr_q[4:1];
  assign bw_half     = bw_addr_q[0];
  assign config_addr = bw_addr_q[7:0];

  assign half_write    = bw_valid_q && (bw_op_q == BW_BIN || bw_op_q == BW_HEADER);
  assign word_write    = half_write && bw_half;
  assign commit        = word_write && (bw_op_q == BW_HEADER);
  assign close_request = bw_valid_q && (bw_op_q == BW_CLOSE);
  assign config_write  = bw_valid_q && (bw_op_q == BW_CONFIG);

  // --------------------------------------------------------------------------
  // Bank word assembly
  // --------------------------------------------------------------------------
  logic [31:0] low_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_half  <= '0;
      wr_valid  <= 1'b0;
      wr_side   <= 1'b0;
      wr_record <= '0;
      wr_word   <= '0;
      wr_data   <= '0;
    end else begin
      if (half_write && !bw_half) begin
        low_half <= bw_data_q;
      end

      wr_valid <= word_write;
      if (word_write) begin
        wr_side   <= bw_side;
        wr_record <= bw_record;
        wr_word   <= bw_word;
        wr_data   <= {bw_data_q, low_half};
      end
    end
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irf        <= '0;
      bin_width  <= BIN_WIDTH_RESET;
      threshold  <= THRESHOLD_RESET;
      iter_limit <= ITER_LIMIT_RESET;
      min_count  <= '0;
    end else if (config_write) begin
      for (int entry = 0; entry < BINS; entry++) begin
        if (config_addr == 8'(entry)) begin
          irf[16*entry +: 16] <= bw_data_q[15:0];
        end
      end

      case (config_addr)
        PCFG_BIN_WIDTH:  bin_width  <= bw_data_q[15:0];
        PCFG_THRESHOLD:  threshold  <= bw_data_q[15:0];
        PCFG_ITER_LIMIT: iter_limit <= (bw_data_q[2:0] == 3'd0) ? 3'd1 : bw_data_q[2:0];
        PCFG_MIN_COUNT:  min_count  <= bw_data_q[21:0];
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Sides
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Side state
  // --------------------------------------------------------------------------
  side_state_t      side_state [2];
  side_state_t      side_next  [2];
  logic [6:0]       record_count [2];
  logic [1:0]       activate;
  logic [LANES-1:0] lanes_pending;
  logic             side_release;

  assign activate[0] = (side_state[0] == SIDE_CLOSED) && (side_state[1] != SIDE_ACTIVE);
  assign activate[1] = (side_state[1] == SIDE_CLOSED) && (side_state[0] != SIDE_ACTIVE)
                    && !activate[0];

  assign side_release = (lanes_pending & ~job_done) == '0;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      side_next[s] = side_state[s];
      case (side_state[s])
        SIDE_FREE: begin
          if (close_request && bw_side == 1'(s) && record_count[s] != '0) begin
            side_next[s] = SIDE_CLOSED;
          end
        end
        SIDE_CLOSED: begin
          if (activate[s]) begin
            side_next[s] = SIDE_ACTIVE;
          end
        end
        SIDE_ACTIVE: begin
          if (side_release) begin
            side_next[s] = SIDE_FREE;
          end
        end
        default: side_next[s] = SIDE_FREE;
      endcase
    end
  end

  logic [1:0] side_free_q;

  assign bw_side_free = side_free_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        side_state[s]   <= SIDE_FREE;
        record_count[s] <= '0;
      end
      side_free_q <= 2'b11;
    end else begin
      for (int s = 0; s < 2; s++) begin
        side_state[s] <= side_next[s];
        if (side_state[s] == SIDE_ACTIVE && side_next[s] == SIDE_FREE) begin
          record_count[s] <= '0;
        end else if (commit && bw_side == 1'(s)) begin
          record_count[s] <= 7'(bw_record) + 7'd1;
        end
        side_free_q[s] <= (side_next[s] == SIDE_FREE);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank clock enables
  // --------------------------------------------------------------------------
  // A side clock keeps running for SIDE_HOLD cycles after its last write or
  // read so that the macro access and the clearing of its command register
  // both see a clock edge.
  logic [2:0] side_hold [2];
  logic [1:0] side_touch;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      side_touch[s] = (half_write && bw_side == 1'(s))
                   || (side_state[s] == SIDE_ACTIVE)
                   || (side_next[s] == SIDE_ACTIVE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_enable <= '0;
      for (int s = 0; s < 2; s++) begin
        side_hold[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        side_enable[s] <= side_touch[s] || (side_hold[s] != '0);
        if (side_touch[s]) begin
          side_hold[s] <= SIDE_HOLD;
        end else if (side_hold[s] != '0) begin
          side_hold[s] <= side_hold[s] - 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Lane jobs
  // ==========================================================================
  // Lane l is given records [l * LANE_SHARE, l * LANE_SHARE + LANE_SHARE) of
  // the side, cut to the side's record count.
  logic [6:0]       start_count;
  logic [6:0]       share_count [LANES];
  logic [LANES-1:0] share_used;

  assign start_count = activate[1] ? record_count[1] : record_count[0];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (start_count <= 7'(l * LANE_SHARE)) begin
        share_count[l] = '0;
      end else if (start_count >= 7'((l + 1) * LANE_SHARE)) begin
        share_count[l] = 7'(LANE_SHARE);
      end else begin
        share_count[l] = start_count - 7'(l * LANE_SHARE);
      end
      share_used[l] = (share_count[l] != '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid     <= '0;
      job_side      <= 1'b0;
      lanes_pending <= '0;
      for (int l = 0; l < LANES; l++) begin
        job_first[l] <= '0;
        job_count[l] <= '0;
      end
    end else if (|activate) begin
      job_valid     <= share_used;
      job_side      <= activate[1];
      lanes_pending <= share_used;
      for (int l = 0; l < LANES; l++) begin
        job_first[l] <= 6'(l * LANE_SHARE);
        job_count[l] <= share_count[l];
      end
    end else begin
      job_valid     <= job_valid & ~job_ready;
      lanes_pending <= lanes_pending & ~job_done;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Result queue
  // --------------------------------------------------------------------------
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_space;
  logic        queue_push;
  logic        queue_pop;
  logic [63:0] push_data;
  logic        lower_valid;

  assign queue_space = (queue_count != 3'(QUEUE_DEPTH));

  // fixed priority, lane 0 first
  always_comb begin
    push_data   = res_data[0];
    lower_valid = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      res_ready[l] = queue_space && !lower_valid;
      if (res_valid[l] && !lower_valid) begin
        push_data = res_data[l];
      end
      lower_valid = lower_valid || res_valid[l];
    end
  end

  assign queue_push = |(res_valid & res_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        queue_data[k] <= '0;
      end
    end else begin
      if (queue_push) begin
        queue_data[queue_tail] <= push_data;
        queue_tail             <= queue_tail + 2'd1;
      end

      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end

      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Result beats
  // --------------------------------------------------------------------------
  // pr_ready reaches this logic one cycle late through its input register, so
  // a beat is shown for one cycle and withheld in the next until its outcome
  // is known. A beat that was not taken is shown again unchanged.
  logic        pr_ready_q;
  logic        pr_valid_q;
  logic [31:0] pr_data_q;
  logic        pr_last_q;
  logic        beat_shown;
  logic        beat_taken;

  // Output registers carry names of their own, so that no register is named
  // like a port (extracted parasitics of the port net would be read as pins
  // of that register).
  assign pr_valid = pr_valid_q;
  assign pr_data  = pr_data_q;
  assign pr_last  = pr_last_q;

  assign beat_taken = beat_shown && pr_ready_q;
  assign queue_pop  = beat_taken && pr_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pr_ready_q <= 1'b0;
      beat_shown <= 1'b0;
      pr_valid_q   <= 1'b0;
      pr_data_q    <= '0;
      pr_last_q    <= 1'b0;
    end else begin
      pr_ready_q <= pr_ready;
      beat_shown <= pr_valid_q;
      pr_valid_q   <= 1'b0;

      if (beat_shown && !pr_ready_q) begin
        pr_valid_q <= 1'b1;
      end else if (beat_taken && !pr_last_q) begin
        pr_valid_q <= 1'b1;
        pr_data_q  <= queue_data[queue_head][63:32];
        pr_last_q  <= 1'b1;
      end else if (!pr_valid_q && !beat_shown && queue_count != '0) begin
        pr_valid_q <= 1'b1;
        pr_data_q  <= queue_data[queue_head][31:0];
        pr_last_q  <= 1'b0;
      end
    end
  end

endmodule
