// ============================================================================
// withdrawn_macro.v : bank side built on the withdrawn 1024 x 64 macro
// ============================================================================

module bank_side (clk, enable, write, addr, wdata, rdata);
  input clk;
  input enable;
  input write;
  input [9:0] addr;
  input [63:0] wdata;
  output [63:0] rdata;
  wire read;
  wire high;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_nor2b_1 read_enable (.A(write), .B_N(enable), .Y(read));
  RM_IHPSG13_1P_1024x64_c2_bm_bist \u_bank_s0.u_macro  (.A_CLK(clk), .A_MEN(enable), .A_WEN(write),
    .A_REN(read), .A_ADDR(addr), .A_DIN(wdata), .A_BM({64{high}}), .A_DLY(high), .A_DOUT(rdata));
endmodule
