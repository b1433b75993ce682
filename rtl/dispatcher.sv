// ============================================================================
// dispatcher.sv : partition side filling, tags and credit
// ============================================================================

module dispatcher import flim_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,

  // parser
  input  logic                pixel_start,
  input  logic                pixel_background,
  input  logic                pixel_bin,
  input  logic [4:0]          pixel_beat,
  input  logic                pixel_commit,
  input  logic                pixel_abort,
  input  logic                register_read,
  input  logic                flush,
  input  logic                credit_wait,
  input  logic                idle,
  input  logic [31:0]         packet_data,
  output logic                credit_ok,
  output logic                side_ok,
  output logic [TAG_BITS-1:0] next_tag,

  // configuration
  input  logic [23:0]         idle_timeout,
  input  logic                close_request,
  output logic                sides_closed,
  output logic [3:0]          holding,
  input  logic                config_valid,
  input  logic [7:0]          config_target,
  input  logic [21:0]         config_data,

  // results
  input  logic [3:0]          result_received,
  input  logic                result_sent,

  // partition write words
  output logic [3:0]          bw_valid,
  output logic [1:0]          bw_op,
  output logic [11:0]         bw_addr,
  output logic [31:0]         bw_data,
  input  logic [3:0][1:0]     bw_side_free
);

  localparam int CREDIT_BITS = TAG_BITS + 1;

  // --------------------------------------------------------------------------
  // Free side queue
  // --------------------------------------------------------------------------

  // Sides are indexed side * 4 + partition, so that at reset the partitions
  // are taken in turn before any second side.
  logic [7:0]  free_now;
  logic [7:0]  free_seen;
  logic [7:0]  free_waiting;
  logic [7:0]  free_candidates;
  logic        push;
  logic [2:0]  push_index;
  logic        pop;

  logic [2:0]  queue [8];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic        queue_empty;

  for (genvar p = 0; p < 4; p++) begin : g_free
    assign free_now[p]     = bw_side_free[p][0];
    assign free_now[p + 4] = bw_side_free[p][1];
  end

  assign free_candidates = free_waiting | (free_now & ~free_seen);
  assign push            = |free_candidates;

  always_comb begin
    push_index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (free_candidates[i]) push_index = 3'(i);
    end
  end

  assign queue_empty = (queue_head == queue_tail);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_seen    <= '0;
      free_waiting <= '0;
      queue_head   <= '0;
      queue_tail   <= '0;
    end else begin
      free_seen    <= free_now;
      free_waiting <= free_candidates & ~(8'(push) << push_index);
      if (push) queue_tail <= queue_tail + 1'b1;
      if (pop)  queue_head <= queue_head + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) queue[queue_tail[2:0]] <= push_index;
  end

  // --------------------------------------------------------------------------
  // Side being filled
  // --------------------------------------------------------------------------

  logic       current_valid;
  logic [1:0] current_part;
  logic       current_side;
  logic [6:0] current_count;
  logic       record_open;
  logic       partly_filled;
  logic       side_full;

  assign pop           = pixel_start && !current_valid;
  assign partly_filled = current_valid && (current_count != 0);
  assign side_full     = pixel_commit && (current_count == 7'(RECORDS - 1));

  // Header half-words, sent in the two cycles after the commit
  logic [31:0]         header_word;
  logic [15:0]         background;
  logic [1:0]          header_step;
  logic [1:0]          header_part;
  logic                header_side;
  logic [5:0]          header_record;
  logic [TAG_BITS-1:0] header_tag;

  // Closing
  logic close_pending;
  logic close_now;
  logic idle_fire;

  assign close_now    = close_pending && !record_open && (header_step == 0) && !config_valid;
  assign side_ok      = !close_pending && (current_valid || !queue_empty);
  assign sides_closed = !close_pending && !record_open && (header_step == 0) && !partly_filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_part  <= '0;
      current_side  <= 1'b0;
      current_count <= '0;
      record_open   <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      if (pop) begin
        current_valid <= 1'b1;
        current_side  <= queue[queue_head[2:0]][2];
        current_part  <= queue[queue_head[2:0]][1:0];
        current_count <= '0;
      end else if (close_now && partly_filled) begin
        current_valid <= 1'b0;
      end else if (pixel_commit) begin
        current_count <= current_count + 1'b1;
      end

      if (pixel_start)                      record_open <= 1'b1;
      else if (pixel_commit || pixel_abort) record_open <= 1'b0;

      close_pending <= (close_pending && !close_now) || flush || credit_wait || idle_fire ||
                       close_request || side_full;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_start)      header_word <= packet_data;
    if (pixel_background) background  <= packet_data[15:0];
  end

  // --------------------------------------------------------------------------
  // Idle timeout
  // --------------------------------------------------------------------------

  logic [23:0] idle_count;
  logic        idle_expired;

  assign idle_fire = idle && !idle_expired && (idle_count == idle_timeout);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count   <= '0;
      idle_expired <= 1'b0;
    end else if (!idle) begin
      idle_count   <= '0;
      idle_expired <= 1'b0;
    end else if (idle_fire) begin
      idle_expired <= 1'b1;
    end else if (!idle_expired) begin
      idle_count   <= idle_count + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Tags, credit and pixels in flight
  // --------------------------------------------------------------------------

  logic                   allocate;
  logic [CREDIT_BITS-1:0] in_use;
  logic [3:0][7:0]        in_flight;

  assign allocate  = pixel_commit || register_read;
  assign credit_ok = !in_use[CREDIT_BITS-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_tag <= '0;
      in_use   <= '0;
    end else begin
      if (allocate) next_tag <= next_tag + 1'b1;
      in_use <= in_use + CREDIT_BITS'(allocate) - CREDIT_BITS'(result_sent);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_flight
    logic committed;

    assign committed  = pixel_commit && (current_part == 2'(p));
    assign holding[p] = (in_flight[p] != 0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) in_flight[p] <= '0;
      else        in_flight[p] <= in_flight[p] + 8'(committed) - 8'(result_received[p]);
    end
  end

  // --------------------------------------------------------------------------
  // Header sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_step <= '0;
    end else if (pixel_commit) begin
      header_step <= 2'd1;
    end else if (header_step == 2'd1) begin
      header_step <= 2'd2;
    end else begin
      header_step <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_commit) begin
      header_part   <= current_part;
      header_side   <= current_side;
      header_record <= current_count[5:0];
      header_tag    <= next_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Partition write words
  // --------------------------------------------------------------------------

  // Bins and headers never meet: the next pixel's first bin is its third beat,
  // two cycles after the commit at the earliest.
  logic [3:0]  word_valid;
  logic [1:0]  word_op;
  logic [11:0] word_addr;
  logic [31:0] word_data;

  always_comb begin
    word_valid = '0;
    word_op    = BW_BIN;
    word_addr  = '0;
    word_data  = packet_data;

    if (pixel_bin) begin
      word_valid[current_part] = 1'b1;
      word_addr                = {current_side, current_count[5:0], pixel_beat[4:1], pixel_beat[0]};
    end else if (header_step == 2'd1) begin
      word_valid[header_part] = 1'b1;
      word_op                 = BW_HEADER;
      word_addr               = {header_side, header_record, 4'd0, 1'b0};
      word_data               = header_word;
    end else if (header_step == 2'd2) begin
      word_valid[header_part] = 1'b1;
      word_op                 = BW_HEADER;
      word_addr               = {header_side, header_record, 4'd0, 1'b1};
      word_data               = {6'd0, header_tag, background};
    end else if (config_valid) begin
      word_valid = '1;
      word_op    = BW_CONFIG;
      word_addr  = {4'd0, config_target};
      word_data  = {10'd0, config_data};
    end else if (close_now && partly_filled) begin
      word_valid[current_part] = 1'b1;
      word_op                  = BW_CLOSE;
      word_addr                = {current_side, 11'd0};
      word_data                = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) bw_valid <= '0;
    else        bw_valid <= word_valid;
  end

  always_ff @(posedge clk) begin
    if (|word_valid) begin
      bw_op   <= word_op;
      bw_addr <= word_addr;
      bw_data <= word_data;
    end
  end

endmodule
