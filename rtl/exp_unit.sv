// ============================================================================
// exp_unit.sv : decay factor exp(-s) by table interpolation
// ============================================================================

module exp_unit import fit_tables_pkg::*; #(
  parameter int TAG_BITS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [17:0]         in_s,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [17:0]         out_d,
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
  // Stage 1: scale to base 2
  // --------------------------------------------------------------------------
  logic [34:0] scaled;
  logic [18:0] x_s1;

  assign scaled = in_s * K_LOG2E;

  always_ff @(posedge clk) begin
    x_s1 <= scaled[34:16];
  end

  // --------------------------------------------------------------------------
  // Stage 2: table and slope product
  // --------------------------------------------------------------------------
  logic [5:0]  k_s1;
  logic [9:0]  r_s1;
  logic [21:0] slope_product;
  logic [2:0]  shift_s2;
  logic [18:0] base_s2;
  logic [11:0] step_s2;

  assign k_s1          = x_s1[15:10];
  assign r_s1          = x_s1[9:0];
  assign slope_product = EXP_DELTA(k_s1) * r_s1;

  always_ff @(posedge clk) begin
    shift_s2 <= x_s1[18:16];
    base_s2  <= EXP_T(7'(k_s1));
    step_s2  <= slope_product[21:10];
  end

  // --------------------------------------------------------------------------
  // Stage 3: interpolate, shift, saturate
  // --------------------------------------------------------------------------
  logic [18:0] power;
  logic [18:0] shifted;

  assign power   = base_s2 - 19'(step_s2);
  assign shifted = power >> shift_s2;

  // Only s = 0 reaches 2^18 here (k = 0, r = 0, no shift), which saturates.
  always_ff @(posedge clk) begin
    out_d <= shifted[18] ? 18'h3FFFF : shifted[17:0];
  end

endmodule
