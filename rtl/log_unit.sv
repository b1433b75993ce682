// ============================================================================
// log_unit.sv : base-2 logarithm by table interpolation
// ============================================================================

module log_unit import fit_tables_pkg::*; #(
  parameter int TAG_BITS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [21:0]         in_x,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [20:0]         out_log,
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
  // Stage 1: normalize
  // --------------------------------------------------------------------------
  logic [4:0]  leading_one;
  logic [21:0] normal;
  logic [4:0]  p_s1;
  logic [5:0]  i_s1;
  logic [9:0]  r_s1;

  always_comb begin
    leading_one = '0;
    for (int b = 0; b < 22; b++) begin
      if (in_x[b]) begin
        leading_one = 5'(b);
      end
    end
  end

  assign normal = in_x << (5'd21 - leading_one);

  always_ff @(posedge clk) begin
    p_s1 <= leading_one;
    i_s1 <= normal[20:15];
    r_s1 <= normal[14:5];
  end

  // --------------------------------------------------------------------------
  // Stage 2: table and slope product
  // --------------------------------------------------------------------------
  logic [20:0] slope_product;
  logic [4:0]  p_s2;
  logic [15:0] base_s2;
  logic [10:0] step_s2;

  assign slope_product = LOG_DELTA(i_s1) * r_s1;

  always_ff @(posedge clk) begin
    p_s2    <= p_s1;
    base_s2 <= 16'(LOG_T(7'(i_s1)));
    step_s2 <= slope_product[20:10];
  end

  // --------------------------------------------------------------------------
  // Stage 3: interpolate
  // --------------------------------------------------------------------------
  // The interpolated fraction stays below LOG_T[i+1] <= 2^16, so the integer
  // part is placed above it without an add.
  always_ff @(posedge clk) begin
    out_log <= {p_s2, base_s2 + 16'(step_s2)};
  end

endmodule
