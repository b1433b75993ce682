// ============================================================================
// reorder_reference.sv : reorder buffer before the group decode
// ============================================================================

module reorder_reference import flim_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,

  // register read answers, never refused
  input  logic        answer_valid,
  input  logic [63:0] answer_data,

  // pixel results
  input  logic        store_valid,
  input  logic [63:0] store_data,
  output logic        store_ready,

  // read-out
  input  logic        space,
  output logic        issue,
  output logic        out_valid,
  output logic [63:0] out_data
);

  localparam int SLOTS_TOTAL = 2 ** TAG_BITS;

  // --------------------------------------------------------------------------
  // Slot marks
  // --------------------------------------------------------------------------

  // Each slot keeps the lap of the head pointer in which it was last written.
  // The head slot holds unread data when its mark equals the head's own lap,
  // so the head never has to clear a mark behind it.
  logic [SLOTS_TOTAL-1:0] slot_lap;
  logic [TAG_BITS-1:0]    head;
  logic                   head_lap;

  logic                   write_valid;
  logic [TAG_BITS-1:0]    write_tag;
  logic [63:0]            write_data;
  logic                   write_lap;

  // Writes are registered here first, because the result store arrives late
  // from the arbiter at the spine and then fans out to every slot mark.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) write_valid <= 1'b0;
    else        write_valid <= answer_valid || store_valid;
  end

  always_ff @(posedge clk) begin
    write_data <= answer_valid ? answer_data : store_data;
  end

  assign write_tag   = write_data[63:64-TAG_BITS];
  assign write_lap   = (write_tag >= head) ? head_lap : !head_lap;
  assign store_ready = !answer_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)           slot_lap            <= '1;
    else if (write_valid) slot_lap[write_tag] <= write_lap;
  end

  // --------------------------------------------------------------------------
  // Head state
  // --------------------------------------------------------------------------

  // The head and the two slots after it carry registered ready flags, so the
  // 1024-way mark lookup runs from a register to a register and only for the
  // slot two ahead. A write in the same cycle overrides the looked-up mark.
  logic [TAG_BITS-1:0] next_head;
  logic                next_lap;
  logic [TAG_BITS-1:0] after_head;
  logic                after_lap;
  logic                head_ready;
  logic                next_ready;
  logic                after_ready;

  always_comb begin
    after_ready = (slot_lap[after_head] == after_lap);
    if (write_valid && (write_tag == after_head)) after_ready = (write_lap == after_lap);
  end

  assign issue = head_ready && space && !(write_valid && (write_tag[0] == head[0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head       <= '0;
      head_lap   <= 1'b0;
      next_head  <= TAG_BITS'(1);
      next_lap   <= 1'b0;
      after_head <= TAG_BITS'(2);
      after_lap  <= 1'b0;
      head_ready <= 1'b0;
      next_ready <= 1'b0;
    end else if (issue) begin
      head       <= next_head;
      head_lap   <= next_lap;
      next_head  <= after_head;
      next_lap   <= after_lap;
      after_head <= after_head + 1'b1;
      if (&after_head) after_lap <= !after_lap;
      head_ready <= (write_valid && (write_tag == next_head)) ? (write_lap == next_lap) : next_ready;
      next_ready <= after_ready;
    end else begin
      if (write_valid && (write_tag == head))      head_ready <= (write_lap == head_lap);
      if (write_valid && (write_tag == next_head)) next_ready <= (write_lap == next_lap);
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [1:0]       macro_enable;
  logic [1:0]       macro_write;
  logic [1:0][8:0]  macro_addr;
  logic [1:0][63:0] macro_wdata;
  logic [1:0][63:0] macro_rdata;
  logic [1:0][63:0] data_out;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic write_here;
    logic read_here;

    assign write_here = write_valid && (write_tag[0] == 1'(m));
    assign read_here  = issue && (head[0] == 1'(m));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_enable[m] <= 1'b0;
        macro_write[m]  <= 1'b0;
      end else begin
        macro_enable[m] <= write_here || read_here;
        macro_write[m]  <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        macro_addr[m]  <= write_tag[TAG_BITS-1:1];
        macro_wdata[m] <= write_data;
      end else if (read_here) begin
        macro_addr[m]  <= head[TAG_BITS-1:1];
      end
    end

    // Nothing but wire between A_DOUT and this register
    always_ff @(posedge clk) begin
      data_out[m] <= macro_rdata[m];
    end
  end

  sram_512x64 u_rob_even (
    .clk   (clk),
    .enable(macro_enable[0]),
    .write (macro_write[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[0])
  );

  sram_512x64 u_rob_odd (
    .clk   (clk),
    .enable(macro_enable[1]),
    .write (macro_write[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  // Address register, macro access, data-out register
  logic [1:0] read_stage;
  logic [2:0] read_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage  <= '0;
      out_valid   <= 1'b0;
      read_parity <= '0;
    end else begin
      read_stage  <= {read_stage[0], issue};
      out_valid   <= read_stage[1];
      read_parity <= {read_parity[1:0], head[0]};
    end
  end

  assign out_data = read_parity[2] ? data_out[1] : data_out[0];

endmodule
