// ============================================================================
// res_out.sv : result stream output registers
// ============================================================================

module res_out (
  input  logic        clk,
  input  logic        rst_n,

  // reorder buffer read-out
  input  logic        issue,
  output logic        space,
  input  logic        out_valid,
  input  logic [63:0] out_data,

  // result stream
  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tuser,
  input  logic        res_tready,

  // transfers, one cycle after the port edge
  output logic        result_sent,
  output logic        pixel_sent
);

  // Output registers carry names of their own, so that no register is named
  // like a port (extracted parasitics of the port net would be read as pins
  // of that register).
  logic [63:0] res_tdata_q;
  logic        res_tvalid_q;
  logic        res_tuser_q;

  assign res_tdata  = {res_tdata_q[63:51], 1'b0, res_tdata_q[49:0]};
  assign res_tvalid = res_tvalid_q;
  assign res_tuser  = res_tuser_q;


  localparam int DEPTH = 4;

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  // Every read issued by the reorder buffer holds an entry from the issue on,
  // because the macro pipeline cannot be stopped.
  logic [63:0] queue [DEPTH];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;
  logic [2:0]  reserved;
  logic        take;
  logic        pop;

  assign take  = !res_tvalid_q || res_tready;
  assign pop   = take && (count != 0);
  assign space = (reserved < 3'(DEPTH));

  // Bit 50 of a reorder-buffer word marks register data. The queue keeps the
  // word as it comes, res_tuser takes that bit, and res_tdata[50] is driven
  // low. A queue that held the flag in a bit of its own, with bit 50 constant,
  // lost that bit in synthesis and renumbered the bits above it, so that its
  // registers no longer matched the RTL's by name (sign-off rtl check, run T2).
  always_ff @(posedge clk) begin
    if (out_valid) queue[write_ptr] <= out_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      reserved  <= '0;
    end else begin
      if (out_valid) write_ptr <= write_ptr + 1'b1;
      if (pop)       read_ptr  <= read_ptr + 1'b1;
      count    <= count + 3'(out_valid) - 3'(pop);
      reserved <= reserved + 3'(issue) - 3'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  // res_tready goes straight to the load enable of the port registers. The
  // port data must change on the edge that takes it, and a captured ready
  // would be one edge late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid_q <= 1'b0;
      res_tuser_q  <= 1'b0;
    end else if (take) begin
      res_tvalid_q <= (count != 0);
      if (pop) res_tuser_q <= queue[read_ptr][50];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) res_tdata_q <= queue[read_ptr];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_sent <= 1'b0;
      pixel_sent  <= 1'b0;
    end else begin
      result_sent <= res_tvalid_q && res_tready;
      pixel_sent  <= res_tvalid_q && res_tready && !res_tuser_q;
    end
  end

endmodule
