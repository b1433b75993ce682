// ==============================================================================
// read_latency_cells.sv : functional clock gate models for netlist runs
// ==============================================================================
`timescale 1ns/1ps

// Yosys read_liberty leaves out the integrated clock gates, so they are
// modelled from their Liberty function (latch open while CLK is low).
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, CLK, SCE);
  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_lgcp_1 (output logic GCLK, input logic GATE, CLK);
  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE;

  assign GCLK = CLK & enable_latched;
endmodule
