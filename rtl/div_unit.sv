// ============================================================================
// div_unit.sv : pipelined restoring divider, saturating 20-bit quotient
// ============================================================================

module div_unit #(
  parameter int TAG_BITS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [51:0]         in_num,
  input  logic [39:0]         in_den,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [19:0]         out_quot,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int STAGES = 10;

  // --------------------------------------------------------------------------
  // Radix-4 stage
  // --------------------------------------------------------------------------
  // The partial word holds the remainder in [59:20] and, below it, the dividend
  // bits not yet shifted in followed by the quotient bits found. The three trial
  // subtractions run side by side from registered multiples of the divisor, so
  // that no stage chains two carry paths.
  // The trial results fall in order (less_three <= less_two <= less_one), so
  // the sign of less_two picks the half and the other two signs pick within
  // it. This puts two mux levels after the signs rather than a priority chain
  // of three.
  function automatic logic [39:0] select_remainder(input logic [41:0] shifted, input logic [42:0] less_one,
                                                   input logic [42:0] less_two, input logic [42:0] less_three);
    if (!less_two[42]) begin
      return less_three[42] ? less_two[39:0] : less_three[39:0];
    end
    return less_one[42] ? shifted[39:0] : less_one[39:0];
  endfunction

  function automatic logic [59:0] divide_stage(input logic [59:0] partial, input logic [39:0] den,
                                               input logic [41:0] den_triple);
    logic [41:0] shifted;
    logic [42:0] less_one;
    logic [42:0] less_two;
    logic [42:0] less_three;

    shifted    = partial[59:18];
    less_one   = {1'b0, shifted} - {3'b000, den};
    less_two   = {1'b0, shifted} - {2'b00, den, 1'b0};
    less_three = {1'b0, shifted} - {1'b0, den_triple};

    return {select_remainder(shifted, less_one, less_two, less_three), partial[17:0],
            !less_two[42], less_two[42] ? !less_one[42] : !less_three[42]};
  endfunction

  // --------------------------------------------------------------------------
  // Valid and tag pipeline
  // --------------------------------------------------------------------------
  logic [STAGES-1:0]   valid;
  logic [TAG_BITS-1:0] tag [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      for (int k = 0; k < STAGES; k++) begin
        tag[k] <= '0;
      end
    end else begin
      valid  <= {valid[STAGES-2:0], in_valid};
      tag[0] <= in_tag;
      for (int k = 1; k < STAGES; k++) begin
        tag[k] <= tag[k-1];
      end
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_tag   = tag[STAGES-1];

  // --------------------------------------------------------------------------
  // Data pipeline
  // --------------------------------------------------------------------------
  logic [59:0] partial    [STAGES-1];
  logic [39:0] divisor    [STAGES-1];
  logic [41:0] den_triple [STAGES-1];
  logic        overflow   [STAGES-1];

  // first two bits and overflow
  // The first stage forms three times the divisor inside its own trial
  // subtraction, as one three-input sum, and registers it separately for the
  // later stages. The two sums differ in width so that synthesis cannot merge
  // them into one adder feeding the other.
  // A zero divisor needs no check of its own: num[51:20] >= 0 always holds, so
  // it falls into the overflow case and returns 2^20-1.
  logic [41:0] first_shifted;
  logic [42:0] first_less_one;
  logic [42:0] first_less_two;
  logic [42:0] first_less_three;
  logic [59:0] first_partial;

  assign first_shifted    = {8'd0, in_num[51:18]};
  assign first_less_one   = {1'b0, first_shifted} - {3'b000, in_den};
  assign first_less_two   = {1'b0, first_shifted} - {2'b00, in_den, 1'b0};
  assign first_less_three = {1'b0, first_shifted} - ({2'b00, in_den, 1'b0} + {3'b000, in_den});

  assign first_partial = {select_remainder(first_shifted, first_less_one, first_less_two, first_less_three),
                          in_num[17:0], !first_less_two[42],
                          first_less_two[42] ? !first_less_one[42] : !first_less_three[42]};

  always_ff @(posedge clk) begin
    partial[0]    <= first_partial;
    divisor[0]    <= in_den;
    den_triple[0] <= {in_den, 1'b0} + {2'b00, in_den};
    overflow[0]   <= {8'd0, in_num[51:20]} >= in_den;
  end

  // two bits a stage
  for (genvar k = 1; k < STAGES - 1; k++) begin : g_stage
    always_ff @(posedge clk) begin
      partial[k]    <= divide_stage(partial[k-1], divisor[k-1], den_triple[k-1]);
      divisor[k]    <= divisor[k-1];
      den_triple[k] <= den_triple[k-1];
      overflow[k]   <= overflow[k-1];
    end
  end

  // last two bits and saturation
  logic [59:0] final_partial;

  assign final_partial = divide_stage(partial[STAGES-2], divisor[STAGES-2], den_triple[STAGES-2]);

  always_ff @(posedge clk) begin
    out_quot <= overflow[STAGES-2] ? 20'hFFFFF : final_partial[19:0];
  end

endmodule
