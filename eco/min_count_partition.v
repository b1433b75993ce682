// ============================================================================
// min_count_partition.v : partition logic of the minimum-count ECO
// ============================================================================
// Inserted into release 1.0's routed partition by eco/partition.tcl. Each
// input is an existing register output or the old data input of a register
// whose next state changes; each output replaces that data input.

module min_count_partition (
  // configuration write, part_ctrl input registers
  input  wire        bw_valid_q,
  input  wire [1:0]  bw_op_q,
  input  wire [7:0]  bw_addr_q,
  input  wire [21:0] bw_data_q,

  // minimum count register
  input  wire [21:0] min_count,
  input  wire [21:0] min_count_n,
  output wire [21:0] min_count_next,

  // slot at position 0
  input  wire [21:0] total,
  input  wire [2:0]  pixel_state,
  input  wire        rd_valid,
  input  wire [1:0]  read_kind,

  // next state of the slot at position 1
  input  wire        nofit_old,
  input  wire [2:0]  passes_old,
  input  wire [2:0]  divide_old,
  output wire        nofit_new,
  output wire [2:0]  passes_new,
  output wire [2:0]  divide_new
);

  // write of partition configuration address 67
  wire load = bw_valid_q && bw_op_q == 2'd3 && bw_addr_q == 8'd67;

  assign min_count_next = load ? bw_data_q : min_count;

  // header claim of a pixel below the minimum
  // total < min_count is the borrow of total - min_count, taken as the
  // inverted carry of total + min_count_n + 1 so that the register's inverted
  // output needs no inverters
  wire [22:0] carry;

  assign carry[0] = 1'b1;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 22; bit_index = bit_index + 1) begin : g_carry
      assign carry[bit_index + 1] = (total[bit_index] && min_count_n[bit_index])
                                 || (carry[bit_index] && (total[bit_index] || min_count_n[bit_index]));
    end
  endgenerate

  wire claim  = pixel_state == 3'd0 && rd_valid && read_kind == 2'd1;
  wire reject = claim && !carry[22];

  assign nofit_new  = nofit_old || reject;
  assign passes_new = passes_old | {3{reject}};
  assign divide_new = {divide_old[2] && !reject, divide_old[1], divide_old[0] && !reject};

endmodule
