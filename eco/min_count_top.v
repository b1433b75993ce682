// ============================================================================
// min_count_top.v : top logic of the minimum-count ECO
// ============================================================================
// Inserted into release 1.0's routed top by eco/top.tcl. The configuration
// valid net takes the new register's writes, so the dispatcher sends them as
// it sends an iteration limit; the partition address and the data bits that
// differ from that word are then set at the dispatcher's output registers.
// Address bits 0 and 6 are those of partition address 67 that synthesis of
// release 1.0 did not set for this register.

module min_count_top (
  // apply state of cfg_regs
  input  wire [1:0]  state,
  input  wire        table_write,
  input  wire [7:0]  pending_address,
  input  wire [21:0] pending_data,
  input  wire [1:0]  state_next_old,
  output wire [1:0]  state_next_new,

  // configuration valid toward the dispatcher
  input  wire        config_valid_old,
  output wire        config_valid_new,

  // dispatcher output registers
  input  wire [3:0]  bw_valid_next,
  input  wire [1:0]  bw_addr_next_old,
  output wire [1:0]  bw_addr_next_new,
  input  wire [21:3] bw_data_next_old,
  output wire [21:3] bw_data_next_new,

  // register read
  input  wire        register_read,
  input  wire [7:0]  read_address,
  input  wire [21:0] answer_next_old,
  output wire [21:0] answer_next_new,

  // minimum count register
  input  wire [21:0] min_count,
  output wire [21:0] min_count_next
);

  localparam [1:0] APPLY_CLOSE = 2'd1;
  localparam [1:0] APPLY_SEND  = 2'd3;

  wire minimum_address = pending_address == 8'h08;
  wire write_minimum   = state == APPLY_SEND && !table_write && minimum_address;

  assign min_count_next = write_minimum ? pending_data : min_count;

  // A write of the register drains the partitions first, as the other
  // partition registers do.
  wire drain_minimum = state == APPLY_CLOSE && !table_write && minimum_address;

  assign state_next_new = {state_next_old[1], drain_minimum ? !state_next_old[1] : state_next_old[0]};

  assign config_valid_new = config_valid_old || write_minimum;

  // The broadcast of all four partitions marks the configuration word.
  wire send_minimum = write_minimum && (&bw_valid_next);

  assign bw_addr_next_new = bw_addr_next_old | {2{send_minimum}};
  assign bw_data_next_new  = bw_data_next_old | ({19{send_minimum}} & pending_data[21:3]);

  wire read_minimum = register_read && read_address == 8'h08;

  assign answer_next_new = answer_next_old | ({22{read_minimum}} & min_count);

endmodule
