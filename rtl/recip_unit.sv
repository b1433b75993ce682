// ============================================================================
// recip_unit.sv : reciprocal by table seed and one Newton step
// ============================================================================

module recip_unit import fit_tables_pkg::*; #(
  parameter int TAG_BITS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [23:0]         in_m,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [16:0]         out_r,
  output logic [4:0]          out_p,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int STAGES = 3;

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
  // Stage 1: normalize and seed
  // --------------------------------------------------------------------------
  logic [4:0]  leading_one;
  logic [23:0] normal;
  logic [4:0]  p_s1;
  logic [14:0] mantissa_s1;
  logic [15:0] seed_s1;

  always_comb begin
    leading_one = '0;
    for (int b = 0; b < 24; b++) begin
      if (in_m[b]) begin
        leading_one = 5'(b);
      end
    end
  end

  assign normal = in_m << (5'd23 - leading_one);

  // The leading one of the mantissa is dropped here and restored as a constant
  // in stage 2. This relies on m >= 1, which the lane guarantees by clamping.
  always_ff @(posedge clk) begin
    p_s1        <= leading_one;
    mantissa_s1 <= normal[22:8];
    seed_s1     <= RCP_T(normal[22:17]);
  end

  // --------------------------------------------------------------------------
  // Stage 2: error term
  // --------------------------------------------------------------------------
  // For every mantissa, t = mn * r0 >> 15 stays within 508 of 2^16, so bits
  // [25:15] of the product, read as a signed number, give t - 2^16 exactly and
  // the product above bit 25 is not formed. The unit bench sweeps every
  // mantissa, which holds this bound against a change of RCP_T.
  logic [25:0]        error_product;
  logic [4:0]         p_s2;
  logic [15:0]        seed_s2;
  logic signed [10:0] error_inverse_s2;

  assign error_product = {1'b1, mantissa_s1} * seed_s1;

  always_ff @(posedge clk) begin
    p_s2             <= p_s1;
    seed_s2          <= seed_s1;
    error_inverse_s2 <= ~error_product[25:15];
  end

  // --------------------------------------------------------------------------
  // Stage 3: Newton step
  // --------------------------------------------------------------------------
  // r0 * (2^17 - t) is r0 * (2^16 + 1) + r0 * e, where e is the signed 11-bit
  // error_inverse_s2, and r0 * (2^16 + 1) is written as {r0, r0}. The product
  // r0 * e is formed from six radix-4 Booth digits of e, each selecting 0, r0
  // or 2 r0, inverted when the digit is negative, with the digit's +1 added
  // as a row of its own. With the eleven rows of a plain product the
  // carry-save tree was fourteen XOR levels deep, and this stage missed setup
  // by 0.410 ns at the tree stage of run f9; the eight rows here need about
  // half that. Every row is summed modulo 2^34 in one carry-save tree and one
  // final adder, and the result equals the plain product's.
  localparam int DIGITS = 6;

  logic [12:0] booth_bits;
  logic [33:0] booth_row [DIGITS];
  logic [33:0] booth_carry;
  logic [33:0] refined;

  // Digit i reads bits 2i+2 to 2i: e with its sign bit repeated above and a
  // zero below.
  assign booth_bits = {error_inverse_s2[10], error_inverse_s2, 1'b0};

  always_comb begin
    booth_carry = '0;
    for (int i = 0; i < DIGITS; i++) begin
      logic        high;
      logic        middle;
      logic        low;
      logic        one;
      logic        two;
      logic [16:0] magnitude;

      high   = booth_bits[2 * i + 2];
      middle = booth_bits[2 * i + 1];
      low    = booth_bits[2 * i];
      one    = middle ^ low;
      two    = (high & !middle & !low) | (!high & middle & low);

      magnitude = two ? {seed_s2, 1'b0} : (one ? {1'b0, seed_s2} : 17'd0);
      booth_row[i]       = (high ? ~{17'd0, magnitude} : {17'd0, magnitude}) << (2 * i);
      booth_carry[2 * i] = high;
    end
  end

  assign refined = {2'b00, seed_s2, seed_s2} + booth_row[0] + booth_row[1] + booth_row[2]
                 + booth_row[3] + booth_row[4] + booth_row[5] + booth_carry;

  always_ff @(posedge clk) begin
    out_p <= p_s2;
    out_r <= refined[32:16];
  end

endmodule
