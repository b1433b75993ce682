// ============================================================================
// pkt_parser.sv : packet framing and length checks
// ============================================================================

module pkt_parser import flim_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_abort,

  // beats from the receive FIFO
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        beat_last,
  output logic        beat_ready,

  // flow control
  input  logic        hold,
  input  logic        credit_ok,
  input  logic        side_ok,
  output logic        credit_wait,
  output logic        idle,

  // pixel packets
  output logic        pixel_start,
  output logic        pixel_background,
  output logic        pixel_bin,
  output logic [4:0]  pixel_beat,
  output logic        pixel_commit,
  output logic        pixel_abort,

  // other packets
  output logic        config_write,
  output logic [7:0]  config_address,
  output logic        register_read,
  output logic [7:0]  read_address,
  output logic        flush,
  output logic        irf_beat,
  output logic        irf_commit,
  output logic        packet_error,
  output logic [31:0] packet_data
);

  // Last beat number of each multi-beat packet
  localparam logic [4:0] PIXEL_END  = 5'd31;
  localparam logic [4:0] CONFIG_END = 5'd1;
  localparam logic [4:0] IRF_END    = 5'd30;

  logic       open;
  logic       dropping;
  logic [3:0] kind;
  logic [4:0] count;

  logic       first;
  logic [3:0] first_kind;
  logic       multi_beat;
  logic [4:0] end_beat;
  logic       at_end;
  logic       take;

  assign first      = !open && !dropping;
  assign first_kind = beat_data[31:28];
  assign multi_beat = (first_kind == PKT_PIXEL) || (first_kind == PKT_CONFIG) || (first_kind == PKT_IRF);

  always_comb begin
    case (kind)
      PKT_PIXEL:  end_beat = PIXEL_END;
      PKT_CONFIG: end_beat = CONFIG_END;
      default:    end_beat = IRF_END;
    endcase
  end

  assign at_end = (count == end_beat);

  // --------------------------------------------------------------------------
  // Beat acceptance
  // --------------------------------------------------------------------------

  // A pixel needs its credit and a side before beat 0 is taken, so the sides
  // never close under a record that is half written.
  always_comb begin
    take = beat_valid && !hold && !rx_abort;
    if (first && first_kind == PKT_PIXEL && !beat_last) take = take && credit_ok && side_ok;
    if (first && first_kind == PKT_READ && beat_last)   take = take && credit_ok;
  end

  assign beat_ready = take;

  assign credit_wait = beat_valid && first && !hold && !rx_abort && !credit_ok &&
                       ((first_kind == PKT_PIXEL && !beat_last) || (first_kind == PKT_READ && beat_last));

  assign idle = !open && !dropping && !beat_valid;

  // --------------------------------------------------------------------------
  // Packet events
  // --------------------------------------------------------------------------

  assign packet_data  = beat_data;
  assign pixel_beat   = count;
  assign read_address = beat_data[7:0];

  always_comb begin
    pixel_start      = 1'b0;
    pixel_background = 1'b0;
    pixel_bin        = 1'b0;
    pixel_commit     = 1'b0;
    pixel_abort      = 1'b0;
    config_write     = 1'b0;
    register_read    = 1'b0;
    flush            = 1'b0;
    irf_beat         = 1'b0;
    irf_commit       = 1'b0;
    packet_error     = 1'b0;

    if (take && first) begin
      case (first_kind)
        PKT_PIXEL:  if (beat_last) packet_error = 1'b1; else pixel_start = 1'b1;
        PKT_CONFIG: packet_error = beat_last;
        PKT_READ:   if (beat_last) register_read = 1'b1; else packet_error = 1'b1;
        PKT_FLUSH:  if (beat_last) flush = 1'b1; else packet_error = 1'b1;
        PKT_IRF:    packet_error = beat_last;
        default:    packet_error = 1'b1;
      endcase
    end else if (take && open) begin
      pixel_background = (kind == PKT_PIXEL) && (count == 5'd1);
      pixel_bin        = (kind == PKT_PIXEL) && (count >= 5'd2);
      irf_beat         = (kind == PKT_IRF);
      if (at_end && beat_last) begin
        pixel_commit = (kind == PKT_PIXEL);
        config_write = (kind == PKT_CONFIG);
        irf_commit   = (kind == PKT_IRF);
      end else if (at_end || beat_last) begin
        packet_error = 1'b1;
        pixel_abort  = (kind == PKT_PIXEL);
      end
    end else if (rx_abort && open) begin
      packet_error = 1'b1;
      pixel_abort  = (kind == PKT_PIXEL);
    end
  end

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open     <= 1'b0;
      dropping <= 1'b0;
      kind     <= PKT_PIXEL;
      count    <= '0;
    end else if (rx_abort) begin
      open     <= 1'b0;
      dropping <= 1'b0;
    end else if (take) begin
      if (dropping) begin
        dropping <= !beat_last;
      end else if (first) begin
        kind     <= first_kind;
        count    <= 5'd1;
        open     <= !beat_last && multi_beat;
        dropping <= !beat_last && !multi_beat;
      end else begin
        count <= count + 1'b1;
        if (at_end || beat_last) begin
          open     <= 1'b0;
          dropping <= at_end && !beat_last;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && first) config_address <= beat_data[7:0];
  end

endmodule
