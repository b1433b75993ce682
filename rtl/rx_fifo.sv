// ============================================================================
// rx_fifo.sv : receive stream clock crossing, 16 words
// ============================================================================

module rx_fifo (
  // receive side
  input  logic        rx_clk,
  input  logic        wr_rst_n,
  input  logic        wr_own_rst_n,
  input  logic        core_alive,
  input  logic [31:0] rx_tdata,
  input  logic        rx_tvalid,
  input  logic        rx_tlast,
  output logic        rx_tready,

  // core side
  input  logic        clk,
  input  logic        rd_rst_n,
  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic        beat_last,
  input  logic        beat_ready,
  output logic        empty
);

  // The ready register is named apart from the port, so that extracted
  // parasitics of the port net are not read as pins of the register.
  logic tready_q;

  assign rx_tready = tready_q;


  localparam int DEPTH    = 16;
  localparam int PTR_BITS = 5;

  logic [32:0]         storage [DEPTH];

  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] wr_gray_seen;
  logic [PTR_BITS-1:0] rd_gray_seen;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] to_binary(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] bin;
    bin[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  // --------------------------------------------------------------------------
  // Receive side
  // --------------------------------------------------------------------------

  // Port capture
  logic [31:0] in_data;
  logic        in_last;
  logic        in_valid;
  logic        ready_seen;
  logic        accepted;

  always_ff @(posedge rx_clk) begin
    in_data <= rx_tdata;
    in_last <= rx_tlast;
  end

  // The capture flags keep their value through a core reset, so a beat taken
  // on the last edge before the write side enters reset still moves the
  // packet-open flag.
  always_ff @(posedge rx_clk or negedge wr_own_rst_n) begin
    if (!wr_own_rst_n) begin
      in_valid   <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      in_valid   <= rx_tvalid;
      ready_seen <= tready_q;
    end
  end

  assign accepted = in_valid && ready_seen;

  // Packet tracking across a core reset
  logic packet_open;
  logic packet_cut;
  logic open_next;
  logic cut_next;

  assign open_next = accepted ? !in_last : packet_open;
  assign cut_next  = (packet_cut && !(accepted && in_last)) || (!core_alive && open_next);

  always_ff @(posedge rx_clk or negedge wr_own_rst_n) begin
    if (!wr_own_rst_n) begin
      packet_open <= 1'b0;
      packet_cut  <= 1'b0;
    end else begin
      packet_open <= open_next;
      packet_cut  <= cut_next;
    end
  end

  // Storage write
  logic write;

  assign write = accepted && !packet_cut;

  always_ff @(posedge rx_clk) begin
    if (write) storage[wr_bin[3:0]] <= {in_last, in_data};
  end

  always_ff @(posedge rx_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  // Read pointer and read side release
  logic rd_alive;
  logic peer_alive;

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_rd_sync
    sync_cell #(.STAGES(3)) u_sync (
      .clk   (rx_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_seen[i])
    );
  end

  sync_cell #(.STAGES(2)) u_peer_sync (
    .clk   (rx_clk),
    .rst_n (wr_rst_n),
    .d     (rd_alive),
    .q     (peer_alive)
  );

  // Ready
  // Room is kept for the captured beat, the beat that may be taken on this
  // edge and one more, because the port sees rx_tready a cycle late.
  logic [PTR_BITS-1:0] used;
  logic [PTR_BITS:0]   committed;

  assign used      = wr_bin - to_binary(rd_gray_seen);
  assign committed = used + accepted + tready_q;

  always_ff @(posedge rx_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) tready_q <= 1'b0;
    else           tready_q <= peer_alive && (committed <= (PTR_BITS+1)'(DEPTH - 1));
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_wr_sync
    sync_cell #(.STAGES(3)) u_sync (
      .clk   (clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_seen[i])
    );
  end

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) rd_alive <= 1'b0;
    else           rd_alive <= 1'b1;
  end

  // Output register
  logic has_word;
  logic advance;
  logic load;

  assign has_word = (wr_gray_seen != rd_gray);
  assign advance  = !beat_valid || beat_ready;
  assign load     = advance && has_word;

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin     <= '0;
      rd_gray    <= '0;
      beat_valid <= 1'b0;
    end else begin
      if (load) begin
        rd_bin  <= rd_bin + 1'b1;
        rd_gray <= to_gray(rd_bin + 1'b1);
      end
      if (advance) beat_valid <= has_word;
    end
  end

  always_ff @(posedge clk) begin
    if (load) {beat_last, beat_data} <= storage[rd_bin[3:0]];
  end

  assign empty = !has_word && advance;

endmodule
