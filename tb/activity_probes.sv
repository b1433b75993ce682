// ============================================================================
// activity_probes.sv : probes on clock gates and SRAM macros
// ============================================================================

`timescale 1ns/1ps

package activity_pkg;

  localparam int KIND_SIDE_GATE = 0;
  localparam int KIND_LANE_GATE = 1;
  localparam int KIND_BANK      = 2;
  localparam int KIND_REORDER   = 3;
  localparam int KIND_UNKNOWN   = 4;

  typedef struct packed {
    logic [7:0]  probe;
    logic        write;
    logic [8:0]  addr;
    logic [63:0] data;
  } access_t;

  // Probe table, one entry a probe instance
  string probe_name [$];
  int    probe_kind [$];
  int    probe_part [$];
  int    probe_unit [$];
  int    probe_half [$];

  // Events since the bench last drained them
  int      ticks [$];
  access_t accesses [$];

  function automatic int find(input string text, input string pattern, input int from = 0);
    for (int i = from; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern)
        return i;
    return -1;
  endfunction

  function automatic int digit_after(input string text, input string pattern);
    int at;
    byte c;
    at = find(text, pattern);
    if (at < 0 || at + pattern.len() >= text.len())
      return -1;
    c = text.getc(at + pattern.len());
    return (c >= "0" && c <= "9") ? int'(c - "0") : -1;
  endfunction

  // Netlists flatten the hierarchy into escaped names that keep the dots, so
  // one parser serves the RTL and every netlist.
  function automatic int register_probe(input string name, input logic macro);
    int kind;
    int part;
    int unit;
    int half;
    part = digit_after(name, "u_part");
    unit = -1;
    half = -1;
    kind = KIND_UNKNOWN;
    if (!macro && find(name, "u_bank_ctrl.u_gate_s") >= 0) begin
      kind = KIND_SIDE_GATE;
      unit = digit_after(name, "u_gate_s");
    end else if (!macro && find(name, "g_lane[") >= 0) begin
      kind = KIND_LANE_GATE;
      unit = digit_after(name, "g_lane[");
    end else if (macro && find(name, "u_bank_s") >= 0) begin
      kind = KIND_BANK;
      unit = digit_after(name, "u_bank_s");
      half = digit_after(name, "_h");
    end else if (macro && find(name, "u_rob_") >= 0) begin
      kind = KIND_REORDER;
    end
    if (kind != KIND_REORDER && (part < 0 || part > 3 || unit < 0))
      kind = KIND_UNKNOWN;
    if (kind == KIND_BANK && half < 0)
      kind = KIND_UNKNOWN;

    probe_name.push_back(name);
    probe_kind.push_back(kind);
    probe_part.push_back(part);
    probe_unit.push_back(unit);
    probe_half.push_back(half);
    return probe_name.size() - 1;
  endfunction

endpackage

// ----------------------------------------------------------------------------
// Clock gate probe
// ----------------------------------------------------------------------------
module activity_gate_probe (
  input wire GCLK
);
  int number;

  initial number = activity_pkg::register_probe($sformatf("%m"), 1'b0);

  always @(posedge GCLK)
    activity_pkg::ticks.push_back(number);
endmodule

// ----------------------------------------------------------------------------
// SRAM macro probe
// ----------------------------------------------------------------------------
// Pins are read on the rising clock edge, before the registers that drive
// them take their next values.
module activity_macro_probe (
  input wire        A_CLK,
  input wire        A_MEN,
  input wire        A_WEN,
  input wire [8:0]  A_ADDR,
  input wire [63:0] A_DIN
);
  int number;

  initial number = activity_pkg::register_probe($sformatf("%m"), 1'b1);

  always @(posedge A_CLK)
    if (A_MEN === 1'b1)
      activity_pkg::accesses.push_back('{probe: 8'(number), write: A_WEN, addr: A_ADDR, data: A_DIN});
endmodule

bind sg13g2_slgcp_1 activity_gate_probe u_activity_probe (.GCLK(GCLK));

bind RM_IHPSG13_1P_512x64_c2_bm_bist activity_macro_probe u_activity_probe (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_ADDR (A_ADDR),
  .A_DIN  (A_DIN)
);
