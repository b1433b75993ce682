// ============================================================================
// cfg_regs.sv : register map, IRF staging and configuration apply
// ============================================================================

module cfg_regs import flim_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,

  // parser
  input  logic                config_write,
  input  logic [7:0]          config_address,
  input  logic                register_read,
  input  logic [7:0]          read_address,
  input  logic [TAG_BITS-1:0] read_tag,
  input  logic                irf_beat,
  input  logic                irf_commit,
  input  logic                packet_error,
  input  logic [31:0]         packet_data,
  output logic                hold,

  // dispatcher
  output logic                close_request,
  input  logic                sides_closed,
  input  logic [3:0]          holding,
  output logic                config_valid,
  output logic [7:0]          config_target,
  output logic [21:0]         config_data,
  output logic [23:0]         idle_timeout,

  // status sources
  input  logic                fifo_empty,
  input  logic                result_sent,
  input  logic                pixel_sent,

  // register read answer to the reorder buffer
  output logic                answer_valid,
  output logic [63:0]         answer_data
);

  localparam int IRF_WORDS = BINS / 2;

  typedef enum logic [1:0] {
    APPLY_IDLE,
    APPLY_CLOSE,
    APPLY_DRAIN,
    APPLY_SEND
  } apply_state_t;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [15:0] bin_width;
  logic [15:0] threshold;
  logic [2:0]  iter_limit;
  logic [21:0] min_count;
  logic [15:0] error_count;
  logic [31:0] result_count;

  apply_state_t state;
  logic         table_write;
  logic [7:0]   pending_address;
  logic [23:0]  pending_data;
  logic [5:0]   entry;

  logic         partition_register;
  logic         apply_register;

  assign partition_register = (pending_address == REG_BIN_WIDTH) ||
                              (pending_address == REG_THRESHOLD) ||
                              (pending_address == REG_ITER_LIMIT) ||
                              (pending_address == REG_MIN_COUNT);
  assign apply_register     = (state == APPLY_SEND) && !table_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_width    <= BIN_WIDTH_RESET;
      threshold    <= THRESHOLD_RESET;
      iter_limit   <= ITER_LIMIT_RESET;
      idle_timeout <= IDLE_TIMEOUT_RESET;
      min_count    <= '0;
    end else if (apply_register) begin
      case (pending_address)
        REG_BIN_WIDTH:    bin_width    <= pending_data[15:0];
        REG_THRESHOLD:    threshold    <= pending_data[15:0];
        REG_ITER_LIMIT:   iter_limit   <= pending_data[2:0];
        REG_IDLE_TIMEOUT: idle_timeout <= pending_data;
        REG_MIN_COUNT:    min_count    <= pending_data[21:0];
        default:          ;
      endcase
    end
  end

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count  <= '0;
      result_count <= '0;
    end else begin
      if (packet_error && error_count != 16'hFFFF) error_count <= error_count + 1'b1;
      if (result_sent && pixel_sent)               result_count <= result_count + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // IRF staging
  // --------------------------------------------------------------------------

  // Beat k of the table lands in word k after 30 shifts. The broadcast reads
  // word 0 and shifts once every second entry, so no wide read mux is needed.
  logic [IRF_WORDS-1:0][31:0] irf_stage;
  logic                       irf_shift;

  assign irf_shift = irf_beat || (state == APPLY_SEND && table_write && entry[0]);

  always_ff @(posedge clk) begin
    if (irf_shift) irf_stage <= {packet_data, irf_stage[IRF_WORDS-1:1]};
  end

  // --------------------------------------------------------------------------
  // Configuration apply
  // --------------------------------------------------------------------------

  logic apply_done;

  assign apply_done = !table_write || (entry == 6'(BINS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= APPLY_IDLE;
      entry <= '0;
    end else begin
      case (state)
        APPLY_IDLE: begin
          entry <= '0;
          if (config_write || irf_commit) state <= APPLY_CLOSE;
        end
        APPLY_CLOSE: begin
          if (sides_closed) begin
            if (table_write || partition_register) state <= APPLY_DRAIN;
            else                                   state <= APPLY_SEND;
          end
        end
        APPLY_DRAIN: begin
          if (holding == '0) state <= APPLY_SEND;
        end
        APPLY_SEND: begin
          entry <= entry + 1'b1;
          if (apply_done) state <= APPLY_IDLE;
        end
        default: state <= APPLY_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (config_write || irf_commit) begin
      table_write     <= irf_commit;
      pending_address <= config_address;
      pending_data    <= packet_data[23:0];
    end
  end

  assign hold          = (state != APPLY_IDLE);
  assign close_request = config_write || irf_commit;

  // Broadcast word
  always_comb begin
    config_valid  = 1'b0;
    config_target = 8'(entry);
    config_data   = {6'd0, entry[0] ? irf_stage[0][31:16] : irf_stage[0][15:0]};

    if (state == APPLY_SEND) begin
      if (table_write) begin
        config_valid = 1'b1;
      end else begin
        config_valid = partition_register;
        config_data  = {6'd0, pending_data[15:0]};
        case (pending_address)
          REG_BIN_WIDTH:  config_target = PCFG_BIN_WIDTH;
          REG_THRESHOLD:  config_target = PCFG_THRESHOLD;
          REG_MIN_COUNT: begin
            config_target = PCFG_MIN_COUNT;
            config_data   = pending_data[21:0];
          end
          default: begin
            config_target = PCFG_ITER_LIMIT;
            config_data   = {19'd0, pending_data[2:0]};
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [7:0]  status;

  assign status = {holding, 2'b00, fifo_empty, (state == APPLY_CLOSE || state == APPLY_DRAIN)};

  always_comb begin
    case (read_address)
      REG_ID:           read_value = ID_VALUE;
      REG_BIN_WIDTH:    read_value = {16'd0, bin_width};
      REG_THRESHOLD:    read_value = {16'd0, threshold};
      REG_ITER_LIMIT:   read_value = {29'd0, iter_limit};
      REG_IDLE_TIMEOUT: read_value = {8'd0, idle_timeout};
      REG_STATUS:       read_value = {24'd0, status};
      REG_ERROR_COUNT:  read_value = {16'd0, error_count};
      REG_RESULT_COUNT: read_value = result_count;
      REG_MIN_COUNT:    read_value = {10'd0, min_count};
      default:          read_value = '0;
    endcase
  end

  // Bit 50 marks register data inside the reorder buffer. It is zero in every
  // pixel result, and the result port moves it to res_tuser.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) answer_valid <= 1'b0;
    else        answer_valid <= register_read;
  end

  always_ff @(posedge clk) begin
    if (register_read) answer_data <= {read_tag, 3'd0, 1'b1, 10'd0, read_address, read_value};
  end

endmodule
