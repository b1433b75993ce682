// ============================================================================
// bank_ctrl.sv : ping-pong histogram bank, two sides of two macros
// ============================================================================

module bank_ctrl import flim_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             wr_valid,
  input  logic             wr_side,
  input  logic [5:0]       wr_record,
  input  logic [3:0]       wr_word,
  input  logic [63:0]      wr_data,
  input  logic [1:0]       side_enable,
  input  logic [LANES-1:0] rd_valid,
  input  logic             rd_side   [LANES],
  input  logic [5:0]       rd_record [LANES],
  input  logic [3:0]       rd_word   [LANES],
  output logic [63:0]      rd_data   [LANES]
);

  // --------------------------------------------------------------------------
  // Side clock gates
  // --------------------------------------------------------------------------
  logic [1:0] side_clk;

  clock_gate u_gate_s0 (
    .clk         (clk),
    .enable      (side_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (side_clk[0])
  );

  clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (side_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (side_clk[1])
  );

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------
  // With two lanes, lane h owns half h of either side and its record bit 5
  // is not decoded. With one lane, record bit 5 picks the half.
  logic       write_hit [2][2];
  logic       read_hit  [2][2];
  logic [8:0] write_addr;
  logic [8:0] read_addr [2];

  assign write_addr = {wr_record[4:0], wr_word};

  for (genvar h = 0; h < 2; h++) begin : g_read_decode
    localparam int READER = (LANES == 2) ? h : 0;

    assign read_addr[h] = {rd_record[READER][4:0], rd_word[READER]};

    for (genvar s = 0; s < 2; s++) begin : g_side
      assign write_hit[s][h] = wr_valid
                             && (wr_side == 1'(s))
                             && (wr_record[5] == 1'(h));
      assign read_hit[s][h]  = rd_valid[READER]
                             && (rd_side[READER] == 1'(s))
                             && (LANES == 2 || rd_record[READER][5] == 1'(h));
    end
  end

  // --------------------------------------------------------------------------
  // Per-macro address, data and data-out registers
  // --------------------------------------------------------------------------
  // Every register here sits on its side's gated clock and belongs to exactly
  // one macro, so placement can keep it at that macro's pins. The buses are
  // indexed by macro (2 * side + half).
  logic [3:0]       macro_enable;
  logic [3:0]       macro_write;
  logic [3:0][8:0]  macro_addr;
  logic [3:0][63:0] macro_wdata;
  logic [3:0][63:0] macro_rdata;
  logic [3:0][63:0] macro_dout;

  for (genvar s = 0; s < 2; s++) begin : g_side_regs
    for (genvar h = 0; h < 2; h++) begin : g_half_regs
      localparam int M = 2 * s + h;

      logic        enable_q;
      logic        write_q;
      logic [8:0]  addr_q;
      logic [63:0] wdata_q;
      logic [63:0] dout_q;

      // address and command
      always_ff @(posedge side_clk[s] or negedge rst_n) begin
        if (!rst_n) begin
          enable_q <= 1'b0;
          write_q  <= 1'b0;
          addr_q   <= '0;
        end else begin
          enable_q <= write_hit[s][h] || read_hit[s][h];
          write_q  <= write_hit[s][h];
          if (write_hit[s][h]) begin
            addr_q <= write_addr;
          end else if (read_hit[s][h]) begin
            addr_q <= read_addr[h];
          end
        end
      end

      // write data
      always_ff @(posedge side_clk[s]) begin
        if (write_hit[s][h]) begin
          wdata_q <= wr_data;
        end
      end

      // The macro's clock-to-output leaves about 1 ns of the period, so the
      // data-out register takes A_DOUT with no enable or mux in front of it.
      always_ff @(posedge side_clk[s]) begin
        dout_q <= macro_rdata[M];
      end

      assign macro_enable[M] = enable_q;
      assign macro_write[M]  = write_q;
      assign macro_addr[M]   = addr_q;
      assign macro_wdata[M]  = wdata_q;
      assign macro_dout[M]   = dout_q;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  sram_512x64 u_bank_s0_h0 (
    .clk    (side_clk[0]),
    .enable (macro_enable[0]),
    .write  (macro_write[0]),
    .addr   (macro_addr[0]),
    .wdata  (macro_wdata[0]),
    .rdata  (macro_rdata[0])
  );

  sram_512x64 u_bank_s0_h1 (
    .clk    (side_clk[0]),
    .enable (macro_enable[1]),
    .write  (macro_write[1]),
    .addr   (macro_addr[1]),
    .wdata  (macro_wdata[1]),
    .rdata  (macro_rdata[1])
  );

  sram_512x64 u_bank_s1_h0 (
    .clk    (side_clk[1]),
    .enable (macro_enable[2]),
    .write  (macro_write[2]),
    .addr   (macro_addr[2]),
    .wdata  (macro_wdata[2]),
    .rdata  (macro_rdata[2])
  );

  sram_512x64 u_bank_s1_h1 (
    .clk    (side_clk[1]),
    .enable (macro_enable[3]),
    .write  (macro_write[3]),
    .addr   (macro_addr[3]),
    .wdata  (macro_wdata[3]),
    .rdata  (macro_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Half and side select
  // --------------------------------------------------------------------------
  // The source macro of each read travels beside it for three cycles and picks
  // a data-out register in the fourth. The select register loads only on a
  // returning read to keep the read bus quiet between words.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_select
    logic [2:0] source_valid;
    logic       source_side [3];
    logic       source_half [3];
    logic       lookup_half;

    assign lookup_half = (LANES == 2) ? 1'(l) : rd_record[l][5];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        source_valid <= '0;
        for (int k = 0; k < 3; k++) begin
          source_side[k] <= 1'b0;
          source_half[k] <= 1'b0;
        end
      end else begin
        source_valid   <= {source_valid[1:0], rd_valid[l]};
        source_side[0] <= rd_side[l];
        source_half[0] <= lookup_half;
        for (int k = 1; k < 3; k++) begin
          source_side[k] <= source_side[k-1];
          source_half[k] <= source_half[k-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (source_valid[2]) begin
        rd_data[l] <= macro_dout[{source_side[2], source_half[2]}];
      end
    end
  end

endmodule
